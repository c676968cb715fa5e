# ECO edit steps that the patch, spare and hold stages share, sourced by each. ECO_PREFIX names
# the stage in messages and in the names of what it adds (revb for revision B).
# An edit starts from a record of every cell's place and every net's pins, puts new cells in
# room that only fill cells give up while every other cell is LOCKED, and ends by taking the
# wires off the nets whose pins changed, between the two incremental global route calls.

set eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "revb"}]

proc note {text} {
    puts "$::eco_prefix: $text"
}

proc must {object what} {
    if {$object eq "NULL" || $object eq ""} {
        error "$::eco_prefix: $what not found"
    }
    return $object
}

# Routing layers and global route adjustments, as in the release's route stages.
proc routing_setup {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
    set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
    set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
}

# The name of the cell that drives a net, or an empty string.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

proc placement {inst} {
    list [$inst getLocation] [$inst getOrient]
}

proc connections {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

# STARTING POINT
proc edit_start {} {
    global block start_cells start_status start_nets
    set start_cells [dict create]
    set start_status [dict create]
    foreach inst [$block getInsts] {
        dict set start_cells [$inst getName] [placement $inst]
        dict set start_status [$inst getName] [$inst getPlacementStatus]
    }
    set start_nets [dict create]
    foreach net [$block getNets] {
        dict set start_nets [$net getName] [connections $net]
    }
    global_route -start_incremental
}

# PLACEMENT TARGETS
# Each new cell starts at the mean of the pins that it connects to, new cells' targets included,
# over a few rounds from the placed pins inwards.
proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc targets {new_insts} {
    set target [dict create]
    for {set round 0} {$round < 12} {incr round} {
        foreach inst $new_insts {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} continue
                    if {[lsearch -exact $new_insts $other_inst] >= 0} {
                        if {![dict exists $target [$other_inst getName]]} continue
                        lassign [dict get $target [$other_inst getName]] x y
                    } else {
                        lassign [pin_center $other] x y
                    }
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
            if {$count} {
                dict set target [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            }
        }
    }
    return $target
}

# ROOM
# Free room is where fill cells stand, or cells that an edit removed stood, row by row. Each new
# cell goes to the nearest stretch of it that is wide enough, within a few rows of its target,
# and only the fill cells under it are taken out; the gaps that this leaves are filled again
# after the route.
proc free_room {freed} {
    global block
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    if {![dict size $rows]} {
        set rows [empty_sites]
    }
    foreach box $freed {
        lassign $box x0 y0 x1
        dict lappend rows $y0 [list $x0 $x1 ""]
    }
    set runs [dict create]
    dict for {y pieces} $rows {
        set list {}
        set run {}
        foreach piece [lsort -integer -index 0 $pieces] {
            if {[llength $run] && [lindex $run end 1] == [lindex $piece 0]} {
                lappend run $piece
            } else {
                if {[llength $run]} {
                    lappend list $run
                }
                set run [list $piece]
            }
        }
        if {[llength $run]} {
            lappend list $run
        }
        dict set runs $y $list
    }
    return $runs
}

# A database without fill, as before the finish stage, has its room in the stretches of each row
# that no cell or placement blockage covers.
proc empty_sites {} {
    global block
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend boxes [$blockage getBBox]
    }
    set first [[lindex [$block getRows] 0] getBBox]
    set bottom [$first yMin]
    set height [expr {[$first yMax] - [$first yMin]}]
    set covered [dict create]
    foreach box $boxes {
        for {set y [expr {$bottom + max(0, ([$box yMin] - $bottom) / $height) * $height}]} {$y < [$box yMax]} \
                {incr y $height} {
            dict lappend covered $y [list [$box xMin] [$box xMax]]
        }
    }
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set x [$box xMin]
        set pieces [expr {[dict exists $covered $y] ? [dict get $covered $y] : {}}]
        foreach piece [lsort -integer -index 0 $pieces] {
            lassign $piece x0 x1
            if {$x0 > $x} {
                dict lappend rows $y [list $x $x0 ""]
            }
            set x [expr {max($x, $x1)}]
        }
        if {[$box xMax] > $x} {
            dict lappend rows $y [list $x [$box xMax] ""]
        }
    }
    return $rows
}

