read_db $::env(BUILD)/placed.odb
source flow/platform.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc constraints/func.sdc

if {![info exists ::env(CTS_BUFFER)]} {
    set ::env(CTS_BUFFER) BUFx12_ASAP7_75t_$::env(FIRST_VT)
}

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK WIRES
# The platform's clock RC is 51 ohm/um, against 19 on M5, where the trunks run, so clock nets
# are estimated on M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the
# flops, so their clock pins leave the net here and join the register tree once it is built.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} continue
    set iterm [$inst findITerm clk]
    lappend sram_pins $iterm
    $iterm disconnect
}

# CLOCK TREE
# The twelve clock gates form their own branch, so levels are balanced across it. Leaf clusters of
# 20 sinks within 30 um keep each BUFx12 leaf on a short M4 and M5 spread. Dummy loads stop the
# tree builder with CTS-0118 (no physical master for INVx3), so none are used.
clock_tree_synthesis -root_buf $::env(CTS_BUFFER) -buf_list $::env(CTS_BUFFER) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels -dont_use_dummy_load
repair_clock_nets

# SRAM TAPS
# Each SRAM gets a buffer of its own, driven from the same net as the nearest leaf buffer of
# the ungated tree, so it sees the same number of stages as the flops around it.
proc gated {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    set registers 0
    foreach sink [[$output getNet] getITerms] {
        if {[[[$sink getInst] getMaster] isSequential]} { incr registers }
    }
    if {$registers == 0 || [gated [$input getNet]]} continue
    lassign [$inst getLocation] x y
    lappend leaves [list $inst $x $y]
}

foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf inst x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set name [[$iterm getInst] getName]
    regsub -all {[^A-Za-z0-9]+} $name _ label
    set tap [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$label]
    set tap_net [odb::dbNet_create $block clknet_sram_$label]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect [[$best findITerm A] getNet]
    [$tap findITerm Y] connect $tap_net
    $iterm connect $tap_net
    lassign [$best getLocation] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    $tap setSourceType TIMING
    puts [format "SRAM %s on %s, %.1f um from its leaf" $name [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period

write_db $::env(BUILD)/clock_tree.odb
