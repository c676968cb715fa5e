read_db $::env(BUILD)/$::env(IN_DB)
source flow/platform.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set mode $::env(MODE)
read_sdc $::env(SDC_DIR)/$mode.sdc

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, so the SDC is read again
# with the tree in place and its parasitics estimated.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
estimate_parasitics -placement

# PORT MARGINS
# The scan port wires lost about 10 ps of hold between the placement estimate and extraction in
# the rehearsal, so these repairs see their minimum delays 15 ps tighter than the SDC's. The
# sample input wires lose less, but enough to take a sample flop repaired to HOLD_MARGIN below
# zero at FF, so every mode's repair sees them SAMPLE_PORT_MARGIN ps tighter.
set smp_clock [at_mean_arrival clk_smp]
set_input_delay {*}$smp_clock -min -$::env(SAMPLE_PORT_MARGIN) [get_ports {s_axis_tdata[*] s_axis_tvalid}]
if {$mode ne "func"} {
    set_input_delay {*}$smp_clock -min -15 [get_ports {scan_in[*]}]
    set_output_delay {*}$smp_clock -min -15 [get_ports {scan_out[*]}]
}

# REPAIR
# Setup is repaired in the mission mode. The scan modes add hold repair only, for the chain
# links, the scan ports and the crossings, which are synchronous at the tester's 10 ns.
set cells_before [llength [get_cells *]]
if {$mode eq "func"} {
    # A margin makes up for the global route's parasitics, which placement does not see.
    if {$::env(CTS_SETUP_MARGIN) > 0} {
        repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
    } else {
        repair_timing -setup
    }
}
set cells_setup [llength [get_cells *]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set cells_hold [llength [get_cells *]]
puts "$mode: cells added by setup repair [expr {$cells_setup - $cells_before}], by hold repair [expr {$cells_hold - $cells_setup}]"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
foreach scene {ss ff} {
    foreach side {max min} {
        set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0] slack]
        set total 0.0
        foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0] {
            set total [expr {$total + [get_property $path slack]}]
        }
        puts [format "%-7s %-3s %-5s WNS %8.1f ps  TNS %10.1f ps" $mode $scene \
            [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(BUILD)/$::env(OUT_DB)
