read_db $::env(BUILD)/placed.odb
source flow/platform.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(MODE)
read_sdc $::env(SDC_DIR)/$mode.sdc
estimate_parasitics -placement

set report_file $::env(REPORTS)/timing_$mode.txt
set report [open $report_file w]

# SUMMARY
# Ideal clocks and placement parasitics, so hold figures only show what the tree must fix.
puts $report "SUMMARY $mode, ideal clocks, placement parasitics"
foreach scene {ss ff} {
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $paths {
            set total [expr {$total + [get_property $path slack]}]
        }
        set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0] slack]
        puts $report [format "%-3s %-5s WNS %9.1f ps  TNS %11.1f ps  violating endpoints %d" \
            $scene [expr {$side eq "max" ? "setup" : "hold"}] $worst $total [llength $paths]]
    }
}

# WORST SETUP BY UNIT
puts $report "\nWORST SETUP BY UNIT (ss)"
set worst_by_unit [dict create]
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 -endpoint_path_count 1 \
        -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set unit [expr {[string first / $endpoint] < 0 ? "ports" : [lindex [split $endpoint ./] 0]}]
    if {![dict exists $worst_by_unit $unit]} {
        dict set worst_by_unit $unit [list [get_property $path slack] $endpoint \
            [get_full_name [get_property $path startpoint]]]
    }
}
foreach unit [lsort [dict keys $worst_by_unit]] {
    lassign [dict get $worst_by_unit $unit] slack endpoint startpoint
    puts $report [format "%-16s %9.1f ps  %s -> %s" $unit $slack $startpoint $endpoint]
}
close $report

# PATHS
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout capacitance slew} >> $report_file
report_checks -path_delay min -scenes ff -group_path_count 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
