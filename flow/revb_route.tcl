# Incremental route and finish of an ECO.
# Every net keeps its wire or its guide, and the nets that the edits left without a wire are
# routed. If the router stops on a pin without an access point (DRT-1231) on a net that the
# edits did not touch, the wires of that cell's nets are taken off too and the route runs again.
# Then antenna repair, fill in the gaps, and the final database, DEF and netlist.
read_db $::env(IN_DB)
source flow/platform.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/revb_edit.tcl
source flow/route_retry.tcl
set block [ord::get_db_block]
routing_setup

proc unrouted {} {
    global block
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[llength [$net getGuides]] == 0} {
            error "$eco_prefix: net [$net getName] has neither a wire nor a guide"
        }
        lappend names [$net getName]
    }
    return $names
}

set routes [unrouted]
note "nets to route: [llength $routes]"

# DETAILED ROUTE
set routes [route_with_retries $routes $::env(REPORTS)/${eco_prefix}_drc $eco_prefix:]
if {![design_is_routed]} {
    error "$eco_prefix: unrouted nets remain after the route"
}
set list_file [open $::env(NET_LIST) w]
puts $list_file [join [lsort -unique $routes] \n]
close $list_file

# ANTENNAS
if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS)/${eco_prefix}_drc_antenna.rpt -verbose 1
}
check_antennas

# FILL
# The gaps that the edits left get fill of their own name, so that the start database's fill
# cells keep theirs.
set fillers {}
foreach vt $::env(VT_FLAVORS) {
    set tag [string range $vt 0 end-2]
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement -prefix [string toupper $eco_prefix]_FILL_ $fillers
global_connect
check_placement -verbose
set fill 0
foreach inst [$block getInsts] {
    if {[string match [string toupper $eco_prefix]_FILL_* [$inst getName]]} {
        note "fill added [$inst getName] [[$inst getMaster] getName]"
        incr fill
    }
}
note "fill cells added: $fill"

# CHECKS
if {![design_is_routed]} {
    error "$eco_prefix: unrouted nets remain"
}
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
write_verilog [file rootname $::env(OUT_DB)].v
