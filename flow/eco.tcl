read_db $::env(BUILD)/$::env(IN_DB)
source flow/platform.tcl
set block [ord::get_db_block]
set mode $::env(MODE)

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)

# PARASITICS
# OpenSTA sees extracted parasitics only through SPEF, and the rules file holds a single RC
# corner, which both corners read. A repair session reads the routed database's SPEF, because
# extraction reorders the wires of the database it runs on. Threshold swaps move no wire, so
# that SPEF stays valid through every mode.
if {[info exists ::env(OUT_DB)]} {
    set spef_file $::env(BUILD)/routed.spef
} else {
    set spef_file $::env(BUILD)/eco_$mode.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef_file
}
read_spef -corner ss $spef_file
read_spef -corner ff $spef_file
if {![info exists ::env(OUT_DB)]} {
    file delete $spef_file
}

# CONSTRAINTS
# As in the repair after the tree, the SDC is read again with the tree flagged, so that the
# port budgets count from the propagated register arrivals.
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

proc summary {label} {
    set lines {}
    foreach {scene side} {ss max ss min ff max ff min} {
        # A path from find_timing_paths is only valid until the next search, so it is read first.
        set path [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        set failing [llength [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0]]
        lappend lines [format "%-7s %-8s %-3s %-5s WNS %8.1f ps  failing %d  at %s" $::mode $label $scene \
            [expr {$side eq "max" ? "setup" : "hold"}] $slack $failing $endpoint]
    }
    puts [join $lines \n]
    return $lines
}

set margin $::env(ECO_HOLD_MARGIN)

# REPORT ONLY
if {![info exists ::env(OUT_DB)]} {
    set report [open $::env(REPORT) w]
    puts $report "ECO TIMING $mode extracted $::env(IN_DB)"
    puts $report [join [summary final] \n]
    set short [find_timing_paths -path_delay min -scenes ff -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin]
    puts $report "ff hold endpoints under the $margin ps margin: [llength $short]"
    close $report
    report_checks -path_delay min -scenes ff -group_path_count 3 >> $::env(REPORT)
    report_checks -path_delay max -scenes ss -group_path_count 1 >> $::env(REPORT)
    exit
}

# STARTING POINT
# Cells and connections as read, so that the nets an edit changes can be found afterwards. A
# swap between threshold flavours keeps the footprint and pins, so it is no move.
proc placement {inst} {
    list [$inst getLocation] [$inst getOrient]
}
proc connections {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [placement $inst]
}
set nets [dict create]
foreach net [$block getNets] {
    dict set nets [$net getName] [connections $net]
}
summary before

# HOLD BY THRESHOLD SWAP
# An FF hold path under the margin is slowed by giving an LVT cell on it its RVT twin, nearest
# the endpoint first and the launching flop last. The twin has the same footprint and pins, so
# no wire moves. A swap stands only while setup at SS through the cell keeps ECO_SETUP_MARGIN.
proc setup_slack {inst} {
    set slack 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    return $slack
}

set db [ord::get_db]
set setup_margin $::env(ECO_SETUP_MARGIN)
set refused [dict create]
set swaps {}
for {set round 0} {$round < 20} {incr round} {
    set work {}
    foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin] {
        set endpoint [get_property $path endpoint]
        set stage {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || $pin eq $endpoint} continue
            set inst [get_cells -of_objects $pin]
            if {$inst ni $stage} {
                set stage [linsert $stage 0 $inst]
            }
        }
        lappend work [list [get_full_name $endpoint] $stage]
    }
    if {![llength $work]} break

    set progress 0
    foreach item $work {
        lassign $item endpoint stage
        foreach inst $stage {
            set name [get_full_name $inst]
            set master [get_property $inst ref_name]
            if {![regsub {_L$} $master _R twin_name] || [dict exists $refused $name]} continue
            set twin [$db findMaster $twin_name]
            if {$twin eq "NULL" || $twin_name in $::env(LOST_ARC_CELLS)} continue
            set original [[sta::sta_to_db_inst $inst] getMaster]
            if {[$twin getWidth] != [$original getWidth] || [$twin getHeight] != [$original getHeight]} {
                error "$twin_name and $master differ in size"
            }
            replace_cell $inst [lindex [get_lib_cells */$twin_name] 0]
            if {[setup_slack $inst] < $setup_margin} {
                replace_cell $inst [lindex [get_lib_cells */$master] 0]
                dict set refused $name 1
                continue
            }
            lappend swaps "$name $master -> $twin_name for $endpoint"
            incr progress
            break
        }
    }
    if {!$progress} break
}
foreach line $swaps {
    puts "$mode: swap $line"
}
set left [llength [find_timing_paths -path_delay min -scenes ff -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]]
puts "$mode: threshold swaps [llength $swaps], refused for setup [dict size $refused], ff hold endpoints still under $margin ps: $left"

# EDITS
# Later edits go between the two incremental global route calls. It starts only after the swaps,
# because it takes a swapped cell's nets off their wires although their pins stay where they were.
global_route -start_incremental

# TOUCHED NETS
# A net whose pins changed or moved loses its wire, and the ECO route routes exactly the nets
# left without one.
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne [connections $net]}]
    foreach iterm [$net getITerms] {
        if {$changed} break
        set inst [$iterm getInst]
        set changed [expr {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne [placement $inst]}]
    }
    if {$changed} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend touched $name
    }
}
puts "$mode: nets touched [llength $touched]"
global_route -end_incremental

summary repaired
write_db $::env(BUILD)/$::env(OUT_DB)
