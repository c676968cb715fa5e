read_db $::env(BUILD)/global_route.odb
set_thread_count $::env(THREADS)

# LIBERTY
# One corner a session, as sign-off reads them, so generated latencies don't mix corners.
set corner $::env(CORNER)
set libraries [expr {$corner eq "ss" ? $::env(STDCELL_LIBERTY) : $::env(STDCELL_LIBERTY_FF)}]
foreach lib [concat $libraries $::env(MACRO_LIBERTY)] {
    read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set report_file $::env(REPORTS)/route_timing_${mode}_$corner.txt
set report [open $report_file w]

# SUMMARY
puts $report "SUMMARY $mode $corner, propagated clocks, global route parasitics"
foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    set worst [get_property [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0] slack]
    puts $report [format "%-5s WNS %9.1f ps  TNS %11.1f ps  violating endpoints %d" \
        [expr {$side eq "max" ? "setup" : "hold"}] $worst $total [llength $paths]]
}
close $report

# PATHS
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} >> $report_file
report_checks -path_delay min -group_path_count 3 >> $report_file
report_clock_skew -setup >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
