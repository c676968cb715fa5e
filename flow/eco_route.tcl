read_db $::env(BUILD)/$::env(IN_DB)
source flow/platform.tcl
source flow/route_retry.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# NETS TO ROUTE
# Every net keeps its guide from the full route, and the nets the edits left without a wire
# are the ones to route. The wire comparison after this session decides whether the result
# stands, since the router may rework a neighbour's wire (eco-1).
set routes {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
        error "net [$net getName] has neither a wire nor a guide"
    }
    lappend routes [$net getName]
}
puts "nets to route: [llength $routes]"

# DETAILED ROUTE
set routes [route_with_retries $routes $::env(REPORTS)/eco_drc eco:]
set list_file [open $::env(REPORTS)/eco_nets.txt w]
puts $list_file [join [lsort -unique $routes] \n]
close $list_file

# CHECKS
if {![design_is_routed]} {
    error "unrouted nets remain after the ECO route"
}
check_placement -verbose
check_antennas
report_design_area

write_db $::env(BUILD)/eco.odb
write_def $::env(BUILD)/eco.def
