read_db $::env(BUILD)/cts.odb
source flow/platform.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SDC_DIR)/func.sdc

# LAYERS
# M8 and M9 carry only the power grid, so signals stop at M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Pin access on M1 crowds M2 and M3, so those layers get most of the derating, which shortens
# detailed routing. They are set here and not before placement, because the placer reads
# them too and would inflate the cells.
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose
report_wire_length -global_route -summary

# PARASITICS
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

write_guides $::env(BUILD)/route.guide
write_db $::env(BUILD)/global_route.odb
