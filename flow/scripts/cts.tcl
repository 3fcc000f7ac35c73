set out $::env(LEVEL_DIR)

read_db $out/3_place.odb
source flow/scripts/platform.tcl
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# The flow builds the tree to 50 ps of clock slew at SS on placement estimates (the SDC's limit in
# the flow), against the specification's 60 ps on the extracted wires.
source flow/scripts/clock_repair.tcl
set clock_slew_limit [sta::time_sta_ui 50e-12]
set clock_repair_estimate 1

# The tree builder would put the SRAMs on a macro tree of their own, clocked far from the flops
# that drive them. Their clock pins leave the tree here and are hung on the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm clk]
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
}

if {$::env(LEVEL) eq "qee_top"} {
    set slice_clock_step disconnect
    source flow/scripts/top_slice_clocks.tcl
}

# the platform's dummy load cell has no layout, so no dummy loads
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
    -buf_list $::env(CTS_BUFFERS)

# clock port buffer
# The tree builder puts its root buffer among the registers, about 110 um from the slice's clk pin,
# and the port's 110 um net then had 96 ps of slew at SS. A buffer beside the pin keeps it short. It
# goes in after the tree is built: put in before, it made the port net a clock net of its own, and
# the builder's latency balancing then laid chains of up to 30 delay buffers before the ungated
# registers (insertion delay 212 to 827 ps at SS, against 168 to 252 ps without the buffer).
if {[info exists ::env(CLOCK_PORT_BUFFER)]} {
    set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [ord::dbu_to_microns [$pin_box xCenter]]
    set y [ord::dbu_to_microns [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax])}]]
    set port_buffer [insert_buffer -net clk -buffer_cell $::env(CLOCK_PORT_BUFFER) -location [list $x $y] \
        -buffer_name clkbuf_port -net_name clk_port]
    [[[$block findInst [get_name $port_buffer]] findITerm Y] getNet] setSigType CLOCK
    detailed_placement
}

# leaf buffers to their sinks
# The builder sets each buffer at its tree's branch point. Under the write buffer's gated clocks,
# whose flops lie on both sides of an SRAM column, those points fell on the macros, and the
# legalizer put the leaf buffers beside them, 60 to 100 um from their flops (268 ps of clock slew
# once routed). Every buffer that drives only registers and clock gates moves to the middle of
# its sinks, and the branch net above it takes the distance on its stronger driver.
set leaf_limit [ord::microns_to_dbu 15]
set leaves_moved 0
set leaf_before 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
            lappend points [list [[$iterm getBBox] xCenter] [[$iterm getBBox] yCenter]]
        } else {
            set points {}
            break
        }
    }
    if {$driver eq "" || ![llength $points] || ![string match clkbuf_* [$driver getName]]} {
        continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance <= $leaf_limit} {
        continue
    }
    $driver setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
    $driver setPlacementStatus PLACED
    incr leaves_moved
    incr leaf_before $distance
}
detailed_placement
puts [format "leaf buffers moved to their sinks: %d, %.0f um from the middle of their sinks before" \
    $leaves_moved [ord::dbu_to_microns $leaf_before]]

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# SRAM clock taps
# Each SRAM gets a buffer of its own, fed from the register tree's net that reaches the buffer
# about MACRO_CLOCK_LEAD ps before the flops' mean at SS. The early clock adds that much to the
# read paths, which are the slowest of the slice, and to the 50 ps hold of the SRAM inputs.
set lead $::env(MACRO_CLOCK_LEAD)
set tap_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
lassign [::clock_arrival::measure clk] name pins means
set register_mean [expr {[dict get $means ss] * 1e12}]

# output arrival at SS of a buffer's pin, in ps
proc arrival {pin} {
    set rising [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    return [expr {[dict get $rising clk ss] * 1e12}]
}

# candidate taps: tree buffers below the SRAMs' former net, not behind a clock gate
set root [lindex $macro_clocks 1]
foreach {iterm net} $macro_clocks {
    if {$net ne $root} {
        error "[[$iterm getInst] getName] is clocked apart from the other SRAMs"
    }
}
set taps {}
set nets [list $root]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        lappend nets [$output getNet]
        lappend taps [list $output [arrival [$inst getName]/Y] {*}[$inst getLocation]]
    }
}

