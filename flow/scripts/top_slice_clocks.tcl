# The tree builder would put the slices on the macro tree with the clock gates and balance their
# 340 ps of insertion delay by delaying the top's registers, which spread them from 320 to 790 ps
# at SS. The slices' clock pins leave the tree before it is built. Each is then fed from the clock
# port by a buffer of its own, and delay chains at the root of the register tree and on the lower
# slices' feeds bring every slice's registers to the top registers' mean at SS.
# The tick's capture flop at the north edge and its middle stage in the spine leave the tree too.
# On it they stretched the register tree's H-tree over the whole die, so that the strip's
# registers hung from branches placed above the slices. Every other register placed north of the
# strip leaves the tree as well and is fed with the late groups below. In run 43 the placer had
# put 113 of the merger's event captures and a probe flop of the wheel in the spine, up to 410 um
# north, and the register tree's root stood in the row channel. The global route of its west
# branch (run 44) took 181 um for a 68 um net, which alone made the input's registers 46 ps later
# at SS and 39 ps later at FF than the tree stage had measured.

# The slice's registers are taken at its clock pin plus their mean latency in the slice, which its
# timing view carries in a comment. A view from the placed slice has none: its ideal clock pin
# loads the feed with the whole unbuffered clock net (870 fF), which put the feeds near 2 ns at SS
# and the top's registers, delayed to meet them, at 2.3 to 2.5 ns.
proc slice_view_latency {corner} {
    set lib [lsearch -inline -glob $::env(LIB_[string toupper $corner]) *qee_slice*]
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp {register clock latency mean ([0-9.]+) ps} $text -> mean]} {
        error "$lib gives no register clock latency, since it was written from a slice without a clock tree"
    }
    return $mean
}

# clock arrival at each slice's registers and the top registers' mean, by corner
proc slice_clock_report {file} {
    set report [open $file w]
    lassign [::clock_arrival::measure clk] name pins means
    foreach corner [dict keys $means] {
        set times {}
        dict for {pin corners} $pins {
            lappend times [expr {[dict get $corners $corner] * 1e12}]
        }
        set mean [expr {[dict get $means $corner] * 1e12}]
        puts $report [format "%s top registers %d mean %.1f ps, %.1f to %.1f ps" $corner [llength $times] $mean \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        set latency [slice_view_latency $corner]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne "qee_slice"} {
                continue
            }
            set pin [sta::find_pin [$inst getName]/clk]
            set pin_time [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk $corner] * 1e12}]
            puts $report [format "%s %s clock pin %.1f ps, view %.1f ps, registers %.1f ps, %+.1f ps against the top's mean" \
                $corner [$inst getName] $pin_time $latency [expr {$pin_time + $latency}] \
                [expr {$pin_time + $latency - $mean}]]
        }
    }
    close $report
}

if {$slice_clock_step eq "report"} {
    slice_clock_report $slice_clock_file
    return
}

if {$slice_clock_step eq "disconnect"} {
    set insertion [slice_view_latency ss]
    set fed_clocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "qee_slice"} {
            set iterm [$inst findITerm clk]
        } elseif {[regexp {^u_wheel\.tick_(capture|middle)\$} [$inst getName]]} {
            set iterm [$inst findITerm CLK]
        } else {
            continue
        }
        lappend fed_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
    if {[llength $fed_clocks] != 12} {
        error "expected four slices and two tick flops, found [expr {[llength $fed_clocks] / 2}] sinks"
    }

    # registers north of the strip, whose top is the lower slices' south edge
    set strip_top 1e30
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "qee_slice"} {
            set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
        }
    }
    set spine_clocks {}
    foreach iterm [[lindex $fed_clocks 1] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ([string match *DFF* $master] || [string match SDF* $master])
                && [[$iterm getBBox] yCenter] > $strip_top} {
            lappend spine_clocks $iterm
        }
    }
    foreach iterm $spine_clocks {
        $iterm disconnect
    }
    puts [format "%d registers above the strip (%.1f um) leave the tree" [llength $spine_clocks] \
        [ord::dbu_to_microns $strip_top]]
    return
}

estimate_parasitics -placement
puts [format "slice registers' mean latency at SS %.1f ps" $insertion]

