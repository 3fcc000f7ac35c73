# The chains of each clock are stitched again once its tree is built. Flops are taken leaf net by
# leaf net, always from the leaves that the fast corner clocks latest, so that a hop's capture flop
# is rarely clocked after its launch flop, and the nearest such leaf comes next to keep the scan
# wires short. Each chain keeps its clock, its ports and its length.
set block [ord::get_db_block]
set report_file $::env(LEVEL_DIR)/scan_chains.txt
set chain_limit 1000

# A leaf counts as latest while its arrival lies within this window of the latest remaining leaf,
# in ps at the fast corner. The hold slack of a hop between equal clocks is only 11 to 17 ps there.
set window 4

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# from a box to a point, so that an SI inside a net's own box costs no wire
proc box_distance {box point} {
    lassign $box x1 y1 x2 y2
    lassign $point x y
    return [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
}

# Wire beyond the box counts in full and wire inside it at a quarter, as the net's tree takes
# in most of that.
proc hop_cost {box place point} {
    return [expr {[box_distance $box $point] + 0.25 * [box_distance [concat $place $place] $point]}]
}

# chains as the database stitches them, with each chain's clock and ports from the report
set chains {}
set clocks {}
set file [open $report_file]
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)$} $line -> chain clock length scan_in scan_out]} {
        lappend chains $chain
        dict set chain_clock $chain $clock
        dict set chain_ports $chain [list $scan_in $scan_out]
        dict set chain_length $chain $length
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
    } elseif {![regexp {^\s+\S+$} $line]} {
        error "$report_file: unparsed line '$line'"
    }
}
close $file
if {![llength $chains]} {
    error "$report_file lists no chain"
}

# scan inputs and ports that a net reaches through buffers
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# members from scan_in to scan_out
foreach chain $chains {
    lassign [dict get $chain_ports $chain] scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    set members {}
    while {1} {
        set loads {}
        foreach load [scan_loads $net] {
            lassign $load kind object
            if {$kind eq "flop" || $object eq $scan_out} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1} {
            error "chain $chain forks or breaks after [llength $members] flops"
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} {
            break
        }
        lappend members $load
        if {[llength $members] > [dict get $chain_length $chain]} {
            error "chain $chain holds more flops than the [dict get $chain_length $chain] of $report_file"
        }
        set net [[$load findITerm QN] getNet]
    }
    if {[llength $members] != [dict get $chain_length $chain]} {
        error "chain $chain holds [llength $members] flops, $report_file gives [dict get $chain_length $chain]"
    }
    dict set chain_members $chain $members
}

set listed 0
dict for {chain members} $chain_members {
    incr listed [llength $members]
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$listed != $scan_flops} {
    error "the chains hold $listed flops, the database $scan_flops scan flops"
}

# clock arrival of every register at the fast corner, in ps
# The wires are estimated again first, since the SRAM taps and the detailed placement after them
# leave some nets without parasitics.
estimate_parasitics -placement
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set arrival [dict create]
dict for {clock pins} $latencies {
    dict for {pin pin_corners} $pins {
        set fast [expr {[dict exists $pin_corners ff] ? "ff" : [lindex [dict keys $pin_corners] 0]}]
        set inst [[sta::sta_to_db_pin $pin] getInst]
        dict set arrival $inst [expr {[dict get $pin_corners $fast] * 1e12}]
    }
}

# place of a flop's pins, and of a port
set places [dict create]
proc pin_place {inst pin} {
    if {![dict exists $::places $inst $pin]} {
        dict set ::places $inst $pin [box_center [[$inst findITerm $pin] getBBox]]
    }
    return [dict get $::places $inst $pin]
}
proc port_place {name} {
    return [box_center [[$::block findBTerm $name] getBBox]]
}

# box of a flop's output net without its scan loads
set boxes [dict create]
proc output_box {inst} {
    if {[dict exists $::boxes $inst]} {
        return [dict get $::boxes $inst]
    }
    lassign [pin_place $inst QN] x1 y1
    set x2 $x1
    set y2 $y1
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL"} {
        set points {}
        foreach iterm [$net getITerms] {
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                continue
            }
            lappend points [box_center [$iterm getBBox]]
        }
        foreach bterm [$net getBTerms] {
            lappend points [box_center [$bterm getBBox]]
        }
        foreach point $points {
            lassign $point x y
            set x1 [expr {min($x1, $x)}]
            set y1 [expr {min($y1, $y)}]
            set x2 [expr {max($x2, $x)}]
            set y2 [expr {max($y2, $y)}]
        }
    }
    dict set ::boxes $inst [list $x1 $y1 $x2 $y2]
    return [dict get $::boxes $inst]
}

