# DETAILED ROUTE WITH RETRIES
# An ECO's route can stop on a pin without an access point (DRT-1231) on a net that no edit
# touched. The wires of that cell's nets are then taken off too and the route runs again, at most
# three times in all. The error that the command returns holds only the message number, so the
# pins are read from the router's messages, which are kept as they are printed.
# The router can also end with violations that its last iterations no longer move. The wires of
# every signal net in them are then taken off and the route runs again, twice at most, and a route
# that still ends with violations stops the stage. The nets routed are returned.
proc violation_nets {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set count [regexp -all {violation type:} $text]
    set names {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS}} {
            lappend names $name
        }
    }
    return [list $count [lsort -unique $names]]
}

proc route_with_retries {routes report_prefix log_prefix} {
    set block [ord::get_db_block]
    set attempt 0
    set cleanups 0
    while {[llength $routes]} {
        incr attempt
        set report ${report_prefix}_$attempt.rpt
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            if {![file exists $report]} {
                error "$log_prefix the router wrote no violation report $report"
            }
            lassign [violation_nets $report] count names
            if {$count == 0} break
            if {$cleanups >= 2} {
                error "$log_prefix detailed route ended with $count violations ($report)"
            }
            incr cleanups
            puts "$log_prefix route ended with $count violations, on [llength $names] signal nets"
            foreach name $names {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [$block findNet [string map {\\ {}} $name]]
                }
                if {$net eq "NULL"} {
                    error "$log_prefix net $name of the violation report not found"
                }
                if {[$net getWire] eq "NULL"} continue
                odb::dbWire_destroy [$net getWire]
                lappend routes [$net getName]
                puts "$log_prefix net rerouted [$net getName], in a violation"
            }
            continue
        }
        if {$attempt >= 3 + $cleanups || ![regexp {DRT-1231} $message]} {
            error "$log_prefix detailed route stopped: $message"
        }
        append message \n $output
        set names {}
        foreach pattern {{No access point for ([^/ ]+)/} {([^ ]+) does not have valid access points}
                {Pin ([^ ]+)/[^/ ]+ does not have access point}} {
            foreach {- inst_name} [regexp -all -inline $pattern $message] {
                lappend names $inst_name
            }
        }
        if {![llength $names]} {
            error "$log_prefix DRT-1231 names no cell: $message"
        }
        foreach inst_name [lsort -unique $names] {
            # The router prints a name as the database holds it, brackets escaped; the other
            # messages may not.
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $inst_name]]]
            }
            if {$inst eq "NULL"} {
                error "$log_prefix cell $inst_name not found"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
                odb::dbWire_destroy [$net getWire]
                lappend routes [$net getName]
                puts "$log_prefix net rerouted [$net getName], on $inst_name whose pin had no access point"
            }
        }
    }
    return $routes
}
