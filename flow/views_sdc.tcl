set mode $::env(MODE)
set views $::env(VIEWS)
set design $::env(DESIGN)

# LIBERTY
# All three corners are loaded, so that the register pin each port budget counts from is chosen
# against every corner at once and one file serves them all.
define_corners ss tt ff
foreach {corner libraries} [list ss $::env(STDCELL_LIBERTY) tt $::env(STDCELL_LIBERTY_TT) \
        ff $::env(STDCELL_LIBERTY_FF)] {
    foreach lib [concat $libraries $::env(MACRO_LIBERTY)] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(BUILD)/final.odb
read_spef $views/$design.spef

# SOURCE CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc

# FLATTEN
# The mode's files are inlined in the order they are sourced, comments and all, so every
# exception keeps its reason. The sign-off's SDC procedures are not sourced, and each call to
# at_mean_arrival becomes the register clock pin it returns here. Any other source line or call
# to those procedures stops the script.
proc inline {path} {
    set file [open $path]
    set lines [split [read -nonewline $file] \n]
    close $file
    set text ""
    foreach line $lines {
        if {[regexp {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
            append text "\n# FROM [file tail $name]\n"
            append text [inline [file join [file dirname $path] $name]]
            continue
        }
        if {[regexp {^\s*source /opt/signoff/sdc\.tcl\s*$} $line]} {
            continue
        }
        while {[regexp {\[at_mean_arrival (\w+)\]} $line call clock]} {
            set options [at_mean_arrival $clock]
            if {[llength $options] == 2 && [lindex $options 0] eq "-clock"} {
                set resolved "\[list -clock $clock\]"
            } elseif {[llength $options] == 4 && [lindex $options 0] eq "-clock" \
                    && [lindex $options 2] eq "-reference_pin"} {
                set pin [get_full_name [lindex $options 3]]
                set resolved "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
            } else {
                error "at_mean_arrival $clock gave '$options'"
            }
            set line [string map [list $call $resolved] $line]
        }
        if {![regexp {^\s*#} $line] && [regexp {\msource\M|at_mean_arrival|mean_clock_arrival|::env|/opt/} $line]} {
            error "$path: cannot inline '$line'"
        }
        append text $line\n
    }
    return $text
}

set sdc_file [open $views/${design}_$mode.sdc w]
puts $sdc_file "# Written by flow/views_sdc.tcl from $::env(SDC_DIR)/$mode.sdc on the routed database."
puts -nonewline $sdc_file [inline $::env(SDC_DIR)/$mode.sdc]
puts $sdc_file "\n# PROPAGATED CLOCKS\n# The block is routed, so its clocks are timed through the built tree."
puts $sdc_file "set_propagated_clock \[all_clocks\]"
close $sdc_file

# The source set as the timer holds it, for the read-back to compare against.
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(REPORTS)/views_sdc_$mode.sdc
