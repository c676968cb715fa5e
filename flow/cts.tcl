read_db $::env(BUILD)/placed.odb
source flow/platform.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SDC_DIR)/func.sdc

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

# TREE ROLES
# A clock buffer is one the tree builder made. A register is a flop or lockup latch: ICGs and
# SRAMs are sinks of their own kind. A leaf is a clock buffer that drives registers and no other
# clock buffer.
set dbu [$block getDbUnitsPerMicron]

proc clock_buffer {inst} {
    return [expr {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]}]
}
proc register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]] \
        && [$master getName] ne $::env(MACRO_MASTER)}]
}
proc flop {inst} {
    return [expr {[register $inst] && ![string match DLL* [[$inst getMaster] getName]]}]
}
proc loads {inst} {
    set net [[$inst findITerm Y] getNet]
    return [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm getInst
    }]
}
proc leaf {inst} {
    set registers 0
    foreach load [loads $inst] {
        if {[clock_buffer $load]} { return 0 }
        if {[register $load]} { incr registers }
    }
    return [expr {$registers > 0}]
}
proc clock_buffers {} {
    return [lmap inst [[ord::get_db_block] getInsts] {
        if {![clock_buffer $inst]} continue
        set inst
    }]
}
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# REGISTERS ON THE TRUNK
# Where the tree builder leaves a register on a net that also drives clock buffers, that register
# is clocked a whole stage early (signoff-2: u_estimator.config_strobe_reg, 26 ps before any other
# flop). It moves to the nearest leaf on the same net, and so gets the same stages as its
# neighbours.
foreach inst [clock_buffers] {
    set children {}
    set registers {}
    foreach load [loads $inst] {
        if {[clock_buffer $load] && [leaf $load]} {
            lappend children $load
        } elseif {[register $load]} {
            lappend registers $load
        }
    }
    if {[llength $registers] == 0 || [llength $children] == 0} continue
    foreach register $registers {
        set best [lindex [lsort -command [list apply {{sink a b} {
            expr {[distance $sink $a] - [distance $sink $b]}}} $register] $children] 0]
        set pin [lindex [lmap iterm [$register getITerms] {
            if {[$iterm getNet] ne [[$inst findITerm Y] getNet]} continue
            set iterm
        }] 0]
        $pin disconnect
        $pin connect [[$best findITerm Y] getNet]
        puts [format "REGISTER %s moved from trunk buffer %s to leaf %s, %.1f um away" [$register getName] \
            [$inst getName] [$best getName] [um [distance $register $best]]]
    }
}

# LAST TRUNK STAGE
# A buffer whose loads are all leaves sets its leaves' arrival by how many it drives: in
# signoff-2 the last trunk stage drove 6 to 21 leaves, their inputs spread over 21 ps, while the
# stages above arrived within 2 ps of each other. A buffer with more than CTS_LEAF_FANOUT leaves
# is cloned: the leaves are split into equal groups along the longer side of their spread, each
# group gets its own copy of the buffer at its centroid, driven from the same net, so every leaf
# keeps the same number of stages.
proc centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    set count [llength $insts]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

set limit $::env(CTS_LEAF_FANOUT)
foreach inst [clock_buffers] {
    set leaves [loads $inst]
    set count [llength $leaves]
    if {$count <= $limit} continue
    if {[llength [lmap load $leaves {if {[clock_buffer $load] && [leaf $load]} {set load} else continue}]] != $count} continue
    # A buffer driven by a clock gate stays whole: the ICG is a weak driver, and a clone's wire
    # would slow the whole gated branch.
    set source [[[$inst findITerm A] getNet] getFirstOutput]
    if {$source eq "NULL" || ![clock_buffer [$source getInst]]} continue
    set xs [lmap leaf $leaves {lindex [$leaf getLocation] 0}]
    set ys [lmap leaf $leaves {lindex [$leaf getLocation] 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}}} $axis] $leaves]
    set groups [expr {($count + $limit - 1) / $limit}]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set sizes {}
    for {set group 0} {$group < $groups} {incr group} {
        set first [expr {$group * $count / $groups}]
        set last [expr {($group + 1) * $count / $groups - 1}]
        set members [lrange $sorted $first $last]
        lappend sizes [llength $members]
        if {$group == 0} {
            set driver $inst
        } else {
            set driver [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone_$group]
            set net [odb::dbNet_create $block [$output_net getName]_clone_$group]
            $net setSigType CLOCK
            [$driver findITerm A] connect $input_net
            [$driver findITerm Y] connect $net
            $driver setSourceType TIMING
            foreach member $members {
                set pin [$member findITerm A]
                $pin disconnect
                $pin connect $net
            }
        }
        $driver setLocation {*}[centroid $members]
        $driver setPlacementStatus PLACED
    }
    puts "CLONE [$inst getName]: $count leaves in groups of [join $sizes {, }]"
}