# own feed of each slice and tick flop, from a buffer beside the clock port, so that the root net
# stays short
set feed_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set root [lindex $fed_clocks 1]
set port_box [[lindex [$root getBTerms] 0] getBBox]
set port_x [$port_box xCenter]
set port_y [expr {[$port_box yMax] + 2000}]
set feeds {}
foreach {iterm net} $fed_clocks {
    set sink [$iterm getInst]
    set name [string map {\$ _} [$sink getName]]_clock
    set buffer [odb::dbInst_create $block $feed_buffer $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $port_x $port_y
    $buffer setPlacementStatus PLACED
    if {[[$sink getMaster] isBlock]} {
        lappend feeds $iterm $buffer $insertion
    } else {
        lappend feeds $iterm $buffer 0.0
    }
}
global_connect
detailed_placement

# the long feed wires get repeaters, so that their slew stays within the clock limit
estimate_parasitics -placement
repair_clock_nets -max_wire_length 100
detailed_placement
estimate_parasitics -placement

# Delay chains of BUFx4 between a net's driver and the given loads, placed at the given point. At
# SS a BUFx4 in such a chain takes about 30 ps.
set chain_step 30.0
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set chain_count 0
proc delay_chain {net loads count x y {prefix clock_delay}} {
    set block [ord::get_db_block]
    for {set index 0} {$index < $count} {incr index} {
        set name ${prefix}_[incr ::chain_count]
        set buffer [odb::dbInst_create $block $::chain_master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $output
    }
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    return $net
}

# arrival at SS of a pin, in ps
proc pin_arrival {iterm} {
    # brings the timing up to date after the netlist changed
    sta::worst_slack_cmd max
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising clk ss]} {
        error "no clock arrives at [$iterm getName]"
    }
    return [expr {[dict get $rising clk ss] * 1e12}]
}

proc register_mean {} {
    lassign [::clock_arrival::measure clk] name pins means
    return [expr {[dict get $means ss] * 1e12}]
}

# the latest slice sets the register tree's delay
set latest -1e30
foreach {iterm buffer delay} $feeds {
    set latest [expr {max($latest, [pin_arrival $iterm] + $delay)}]
}
set mean [register_mean]
set register_delay [expr {max(0, round(($latest - $mean) / $chain_step))}]
set tree_loads {}
foreach load [$root getITerms] {
    if {[$load isInputSignal] && [lsearch -exact $feeds [$load getInst]] < 0} {
        lappend tree_loads $load
    }
}
set tree_root [delay_chain $root $tree_loads $register_delay $port_x $port_y]
puts [format "register tree delayed by %d buffers for sinks up to %.1f ps against a mean of %.1f ps" \
    $register_delay $latest $mean]
detailed_placement
estimate_parasitics -placement

# register groups
# Each group of the top's registers is balanced as one: the registers of a leaf buffer outside the
# clock gates, or all the registers behind one clock gate. The tree builder balances the gated
# branches against the free ones only coarsely, and the descriptor's capture flops at the west end
# came about 100 ps after the mean, which the port budgets and the hold of the capture flops at FF
# cannot afford. An early group gets a delay chain ahead of its handle (the leaf buffer's input or
# the gate's clock pin). A late one is moved to an earlier net of the free tree nearby, with a chain
# for the rest. Groups within the window stay as they are.
set window 10.0
set reach [ord::microns_to_dbu 60]

proc clock_tree {root} {
    # nets of the free tree, and the group that each register's clock pin belongs to
    set tree {}
    set groups [dict create]
    set nets [list $root -]
    while {[llength $nets]} {
        set nets [lassign $nets net gate]
        if {$gate eq "-"} {
            lappend tree $net
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master] && [[$load getMTerm] getName] eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet] $load
            } elseif {[string match BUF* $master] && ![string match *_clock [$inst getName]]} {
                lappend nets [[$inst findITerm Y] getNet] $gate
            } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
                set handle $gate
                if {$handle eq "-"} {
                    foreach iterm [$net getITerms] {
                        if {[$iterm isOutputSignal]} {
                            set handle [[$iterm getInst] findITerm A]
                        }
                    }
                }
                dict lappend groups $handle $load
            }
        }
    }
    return [list $tree $groups]
}

proc register_arrivals {} {
    set arrivals [dict create]
    lassign [::clock_arrival::measure clk] name pins means
    dict for {pin corners} $pins {
        dict set arrivals [sta::sta_to_db_pin $pin] [expr {[dict get $corners ss] * 1e12}]
    }
    return [list $arrivals [expr {[dict get $means ss] * 1e12}]]
}

