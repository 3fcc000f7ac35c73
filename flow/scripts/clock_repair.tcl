# Clock slew repair, shared by the clock tree stage and the ECO.
# Every driver of a clock net with a load over ::clock_slew_limit takes the next larger cell of its
# kind; a net that the largest cell of its kind still cannot drive is split in two. The caller sets
# ::clock_slew_limit (in the timer's units), ::clock_split_rounds, and ::clock_repair_estimate: 1
# where the wires are placement estimates, which are made again after each change, and 0 where they
# are extracted.

set clock_ladders {
    {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
}
proc slow_clock_drivers {} {
    if {$::clock_repair_estimate} {
        estimate_parasitics -placement
    }
    set misses 0
    set drivers [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"
                || [get_property $pin slew_max] <= $::clock_slew_limit} {
            continue
        }
        incr misses
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set cell [get_cells -of_objects $driver]
            dict set drivers [get_full_name $cell] $cell
        }
    }
    return [list $misses [dict values $drivers]]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits the clock net that a driver at the top of its ladder drives: returns 1 if split.
proc split_clock_net {inst log} {
    set master [$inst getMaster]
    set top 0
    foreach ladder $::clock_ladders {
        if {[lindex $ladder end] eq [$master getName]} {
            set top 1
        }
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {!$top || $output eq "" || [$output getNet] eq "NULL"} {
        return 0
    }
    set net [$output getNet]
    # a driver fed from a port stays alone on the port's net
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
            return 0
        }
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[inst_center [$iterm getInst]]]
        }
    }
    if {[llength $loads] < 2} {
        return 0
    }
    # the longer side of the loads' box decides the cut
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set low [lrange $loads 0 [expr {$half - 1}]]
    set high [lrange $loads $half end]
    # the copy takes the half whose middle lies farther from the driver
    lassign [inst_center $inst] dx dy
    set far {}
    set far_distance -1
    foreach group [list $low $high] {
        set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$distance > $far_distance} {
            set far $group
            set far_distance $distance
            set place [list $cx $cy]
        }
    }
    set block [$inst getBlock]
    set name [$inst getName]_split
    for {set n 1} {[$block findInst $name] ne "NULL"} {incr n} {
        set name [$inst getName]_split_$n
    }
    set net_name [$net getName]_split
    for {set n 1} {[$block findNet $net_name] ne "NULL"} {incr n} {
        set net_name [$net getName]_split_$n
    }
    set copy [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set new_net [odb::dbNet_create $block $net_name]
    $new_net setSigType CLOCK
    [$copy findITerm [[$output getMTerm] getName]] connect $new_net
    foreach load $far {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $new_net
    }
    set width [[$copy getMaster] getWidth]
    set height [[$copy getMaster] getHeight]
    $copy setLocation [expr {[lindex $place 0] - $width / 2}] [expr {[lindex $place 1] - $height / 2}]
    $copy setPlacementStatus PLACED
    puts $log "split [$net getName]: [llength $far] of [llength $loads] loads to $name"
    return 1
}

# Sizes, then splits, until no clock pin is over the limit or nothing changes. Returns the number
# of clock pins still over the limit, and writes each step to the channel log.
proc repair_clock_slew {log} {
    lassign [slow_clock_drivers] clock_slew_misses clock_drivers
    puts $log "clock slew misses $clock_slew_misses"
    for {set round 1} {$round <= 3 && $clock_slew_misses} {incr round} {
        set sized 0
        foreach cell $clock_drivers {
            set master [get_property [get_property $cell liberty_cell] name]
            foreach ladder $::clock_ladders {
                set index [lsearch -exact $ladder $master]
                if {$index >= 0 && $index < [llength $ladder] - 1} {
                    replace_cell $cell [lindex $ladder [expr {$index + 1}]]
                    incr sized
                }
            }
        }
        lassign [slow_clock_drivers] clock_slew_misses clock_drivers
        puts $log "clock drivers sized $sized, clock slew misses $clock_slew_misses"
        if {!$sized} {
            break
        }
    }

    # clock nets too long for their largest driver
    # On run 34's route, sizing left 20 pins over 60 ps at SS, on branch nets of 5 to 17 loads
    # that a BUFx16f already drives: the slew there comes from the wire, not the driver. Such a
    # net is split in two along its longer side, and a copy of its driver, fed from the same net,
    # drives the half farther from the driver from the middle of that half.
    for {set round 1} {$round <= $::clock_split_rounds && $clock_slew_misses} {incr round} {
        set split 0
        foreach cell $clock_drivers {
            set split [expr {$split + [split_clock_net [sta::sta_to_db_inst $cell] $log]}]
        }
        lassign [slow_clock_drivers] clock_slew_misses clock_drivers
        puts $log "clock nets split $split, clock slew misses $clock_slew_misses"
        flush $log
        if {!$split} {
            break
        }
    }
    return $clock_slew_misses
}