# SRAM TAPS
# Each SRAM gets a buffer of its own, driven from the same net as the nearest leaf that drives
# flops in the ungated tree, so it sees the same stages as the flops around it. A leaf of the
# clock-gate branch, whose sinks are ICGs, is not a candidate: signoff-2 hung an SRAM on one and
# clocked it 50 ps before the earliest flop.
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

proc tree_buffers {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[clock_buffer $inst]} {
            lappend buffers $inst {*}[tree_buffers [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            lappend buffers {*}[tree_buffers [[$inst findITerm GCLK] getNet]]
        }
    }
    return $buffers
}

# Leaves of the ungated tree of CTS_CLOCK, which all later steps measure against.
set leaves {}
foreach inst [tree_buffers [$block findNet $::env(CTS_CLOCK)]] {
    if {![leaf $inst] || [gated [[$inst findITerm A] getNet]]} continue
    set flops 0
    foreach load [loads $inst] {
        if {[flop $load]} { incr flops }
    }
    if {$flops > 0} {
        lappend leaves $inst
    }
}

proc pin_distance {iterm inst} {
    lassign [$iterm getAvgXY] found x y
    lassign [$inst getLocation] ix iy
    return [expr {abs($x - $ix) + abs($y - $iy)}]
}

set sram_taps {}
foreach iterm $sram_pins {
    set sram [$iterm getInst]
    set best [lindex [lsort -command [list apply {{pin a b} {
        expr {[pin_distance $pin $a] - [pin_distance $pin $b]}}} $iterm] $leaves] 0]
    regsub -all {[^A-Za-z0-9]+} [$sram getName] _ label
    set tap [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$label]
    set tap_net [odb::dbNet_create $block clknet_sram_$label]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect [[$best findITerm A] getNet]
    [$tap findITerm Y] connect $tap_net
    $iterm connect $tap_net
    # The tap sits at the clock pin, so that its own short wire carries the pin's load.
    lassign [$iterm getAvgXY] found pin_x pin_y
    $tap setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $tap setPlacementStatus PLACED
    $tap setSourceType TIMING
    lappend sram_taps [list $sram $iterm $best [um [pin_distance $iterm $best]]]
}

# CLOCK GATE BALANCE
# The tree builder balances the gated branches by whole delay buffers ahead of each ICG, and in
# signoff-2 the flops behind five of the twelve gates arrived 10 to 20 ps after the latest ungated
# flop. A gate whose flops reach past the latest ungated flop is taken onto the input net of the
# buffer ahead of it, where that buffer's delay does not bring its earliest flop before the
# earliest ungated flop. A buffer left without loads is removed. Arrivals are late SS arrivals
# with placement parasitics.
set_propagated_clock [all_clocks]
proc late_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
proc clock_pin {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net} { return $iterm }
    }
}
proc registers_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[clock_buffer $inst]} {
            lappend pins {*}[registers_below [[$inst findITerm Y] getNet]]
        } elseif {[register $inst] || [[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
            lappend pins $iterm
        }
    }
    return $pins
}
proc mean {values} {
    return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}
proc ungated_arrivals {leaves} {
    set arrivals {}
    foreach leaf $leaves {
        foreach load [loads $leaf] {
            if {[register $load]} {
                lappend arrivals [late_arrival [clock_pin $load [[$leaf findITerm Y] getNet]]]
            }
        }
    }
    return $arrivals
}

