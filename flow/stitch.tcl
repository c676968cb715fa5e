set_thread_count $::env(THREADS)
read_db $::env(BUILD)/global_placed.odb
source flow/platform.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_$::env(FIRST_VT)]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A flop behind a clock gate or buffer belongs to the clock port at the root of its tree.
proc root_clock {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        set net [$input getNet]
    }
}

proc total_hpwl {block} {
    set total 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set box [$net getTermBBox]
        incr total [expr {[$box dx] + [$box dy]}]
    }
    return $total
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# SCAN FLOPS
set flops {}
set left_out {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set name [$inst getName]
        set domain($name) [root_clock [[$inst findITerm CLK] getNet]]
        set location($name) [center $inst]
        set scan_pin($name) [lrange [[$inst findITerm SI] getAvgXY] 1 2]
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set reach($name) [concat $location($name) $location($name)]
        } else {
            set box [$net getTermBBox]
            set reach($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend flops $name
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
        lappend left_out "[$inst getName] ($master)"
    }
}
set hpwl_placed [total_hpwl $block]

# BALANCED REGIONS
# Split the flops in two along the wider side of their spread, with counts in proportion to
# the chains on each side, until every region holds one chain.
set total [llength $flops]
set sizes {}
for {set i 0} {$i < $chain_count} {incr i} {
    lappend sizes [expr {$total / $chain_count + ($i < $total % $chain_count)}]
}

proc split_regions {names sizes} {
    if {[llength $sizes] == 1} {
        return [list $names]
    }
    set xs {}
    set ys {}
    foreach name $names {
        lappend xs [lindex $::location($name) 0]
        lappend ys [lindex $::location($name) 1]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set keyed {}
    foreach name $names {
        lappend keyed [list [lindex $::location($name) $axis] $name]
    }
    set sorted {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $pair 1]
    }
    set half [expr {[llength $sizes] / 2}]
    set count [tcl::mathop::+ {*}[lrange $sizes 0 [expr {$half - 1}]]]
    concat [split_regions [lrange $sorted 0 [expr {$count - 1}]] [lrange $sizes 0 [expr {$half - 1}]]] \
        [split_regions [lrange $sorted $count end] [lrange $sizes $half end]]
}
set regions [split_regions $flops $sizes]

# PORT ASSIGNMENT
# Regions and scan_in ports are both taken west to east.
set ports {}
for {set i 0} {$i < $chain_count} {incr i} {
    set bterm [$block findBTerm scan_in\[$i\]]
    set box [$bterm getBBox]
    lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $i]
}
set ports [lsort -integer -index 0 $ports]
set keyed {}
foreach region $regions {
    set sum 0
    foreach name $region {
        incr sum [lindex $location($name) 0]
    }
    lappend keyed [list [expr {$sum / [llength $region]}] $region]
}
set index 0
foreach pair [lsort -integer -index 0 $keyed] {
    set chain_flops([lindex $ports $index 1]) [lindex $pair 1]
    incr index
}

# CHAIN ORDER
proc link_cost {from to} {
    lassign $::reach($from) x_min y_min x_max y_max
    lassign $::scan_pin($to) x y
    expr {max(0, $x_min - $x, $x - $x_max) + max(0, $y_min - $y, $y - $y_max)}
}