# The estimate below ranks the taps within reach. The first tree had the tap buffers' long input
# wires take 92 ps at FF, so the SRAMs were clocked 60 ps after the write buffer's flops instead
# of ahead of them, and hold repair at wd_in ran out of buffers. The best few by estimate are
# therefore tried in turn, then the best few again with each SRAM's measured error added to the
# estimate, and each SRAM keeps the tap with the measured arrival nearest its target.
set sram_taps {}
foreach {iterm root} $macro_clocks {
    set macro [$iterm getInst]
    set pin_box [$iterm getBBox]
    set pin_x [$pin_box xCenter]
    set pin_y [$pin_box yCenter]

    # about 0.3 ps a micron for the new buffer's input wire on M5, and 30 ps for the buffer itself
    set estimates {}
    foreach tap $taps {
        lassign $tap output time x y
        set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        if {$distance <= $::env(MACRO_TAP_DISTANCE)} {
            lappend estimates [list [expr {$time + 0.3 * $distance + 30}] [$output getNet]]
        }
    }
    if {![llength $estimates]} {
        error "no clock tree buffer within $::env(MACRO_TAP_DISTANCE) um of [$macro getName]"
    }

    set name [string map {\\ {} . _ [ _ ] _} [$macro getName]]_clock
    set buffer [odb::dbInst_create $block $tap_buffer $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    dict set sram_taps [$macro getName] [list $iterm $buffer $estimates]
}

# one round of trials, every SRAM at once, each on the untried taps nearest its target after
# correcting the estimate by the SRAM's mean error so far
set trials 6
set tried [dict create]
set best [dict create]
proc tap_round {} {
    global sram_taps tried best trials register_mean lead
    set queues [dict create]
    dict for {macro sram} $sram_taps {
        lassign $sram iterm buffer estimates
        set error 0.0
        if {[dict exists $tried $macro]} {
            set errors {}
            foreach {net estimate time} [dict get $tried $macro] {
                lappend errors [expr {$time - $estimate}]
            }
            set error [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
        }
        set ranked {}
        foreach entry $estimates {
            lassign $entry estimate net
            if {[dict exists $tried $macro] && $net in [dict get $tried $macro]} {
                continue
            }
            lappend ranked [list [expr {abs($register_mean - $estimate - $error - $lead)}] $net $estimate]
        }
        dict set queues $macro [lrange [lsort -real -index 0 $ranked] 0 [expr {$trials - 1}]]
    }
    for {set trial 0} {$trial < $trials} {incr trial} {
        dict for {macro queue} $queues {
            if {$trial >= [llength $queue]} {
                continue
            }
            set input [[lindex [dict get $sram_taps $macro] 1] findITerm A]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect [lindex $queue $trial 1]
        }
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        dict for {macro queue} $queues {
            if {$trial >= [llength $queue]} {
                continue
            }
            lassign [lindex $queue $trial] rank net estimate
            set time [arrival $macro/clk]
            dict lappend tried $macro $net $estimate $time
            set cost [expr {abs($register_mean - $time - $lead)}]
            # A tap whose buffer input is over the slew limit is taken only if every one is: on
            # run 42's tree the chosen tap of bank 0's counter SRAM hung on a 151 um wire, and its
            # buffer's input read 127.6 ps at SS once extracted.
            set tap_input [[lindex [dict get $sram_taps $macro] 1] getName]/A
            if {[get_property [get_pins $tap_input] slew_max] > $::clock_slew_limit} {
                set cost [expr {$cost + 1000.0}]
            }
            if {![dict exists $best $macro] || $cost < [lindex [dict get $best $macro] 0]} {
                dict set best $macro [list $cost $net $time]
            }
        }
    }
}
tap_round
tap_round

dict for {macro sram} $sram_taps {
    lassign $sram iterm buffer estimates
    lassign [dict get $best $macro] cost tap time
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $tap
    puts [format "%s: tapped on %s through %s, %.1f ps at SS against a register mean of %.1f ps" \
        $macro [$tap getName] [$buffer getName] $time $register_mean]
}
global_connect
detailed_placement

# clock slew repair on the finished tree
# On run 42's tree 328 clock pins were over 50 ps at SS on placement estimates, and 115 over 60 ps on
# the extracted wires at sign-off: the first buffers of the gated trees, which drive 16 buffers from
# a BUFx8, the port buffer's net, and long branch nets. Drivers are sized up first; a net that its
# largest driver cannot drive is split only where CLOCK_SPLIT_ROUNDS allows it, since on run 42's
# tree the splits took the register spread from 95 to 134 ps and hold to -34.3 ps before repair,
# against 103 ps and +6.1 ps with sizing alone (84 pins left over 50 ps).
if {![info exists ::env(CLOCK_SLEW_REPAIR)] || $::env(CLOCK_SLEW_REPAIR)} {
    set clock_split_rounds 0
    if {[info exists ::env(CLOCK_SPLIT_ROUNDS)]} {
        set clock_split_rounds $::env(CLOCK_SPLIT_ROUNDS)
    }
    set clock_log [open $out/cts_clock_repair.txt w]
    set left [repair_clock_slew $clock_log]
    close $clock_log
    detailed_placement
}

if {$::env(LEVEL) eq "qee_top"} {
    set slice_clock_step tap
    source flow/scripts/top_slice_clocks.tcl
}

# scan chains in clock arrival order
# The chains were stitched by location before the tree existed, so neighbours sat on leaves tens of
# ps apart and hold repair filled the scan paths with buffers. Both levels restitch them here.
if {$::env(SCAN_REORDER)} {
    source flow/scripts/scan_reorder.tcl
}

# tree as built
estimate_parasitics -placement
set clock_report $out/cts_clock.txt
report_clock_skew -digits 1 > $clock_report
report_clock_latency -digits 1 >> $clock_report
set timing $out/cts_timing.txt
report_wns -digits 1 > $timing
report_tns -digits 1 >> $timing
report_wns -min -digits 1 >> $timing
report_tns -min -digits 1 >> $timing

# repair at SS and FF
# The hold margin covers the step from placement estimates to extracted wires, and flat timing at the top.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
if {$::env(LEVEL) eq "qee_top"} {
    # At the top the hold repair that follows the setup repair stops early (RSZ-0064, at -45.3 ps
    # after 258 buffers). A second pass takes it to the descriptor inputs, where setup misses too.
    repair_hold $::env(HOLD_MARGIN)
    detailed_placement
}
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $timing
report_checks -scenes ff -path_delay min -group_path_count 10 -digits 1 >> $timing
report_wns -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_wns -min -digits 1 >> $timing
report_tns -min -digits 1 >> $timing

# insertion delay of the registers at each corner, and the SRAMs' clock pins against it
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set summary [open $out/cts_summary.txt w]
foreach corner $corners {
    set values {}
    dict for {pin times} [dict get $latencies clk] {
        lappend values [expr {[dict get $times $corner] * 1e12}]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $summary [format "%s registers %d mean %.1f ps min %.1f max %.1f spread %.1f" $corner [llength $values] \
        $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
foreach {iterm root} $macro_clocks {
    set name [[$iterm getInst] getName]/clk
    set rising [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
    dict for {corner time} [dict get $rising clk] {
        puts $summary [format "%s %s %.1f ps" $corner [string map {\\ {}} $name] [expr {$time * 1e12}]]
    }
}
set buffers 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match {clkbuf_*} [$inst getName]] || [string match {delaybuf_*} [$inst getName]]} {
        incr buffers
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $summary "clock buffers [expr {$buffers + [llength $macro_clocks] / 2}]"
puts $summary "instances [llength [$block getInsts]]"
puts $summary [format "utilization %.2f %%" [expr {100.0 * $area / $core_area}]]
close $summary

if {$::env(LEVEL) eq "qee_top"} {
    set slice_clock_step report
    set slice_clock_file $out/cts_slices.txt
    source flow/scripts/top_slice_clocks.tcl
}

write_db $out/4_cts.odb