estimate_parasitics -placement
set ungated [ungated_arrivals $leaves]
set earliest [tcl::mathfunc::min {*}$ungated]
set latest [tcl::mathfunc::max {*}$ungated]
puts [format "GATES: %d ungated flops at %.1f..%.1f ps" [llength $ungated] $earliest $latest]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clk [$inst findITerm CLK]
    set pins [registers_below [[$inst findITerm GCLK] getNet]]
    if {[llength $pins] == 0} continue
    set arrivals [lmap pin $pins {late_arrival $pin}]
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    set driver [[[$clk getNet] getFirstOutput] getInst]
    if {![clock_buffer $driver]} continue
    set stage [expr {[late_arrival [$driver findITerm Y]] - [late_arrival [$driver findITerm A]]}]
    set moved [expr {$last > $latest && $first - $stage >= $earliest}]
    puts [format "GATE %s: flops at %.1f..%.1f ps; %s %s (%.1f ps)" [$inst getName] $first $last \
        [expr {$moved ? "skips" : "keeps"}] [$driver getName] $stage]
    if {!$moved} continue
    $clk disconnect
    $clk connect [[$driver findITerm A] getNet]
    if {[llength [loads $driver]] == 0} {
        set net [[$driver findITerm Y] getNet]
        set name [$driver getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        puts "GATE: $name removed"
    }
}

# LAST STAGE AND LEAF SIZING
# What is left is set by the load on the last two stages: a buffer that drives leaves or an
# SRAM's clock pin, and then each leaf, gets the size among CTS_SIZES whose registers arrive, on
# average, nearest the mean of the ungated flops, with no more than CTS_MAX_SLEW ps of slew at its
# loads. Two passes, since a new size changes the load on the stage above.
proc last_stage {inst} {
    set loads [loads $inst]
    if {[llength $loads] == 0} { return 0 }
    foreach load $loads {
        if {[[$load getMaster] getName] eq $::env(MACRO_MASTER)} continue
        if {![clock_buffer $load] || ![leaf $load]} { return 0 }
    }
    return 1
}
proc load_slew {inst} {
    set slew 0.0
    foreach load [loads $inst] {
        set pin [clock_pin $load [[$inst findITerm Y] getNet]]
        set slew [expr {max($slew, [get_property [get_pins [$load getName]/[[$pin getMTerm] getName]] slew_max])}]
    }
    return $slew
}

estimate_parasitics -placement
set target [mean [ungated_arrivals $leaves]]
set by_name [list apply {{a b} {string compare [$a getName] [$b getName]}}]
set tree [tree_buffers [$block findNet $::env(CTS_CLOCK)]]
set last_stages [lsort -command $by_name [lmap inst $tree {if {[last_stage $inst]} {set inst} else continue}]]
set tree_leaves [lsort -command $by_name [lmap inst $tree {if {[leaf $inst]} {set inst} else continue}]]
set stages [concat $last_stages $tree_leaves]
puts [format "SIZES: %d last-stage buffers and %d leaves, ungated flops' mean %.1f ps" \
    [llength $last_stages] [llength $tree_leaves] $target]
set masters [lmap name $::env(CTS_SIZES) {[ord::get_db] findMaster $name}]
for {set pass 1} {$pass <= 2} {incr pass} {
    set changed 0
    foreach inst $stages {
        set pins [registers_below [[$inst findITerm Y] getNet]]
        set original [$inst getMaster]
        set best $original
        set best_error [expr {abs([mean [lmap pin $pins {late_arrival $pin}]] - $target)}]
        set original_error $best_error
        foreach master $masters {
            if {$master eq $original} continue
            $inst swapMaster $master
            set error [expr {abs([mean [lmap pin $pins {late_arrival $pin}]] - $target)}]
            if {$error < $best_error - 0.5 && [load_slew $inst] <= $::env(CTS_MAX_SLEW)} {
                set best $master
                set best_error $error
            }
        }
        $inst swapMaster $best
        if {$best ne $original} {
            incr changed
            puts [format "SIZE pass %d %s: %s to %s, mean %+.1f to %+.1f ps from the target" $pass \
                [$inst getName] [$original getName] [$best getName] $original_error $best_error]
        }
    }
    estimate_parasitics -placement
    puts "SIZES: pass $pass changed $changed buffers"
}

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Each SRAM against the flops on the leaf that it shares a driver with, late arrivals at SS.
foreach entry $sram_taps {
    lassign $entry sram iterm leaf distance
    set arrivals [lmap load [loads $leaf] {
        if {![flop $load]} continue
        late_arrival [lindex [lmap pin [$load getITerms] {
            if {[$pin getNet] ne [[$leaf findITerm Y] getNet]} continue
            set pin
        }] 0]
    }]
    puts [format "SRAM %s on %s, %.1f um away: clock at %.1f ps, the leaf's %d flops at %.1f..%.1f ps" \
        [$sram getName] [$leaf getName] $distance [late_arrival $iterm] [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period

write_db $::env(BUILD)/clock_tree.odb
