read_db $::env(BUILD)/scan.odb
source flow/platform.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SDC_DIR)/func.sdc

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# PORT BUFFERS
buffer_ports -inputs -outputs
# buffer_ports leaves out inputs held by case analysis, which still switch in the test modes.
foreach port {test_mode scan_en} {
    insert_buffer -net [get_nets $port] -buffer_cell BUFx4_ASAP7_75t_$::env(FIRST_VT) \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# TIE CELLS
repair_tie_fanout [lindex $::env(TIE_LOW) 0]/[lindex $::env(TIE_LOW) 1]
repair_tie_fanout [lindex $::env(TIE_HIGH) 0]/[lindex $::env(TIE_HIGH) 1]

# The scan chains are stitched on this placement, and the stitch stage repairs and legalizes.
write_db $::env(BUILD)/global_placed.odb
