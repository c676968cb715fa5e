yosys -import

set top $::env(DESIGN)
set reports $::env(REPORTS)

# LIBRARIES
foreach lib [concat $::env(STDCELL_LIBERTY) $::env(MACRO_LIBERTY)] {
    read_liberty -lib $lib
}

set liberty_args {}
foreach lib $::env(STDCELL_LIBERTY) {
    lappend liberty_args -liberty $lib
}

set dont_use_args {}
foreach pattern [concat $::env(DONT_USE) $::env(SYNTH_DONT_USE)] {
    lappend dont_use_args -dont_use $pattern
}

# RTL
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach dir $::env(RTL_INCLUDES) {
    lappend slang_args -I $dir
}
foreach define $::env(RTL_DEFINES) {
    lappend slang_args -D $define
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# GENERIC MAPPING
# Units stay separate modules up to the cell mapping, so that each is counted on its own.
synth -top $top -noabc -run :check
chformal -remove
delete {t:$print}

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}  ;# Tcl has a rename of its own

# FLIP-FLOPS
dfflibmap -liberty $::env(FLOP_LIBERTY) {*}$dont_use_args
opt -purge

# LOGIC
set constraints $::env(BUILD)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file

# ABC maps for least delay, with no delay target (the script has no {D}), and recovers area only
# off the critical paths.
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
setundef -zero
abc -script $abc_script -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# LOST FF ARCS
foreach cell $::env(LOST_ARC_CELLS) {
    chtype -map $cell [regsub {_R$} $cell _L]
}

# UNIT COUNTS
tee -q -o $reports/synth_units.txt stat {*}$liberty_args -hierarchy -top $top

# FLAT NETLIST
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(PASS_BUFFER)
check -assert -mapped
tee -q -o $reports/synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $::env(BUILD)/synth.v
