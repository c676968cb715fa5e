# Metal stage, finish: the moved nets' wires from the scratch route are encoded on the patched
# database, whose every other wire, cell and fill cell is the base's.
read_db $::env(IN_DB)
source flow/revb_edit.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set list_file [open $::env(RELEASED)]
set released [split [string trim [read $list_file]] \n]
close $list_file

set routes [open $::env(ROUTES)]
set encoder ""
set encoded {}
foreach line [split [read $routes] \n] {
    if {$line eq ""} continue
    set words [split $line " "]
    switch -- [lindex $words 0] {
        net {
            set net [must [$block findNet [lindex $words 1]] "net [lindex $words 1]"]
            if {[$net getWire] ne "NULL"} {
                if {[lsearch -exact $released [$net getName]] < 0} {
                    error "metal: net [$net getName] has a wire already"
                }
                odb::dbWire_destroy [$net getWire]
            }
            set encoder [odb::dbWireEncoder]
            $encoder begin [odb::dbWire_create $net]
            set junctions [dict create]
        }
        path {
            set layer [must [$tech findLayer [lindex $words 1]] "layer [lindex $words 1]"]
            $encoder newPath $layer [lindex $words 2]
        }
        junction {
            $encoder newPath [dict get $junctions [lindex $words 1]] [lindex $words 3]
        }
        point {
            dict set junctions [lindex $words 3] [$encoder addPoint [lindex $words 1] [lindex $words 2]]
        }
        point_ext {
            dict set junctions [lindex $words 4] [$encoder addPoint [lindex $words 1] [lindex $words 2] [lindex $words 3]]
        }
        tech_via {
            set via [must [$tech findVia [lindex $words 1]] "via [lindex $words 1]"]
            dict set junctions [lindex $words 2] [$encoder addTechVia $via]
        }
        rect {
            $encoder addRect {*}[lrange $words 1 4]
        }
        iterm {
            set inst [must [$block findInst [lindex $words 1]] "cell [lindex $words 1]"]
            $encoder addITerm [must [$inst findITerm [lindex $words 2]] "pin [lindex $words 1]/[lindex $words 2]"]
        }
        bterm {
            $encoder addBTerm [must [$block findBTerm [lindex $words 1]] "port [lindex $words 1]"]
        }
        end {
            $encoder end
            lappend encoded [$net getName]
            note "net [$net getName] encoded"
        }
        default {
            error "metal: cannot read '$line'"
        }
    }
}
close $routes

set list_file [open $::env(NET_LIST)]
set moved [lsort [concat [split [string trim [read $list_file]] \n] [lmap name $released {expr {$name eq "" ? [continue] : $name}}]]]
close $list_file
if {[lsort $encoded] ne $moved} {
    error "metal: encoded [lsort $encoded], moved $moved"
}

# CHECKS
# The router's own check of the real shapes around the moved nets. A violation that involves one
# of them fails the session, and the other nets in it are written out to be released.
set units [$block getDbUnitsPerMicron]
set area ""
foreach iterm [concat {*}[lmap name $moved {[$block findNet $name] getITerms}]] {
    set box [[$iterm getInst] getBBox]
    set grown [list [expr {[$box xMin] - 2 * $units}] [expr {[$box yMin] - 2 * $units}] \
        [expr {[$box xMax] + 2 * $units}] [expr {[$box yMax] + 2 * $units}]]
    set area [expr {$area eq "" ? $grown : [list [expr {min([lindex $area 0], [lindex $grown 0])}] \
        [expr {min([lindex $area 1], [lindex $grown 1])}] [expr {max([lindex $area 2], [lindex $grown 2])}] \
        [expr {max([lindex $area 3], [lindex $grown 3])}]]}]
}
drt::check_drc -box $area -output_file $::env(REPORTS)/metal_check_drc.rpt -marker_name metal
set markers [open $::env(REPORTS)/metal_check_drc.rpt]
set text [read $markers]
close $markers
set found {}
foreach {- type sources x0 y0 x1 y1 layer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set involved 0
    foreach name $moved {
        if {[lsearch -exact $sources net:$name] >= 0} {
            set involved 1
        }
    }
    if {!$involved} continue
    foreach source $sources {
        set name [string range $source 4 end]
        if {[string match net:* $source] && [lsearch -exact $moved $name] < 0 && [lsearch -exact $found $name] < 0} {
            lappend found $name
        }
    }
    note "violation $type between $sources on $layer at $x0 $y0"
}
set marker_file [open $::env(MARKERS) w]
puts -nonewline $marker_file [join [lmap line $found {string cat $line \n}] ""]
close $marker_file
if {[llength $found]} {
    error "metal: [llength $found] violations at the moved nets"
}
note "router check around the moved nets: no violation that involves them"

check_antennas
if {![design_is_routed]} {
    error "metal: unrouted nets remain"
}
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
write_verilog [file rootname $::env(OUT_DB)].v
