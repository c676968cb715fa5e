# DETAILED ROUTE WITH RETRIES
# An ECO's route can stop on a pin without an access point (DRT-1231) on a net that no edit
# touched. The wires of that cell's nets are then taken off too and the route runs again, at most
# three times in all. The error that the command returns holds only the message number, so the
# pins are read from the router's messages, which are kept as they are printed. The nets routed
# are returned.
proc route_with_retries {routes report_prefix log_prefix} {
    set block [ord::get_db_block]
    set attempt 0
    while {[llength $routes]} {
        incr attempt
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc ${report_prefix}_$attempt.rpt -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} break
        if {$attempt >= 3 || ![regexp {DRT-1231} $message]} {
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