# In run 40 three rounds of moves had not settled (55, 93 and 46 groups moved), and the registers
# spread from -56 to +225 ps about the mean at SS. Moves therefore stop after three rounds; two
# more rounds only lengthen the chains of early groups, which leaves every other group alone, and
# the late groups that remain get feeds of their own below.
set moved_handles [dict create]
for {set round 1} {$round <= 5} {incr round} {
    lassign [clock_tree $tree_root] tree groups
    lassign [register_arrivals] arrivals mean
    set taps {}
    foreach net $tree {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                if {![string match clock_balance_* [[$iterm getInst] getName]]} {
                    lappend taps [list $net [pin_arrival $iterm] [$iterm getInst] {*}[[$iterm getInst] getLocation]]
                }
            }
        }
    }
    set delayed 0
    set moved 0
    dict for {handle loads} $groups {
        set times [lmap load $loads {dict get $arrivals $load}]
        set shift [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
        if {$shift >= -$window && $shift <= $window} {
            continue
        }
        # A move loads the tap's net and shifts its other groups, so each group moves once at most
        # and only when it is well past the mean.
        if {$shift < 0 && ($shift > -2 * $window || [dict exists $moved_handles $handle] || $round > 3)} {
            continue
        }
        lassign [[$handle getInst] getLocation] x y
        set net [$handle getNet]
        if {$shift < 0} {
            # A group that an earlier round delayed too far loses that chain first.
            set wanted [expr {[pin_arrival $handle] + $shift}]
            set chain {}
            while {[llength [$net getITerms]] == 2 && [$net getFirstOutput] ne "NULL"} {
                set driver [[$net getFirstOutput] getInst]
                if {![string match clock_balance_* [$driver getName]]} {
                    break
                }
                lappend chain $driver
                set net [[$driver findITerm A] getNet]
            }
            if {[llength $chain]} {
                set start [pin_arrival [[lindex $chain end] findITerm A]]
                $handle disconnect
                foreach driver $chain {
                    set output [[$driver findITerm Y] getNet]
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $output
                }
                $handle connect $net
                incr moved
            }
            if {[llength $chain] && $start <= $wanted} {
                set shift [expr {$wanted - $start}]
            } else {
                # the latest earlier tap within reach, about 0.3 ps a micron on M5 from it
                set best ""
                set best_time -1e30
                foreach tap $taps {
                    lassign $tap tap_net time driver tap_x tap_y
                    if {[lsearch -exact $chain $driver] >= 0} {
                        continue
                    }
                    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
                    set time [expr {$time + 0.3 * [ord::dbu_to_microns $distance]}]
                    if {$distance <= $reach && $tap_net ne $net && $driver ne [$handle getInst]
                            && $time <= $wanted && $time > $best_time} {
                        set best $tap_net
                        set best_time $time
                    }
                }
                if {$best eq ""} {
                    continue
                }
                set net $best
                set shift [expr {$wanted - $best_time}]
                incr moved
            }
            dict set moved_handles $handle 1
        }
        # a chain falls short rather than past the mean, since later rounds only add to it
        set count [expr {int($shift / $chain_step + 0.3)}]
        if {$count > 0 || $net ne [$handle getNet]} {
            delay_chain $net [list $handle] $count $x $y clock_balance
            incr delayed $count
        }
    }
    puts [format "round %d: mean %.1f ps, %d groups moved, %d delay buffers" $round $mean $moved $delayed]
    if {$delayed == 0 && $moved == 0} {
        break
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
# Late groups
# A group still later than the mean by more than 40 ps found no earlier tap within reach. In run
# 40 they were the descriptor's capture flops at the west edge (+80 to +120 ps), whose launch took
# 177 ps of skew into the dispatcher's worst paths, and the merger's event captures (+90 to +225
# ps). The late groups of each 60 um square share a feed from the clock port, behind one buffer
# that keeps them off the port's net: fed each from that net, 50 feeds loaded the port so that the
# whole tree came 217 ps later. Chains at the groups then bring each square to the mean. The
# registers above the strip join them here, each register a group of its own.
set late_limit 40.0
set square [ord::microns_to_dbu 60]
lassign [clock_tree $tree_root] tree groups
lassign [register_arrivals] arrivals mean
set squares [dict create]
dict for {handle loads} $groups {
    set times [lmap load $loads {dict get $arrivals $load}]
    set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$group_mean - $mean <= $late_limit} {
        continue
    }
    lassign [[$handle getInst] getLocation] x y
    dict lappend squares [list [expr {$x / $square}] [expr {$y / $square}]] $handle $loads
    puts [format "late group at %s: %d registers %.1f ps against the mean of %.1f ps at SS" \
        [[$handle getInst] getName] [llength $loads] $group_mean $mean]
}
foreach iterm $spine_clocks {
    set box [$iterm getBBox]
    set key [list [expr {[$box xCenter] / $square}] [expr {[$box yCenter] / $square}]]
    dict lappend squares $key $iterm [list $iterm]
}
set late_feeds {}
if {[dict size $squares]} {
    set late_root [odb::dbInst_create $block $feed_buffer late_groups_clock]
    set late_net [odb::dbNet_create $block late_groups_clock_net]
    $late_net setSigType CLOCK
    [$late_root findITerm A] connect $root
    [$late_root findITerm Y] connect $late_net
    $late_root setLocation $port_x $port_y
    $late_root setPlacementStatus PLACED
}
set late_count 0
dict for {key members} $squares {
    set name late_square_[incr late_count]_clock
    set buffer [odb::dbInst_create $block $feed_buffer $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $late_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $port_x $port_y
    $buffer setPlacementStatus PLACED
    set handles {}
    set registers {}
    foreach {handle loads} $members {
        $handle disconnect
        $handle connect $net
        lappend handles $handle
        lappend registers {*}$loads
    }
    lappend late_feeds $handles $registers
}
puts "late groups in [dict size $squares] squares on feeds of their own"
global_connect
detailed_placement
estimate_parasitics -placement

repair_clock_nets -max_wire_length 100
detailed_placement
estimate_parasitics -placement

# Each earlier fed sink gets a chain of its own behind its feed buffer. A second pass adds what
# the first fell short by, since a chain buffer on these short nets takes nearer 27 ps than 30.
# Chains ahead of the feed buffers put BUFx4 inputs on the port's net in place of the BUFx12f ones,
# and the lighter net brought the register tree 23 ps earlier after it had been balanced.
for {set pass 1} {$pass <= 2} {incr pass} {
    # The register tree's chain was sized at 30 ps a buffer before the rounds. With the spine's
    # registers off the tree it takes six buffers or more, which left the top's mean 14 ps short of
    # the latest slice on run 43's placement, so the chain is made up to the nearest buffer here,
    # before the feeds are measured.
    set latest -1e30
    foreach {iterm buffer delay} $feeds {
        set latest [expr {max($latest, [pin_arrival $iterm] + $delay)}]
    }
    set count [expr {max(0, round(($latest - [register_mean]) / $chain_step))}]
    if {$count} {
        set loads {}
        foreach load [$tree_root getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        set tree_root [delay_chain $tree_root $loads $count $port_x $port_y]
        puts [format "register tree delayed by %d more buffers for sinks up to %.1f ps" $count $latest]
        detailed_placement
        estimate_parasitics -placement
    }

    set mean [register_mean]
    foreach {iterm buffer delay} $feeds {
        set short [expr {$mean - [pin_arrival $iterm] - $delay}]
        set count [expr {max(0, round($short / $chain_step))}]
        if {$count} {
            set output [[$buffer findITerm Y] getNet]
            set loads {}
            foreach load [$output getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads $load
                }
            }
            delay_chain $output $loads $count $port_x $port_y
        }
    }
    lassign [register_arrivals] arrivals mean
    foreach {handles registers} $late_feeds {
        set times [lmap load $registers {dict get $arrivals $load}]
        set short [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
        set count [expr {max(0, round($short / $chain_step))}]
        if {$count} {
            set handle [lindex $handles 0]
            lassign [[$handle getInst] getLocation] x y
            delay_chain [$handle getNet] $handles $count $x $y
        }
    }
    detailed_placement
    estimate_parasitics -placement
}

lassign [register_arrivals] arrivals mean
set times [dict values $arrivals]
puts [format "top registers at SS: mean %.1f ps, %.1f to %.1f ps" $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
foreach {iterm buffer delay} $feeds {
    set pin [pin_arrival $iterm]
    puts [format "%s: clock pin %.1f ps, its registers about %.1f ps against the top's mean of %.1f ps at SS" \
        [[$iterm getInst] getName] $pin [expr {$pin + $delay}] $mean]
}

# The port budgets count from the register that was nearest the mean when the constraints were
# read, before the chains above moved the mean, so they are read again ahead of the repair.
read_constraints $::env(SDC_FILE)
