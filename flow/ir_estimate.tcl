read_db $::env(BUILD)/pdn.odb
source flow/platform.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SDC_DIR)/func.sdc

# The platform leaves M8 and M9 without resistance, which stops the solver (PSM-0021). They get
# the sign-off value, 0.4 ohm per square at their 40 nm width.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# PLACEMENT FOR THE ESTIMATE
# Cell currents land where the cells are, so a quick placement spreads them and puts them on
# the rails. It is not saved.
global_placement -density $::env(PLACE_DENSITY)
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
detailed_placement
estimate_parasitics -placement

# POWER
# Vectorless estimate at SS: every data input toggles in the given share of cycles, and the
# tool propagates that through the logic, with clocks at full rate.
set_power_activity -input -activity $::env(INPUT_ACTIVITY)
report_power -scene ss > $::env(REPORTS)/ir_power.txt
set total_w [lindex [exec grep {^Total} $::env(REPORTS)/ir_power.txt] 4]
set macro_w [lindex [exec grep {^Macro} $::env(REPORTS)/ir_power.txt] 4]
set logic_mw [expr {($total_w - $macro_w) * 1000.0}]

# The solver adds a set instance power to the Liberty one, so each SRAM is given the
# difference that brings it to the specification's figure.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
        lappend macros [$inst getName]
    }
}
foreach macro $macros {
    set liberty_w [lindex [sta::instance_power [get_cells $macro] [sta::find_scene ss]] 3]
    set_pdnsim_inst_power -inst $macro -power [expr {$::env(SRAM_POWER_MW) / 1000.0 - $liberty_w}]
}
set sram_mw [expr {[llength $macros] * $::env(SRAM_POWER_MW)}]

# STATIC DROP
# Each rail is fed only at its own bumps, a 16 um square of M9 at each site.
set voltage 0.63
set_pdnsim_net_voltage -net VDD -voltage $voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
set report [open $::env(REPORTS)/ir_estimate.txt w]
puts $report [format "logic power, vectorless at %s input activity (SS)  %6.2f mW" $::env(INPUT_ACTIVITY) $logic_mw]
puts $report [format "SRAM power, %d x %s mW                             %6.2f mW" [llength $macros] $::env(SRAM_POWER_MW) $sram_mw]
puts $report [format "total                                               %6.2f mW" [expr {$logic_mw + $sram_mw}]]
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner ss -vsrc $::env(BUILD)/bumps_$net.vsrc \
        -voltage_file $::env(REPORTS)/ir_$net.csv
    set worst 0.0
    set file [open $::env(REPORTS)/ir_$net.csv]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set drop [expr {$net eq "VDD" ? $voltage - [lindex $fields end] : [lindex $fields end]}]
        set worst [expr {max($worst, $drop)}]
    }
    close $file
    set percent [expr {100.0 * $worst / $voltage}]
    puts $report [format "%-4s worst static drop %6.2f mV  %5.2f %%  (limit %s %%)" $net [expr {$worst * 1000}] $percent $::env(IR_LIMIT_PCT)]
}
close $report
