# Functional patch of an ECO on a copy of release 1.1's finished database (revision B, or the
# ID straps of the base).
# The plan of flow/revb_cones.py names the endpoints whose function changed and the cells of
# their new cones. The cones are built from revision B's netlist and joined to the release's
# registers and ports by name; the gates that the change leaves without loads are removed; the
# new cells are placed with every other cell LOCKED, in room that only fill cells gave up; and
# the nets whose pins changed lose their wires, for the incremental route.
read_db $::env(START_DB)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set db [ord::get_db]

source flow/revb_edit.tcl
routing_setup
edit_start

# PLAN
# Fields are split on single spaces, so that escaped brackets in names stay as OpenDB holds them.
set plan_file [open $::env(PLAN)]
set plan {}
foreach line [split [read $plan_file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend plan [split $line " "]
}
close $plan_file

# A plan reference as a net of the database: a register or macro output, an input port, a tie
# cell, a kept cell's output, or a net of the new cones.
set new_nets [dict create]
set new_insts {}
set ties 0
proc reference {words} {
    global block db new_nets new_insts ties eco_prefix
    switch -- [lindex $words 0] {
        reg {
            set inst [must [$block findInst [lindex $words 1]] "register [lindex $words 1]"]
            set iterm [must [$inst findITerm [lindex $words 2]] "pin [lindex $words 1]/[lindex $words 2]"]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "$eco_prefix: [lindex $words 1]/[lindex $words 2] drives no net"
            }
            return $net
        }
        port {
            # An input port that the flow buffered is met behind its buffer, as the old logic was.
            set bterm [must [$block findBTerm [lindex $words 1]] "port [lindex $words 1]"]
            set net [must [$bterm getNet] "net of port [lindex $words 1]"]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set buffer [[lindex $loads 0] getInst]
                foreach iterm [$buffer getITerms] {
                    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                        return [$iterm getNet]
                    }
                }
            }
            return $net
        }
        tie {
            set master [must [$db findMaster [lindex $words 1]] "cell [lindex $words 1]"]
            set inst [odb::dbInst_create $block $master ${eco_prefix}_tie_[incr ties]]
            lappend new_insts $inst
            set net [odb::dbNet_create $block ${eco_prefix}_tie_net_$ties]
            set output [lindex [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? $mterm : [continue]}}] 0]
            [$inst findITerm [$output getName]] connect $net
            return $net
        }
        kept {
            set inst [must [$block findInst [lindex $words 1]] "kept cell [lindex $words 1]"]
            set iterm [must [$inst findITerm [lindex $words 2]] "pin [lindex $words 1]/[lindex $words 2]"]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $block ${eco_prefix}_kept_net_[incr ties]]
            }
            return [$iterm getNet]
        }
        net {
            set name [lindex $words 1]
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block $name]
            }
            return [dict get $new_nets $name]
        }
    }
    error "$eco_prefix: cannot read the reference '$words'"
}

# ENDPOINTS
# A register input is taken off its old net. An output port keeps its net, which the new cone
# then drives in place of the old driver.
set lost_drivers {}
set lost_nets {}
foreach words $plan {
    if {[lindex $words 0] ne "endpoint"} continue
    lassign $words - kind name
    if {$kind eq "pin"} {
        set pin [lindex $words 3]
        set inst [must [$block findInst $name] "register $name"]
        set iterm [must [$inst findITerm $pin] "pin $name/$pin"]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect [reference [lrange $words 4 end]]
        note "endpoint $name/$pin moved from net [expr {$old eq "NULL" ? "none" : [$old getName]}]"
        if {$old ne "NULL"} {
            lappend lost_nets [$old getName]
        }
    } elseif {$kind eq "port"} {
        set bterm [must [$block findBTerm $name] "port $name"]
        set net [$bterm getNet]
        set ref [lrange $words 3 end]
        if {[lindex $ref 0] ne "net" || [dict exists $new_nets [lindex $ref 1]]} {
            error "$eco_prefix: port $name needs a net of its own in the plan"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                note "endpoint port $name: old driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName] taken off"
                lappend lost_drivers [$iterm getInst]
                $iterm disconnect
            }
        }
        dict set new_nets [lindex $ref 1] $net
    }
}