# Options: given targets (name to x y), which replace the computed ones; pairs (name to the cell
# that abuts it on the right, placed with it); regions (name to x0 y0 x1 y1 that the cell must
# stay in); keep-out boxes that no new cell may overlap.
proc place_new {new_insts {freed {}} {given {}} {pairs {}} {regions {}} {keepouts {}}} {
    global block start_cells start_status
    set target [dict merge [targets $new_insts] $given]
    set partners [dict values $pairs]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set row_orient [dict create]
    set site_width 0
    foreach row [$block getRows] {
        dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
        set site_width [[$row getSite] getWidth]
        set row_height [[$row getSite] getHeight]
    }
    set runs [free_room $freed]
    set fill_removed {}
    foreach inst $new_insts {
        set name [$inst getName]
        if {[lsearch -exact $partners $inst] >= 0} continue
        if {![dict exists $target $name]} {
            error "$::eco_prefix: new cell $name has no placed neighbour"
        }
        lassign [dict get $target $name] tx ty
        set width [[$inst getMaster] getWidth]
        set partner [expr {[dict exists $pairs $name] ? [dict get $pairs $name] : ""}]
        if {$partner ne ""} {
            set own_width $width
            incr width [[$partner getMaster] getWidth]
        }
        set region [expr {[dict exists $regions $name] ? [dict get $regions $name] : {}}]
        # Two sites of fill are kept on each side where the room allows, so that the new cell's pins
        # do not abut a placed neighbour whose pins the route already reaches.
        set best {}
        foreach gap [list [expr {2 * $site_width}] 0] {
            dict for {y list} $runs {
                set dy [expr {abs($y + $row_height / 2 - $ty)}]
                if {$dy > 8 * $row_height} continue
                set index 0
                foreach run $list {
                    set x0 [expr {[lindex $run 0 0] + $gap}]
                    set x1 [expr {[lindex $run end 1] - $gap}]
                    if {[llength $region]} {
                        lassign $region rx0 ry0 rx1 ry1
                        if {$y < $ry0 || $y + $row_height > $ry1} {
                            incr index
                            continue
                        }
                        set x0 [expr {$x0 + max(0, ($rx0 - $x0 + $site_width - 1) / $site_width) * $site_width}]
                        set x1 [expr {min($x1, $rx1)}]
                    }
                    if {$x1 - $x0 >= $width} {
                        set x [expr {min(max($tx - $width / 2, $x0), $x1 - $width)}]
                        set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
                        if {[overlaps_any $x $y [expr {$x + $width}] [expr {$y + $row_height}] $keepouts]} {
                            incr index
                            continue
                        }
                        set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
                        if {![llength $best] || $cost < [lindex $best 0]} {
                            set best [list $cost $y $index $x]
                        }
                    }
                    incr index
                }
            }
            if {[llength $best]} break
        }
        if {![llength $best]} {
            error "$::eco_prefix: no room for $name within 8 rows of its target"
        }
        lassign $best cost y index x
        set list [dict get $runs $y]
        set run [lindex $list $index]
        set left {}
        set right {}
        foreach piece $run {
            lassign $piece px0 px1 fill_name
            if {$px1 <= $x} {
                lappend left $piece
            } elseif {$px0 >= $x + $width} {
                lappend right $piece
            } else {
                if {$fill_name ne ""} {
                    lappend fill_removed $fill_name
                    note "fill removed $fill_name"
                    odb::dbInst_destroy [$block findInst $fill_name]
                }
                if {$px0 < $x} {
                    lappend left [list $px0 $x ""]
                }
                if {$px1 > $x + $width} {
                    set right [linsert $right 0 [list [expr {$x + $width}] $px1 ""]]
                }
            }
        }
        set pieces [lmap part [list $left $right] {expr {[llength $part] ? [list $part] : [continue]}}]
        dict set runs $y [concat [lrange $list 0 [expr {$index - 1}]] {*}$pieces [lrange $list [expr {$index + 1}] end]]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        note [format "cell placed %s at %.3f %.3f um, %.2f um from its target" $name [expr {$x / $units}] \
            [expr {$y / $units}] [expr {$cost / $units}]]
        if {$partner ne ""} {
            $partner setOrient [dict get $row_orient $y]
            $partner setLocation [expr {$x + $own_width}] $y
            $partner setPlacementStatus PLACED
            note [format "cell placed %s at %.3f %.3f um, beside %s" [$partner getName] \
                [expr {($x + $own_width) / $units}] [expr {$y / $units}] $name]
        }
    }
    note "fill cells taken out for new cells: [llength $fill_removed]"

    # LEGALIZATION
    # Every cell of the start database is LOCKED for the placer's check, and gets its status back;
    # no cell of the start may have moved.
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_status $name]} {
            $inst setPlacementStatus [dict get $start_status $name]
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [placement $inst]} {
            note "cell moved $name"
            incr moved
        }
    }
    if {$moved} {
        error "$::eco_prefix: $moved cells of the start database moved"
    }
    global_connect
    return $fill_removed
}

proc overlaps_any {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# TOUCHED NETS
# A net whose pins changed loses its wire, and the incremental route routes it again.
proc edit_end {} {
    global block start_nets
    set touched {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [connections $net]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend touched $name
            note "net rerouted $name"
        }
    }
    global_route -end_incremental
    return $touched
}