# Moves a flop to the cheapest place between two flops of its own domain when that saves wire.
# The first flop stays, and domain segments keep their place.
proc improve_chain {order} {
    for {set pass 0} {$pass < 3} {incr pass} {
        set moves 0
        for {set i 1} {$i < [llength $order]} {incr i} {
            set last [expr {[llength $order] - 1}]
            set flop [lindex $order $i]
            set before [lindex $order $i-1]
            set clock $::domain($flop)
            if {$::domain($before) ne $clock} continue
            if {$i < $last} {
                set after [lindex $order $i+1]
                if {$::domain($after) ne $clock} continue
                set gain [expr {[link_cost $before $flop] + [link_cost $flop $after] - [link_cost $before $after]}]
            } else {
                set gain [link_cost $before $flop]
            }
            if {$gain <= 0} continue

            set best -1
            set best_cost $gain
            for {set j 0} {$j <= $last} {incr j} {
                if {$j == $i || $j == $i - 1} continue
                set from [lindex $order $j]
                if {$::domain($from) ne $clock} continue
                if {$j < $last} {
                    set to [lindex $order $j+1]
                    if {$::domain($to) ne $clock} continue
                    set cost [expr {[link_cost $from $flop] + [link_cost $flop $to] - [link_cost $from $to]}]
                } else {
                    set cost [link_cost $from $flop]
                }
                if {$cost < $best_cost} {
                    set best $j
                    set best_cost $cost
                }
            }
            if {$best < 0} continue
            set order [lreplace $order $i $i]
            if {$best > $i} {
                incr best -1
            }
            set order [linsert $order [expr {$best + 1}] $flop]
            incr moves
        }
        if {$moves == 0} break
    }
    return $order
}