# scan wire from each scan_in through the chain to its scan_out, pin to pin and beyond the output
# nets' own boxes, in um, and hops whose capture flop is clocked later than its launch flop
proc chain_measure {order_of} {
    set wire 0
    set growth 0
    set late_hops 0
    set late_sum 0.0
    foreach chain $::chains {
        lassign [dict get $::chain_ports $chain] scan_in scan_out
        set place [port_place $scan_in]
        set box [concat $place $place]
        set previous ""
        foreach flop [dict get $order_of $chain] {
            incr wire [box_distance [concat $place $place] [pin_place $flop SI]]
            incr growth [box_distance $box [pin_place $flop SI]]
            set place [pin_place $flop QN]
            set box [output_box $flop]
            if {$previous ne ""} {
                set skew [expr {[dict get $::arrival $flop] - [dict get $::arrival $previous]}]
                if {$skew > 0} {
                    incr late_hops
                    set late_sum [expr {$late_sum + $skew}]
                }
            }
            set previous $flop
        }
        incr wire [box_distance [concat $place $place] [port_place $scan_out]]
        incr growth [box_distance $box [port_place $scan_out]]
    }
    return [list [ord::dbu_to_microns $wire] [ord::dbu_to_microns $growth] $late_hops $late_sum]
}
set before [chain_measure $chain_members]

# order of each clock's flops
set order_of [dict create]
foreach clock $clocks {
    set clock_chains {}
    set flops {}
    foreach chain $chains {
        if {[dict get $chain_clock $chain] eq $clock} {
            lappend clock_chains $chain
            lappend flops {*}[dict get $chain_members $chain]
        }
    }

    # flops by leaf net, and each leaf's mean arrival
    set leaf_flops [dict create]
    foreach flop $flops {
        if {![dict exists $arrival $flop]} {
            error "[$flop getName] on $clock has no clock arrival"
        }
        dict lappend leaf_flops [[$flop findITerm CLK] getNet] $flop
    }
    set leaves {}
    dict for {leaf members} $leaf_flops {
        set sum 0.0
        foreach flop $members {
            set sum [expr {$sum + [dict get $arrival $flop]}]
        }
        lappend leaves [list [expr {$sum / [llength $members]}] $leaf]
    }
    set leaves [lsort -real -decreasing -index 0 $leaves]

    # Take the nearest leaf among the latest remaining ones, and run through its flops nearest first.
    set place [port_place [lindex [dict get $chain_ports [lindex $clock_chains 0]] 0]]
    set box [concat $place $place]
    set order {}
    while {[llength $leaves]} {
        set latest [lindex $leaves 0 0]
        set best_index -1
        set best_distance 0
        set index 0
        foreach entry $leaves {
            lassign $entry time leaf
            if {$time < $latest - $window} {
                break
            }
            foreach flop [dict get $leaf_flops $leaf] {
                set length [hop_cost $box $place [pin_place $flop SI]]
                if {$best_index < 0 || $length < $best_distance} {
                    set best_index $index
                    set best_distance $length
                }
            }
            incr index
        }
        set leaf [lindex $leaves $best_index 1]
        set leaves [lreplace $leaves $best_index $best_index]

        set remaining [dict get $leaf_flops $leaf]
        while {[llength $remaining]} {
            set best_index 0
            set best_distance -1
            set index 0
            foreach flop $remaining {
                set length [hop_cost $box $place [pin_place $flop SI]]
                if {$best_distance < 0 || $length < $best_distance} {
                    set best_index $index
                    set best_distance $length
                }
                incr index
            }
            set flop [lindex $remaining $best_index]
            set remaining [lreplace $remaining $best_index $best_index]
            lappend order $flop
            set place [pin_place $flop QN]
            set box [output_box $flop]
        }
    }

    # cut into the clock's chains at their former lengths
    set first 0
    foreach chain $clock_chains {
        set length [llength [dict get $chain_members $chain]]
        if {$length > $chain_limit} {
            error "scan chain $chain holds $length flops, over the limit of $chain_limit"
        }
        set members [lrange $order $first [expr {$first + $length - 1}]]
        incr first $length

        # a chain never ends on a synchronizer's first stage
        set index [expr {[llength $members] - 1}]
        while {$index > 0 && [regexp {(^|\.)stage1(\[|\$|$)} [string map {\\ {}} [[lindex $members $index] getName]]]} {
            incr index -1
        }
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
        dict set order_of $chain $members
    }
}
set after [chain_measure $order_of]

# rewire scan_in, through every SI, to scan_out
set old_nets {}
foreach chain $chains {
    lassign [dict get $chain_ports $chain] scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    if {$net eq "NULL"} {
        error "$scan_in has no net"
    }
    foreach flop [dict get $order_of $chain] {
        set input [$flop findITerm SI]
        if {[$input getNet] ne $net} {
            lappend old_nets [$input getNet]
            $input disconnect
            $input connect $net
        }
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $net
        }
    }
    set port [$block findBTerm $scan_out]
    if {[$port getNet] ne $net} {
        if {[$port getNet] ne "NULL"} {
            lappend old_nets [$port getNet]
            $port disconnect
        }
        $port connect $net
    }
}

