# Spare cell groups of the base, on a copy of the patched database.
# Groups stand on a regular grid over the standard-cell area, and one in each macro channel at
# each bank boundary. Every released cell stays LOCKED, and the groups take fill room only.
read_db $::env(IN_DB)
set_thread_count $::env(THREADS)
source flow/revb_edit.tcl
set block [ord::get_db_block]
set db [ord::get_db]
routing_setup
edit_start

set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $units)}]

# MACRO ARRAY
set keepouts {}
set columns {}
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    dict set columns [$box xMin] [$box xMax]
    dict set banks [$box yMin] [$box yMax]
}
if {[llength $keepouts] != 12 || [dict size $columns] != 4 || [dict size $banks] != 3} {
    error "spare: expected 12 macros in 4 columns and 3 banks"
}
set array_x0 [tcl::mathfunc::min {*}[lmap box $keepouts {lindex $box 0}]]
set array_y0 [tcl::mathfunc::min {*}[lmap box $keepouts {lindex $box 1}]]
set array_x1 [tcl::mathfunc::max {*}[lmap box $keepouts {lindex $box 2}]]
set array_y1 [tcl::mathfunc::max {*}[lmap box $keepouts {lindex $box 3}]]

# GROUP PLACES
# Grid points that fall in the array or within a group's reach of it are left to the channel
# groups.
set places {}
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set reach [expr {round(3 * $units)}]
for {set column 0} {$column < $::env(SPARE_COLUMNS)} {incr column} {
    for {set row 0} {$row < $::env(SPARE_ROWS)} {incr row} {
        set x [expr {[$core xMin] + ($column + 0.5) * $width / $::env(SPARE_COLUMNS)}]
        set y [expr {[$core yMin] + ($row + 0.5) * $height / $::env(SPARE_ROWS)}]
        if {$x > $array_x0 - $reach && $x < $array_x1 + $reach && $y > $array_y0 - $reach && $y < $array_y1 + $reach} continue
        lappend places [list [expr {round($x)}] [expr {round($y)}] {}]
    }
}

# The channel groups keep to the bank gap, between the macros' pin rows, and clear of the halos
# on either side.
set column_edges [lsort -integer -index 0 [lmap {x0 x1} $columns {list $x0 $x1}]]
set bank_edges [lsort -integer -index 0 [lmap {y0 y1} $banks {list $y0 $y1}]]
for {set column 0} {$column < 3} {incr column} {
    set gap_x0 [expr {[lindex $column_edges $column 1] + $halo}]
    set gap_x1 [expr {[lindex $column_edges [expr {$column + 1}] 0] - $halo}]
    for {set bank 0} {$bank < 2} {incr bank} {
        set gap_y0 [lindex $bank_edges $bank 1]
        set gap_y1 [lindex $bank_edges [expr {$bank + 1}] 0]
        lappend places [list [expr {($gap_x0 + $gap_x1) / 2}] [expr {($gap_y0 + $gap_y1) / 2}] \
            [list $gap_x0 $gap_y0 $gap_x1 $gap_y1]]
    }
}

# GROUP MAKEUP
# The flop is the chains' own scan master, so that a flop taken into use can join a chain.
set counts [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        dict incr counts $name
    }
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
set vt $::env(FIRST_VT)
set roles [list tie TIELOx1_ASAP7_75t_$vt nand2_0 NAND2x1_ASAP7_75t_$vt nand2_1 NAND2x1_ASAP7_75t_$vt \
    nor2_0 NOR2x1_ASAP7_75t_$vt nor2_1 NOR2x1_ASAP7_75t_$vt inv_0 INVx1_ASAP7_75t_$vt inv_1 INVx1_ASAP7_75t_$vt \
    aoi22 AOI22x1_ASAP7_75t_$vt oai22 OAI22x1_ASAP7_75t_$vt buf BUFx2_ASAP7_75t_$vt flop $flop_master]
note "spare flop master $flop_master"

# GROUPS
# Every input is tied low by the group's own tie cell, and every output is left open.
set new_insts {}
set given [dict create]
set regions [dict create]
set index 0
foreach place $places {
    lassign $place x y region
    set group [format spare_g%02d $index]
    incr index
    set net [odb::dbNet_create $block ${group}_low]
    foreach {role master_name} $roles {
        set master [must [$db findMaster $master_name] "cell $master_name"]
        set inst [odb::dbInst_create $block $master ${group}_$role]
        lappend new_insts $inst
        dict set given ${group}_$role [list $x $y]
        if {[llength $region]} {
            dict set regions ${group}_$role $region
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {$role eq "tie" ? [$iterm getIoType] eq "OUTPUT" : [$iterm getIoType] eq "INPUT"} {
                $iterm connect $net
            }
        }
    }
    note [format "group %s target %.3f %.3f um%s" $group [expr {double($x) / $units}] [expr {double($y) / $units}] \
        [expr {[llength $region] ? " in a macro channel" : ""}]]
}

# PLACEMENT
set fill_removed [place_new $new_insts {} $given {} $regions $keepouts]
check_placement -verbose

foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "spare: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}

# The gates are made dont_touch once the supplies are connected, since global_connect leaves
# dont_touch cells alone. The flop stays free, because a dont_touch flop stops the tree builder.
foreach inst $new_insts {
    if {![string match *_flop [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

set touched [edit_end]
set area 0
foreach inst $new_insts {
    set master [$inst getMaster]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
}
note [format "summary: groups %d, cells added %d, area %.2f um2, fill cells taken out %d, nets routed %d" \
    $index [llength $new_insts] [expr {double($area) / $units / $units}] [llength $fill_removed] [llength $touched]]
write_db $::env(OUT_DB)
