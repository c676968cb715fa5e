# Revision B, hold by delay cells, one mode a session.
# The threshold swaps of the release's ECO script come first. An FF hold endpoint that they
# leave under REVB_HOLD_MARGIN gets a delay cell in front of its pin, as long as setup at SS
# keeps ECO_SETUP_MARGIN; the cell is placed and legalized with every other cell LOCKED.
read_db $::env(IN_DB)
source flow/platform.tcl
source flow/revb_edit.tcl
set block [ord::get_db_block]
set mode $::env(MODE)
routing_setup

# PARASITICS
# The start database's SPEF, extracted in a session of its own. The nets of the edits have none,
# so their delays count pins only, which makes hold there read faster than it is.
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)

# CONSTRAINTS
# As in the release's repair stages, the SDC is read again with the tree flagged, so that the
# port budgets count from the propagated register arrivals.
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

set margin $::env(REVB_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set delay_cell [lindex [get_lib_cells */$::env(REVB_DELAY_CELL)] 0]

proc short_endpoints {} {
    lmap path [find_timing_paths -path_delay min -scenes ff -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::margin] {get_property $path endpoint}
}

proc endpoint_slack {pin side scene} {
    set path [lindex [find_timing_paths -to $pin -path_delay $side -scenes $scene] 0]
    if {$path eq ""} {
        return 1e9
    }
    get_property $path slack
}

edit_start

# DELAY CELLS
set added {}
set refused {}
set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${eco_prefix}_hold_*]]
foreach pin [short_endpoints] {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        lappend refused "$name: an output port"
        continue
    }
    set before [endpoint_slack $pin min ff]
    set net [get_nets -of_objects $pin]
    set cell_name ${eco_prefix}_hold_$index
    set iterm [sta::sta_to_db_pin $pin]
    lassign [pin_center $iterm] x y
    set units [expr {double([$block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell $delay_cell -net $net -load_pins [list $pin] -buffer_name $cell_name \
        -net_name ${eco_prefix}_hold_net_$index -location [list [expr {$x / $units}] [expr {$y / $units}]]
    incr index
    # The buffer is found as the new driver of the pin, since the tool may add to the name given.
    set cell_name [[$block findInst [driver_of [$iterm getNet]]] getName]
    set hold [endpoint_slack $pin min ff]
    set setup [endpoint_slack $pin max ss]
    if {$setup < $setup_margin} {
        # Undone in the database: the pin goes back to its net, and the cell and its net go.
        set buffer [$block findInst $cell_name]
        set load [sta::sta_to_db_pin $pin]
        set original [[[$buffer findITerm A] getNet] getName]
        set buffer_net [$load getNet]
        $load disconnect
        $load connect [$block findNet $original]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        lappend refused [format "%s: hold %.1f ps, setup at SS would fall to %.1f ps" $name $before $setup]
        continue
    }
    lappend added [format "%s before %s: FF hold %.1f to %.1f ps, SS setup %.1f ps" $cell_name $name $before $hold $setup]
}
foreach line $added {
    note "$mode: delay cell $line"
}
foreach line $refused {
    note "$mode: no delay cell for $line"
}

set new_insts [lmap line $added {$block findInst [lindex $line 0]}]
if {[llength $new_insts]} {
    place_new $new_insts
}
set touched [edit_end]
set left [llength [short_endpoints]]
note "$mode: delay cells [llength $added], refused [llength $refused], nets rerouted [llength $touched],\
 ff hold endpoints still under $margin ps: $left"
write_db $::env(OUT_DB)