# Repair buffers that fed only the old SI pins now drive nothing and go, back to the net that
# still has a load. A flop's own output net always keeps one.
set unused [dict create]
foreach net [lsort -unique $old_nets] {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {![dict exists $unused [$iterm getInst]]} {
                incr loads
            }
        }
        if {$loads || $driver eq "" || [dict exists $unused $driver] || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            break
        }
        dict set unused $driver 1
        set net [[$driver findITerm A] getNet]
    }
}

# The resizer removes them itself. Destroyed in odb, they stayed in its driver list after the tree
# builder's repair, and repair_design stopped on ORD-2018. An empty argument list would strip every
# buffer, the clock tree too.
set names {}
foreach inst [dict keys $unused] {
    lappend names [$inst getName]
}
set removed [llength $names]
if {$removed} {
    set count [llength [$block getInsts]]
    estimate_parasitics -placement
    remove_buffers {*}$names
    if {[llength [$block getInsts]] != $count - $removed} {
        error "remove_buffers took [expr {$count - [llength [$block getInsts]]}] instances for $removed unused buffers"
    }
}

# port buffers
# The rewiring joins the chain's end flops to the port nets themselves, past the port buffers,
# which then drive nothing and go. Each scan port whose net reaches a cell other than a buffer
# gets a buffer of its own beside the pin again. The last flop's output also feeds its own logic,
# so the buffer takes the port alone rather than every load of the net.
proc port_buffered {port} {
    foreach iterm [[$port getNet] getITerms] {
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}
set port_buffer [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
set port_buffers 0
foreach chain $chains {
    foreach name [dict get $chain_ports $chain] {
        set port [$block findBTerm $name]
        if {[port_buffered $port]} {
            continue
        }
        set base [string map {[ _ ] {}} $name]
        set buffer [odb::dbInst_create $block $port_buffer ${base}_buffer]
        set net [$port getNet]
        if {[$port getIoType] eq "INPUT"} {
            # The input's net keeps the port's name and the port, and its loads move behind the
            # buffer. Moved to a new net, the port left a net of its own name driven by the
            # buffer, which the netlist writes as a second driver of the port.
            set loads [odb::dbNet_create $block ${base}_buffered]
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $loads
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $loads
        } else {
            # Likewise the output's net keeps the port, and its driver and loads move ahead of
            # the buffer. In slice run 42 the old net, still named after the port, was driven by
            # repair buffers, and the netlist gave scan_out[1] and scan_out[3] a second driver.
            set inner [odb::dbNet_create $block ${base}_chain]
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
        set core [$block getCoreArea]
        lassign [box_center [$port getBBox]] x y
        $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}] \
            [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
        $buffer setPlacementStatus PLACED
        if {![port_buffered $port]} {
            error "$name still meets logic without a buffer"
        }
        incr port_buffers
    }
}
global_connect
puts "scan reorder: $port_buffers port buffers"

# report in the first stitch's format
set report [open $report_file w]
foreach chain $chains {
    lassign [dict get $chain_ports $chain] scan_in scan_out
    set members [dict get $order_of $chain]
    puts $report "chain $chain clock [dict get $chain_clock $chain] length [llength $members] in $scan_in out $scan_out"
    foreach flop $members {
        puts $report "  [string map {\\ {}} [$flop getName]]"
    }
}
close $report

foreach label {before after} {
    lassign [set $label] wire growth late_hops late_sum
    puts [format "scan reorder %s: %.0f um pin to pin, %.0f um outside the output nets, %d hops clocked later at capture by %.0f ps in all" \
        $label $wire $growth $late_hops $late_sum]
}
puts "scan reorder: $removed buffers removed"
