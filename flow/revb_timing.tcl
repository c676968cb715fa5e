# Revision B, timing of a database in one mode at one corner a session, on extracted parasitics.
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set libraries [expr {$corner eq "ss" ? $::env(STDCELL_LIBERTY) : $::env(STDCELL_LIBERTY_FF)}]
foreach lib [concat $libraries $::env(MACRO_LIBERTY)] {
    read_liberty $lib
}
read_db $::env(DB)
set mode $::env(MODE)
set report_file $::env(REPORT)

# PARASITICS
# OpenSTA sees extracted parasitics only through SPEF, so they take a round trip through a
# scratch file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef_file [file rootname $report_file].spef
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

set report [open $report_file w]
puts $report "TIMING $mode $corner extracted [file tail $::env(DB)]"
foreach side {max min} {
    # A path from find_timing_paths is only valid until the next search, so it is read first.
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set failing [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0]]
    puts $report [format "%-5s WNS %8.1f ps  failing %d  at %s" [expr {$side eq "max" ? "setup" : "hold"}] \
        $slack $failing $endpoint]
}
set margin $::env(REVB_HOLD_MARGIN)
set short [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
puts $report "hold endpoints under the $margin ps margin: [llength $short]"
foreach path $short {
    puts $report [format "  %8.1f ps  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -path_delay min -group_path_count 3 >> $report_file
report_checks -path_delay max -group_path_count 1 >> $report_file
