# Metal stage: each strap whose value changes moves its bit net to the pair's other tie cell.
# Both cells stand in the base, so only wires and vias change. The moved nets lose their wires
# here and are routed in a scratch session with every other wire held.
read_db $::env(START_DB)
source flow/revb_edit.tcl
set block [ord::get_db_block]

set changes [open $::env(CHANGES)]
set moved {}
set swapped {}
foreach line [split [read $changes] \n] {
    if {$line eq ""} continue
    lassign $line strap field bit before after
    set stem [string map {[ \\[ ] \\]} $strap]
    set high [must [$block findInst $stem.u_high] "tie-high cell of $strap"]
    set low [must [$block findInst $stem.u_low] "tie-low cell of $strap"]
    set from [expr {$before ? [$high findITerm H] : [$low findITerm L]}]
    set to [expr {$after ? [$high findITerm H] : [$low findITerm L]}]
    set net [$from getNet]
    set open [$to getNet]
    if {$net eq "NULL" || $open eq "NULL" || [llength [$open getITerms]] != 1 || $before == $after} {
        error "metal: $strap does not read $before with its other cell open"
    }
    $from disconnect
    $to disconnect
    $to connect $net
    $from connect $open
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend moved [$net getName]
    lappend swapped [$open getName]
    note "strap $strap ($field bit $bit) from $before to $after, net [$net getName]"
}
close $changes
if {![llength $moved]} {
    error "metal: no strap changes"
}

# The moved nets are routed; the open nets change cells and carry no wire.
set list_file [open $::env(NET_LIST) w]
puts $list_file [join $moved \n]
close $list_file
set list_file [open $::env(OPEN_LIST) w]
puts $list_file [join $swapped \n]
close $list_file
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
