set_thread_count $::env(THREADS)
read_db $::env(BUILD)/global_placed.odb
source flow/platform.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SDC_DIR)/func.sdc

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
        lappend flops $name
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
        lappend left_out "[$inst getName] ($master)"
    }
}
set total [llength $flops]

for {set i 0} {$i < $chain_count} {incr i} {
    foreach port [list scan_in\[$i\] scan_out\[$i\]] {
        set box [[$block findBTerm $port] getBBox]
        set centre($port) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# CHAIN ORDER
# The order is searched outside, on the flops' scan pins, the bounding boxes of their QN nets
# and the port locations.
proc order_chains {} {
    set design_file $::env(BUILD)/scan_design.txt
    set order_file $::env(BUILD)/scan_order.txt
    set stream [open $design_file w]
    foreach name $::flops {
        set inst [$::block findInst $name]
        set ::location($name) [center $inst]
        set ::scan_pin($name) [lrange [[$inst findITerm SI] getAvgXY] 1 2]
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set ::reach($name) [concat $::location($name) $::location($name)]
        } else {
            set box [$net getTermBBox]
            set ::reach($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        puts $stream "F $name $::domain($name) $::location($name) $::scan_pin($name) $::reach($name)"
    }
    foreach port [lsort [array names ::centre]] {
        puts $stream "P $port $::centre($port)"
    }
    close $stream
    puts [exec python3 flow/scan_order.py $design_file $order_file --count $::env(SCAN_CHAINS)]

    array unset ::chain
    set stream [open $order_file r]
    while {[gets $stream line] >= 0} {
        # split keeps the backslashes of escaped names, which lassign would drop
        lassign [split $line " "] i name
        lappend ::chain($i) $name
    }
    close $stream
}
order_chains

# PLACEMENT WITH THE CHAINS
# Global placement runs again with each SI on the QN net before it, so that it pulls chain
# neighbours together, and the chains are then ordered on the new locations.
if {$::env(SCAN_PLACE_AGAIN)} {
    foreach name $flops {
        set scan_input [[$block findInst $name] findITerm SI]
        set scan_net($name) [$scan_input getNet]
    }
    for {set i 0} {$i < $chain_count} {incr i} {
        set previous ""
        foreach name $chain($i) {
            set scan_input [[$block findInst $name] findITerm SI]
            $scan_input disconnect
            if {$previous eq ""} {
                $scan_input connect [[$block findBTerm scan_in\[$i\]] getNet]
            } else {
                $scan_input connect [[[$block findInst $previous] findITerm QN] getNet]
            }
            set previous $name
        }
    }
    global_placement -skip_initial_place -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
    foreach name $flops {
        set scan_input [[$block findInst $name] findITerm SI]
        $scan_input disconnect
        if {$scan_net($name) ne "NULL"} {
            $scan_input connect $scan_net($name)
        }
    }
    order_chains
}
set hpwl_placed [total_hpwl $block]

# A synchronizer's first stage must drive neither scan_out nor a lockup latch into another
# domain, so the nearest other flop of its domain takes the last place of the segment. When the
# segment holds only first stages, the nearest such flop of a later segment is moved in, and
# failing that one of an earlier segment, after which the chain is checked again from its start.
proc end_segments {order} {
    set stage1 {_sync\.stage1_reg$}
    set restarts 0
    for {set end 0} {$end < [llength $order]} {incr end} {
        set here [lindex $order $end]
        set next [lindex $order $end+1]
        if {($next ne "" && $::domain($next) eq $::domain($here)) || ![regexp $stage1 $here]} continue
        set position [expr {$end - 1}]
        while {$position >= 0 && [regexp $stage1 [lindex $order $position]]} {
            incr position -1
        }
        set other [lindex $order $position]
        if {$position >= 0 && $::domain($other) eq $::domain($here)} {
            set order [linsert [lreplace $order $position $position] $end $other]
            continue
        }
        set found -1
        for {set j [expr {$end + 1}]} {$j < [llength $order]} {incr j} {
            set candidate [lindex $order $j]
            if {$::domain($candidate) eq $::domain($here) && ![regexp $stage1 $candidate]} {
                set found $j
                break
            }
        }
        if {$found >= 0} {
            set order [linsert [lreplace $order $found $found] [expr {$end + 1}] [lindex $order $found]]
            continue
        }
        for {set j [expr {$position - 1}]} {$j >= 0} {incr j -1} {
            set candidate [lindex $order $j]
            if {$::domain($candidate) eq $::domain($here) && ![regexp $stage1 $candidate]} {
                set found $j
                break
            }
        }
        if {$found < 0} {
            error "no flop to end the $::domain($here) segment after $here"
        }
        set order [linsert [lreplace $order $found $found] $end [lindex $order $found]]
        if {[incr restarts] > 100} {
            error "the $::domain($here) segments of a chain cannot all end on a flop past its synchronizers"
        }
        set end -1
    }
    return $order
}

# A chain whose only flops of a domain are synchronizer first stages cannot end that segment, so
# one of them trades places with a flop of its domain from the chain that has most of them.
set stage1 {_sync\.stage1_reg$}
for {set i 0} {$i < $chain_count} {incr i} {
    set seen {}
    foreach name $chain($i) {
        set d $domain($name)
        if {[dict exists $seen $d]} continue
        dict set seen $d 1
        set own [lsearch -all -inline -not -regexp [lmap n $chain($i) {expr {$domain($n) eq $d ? $n : "-"}}] {^-$}]
        if {[llength [lsearch -all -inline -not -regexp $own $stage1]] > 0} continue
        set best -1
        set best_count 1
        for {set j 0} {$j < $chain_count} {incr j} {
            set count 0
            foreach n $chain($j) {
                if {$domain($n) eq $d && ![regexp $stage1 $n]} {incr count}
            }
            if {$count > $best_count} {
                set best $j
                set best_count $count
            }
        }
        if {$best < 0} {
            error "no chain can lend a $d flop to chain $i"
        }
        set lone [lindex $own 0]
        foreach n $chain($best) {
            if {$domain($n) eq $d && ![regexp $stage1 $n]} {
                set lent $n
                break
            }
        }
        set chain($i) [lreplace $chain($i) [lsearch -exact $chain($i) $lone] [lsearch -exact $chain($i) $lone] $lent]
        set chain($best) [lreplace $chain($best) [lsearch -exact $chain($best) $lent] [lsearch -exact $chain($best) $lent] $lone]
        puts "scan order: $lone and $lent trade chains $i and $best"
    }
}

set ordered 0
for {set i 0} {$i < $chain_count} {incr i} {
    set start($i) $centre(scan_in\[$i\])
    set chain($i) [end_segments $chain($i)]
    incr ordered [llength $chain($i)]
}
if {$ordered != $total} {
    error "the chain order holds $ordered of $total scan flops"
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
