# Clock tree listing: every clock buffer, clock gate, register and SRAM on a clock net, with its
# driver, location and late rise arrival at its clock input, at one corner and in the mission
# mode. flow/clock_tree.py turns the table into the tree view.
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
set libraries [expr {$corner eq "ss" ? $::env(STDCELL_LIBERTY) : $::env(STDCELL_LIBERTY_FF)}]
foreach lib [concat $libraries $::env(MACRO_LIBERTY)] {
    read_liberty $lib
}
read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# As in flow/clock_report.tcl: extracted through a scratch SPEF, or the placement estimate with
# clock wires on M5; or, on the global route's database, the estimate from its routes.
set parasitics $::env(PARASITICS)
if {$parasitics eq "extracted"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef_file [file rootname $::env(OUT)].spef
    write_spef $spef_file
    read_spef $spef_file
    file delete $spef_file
} elseif {$parasitics eq "placement"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
    estimate_parasitics -global_routing
} else {
    error "PARASITICS must be extracted, placement or global_route, not $parasitics"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]

# TABLE
# One line a clock input: NODE instance master x y driver arrival, in um and ps. The driver is
# the instance that drives the clock input's net, or PORT.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
puts $out "CLOCK_TREE $corner $parasitics $::env(DB)"
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set source [$net getFirstOutput]
    set driver [expr {$source eq "NULL" ? "PORT" : [[$source getInst] getName]}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        set arrival [get_property $pin arrival_max_rise]
        if {abs($arrival) > 1e6} {
            set arrival none
        } else {
            set arrival [format %.1f $arrival]
        }
        lassign [$inst getLocation] x y
        puts $out [format "NODE %s %s %.2f %.2f %s %s" $name [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $driver $arrival]
        incr count
    }
}
puts $out "END $count"
close $out
