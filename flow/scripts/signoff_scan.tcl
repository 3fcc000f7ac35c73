# usage: LEVEL=qee_top NETLISTS="top.v slice.v" MODELS="cells.v fakeram_256x128.v ..."
#        SCAN_REPORTS="build/qee_top/scan_chains.txt build/qee_slice/scan_chains.txt" WORK=dir
#        tclsh flow/scripts/signoff_scan.tcl
set level $::env(LEVEL)
set work $::env(WORK)
set timeout [expr {[info exists ::env(SIM_TIMEOUT)] ? $::env(SIM_TIMEOUT) : 3600}]
file mkdir $work

proc fail {text} {
    puts "SCAN FAIL: $text"
    exit 1
}

foreach file [concat $::env(NETLISTS) $::env(MODELS) $::env(SCAN_REPORTS)] {
    if {![file exists $file]} {
        fail "missing file $file"
    }
}

# chain lengths
# The first report is the level's own. At the top, a chain that the top's report leaves out runs
# through a slice: top chain n is chain n mod S of slice n / S, with S chains a slice.
proc read_chains {report} {
    set chains [dict create]
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^chain (\d+) clock (\S+) length (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\]$} $line -> chain clock length in out]} {
            if {$in != $chain || $out != $chain} {
                fail "$report: chain $chain runs from scan_in\[$in\] to scan_out\[$out\]"
            }
            dict set chains $chain [list $length $clock]
        } elseif {[regexp {^chain } $line]} {
            fail "$report: unparsed line '$line'"
        }
    }
    close $file
    if {![dict size $chains]} {
        fail "$report lists no chain"
    }
    return $chains
}
lassign $::env(SCAN_REPORTS) own_report slice_report
set own_chains [read_chains $own_report]
if {$level eq "qee_top"} {
    set slice_chains [read_chains $slice_report]
}

# ports of the level
set netlist [lindex $::env(NETLISTS) 0]
set file [open $netlist]
set header ""
set top_bit -1
set in_header 0
while {[gets $file line] >= 0} {
    if {[regexp "^module $level\\s*\\(" $line]} {
        set in_header 1
    }
    if {$in_header == 1} {
        append header $line
        if {[string first ";" $line] >= 0} {
            set in_header 2
        }
    } elseif {$in_header == 2} {
        regexp {^\s*input\s*\[(\d+):0\]\s*scan_in;} $line -> top_bit
        if {[regexp {^\s*endmodule} $line]} {
            break
        }
    }
}
close $file
if {$in_header != 2} {
    fail "$netlist holds no module $level"
}
regexp {\((.*)\)} $header -> header
set ports [split [regsub -all {\s+} $header {}] ,]
if {$top_bit < 0} {
    fail "$level has no scan_in bus"
}
set width [expr {$top_bit + 1}]

set lengths {}
set clocks {}
for {set chain 0} {$chain < $width} {incr chain} {
    if {[dict exists $own_chains $chain]} {
        lassign [dict get $own_chains $chain] length clock
    } elseif {$level eq "qee_top"} {
        set per_slice [dict size $slice_chains]
        set slice [expr {$chain / $per_slice}]
        set slice_chain [expr {$chain % $per_slice}]
        if {$slice > 3 || ![dict exists $slice_chains $slice_chain]} {
            fail "scan_in\[$chain\] belongs to no chain of either report"
        }
        lassign [dict get $slice_chains $slice_chain] length clock
    } else {
        fail "scan_in\[$chain\] belongs to no chain of $own_report"
    }
    if {$length < 1} {
        fail "chain $chain has length $length"
    }
    lappend lengths $length
    lappend clocks $clock
}
set longest [tcl::mathfunc::max {*}$lengths]
set cycles [expr {$longest + 256}]

