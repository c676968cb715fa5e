read_db $::env(BUILD)/placed.odb
source flow/platform.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set mode $::env(MODE)
read_sdc $::env(SDC_DIR)/$mode.sdc
estimate_parasitics -placement

# WORST PATHS BY UNIT
# The endpoints are grouped by the unit that holds them, ports apart, and each unit lists its
# worst endpoints at SS with the startpoint and the number of cells on the path.
set count $::env(PATH_COUNT)
set by_unit [dict create]
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 200000 -endpoint_path_count 1 \
        -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set unit [expr {[string first / $endpoint] < 0 ? "ports" : [lindex [split $endpoint ./] 0]}]
    if {[dict exists $by_unit $unit] && [llength [dict get $by_unit $unit]] >= $count} continue
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {$cell ni $cells} {
                lappend cells $cell
            }
        }
    }
    dict lappend by_unit $unit [format "%9.1f ps  %3d cells  %s -> %s" [get_property $path slack] \
        [llength $cells] [get_full_name [get_property $path startpoint]] $endpoint]
}

set report [open $::env(REPORTS)/unit_paths_$mode.txt w]
puts $report "WORST $count SETUP PATHS BY UNIT ($mode, ss, ideal clocks, placement parasitics)"
foreach unit [lsort [dict keys $by_unit]] {
    puts $report "\n$unit"
    foreach line [dict get $by_unit $unit] {
        puts $report "  $line"
    }
}
close $report

# WORST PATH OF EACH UNIT
foreach unit [lsort [dict keys $by_unit]] {
    if {$unit eq "ports"} continue
    set endpoint [lindex [dict get $by_unit $unit] 0 end]
    report_checks -path_delay max -scenes ss -to [get_pins [string map {[ \\[ ] \\]} $endpoint]] -fields {fanout capacitance slew} \
        -format full_clock_expanded >> $::env(REPORTS)/unit_paths_$mode.txt
}
