# usage: NETLISTS="top.v slice.v" MODELS="cells.v fakeram_256x128.v ..." BENCH=tests/signoff/xcheck_tb.v WORK=dir
#        tclsh flow/scripts/signoff_xcheck.tcl
set work $::env(WORK)
set timeout [expr {[info exists ::env(SIM_TIMEOUT)] ? $::env(SIM_TIMEOUT) : 1800}]
file mkdir $work

proc fail {text} {
    puts "XCHECK FAIL: $text"
    exit 1
}

set sources [concat [list $::env(BENCH)] $::env(NETLISTS) $::env(MODELS)]
foreach file $sources {
    if {![file exists $file]} {
        fail "missing file $file"
    }
}

# simulation
# Icarus starts every register and latch at x, and the fakeram read ports too.
puts "compiling [llength $sources] files"
if {[catch {exec iverilog -g2005 -o $work/xcheck.vvp -s xcheck_tb {*}$sources >& $work/iverilog.log} message]} {
    puts [exec tail -n 20 $work/iverilog.log]
    fail "iverilog stopped: $message"
}
set status [catch {exec timeout $timeout vvp -n $work/xcheck.vvp >& $work/vvp.log} message]
set file [open $work/vvp.log]
set log [read $file]
close $file
puts [string trimright $log]
if {$status} {
    fail "vvp stopped or timed out after $timeout s: $message"
}

# results
if {![regexp -line {^desc_ready rose (-?\d+) cycles after the release, (\d+) report cycles, (\d+) samples$} $log -> ready events samples]} {
    fail "the simulation printed no summary"
}
if {$samples < 1000} {
    fail "only $samples output samples"
}
if {![regexp -line {^XCHECK PASS$} $log]} {
    fail "unknown control outputs after reset, or desc_ready never rose"
}
puts "XCHECK PASS: $samples samples, no unknown control output after reset, desc_ready up $ready cycles after the release"
