# usage: LEVEL=qee_slice LEVEL_DIR=build/qee_slice DB=build/qee_slice/3_place.odb ROUTING_LAYERS=M2-M6
#        CLOCK_LAYERS=M4-M6 openroad -no_init -exit flow/scripts/check_floorplan.tcl
set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
read_db $::env(DB)
set block [ord::get_db_block]

set passed 0
set failed 0
proc item {name ok text} {
    if {$ok} {
        puts "PASS $name: $text"
        incr ::passed
    } else {
        puts "FAIL $name: $text"
        incr ::failed
    }
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        error "$name is not a routing layer"
    }
    return $number
}

# locked limits of the level
set limits_file signoff/$level.limits.toml
set limits [read [open $limits_file]]
if {![regexp -line {^top_layer\s*=\s*"(M\d+)"} $limits -> top_layer]} {
    error "$limits_file gives no routing top_layer"
}

# targets of each level
switch $level {
    qee_slice {
        set ratio 1.4
        set utilization {50.0 56.0}
        set chain_clocks {clk {0 1 2 3 4 5 6 7 8 9 10 11}}
        set supply_layer M6
    }
    qee_top {
        set ratio 1.6
        set utilization {}
        set chain_clocks {clk {48 49 50 51 52 53 54 55} ring_clk {56}}
        set supply_layer M9
    }
    default {
        error "unknown level $level"
    }
}

# outline
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set measured [expr {$height / $width}]
item outline/ratio [expr {abs($measured - $ratio) <= 0.01 * $ratio}] \
    [format "%.2f x %.2f um, %.3f:1 portrait, target %.1f:1" $width $height $measured $ratio]

# utilization
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set percent [expr {100.0 * $cell_area / $core_area}]
if {[llength $utilization]} {
    lassign $utilization low high
    item utilization [expr {$percent >= $low && $percent <= $high}] \
        [format "%.1f%% of the core, target %.0f%% to %.0f%%" $percent $low $high]
} else {
    item utilization 1 [format "%.1f%% of the core, no target at this level" $percent]
}

# placement
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
item placement/placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# keep-outs
# no standard cell within 2 um of a macro
set halo [ord::microns_to_dbu 2.0]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - $halo + 1}]
    set y1 [expr {[$box yMin] - $halo + 1}]
    set x2 [expr {[$box xMax] + $halo - 1}]
    set y2 [expr {[$box yMax] + $halo - 1}]
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
            lappend intruders [$inst getName]
        }
    }
    item keepout/[$macro getName] [expr {![llength $intruders]}] \
        "[llength $intruders] cells inside the 2 um halo [lrange $intruders 0 2]"
}

# macros
proc orient_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return [$inst getOrient]
}
if {$level eq "qee_slice"} {
    foreach macro $macros {
        set name [$macro getName]
        if {[regexp {u_limits} $name]} {
            set want MY
        } elseif {[regexp {u_counters} $name]} {
            set want R0
        } else {
            set want ?
        }
        item macro/$name [expr {[$macro getOrient] eq $want}] "[$macro getOrient], target $want"
    }
} else {
    # slices: left column R0, right column MY, pins facing the spine
    set boxes {}
    foreach slice {0 1 2 3} {
        set inst [$block findInst u_slice$slice]
        lappend boxes [$inst getBBox]
        set want [expr {$slice == 0 || $slice == 1 ? "R0" : "MY"}]
        item macro/u_slice$slice [expr {[$inst getOrient] eq $want}] "[$inst getOrient], target $want"
    }
    lassign $boxes lower_left upper_left upper_right lower_right
    set spine [microns [expr {[$lower_right xMin] - [$lower_left xMax]}]]
    set channel [microns [expr {[$upper_left yMin] - [$lower_left yMax]}]]
    item channel/spine [expr {$spine > 0 && $spine <= 12.0}] [format "%.3f um, at most 12" $spine]
    item channel/rows [expr {$channel > 0 && $channel <= 12.0}] [format "%.3f um, at most 12" $channel]
    foreach macro $macros {
        set name [$macro getName]
        switch [[$macro getMaster] getName] {
            fakeram_256x64 {
                # each pair faces the wheel logic between its columns
                set middle [expr {([$lower_left xMax] + [$lower_right xMin]) / 2}]
                set west_column 1
                foreach other $macros {
                    if {[[$other getMaster] getName] eq "fakeram_256x64" && [[$other getBBox] xMin] < [[$macro getBBox] xMin]} {
                        set west_column 0
                    }
                }
                set want [expr {$west_column ? "MY" : "R0"}]
                item macro/$name [expr {[$macro getOrient] eq $want}] "[$macro getOrient], target $want"
            }
            fakeram_256x128 {
                item macro/$name [expr {[$macro getOrient] eq "MY"}] "[$macro getOrient], target MY"
            }
        }
    }
}

