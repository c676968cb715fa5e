set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set views $::env(BUILD)/views

# LIBERTY
# One corner a session: with both loaded, the fast view would take the slow clock-to-output.
set libraries [expr {$corner eq "ss" ? $::env(STDCELL_LIBERTY) : $::env(STDCELL_LIBERTY_FF)}]
foreach lib [concat $libraries $::env(MACRO_LIBERTY)] {
    read_liberty $lib
}
read_db $::env(BUILD)/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The extraction rules hold one RC corner, so both sessions write the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/$::env(DESIGN).spef
read_spef $views/$::env(DESIGN).spef

# CONSTRAINTS
# The model is written from the clocks and the func case analysis alone, since a driving cell on
# the clock ports would be counted into every arc, and budgets, drivers and loads belong to the top.
create_clock -name clk_smp -period 909 [get_ports clk_smp]
create_clock -name pclk -period 5000 [get_ports pclk]
create_clock -name tck -period 20000 [get_ports tck]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
    $views/$::env(DESIGN)_$corner.lib

# NETLIST, ABSTRACT AND SDC
# The hand-off SDC is the func one with the port budgets resolved against the built tree.
if {$corner eq "ss"} {
    write_verilog $views/$::env(DESIGN).v
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/$::env(DESIGN)_func.sdc
}
