set_thread_count $::env(THREADS)

# LIBERTY
# One corner a session, since with both loaded the propagated latencies mix corners.
set corner $::env(CORNER)
set libraries [expr {$corner eq "ss" ? $::env(STDCELL_LIBERTY) : $::env(STDCELL_LIBERTY_FF)}]
foreach lib [concat $libraries $::env(MACRO_LIBERTY)] {
    read_liberty $lib
}
read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The rules file holds a single RC corner, so the ss and ff sessions extract the same wires.
# OpenSTA only sees extracted parasitics through SPEF, so they take a round trip through a
# scratch file.
set mode $::env(MODE)
set report_file $::env(REPORTS)/clocks_${mode}_$corner.txt
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
if {$parasitics eq "extracted"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef_file [file rootname $report_file].spef
    write_spef $spef_file
    read_spef $spef_file
    file delete $spef_file
} elseif {$parasitics eq "placement"} {
    # As in the clock tree stage, clock wires are estimated on M5, where the trunks run.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    error "PARASITICS must be extracted or placement, not $parasitics"
}

# CONSTRAINTS
# The port budgets in the SDC reference the mean register arrival, which needs the tree flagged.
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
# The BIST select held by the bist SDC fixes clock gate enables, and OpenSTA then drops the rising
# edge through a gate held open. The tree is the one of func, so the select is freed here and the
# arrivals are those of the bist clocks on the same wires.
if {$mode eq "bist"} {
    unset_case_analysis [get_pins u_mbist.running_reg/QN]
}

# SINKS
set groups [dict create flop {} sram {} icg {}]
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    dict lappend groups [expr {$master eq $::env(MACRO_MASTER) ? "sram" : "flop"}] $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    dict lappend groups icg [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
}

# ARRIVALS
set clock_names {clk_smp pclk tck}
set lines {}
set sinks {}
dict for {group pins} $groups {
    foreach entry [lsort -index 0 [lmap pin $pins {list [get_full_name $pin] $pin}]] {
        lassign $entry name pin
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {[llength $clocks] == 0} {
            lappend lines "UNCLOCKED $group $name"
            continue
        }
        if {[llength $clocks] > 1 || [lindex $clocks 0] ni $clock_names} {
            lappend lines "OTHER $group $name [join [lsort $clocks] ,]"
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set slew [get_property $pin slew_max]
        # OpenSTA drops the rise arc of an ICGx1 whose enable is held constant by case analysis,
        # so a rising edge can stop at an open gate. Such sinks are listed, not measured.
        if {abs($late) > 1e6 || abs($early) > 1e6} {
            lappend lines "STOPPED $group $name $clocks"
            continue
        }
        lappend lines [format "SINK %s %s %s late %.1f early %.1f slew %.1f" $clocks $group $name $late $early $slew]
        dict lappend sinks "$clocks $group" [list $late $slew]
        if {$group ne "icg"} {
            dict lappend sinks "$clocks registers" [list $late $slew]
        }
    }
}

# REPORT
# Insertion and skew come from the late rise arrivals, which carry the SDC's late derate. The
# registers group is the flops and SRAMs together.
set report [open $report_file w]
puts $report "CLOCKS $mode $corner $parasitics $::env(DB)"
foreach clock $clock_names {
    foreach group {registers flop sram icg} {
        if {![dict exists $sinks "$clock $group"]} continue
        set rows [dict get $sinks "$clock $group"]
        set late [lsort -real [lmap row $rows {lindex $row 0}]]
        set slew [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]]
        set first [lindex $late 0]
        set last [lindex $late end]
        puts $report [format "SUMMARY %s %s %s %s count %d insertion %.1f..%.1f skew %.1f slew %.1f" \
            $mode $corner $clock $group [llength $rows] $first $last [expr {$last - $first}] $slew]
    }
}
foreach line $lines {
    puts $report $line
}
puts $report END
close $report
