# Metal stage, finish: the moved nets' wires from the scratch route are encoded on the patched
# database, whose every other wire, cell and fill cell is the base's.
read_db $::env(IN_DB)
source flow/revb_edit.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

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
                error "metal: net [$net getName] has a wire already"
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
set moved [lsort [split [string trim [read $list_file]] \n]]
close $list_file
if {[lsort $encoded] ne $moved} {
    error "metal: encoded [lsort $encoded], moved $moved"
}

# CHECKS
check_antennas
if {![design_is_routed]} {
    error "metal: unrouted nets remain"
}
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
write_verilog [file rootname $::env(OUT_DB)].v