# strip order
# mean place of each unit's scan flops against its part of the strip
if {$level eq "qee_top"} {
    set sums [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set unit [lindex [split [$inst getName] .] 0]
        dict incr sums $unit,count
        dict incr sums $unit,x $x
        dict incr sums $unit,y $y
    }
    set center [expr {$width / 2}]
    set wheel_x {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq "fakeram_256x64"} {
            lappend wheel_x [microns [[$macro getBBox] xMin]] [microns [[$macro getBBox] xMax]]
        }
    }
    set wheel_west [tcl::mathfunc::min {*}$wheel_x]
    set wheel_east [tcl::mathfunc::max {*}$wheel_x]
    set rules [list \
        u_input      {$x < $wheel_west + 10}                "west of the wheel" \
        u_wheel      {$x > $wheel_west && $x < $wheel_east}  "between the wheel macros" \
        u_dispatch   {abs($x - $center) <= 40}               "at the hub" \
        u_config     {abs($x - $center) <= 40}               "at the hub" \
        u_ring_node  {abs($x - $center) <= 40}               "at the hub" \
        u_merger     {$x > $center && $x < $width - 40}      "east of the hub" \
        u_report_out {$x > $width - 60}                      "in the south-east corner"]
    foreach {unit rule place} $rules {
        if {![dict exists $sums $unit,count]} {
            item strip/$unit 0 "no scan flops"
            continue
        }
        set count [dict get $sums $unit,count]
        set x [microns [expr {[dict get $sums $unit,x] / $count}]]
        set y [microns [expr {[dict get $sums $unit,y] / $count}]]
        item strip/$unit [expr "($rule) && \$y <= 100"] [format "%d flops about (%.0f, %.0f) um, %s" $count $x $y $place]
    }
}

# pins
proc pin_side {bterm} {
    set die [$::block getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set layer [[$box getTechLayer] getName]
            if {$y <= [$die yMin] + 1000} {
                return [list bottom [microns $x] $layer]
            } elseif {$y >= [$die yMax] - 1000} {
                return [list top [microns $x] $layer]
            } elseif {$x <= [$die xMin] + 1000} {
                return [list left [microns $y] $layer]
            } elseif {$x >= [$die xMax] - 1000} {
                return [list right [microns $y] $layer]
            }
        }
    }
    return {none 0 none}
}
if {$level eq "qee_slice"} {
    set pin_rules [list * bottom [expr {$width / 2}] $width]
} else {
    set center [expr {$width / 2}]
    set channel_bottom [microns [[[$block findInst u_slice0] getBBox] yMax]]
    set channel_top [microns [[[$block findInst u_slice1] getBBox] yMin]]
    set pin_rules {}
    for {set chain 12} {$chain < 36} {incr chain} {
        lappend pin_rules "scan_*\\\[$chain\\\]" left $channel_bottom $channel_top
    }
    lappend pin_rules \
        desc_* left 0 100 \
        report_* bottom [expr {$width - 60}] $width \
        clk bottom [expr {$center - 10}] [expr {$center + 10}] \
        rst_n bottom [expr {$center - 10}] [expr {$center + 10}] \
        scan_* bottom 0 [expr {$center - 20}] \
        tick top [expr {$center - 60}] [expr {$center + 60}] \
        ring_* top [expr {$center - 60}] [expr {$center + 60}]
}
set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    lassign [pin_side $bterm] side along layer
    if {$layer eq "none" || [layer_number $layer] > [layer_number $top_layer]} {
        lappend high_pins $name
    }
    foreach {pattern edge from to} $pin_rules {
        if {[string match $pattern $name]} {
            if {$side ne $edge || $along < $from || $along > $to} {
                lappend misplaced "$name ($side [format %.1f $along])"
            }
            break
        }
    }
}
item pins/sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 3]"
item pins/layers [expr {![llength $high_pins]}] "[llength $high_pins] pins above $top_layer or unplaced [lrange $high_pins 0 3]"

# routing layers
# the flow's layer settings stay at or under the locked top layer
foreach variable {ROUTING_LAYERS CLOCK_LAYERS} {
    if {![regexp {^(M\d+)-(M\d+)$} $::env($variable) -> low high]} {
        error "$variable is '$::env($variable)', not a layer range"
    }
    item routing/$variable [expr {[layer_number $high] <= [layer_number $top_layer]}] "$low to $high, top layer $top_layer"
}
set above {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [layer_number [$layer getName]] > [layer_number $supply_layer]} {
                lappend above [$layer getName]
            }
        }
    }
}
item routing/supply [expr {![llength $above]}] "[llength $above] supply shapes above $supply_layer"

