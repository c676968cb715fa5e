# Metal stage, scratch route: from the patched DEF, every net but the moved ones is made special,
# with its wires as special wires, so that the router sees them as fixed and reworks none of
# them. The moved nets' new wires are written out, step by step as the wire decoder reads them,
# for the finish session to encode on the patched database.
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
    read_lef $lef
}
read_def $::env(IN_DEF)
set_thread_count $::env(THREADS)
source flow/revb_edit.tcl
set block [ord::get_db_block]
routing_setup

set list_file [open $::env(NET_LIST)]
set moved [split [string trim [read $list_file]] \n]
close $list_file

# RELEASED NETS
# A net that the finish session found too close to a moved net is routed again with them on the
# retry, because the router's pin access patches do not see special wires.
set list_file [open $::env(RELEASED)]
foreach name [split [string trim [read $list_file]] \n] {
    if {$name eq ""} continue
    set net [must [$block findNet $name] "net $name"]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend moved $name
    note "net $name released for the route"
}
close $list_file

# WIRE PATCHES
# The decoder's call for a patch rectangle cannot be made from Tcl, so the rectangles are read
# from the wire's own data: a patch opcode (14) and its three operands, in decoding order.
proc patches {wire} {
    set rects {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1F) == 14} {
            lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
        }
    }
    return $rects
}

# HELD WIRES
# A path's segments keep the width of their rule, else of the layer, and reach half the width
# past each end unless the point gives its own extension.
proc hold_wire {net} {
    set wire [$net getWire]
    set rects [patches $wire]
    set patch 0
    set swire [odb::dbSWire_create $net ROUTED]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points [dict create]
    set previous {}
    set virtual 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                $::odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set rule NULL
            set width [$layer getWidth]
            set virtual [expr {$opcode == $::odb::dbWireDecoder_VWIRE}]
            set previous {}
            if {$opcode != $::odb::dbWireDecoder_PATH} {
                lassign [dict get $points [$decoder getJunctionValue]] x y
                set previous [list $x $y [expr {$width / 2}]]
            }
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            set extension [expr {$width / 2}]
            if {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint_ext] x y extension
            }
            if {[llength $previous] && !$virtual && ($x != [lindex $previous 0] || $y != [lindex $previous 1])} {
                lassign $previous px py pext
                set half [expr {$width / 2}]
                if {$px == $x} {
                    set box [list [expr {$x - $half}] [expr {min($py, $y) - ($py < $y ? $pext : $extension)}] \
                        [expr {$x + $half}] [expr {max($py, $y) + ($py < $y ? $extension : $pext)}]]
                } else {
                    set box [list [expr {min($px, $x) - ($px < $x ? $pext : $extension)}] [expr {$y - $half}] \
                        [expr {max($px, $x) + ($px < $x ? $extension : $pext)}] [expr {$y + $half}]]
                }
                odb::dbSBox_create $swire $layer {*}$box NONE
            }
            set previous [list $x $y $extension]
            dict set points [$decoder getJunctionId] [list $x $y]
        } elseif {$opcode in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
            lassign $previous x y
            set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            odb::dbSBox_create $swire $via $x $y NONE
            set layer [$decoder getLayer]
            if {$rule ne "NULL"} {
                set layer_rule [[$rule getNonDefaultRule] getLayerRule $layer]
                set width [expr {$layer_rule ne "NULL" ? [$layer_rule getWidth] : [$layer getWidth]}]
            } else {
                set width [$layer getWidth]
            }
            set previous [list $x $y [expr {$width / 2}]]
            dict set points [$decoder getJunctionId] [list $x $y]
        } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
            set rule [$decoder getRule]
            set width [$rule getWidth]
            if {[llength $previous]} {
                lset previous 2 [expr {$width / 2}]
            }
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            lassign $previous x y
            lassign [lindex $rects $patch] dx0 dy0 dx1 dy1
            incr patch
            odb::dbSBox_create $swire $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}] NONE
        }
    }
    if {$patch != [llength $rects]} {
        error "metal: [$net getName] has [llength $rects] patches in its data and $patch in decoding"
    }
    odb::dbWire_destroy $wire
    $net setSpecial
}

set held 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[lsearch -exact $moved [$net getName]] >= 0} continue
    if {[$net getWire] eq "NULL"} continue
    hold_wire $net
    incr held
}
note "nets held as special wires: $held"

# ROUTE
global_route
detailed_route -output_drc $::env(REPORTS)/metal_drc.rpt -verbose 1
foreach name $moved {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "metal: net $name was not routed"
    }
}

# NEW WIRES
set out [open $::env(ROUTES) w]
foreach name $moved {
    set wire [[$block findNet $name] getWire]
    set rects [patches $wire]
    set patch 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    puts $out "net $name"
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH {
                puts $out "path [[$decoder getLayer] getName] [$decoder getWireType]"
            } \
            $::odb::dbWireDecoder_JUNCTION {
                puts $out "junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
            } \
            $::odb::dbWireDecoder_POINT {
                puts $out "point [$decoder getPoint] [$decoder getJunctionId]"
            } \
            $::odb::dbWireDecoder_POINT_EXT {
                puts $out "point_ext [$decoder getPoint_ext] [$decoder getJunctionId]"
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                puts $out "tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]"
            } \
            $::odb::dbWireDecoder_RECT {
                puts $out "rect [lindex $rects $patch]"
                incr patch
            } \
            $::odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                puts $out "iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
            } \
            $::odb::dbWireDecoder_BTERM {
                puts $out "bterm [[$decoder getBTerm] getName]"
            } \
            default {
                error "metal: net $name has a wire step ($opcode) that the finish session cannot encode"
            }
    }
    puts $out "end"
}
close $out
