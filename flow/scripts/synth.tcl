yosys -import

set top $::env(TOP)
set out $::env(LEVEL_DIR)

# kit cells and macros stay black boxes
foreach lib [concat $::env(LIB_SS) $::env(MACRO_LIBS)] {
    read_liberty -lib $lib
}

read_verilog -sv {*}$::env(RTL_FILES)
hierarchy -check -top $top

# generic synthesis
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v

# flops keep the names of their registers, for equivalence and the scan rules
splitnets
yosys rename -wire {t:$_*DFF*}

# flops
set dont_use {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use -dont_use $pattern
}
set cell_libs {}
foreach lib $::env(LIB_SS) {
    lappend cell_libs -liberty $lib
}
dfflibmap {*}$cell_libs {*}$dont_use
opt

# logic
setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD)"
close $file
# The classic mapper with sizing, since the stock script's &nf leaves wide adds and compares as chains.
set delay $::env(ABC_DELAY)
abc -constr $constraints {*}$cell_libs {*}$dont_use \
    -script "+strash;dch;map,-D,$delay;topo;buffer;upsize,-D,$delay;dnsize,-D,$delay;stime,-p"
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)

# reports
set macro_libs {}
foreach lib $::env(MACRO_LIBS) {
    lappend macro_libs -liberty $lib
}
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$cell_libs {*}$macro_libs

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