# testbench
# Every chain shifts a pattern of its own for its length plus 256 cycles, and each bit must
# leave scan_out exactly its chain's length after it entered, inverted once for every SDFH
# stage, since the kit's scan flop has only QN. Other inputs float.
set connections {}
foreach port $ports {
    switch $port {
        clk { lappend connections ".clk(clk)" }
        ring_clk { lappend connections ".ring_clk(ring_clk)" }
        rst_n - ring_rst_n { lappend connections ".$port\(1'b1)" }
        scan_en - scan_mode { lappend connections ".$port\(1'b1)" }
        scan_in { lappend connections ".scan_in(scan_in)" }
        scan_out { lappend connections ".scan_out(scan_out)" }
    }
}
set bench [open $work/scan_shift_tb.v w]
puts $bench "`timescale 1ns/1ps"
puts $bench "module scan_shift_tb;"
puts $bench "  localparam CHAINS = $width;"
puts $bench "  localparam CYCLES = $cycles;"
puts $bench "  reg clk;"
puts $bench "  reg ring_clk;"
puts $bench "  reg \[CHAINS-1:0\] scan_in;"
puts $bench "  wire \[CHAINS-1:0\] scan_out;"
puts $bench "  reg \[CYCLES:0\] sent \[0:CHAINS-1\];"
puts $bench "  integer length \[0:CHAINS-1\];"
puts $bench "  integer errors \[0:CHAINS-1\];"
puts $bench "  integer checked \[0:CHAINS-1\];"
puts $bench "  reg \[31:0\] state \[0:CHAINS-1\];"
puts $bench "  reg expected;"
puts $bench "  integer chain;"
puts $bench "  integer cycle;"
puts $bench "  integer failed;"
puts $bench ""
puts $bench "  $level dut ([join $connections {, }]);"
puts $bench ""
puts $bench "  initial begin"
for {set chain 0} {$chain < $width} {incr chain} {
    puts $bench "    length\[$chain\] = [lindex $lengths $chain];"
}
puts $bench "    clk = 0;"
puts $bench "    ring_clk = 0;"
puts $bench "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin"
puts $bench "      state\[chain\] = 32'h9e3779b9 ^ (chain * 32'h01000193);"
puts $bench "      errors\[chain\] = 0;"
puts $bench "      checked\[chain\] = 0;"
puts $bench "    end"
puts $bench "    for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin"
puts $bench "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin"
puts $bench "        state\[chain\] = state\[chain\] ^ (state\[chain\] << 13);"
puts $bench "        state\[chain\] = state\[chain\] ^ (state\[chain\] >> 17);"
puts $bench "        state\[chain\] = state\[chain\] ^ (state\[chain\] << 5);"
puts $bench "        scan_in\[chain\] = state\[chain\]\[7\];"
puts $bench "        sent\[chain\]\[cycle\] = state\[chain\]\[7\];"
puts $bench "      end"
puts $bench "      #2 clk = 1;"
puts $bench "      #1 ring_clk = 1;"
puts $bench "      #3 clk = 0;"
puts $bench "      #1 ring_clk = 0;"
puts $bench "      #3;"
puts $bench "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin"
puts $bench "        if (cycle >= length\[chain\]) begin"
puts $bench "          expected = sent\[chain\]\[cycle - length\[chain\] + 1\] ^ length\[chain\]\[0\];"
puts $bench "          checked\[chain\] = checked\[chain\] + 1;"
puts $bench "          if (scan_out\[chain\] !== expected) begin"
puts $bench "            if (errors\[chain\] == 0)"
puts $bench "              \$display(\"chain %0d: scan_out %b at cycle %0d, expected %b\", chain, scan_out\[chain\], cycle, expected);"
puts $bench "            errors\[chain\] = errors\[chain\] + 1;"
puts $bench "          end"
puts $bench "        end"
puts $bench "      end"
puts $bench "    end"
puts $bench "    failed = 0;"
puts $bench "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin"
puts $bench "      \$display(\"CHAIN %0d length %0d checked %0d errors %0d\", chain, length\[chain\], checked\[chain\], errors\[chain\]);"
puts $bench "      if (errors\[chain\] != 0 || checked\[chain\] < 256)"
puts $bench "        failed = failed + 1;"
puts $bench "    end"
puts $bench "    if (failed == 0)"
puts $bench "      \$display(\"SHIFT PASS\");"
puts $bench "    else"
puts $bench "      \$display(\"SHIFT FAIL %0d chains\", failed);"
puts $bench "    \$finish;"
puts $bench "  end"
puts $bench "endmodule"
close $bench

# simulation
set sources [concat [list $work/scan_shift_tb.v] $::env(NETLISTS) $::env(MODELS)]
puts "compiling $level with [llength $sources] files"
if {[catch {exec iverilog -g2005 -o $work/scan_shift.vvp -s scan_shift_tb {*}$sources >& $work/iverilog.log} message]} {
    puts [exec tail -n 20 $work/iverilog.log]
    fail "iverilog stopped: $message"
}
puts "shifting $width chains of up to $longest flops for $cycles cycles"
set status [catch {exec timeout $timeout vvp -n $work/scan_shift.vvp >& $work/vvp.log} message]
set file [open $work/vvp.log]
set log [read $file]
close $file
if {$status} {
    puts [exec tail -n 20 $work/vvp.log]
    fail "vvp stopped or timed out after $timeout s: $message"
}

# results
set reported 0
set failed {}
foreach line [split $log \n] {
    if {[regexp {^CHAIN (\d+) length (\d+) checked (\d+) errors (\d+)$} $line -> chain length checked errors]} {
        incr reported
        set clock [lindex $clocks $chain]
        if {$errors || $checked < 256} {
            lappend failed $chain
            puts "FAIL chain $chain: $length flops on $clock, $errors of $checked bits wrong"
        } else {
            puts "PASS chain $chain: $length flops on $clock, $checked bits through"
        }
    } elseif {[regexp {^chain \d+: } $line]} {
        puts $line
    }
}
if {$reported != $width} {
    fail "the simulation reported $reported of $width chains"
}
if {![regexp -line {^SHIFT PASS$} $log] || [llength $failed]} {
    fail "[llength $failed] of $width chains of $level broken: $failed"
}
puts "SCAN PASS: $width chains of $level"
