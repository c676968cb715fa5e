read_db $::env(BUILD)/routed.odb
source flow/platform.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# CONSTRAINTS
# Capture times every hold path of shift as well, since scan_en is free there, and adds the
# crossings that the tester's synchronous clocks make real. The tree is built, so the port
# budgets count from the propagated arrivals.
set ::clock_tree_built 1
read_sdc constraints/$::env(ECO_MODE).sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The extraction rules hold one RC corner, which both corners read.
set spef $::env(BUILD)/eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef

proc report_hold {label} {
    foreach scene {ss ff} {
        set path [lindex [find_timing_paths -path_delay min -scenes $scene -sort_by_slack] 0]
        puts [format "%s %s hold WNS %.1f ps at %s" $label $scene [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
report_hold before

# REPAIR
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
# The routed database keeps no guides, so global routing runs once, with the route stage's
# derating, to give the detailed router a guide for every net before the incremental round.
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
global_route
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Only the new buffers move in legalization.
set added {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend added $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "hold buffers added: [llength $added]"

# REROUTE
# Every net on a new buffer lost or changed its pins, so its wire is removed and routed again.
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets rerouted: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -verbose 1
if {![design_is_routed]} {
    error "unrouted nets remain after the ECO"
}

# REPORTS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
report_hold after
file delete $spef

write_db $::env(BUILD)/eco.odb