# Greedy walk from scan_in that takes next the flop whose SI adds the least to the bounding box
# of the current QN net, with a tenth of the flop to flop distance to break ties. It stays in
# one clock domain until that is used up, so every domain change costs one lockup latch.
# The walk starts in clk_smp, the clock that the SDCs time scan_in against. A chain that began
# on a pclk or tck flop would make scan_in a crossing that the setup exception in func leaves
# unbounded.
proc order_chain {names start} {
    set left $names
    set order {}
    lassign [concat $start $start] x_min y_min x_max y_max
    set here $start
    set current clk_smp
    set remaining [dict create]
    foreach name $names {
        dict incr remaining $::domain($name)
    }
    while {[llength $left]} {
        set best -1
        set best_cost 0
        set same [expr {[dict exists $remaining $current] && [dict get $remaining $current] > 0}]
        lassign $here here_x here_y
        set index 0
        foreach name $left {
            if {!$same || $::domain($name) eq $current} {
                lassign $::scan_pin($name) x y
                set cost [expr {max(0, $x_min - $x, $x - $x_max) + max(0, $y_min - $y, $y - $y_max) \
                    + 0.1 * (abs($x - $here_x) + abs($y - $here_y))}]
                if {$best < 0 || $cost < $best_cost} {
                    set best $index
                    set best_cost $cost
                }
            }
            incr index
        }
        set name [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $name
        lassign $::reach($name) x_min y_min x_max y_max
        set here $::location($name)
        set current $::domain($name)
        dict incr remaining $current -1
    }
    set order [improve_chain $order]

    # A synchronizer's first stage must drive neither scan_out nor a lockup latch into another
    # domain, so the nearest other flop of its domain takes the last place of the segment.
    set stage1 {_sync\.stage1_reg$}
    for {set end 0} {$end < [llength $order]} {incr end} {
        set here [lindex $order $end]
        set next [lindex $order $end+1]
        if {($next ne "" && $::domain($next) eq $::domain($here)) || ![regexp $stage1 $here]} continue
        set position [expr {$end - 1}]
        while {$position >= 0 && [regexp $stage1 [lindex $order $position]]} {
            incr position -1
        }
        set other [lindex $order $position]
        if {$position < 0 || $::domain($other) ne $::domain($here)} {
            error "no flop to end the $::domain($here) segment after $here"
        }
        set order [linsert [lreplace $order $position $position] $end $other]
    }
    return $order
}

for {set i 0} {$i < $chain_count} {incr i} {
    set box [[$block findBTerm scan_in\[$i\]] getBBox]
    set start($i) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set chain($i) [order_chain $chain_flops($i) $start($i)]
}

# STITCHING
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

set test_mode_buffer [[lindex [[[$block findBTerm test_mode] getNet] getITerms] 0] getInst]
set test_mode_net [[$test_mode_buffer findITerm Y] getNet]
set lockups 0
set port_wire 0
set chain_report {}
for {set i 0} {$i < $chain_count} {incr i} {
    set port_net [[$block findBTerm scan_in\[$i\]] getNet]
    set previous ""
    set chain_lockups 0
    foreach name $chain($i) {
        set inst [$block findInst $name]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        if {$previous eq ""} {
            $scan_input connect $port_net
            incr port_wire [distance $start($i) $location($name)]
        } elseif {$domain($previous) eq $domain($name)} {
            $scan_input connect [output_net [$block findInst $previous] QN]
        } else {
            # Lockup latch on the launching clock, transparent while it is low.
            set source [$block findInst $previous]
            set latch [new_cell $lockup_master scan_lockup_${i}_$chain_lockups {*}$location($name)]
            [$latch findITerm D] connect [output_net $source QN]
            [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
            set net [odb::dbNet_create $block scan_lockup_${i}_${chain_lockups}_q]
            [$latch findITerm Q] connect $net
            $scan_input connect $net
            lappend chain_report "  lockup scan_lockup_${i}_$chain_lockups $domain($previous) -> $domain($name)"
            incr chain_lockups
            incr lockups
        }
        set previous $name
    }

    # The port buffer kept from synthesis is fed by an AND with test_mode instead of its tie.
    set port_buffer [[lindex [[[$block findBTerm scan_out\[$i\]] getNet] getITerms] 0] getInst]
    set buffer_net [[$port_buffer findITerm A] getNet]
    if {[llength [$buffer_net getITerms]] != 2} {
        error "scan_out\[$i\] buffer input [$buffer_net getName] is shared"
    }
    foreach iterm [$buffer_net getITerms] {
        set tie [$iterm getInst]
        if {[string match TIELO* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    set gate [new_cell $gate_master scan_out_gate_$i {*}[center $port_buffer]]
    [$gate findITerm A] connect [output_net [$block findInst $previous] QN]
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm Y] connect $buffer_net
    incr port_wire [distance $location($previous) [center $port_buffer]]

    set chain_report [linsert $chain_report end-$chain_lockups \
        "chain $i length [llength $chain($i)] lockups $chain_lockups domains [lsort -unique [lmap name $chain($i) {set domain($name)}]]"]
}

set hpwl_stitched [total_hpwl $block]

# SCAN INPUT BUFFERS
# The scan inputs were unread when the ports got their buffers, so each gets one here.
for {set i 0} {$i < $chain_count} {incr i} {
    set net_name [[[$block findBTerm scan_in\[$i\]] getNet] getName]
    insert_buffer -net [get_nets $net_name] -buffer_cell BUFx2_ASAP7_75t_$::env(FIRST_VT) \
        -buffer_name scan_in_buffer_${i}_ -net_name scan_in_buffered_${i}_
}

# REPAIR
# Slew and load repair skips nets held by case analysis, so test_mode and scan_en are freed
# while their trees are buffered, and held again for the reports.
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]

# DETAILED PLACEMENT
# The detailed placer takes every blockage as hard, so the partial blockages over the macro pin
# channels are lifted once global placement has left room there.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORT
set hpwl_legal [total_hpwl $block]
set report [open $::env(REPORTS)/stitch.txt w]
puts $report "scan chains         $chain_count"
puts $report "scan flops          $total"
puts $report "lockup latches      $lockups"
puts $report [format "placed signal HPWL  %.0f um" [expr {$hpwl_placed / double($dbu)}]]
puts $report [format "port links          %.0f um" [expr {$port_wire / double($dbu)}]]
puts $report [format "stitch HPWL         %.0f um, %.2f%% of the placed signal HPWL" \
    [expr {($hpwl_stitched - $hpwl_placed) / double($dbu)}] [expr {100.0 * ($hpwl_stitched - $hpwl_placed) / $hpwl_placed}]]
puts $report [format "placed HPWL          %.0f um" [expr {$hpwl_legal / double($dbu)}]]
puts $report ""
foreach line $chain_report {
    puts $report $line
}
puts $report ""
puts $report "sequential cells left out of the chains: [llength $left_out]"
foreach line $left_out {
    puts $report "  $line"
}
close $report

set order [open $::env(REPORTS)/scan_chains.txt w]
for {set i 0} {$i < $chain_count} {incr i} {
    foreach name $chain($i) {
        puts $order "$i $domain($name) $name"
    }
}
close $order

# TIMING
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BUILD)/placed.odb
write_def $::env(BUILD)/placed.def