# bump feed points
# every power source of the top's sign-off lies on a strap of its own rail
if {$level eq "qee_top"} {
    set config [read [open signoff/qee_top.toml]]
    foreach net {VDD VSS} {
        if {![regexp "\n$net = \\\[(.*?)\n\\\]" $config -> points]} {
            error "signoff/qee_top.toml gives no power sources for $net"
        }
        set shapes {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL"} {
                    lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set count 0
        set off {}
        foreach {-> layer x y} [regexp -all -inline {\["(M\d+)", ([0-9.]+), ([0-9.]+)\]} $points] {
            incr count
            set x [ord::microns_to_dbu $x]
            set y [ord::microns_to_dbu $y]
            set found 0
            foreach shape $shapes {
                lassign $shape name x1 y1 x2 y2
                if {$name eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                lappend off "$layer [microns $x] [microns $y]"
            }
        }
        item bumps/$net [expr {$count > 0 && ![llength $off]}] "[expr {$count - [llength $off]}] of $count sources on $net straps [lrange $off 0 2]"
    }
}

# scan chains
# repair buffers may stand between one flop's QN and the next one's SI
proc reaches {from to} {
    set nets [list $from]
    for {set index 0} {$index < [llength $nets] && $index < 50} {incr index} {
        set net [lindex $nets $index]
        if {$net eq $to} {
            return 1
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return 0
}
set report_file $out/scan_chains.txt
set chains [dict create]
set chain_flops [dict create]
set report [open $report_file]
while {[gets $report line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)$} $line -> chain clock length scan_in scan_out]} {
        dict set chains $chain [dict create clock $clock length $length in $scan_in out $scan_out]
    } elseif {[regexp {^\s+(\S+)$} $line -> flop]} {
        dict lappend chain_flops $chain $flop
    }
}
close $report
set listed 0
dict for {clock numbers} $chain_clocks {
    foreach chain $numbers {
        if {![dict exists $chains $chain]} {
            item chain/$chain 0 "missing from $report_file"
            continue
        }
        set entry [dict get $chains $chain]
        set flops [expr {[dict exists $chain_flops $chain] ? [dict get $chain_flops $chain] : {}}]
        set length [llength $flops]
        incr listed $length
        set problems {}
        if {[dict get $entry clock] ne $clock} {
            lappend problems "clocked by [dict get $entry clock], not $clock"
        }
        if {$length != [dict get $entry length] || $length == 0 || $length > 1000} {
            lappend problems "length $length of at most 1000"
        }
        if {[regexp {(^|\.)stage1(\[|\$|$)} [lindex $flops end]]} {
            lappend problems "ends on a synchronizer's first stage"
        }
        # scan_in, through each flop's SI and QN, to scan_out
        set net [[$block findBTerm [dict get $entry in]] getNet]
        foreach name $flops {
            # the report drops the escapes that the database keeps on brackets
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            if {$inst eq "NULL"} {
                set inst [$block findInst $name]
            }
            if {$inst eq "NULL" || ![reaches $net [[$inst findITerm SI] getNet]]} {
                lappend problems "broken at $name"
                break
            }
            set net [[$inst findITerm QN] getNet]
        }
        if {![reaches $net [[$block findBTerm [dict get $entry out]] getNet]]} {
            lappend problems "does not end on [dict get $entry out]"
        }
        item chain/$chain [expr {![llength $problems]}] "$length flops on $clock [join $problems {, }]"
    }
}
if {$level eq "qee_top"} {
    # slice chains run from the top's ports through the slices' own chains
    set slice_report [file join [file dirname $out] qee_slice scan_chains.txt]
    set slice_lengths {}
    set report [open $slice_report]
    while {[gets $report line] >= 0} {
        if {[regexp {^chain (\d+) clock \S+ length (\d+)} $line -> chain length]} {
            dict set slice_lengths $chain $length
        }
    }
    close $report
    set slice_chains [dict size $slice_lengths]
    foreach slice {0 1 2 3} {
        set inst [$block findInst u_slice$slice]
        for {set chain 0} {$chain < $slice_chains} {incr chain} {
            set top_chain [expr {$slice_chains * $slice + $chain}]
            set problems {}
            foreach way {scan_in scan_out} {
                set port [$block findBTerm "$way\[$top_chain\]"]
                set pin [$inst findITerm "$way\[$chain\]"]
                if {$port eq "NULL" || $pin eq "NULL" || [$port getNet] eq "NULL" || [$pin getNet] eq "NULL"} {
                    lappend problems "$way not on u_slice$slice"
                } elseif {$way eq "scan_in" && ![reaches [$port getNet] [$pin getNet]]} {
                    lappend problems "scan_in not on u_slice$slice"
                } elseif {$way eq "scan_out" && ![reaches [$pin getNet] [$port getNet]]} {
                    lappend problems "scan_out not on u_slice$slice"
                }
            }
            set length [expr {[dict exists $slice_lengths $chain] ? [dict get $slice_lengths $chain] : 0}]
            if {$length == 0 || $length > 1000} {
                lappend problems "slice chain length $length of at most 1000"
            }
            item chain/$top_chain [expr {![llength $problems]}] "u_slice$slice chain $chain, $length flops [join $problems {, }]"
        }
    }
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
item chain/cover [expr {$listed == $scan_flops}] "$listed flops in chains, $scan_flops scan flops placed"

puts "$passed passed, $failed failed"
if {$failed} {
    error "$failed floorplan and scan items failed"
}