# KEPT CELLS
# Cells that the plan adds under their own names (the straps' tie cells), each pair side by side.
set kept_insts {}
foreach words $plan {
    if {[lindex $words 0] ne "keep"} continue
    lassign $words - name master_name
    set master [must [$db findMaster $master_name] "cell $master_name"]
    if {[$block findInst $name] ne "NULL"} {
        error "$eco_prefix: a cell named $name exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend kept_insts $inst
    lappend new_insts $inst
    note "cell added $name $master_name (kept)"
}

# CELLS
foreach words $plan {
    if {[lindex $words 0] ne "cell"} continue
    lassign $words - name master_name source
    set master [must [$db findMaster $master_name] "cell $master_name"]
    if {[$block findInst $name] ne "NULL"} {
        error "$eco_prefix: a cell named $name exists already"
    }
    lappend new_insts [odb::dbInst_create $block $master $name]
    note "cell added $name $master_name (revision B's $source)"
}
foreach words $plan {
    if {[lindex $words 0] ne "pin"} continue
    lassign $words - name pin
    set iterm [must [[$block findInst $name] findITerm $pin] "pin $name/$pin"]
    $iterm connect [reference [lrange $words 3 end]]
}
foreach inst $new_insts {
    set kept [expr {[lsearch -exact $kept_insts $inst] >= 0}]
    foreach iterm [$inst getITerms] {
        if {$kept && [$iterm getIoType] eq "OUTPUT"} continue
        if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            error "$eco_prefix: [$inst getName]/[[$iterm getMTerm] getName] is left open"
        }
    }
}

# A kept pair is placed as one: the cell that drives a net first, its open partner abutting it.
set pairs [dict create]
foreach inst $kept_insts {
    set driven 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            set driven 1
        }
    }
    if {!$driven} continue
    set stem [string range [$inst getName] 0 [string last . [$inst getName]]-1]
    set partner {}
    foreach other $kept_insts {
        set other_name [$other getName]
        if {$other ne $inst && [string range $other_name 0 [string last . $other_name]-1] eq $stem} {
            lappend partner $other
        }
    }
    if {[llength $partner] != 1} {
        error "$eco_prefix: kept cell [$inst getName] has [llength $partner] partners"
    }
    dict set pairs [$inst getName] [lindex $partner 0]
}
if {2 * [dict size $pairs] != [llength $kept_insts]} {
    error "$eco_prefix: [llength $kept_insts] kept cells make [dict size $pairs] pairs"
}

# The open cell of each pair drives a net of its own with no load, as in the synthesized netlist,
# so that the netlist holds every cell with a connection.
set open_nets 0
foreach partner [dict values $pairs] {
    foreach iterm [$partner getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            $iterm connect [odb::dbNet_create $block ${eco_prefix}_kept_open_[incr open_nets]]
        }
    }
}

# DEAD GATES
# A combinational cell whose outputs reach no pin and no port is removed, and so, in turn, are
# the cells that fed only it. Registers, clock gates, macros and physical cells stay.
proc is_logic {inst} {
    set master [$inst getMaster]
    expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} \
        && ![regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]]}
}
proc unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}
# Cells are kept by name, since a destroyed cell's handle must not be used again.
set work [lmap inst $lost_drivers {$inst getName}]
foreach name $lost_nets {
    lappend work [driver_of [$block findNet $name]]
}
set removed {}
set removed_nets {}
set freed {}
while {[llength $work]} {
    set inst [$block findInst [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$inst eq "NULL"} continue
    if {![is_logic $inst] || ![unloaded $inst]} continue
    # Nets are kept by name, since a destroyed net's handle must not be used again.
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq "INPUT"} {
            lappend inputs [$net getName]
        } elseif {[$iterm getIoType] eq "OUTPUT"} {
            lappend outputs [$net getName]
        }
    }
    lappend removed [$inst getName]
    set box [$inst getBBox]
    lappend freed [list [$box xMin] [$box yMin] [$box xMax]]
    note "cell removed [$inst getName] [[$inst getMaster] getName], left without loads"
    odb::dbInst_destroy $inst
    foreach name [lsort -unique [concat $outputs $inputs]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            note "net removed $name"
            lappend removed_nets $name
            odb::dbNet_destroy $net
        }
    }
    foreach name $inputs {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend work [driver_of $net]
        }
    }
}
foreach name $lost_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        error "$eco_prefix: net $name is left with a single pin"
    }
}

# PLACEMENT
set fill_removed [place_new $new_insts $freed {} $pairs]
check_placement -verbose

# TOUCHED NETS
set touched [edit_end]

note "summary: endpoints [llength [lmap w $plan {expr {[lindex $w 0] eq "endpoint" ? 1 : [continue]}}]],\
 cells added [llength $new_insts], cells removed [llength $removed], fill cells taken out [llength $fill_removed],\
 nets rerouted [llength $touched]"
foreach {file_name names} [list $::env(REMOVED_CELLS) $removed $::env(REMOVED_NETS) $removed_nets] {
    set list_file [open $file_name w]
    puts -nonewline $list_file [join [lmap name $names {string cat $name \n}] ""]
    close $list_file
}
write_db $::env(OUT_DB)
