# usage: LEVEL=qee_slice DB=build/qee_slice/6_final.odb LIBS="..." SPEF=build/signoff/slice/parasitics/SS.spef
#        SDC=flow/sdc/qee_slice.sdc RESULT=file openroad -no_init -exit flow/scripts/signoff_targets.tcl
set level $::env(LEVEL)
set result $::env(RESULT)
file delete -force $result
set failed 0

proc fail {text} {
    puts "TARGETS FAIL $::level: $text"
    exit 1
}

proc item {name ok text} {
    if {$ok} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr ::failed
    }
}

foreach variable {DB LIBS SPEF SDC} {
    foreach file $::env($variable) {
        if {![file exists $file]} {
            fail "missing file $file ($variable)"
        }
    }
}

# targets of the specification
switch $level {
    qee_slice {
        set ratio 1.4
        set utilization 53
    }
    qee_top {
        set ratio 1.6
        set channel_limit 12.0
    }
    default {
        fail "unknown level"
    }
}

read_db $::env(DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    fail "$::env(DB) holds [$block getName]"
}
set figures [dict create]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# outline
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set measured [expr {$height / $width}]
dict set figures die_width_um $width
dict set figures die_height_um $height
item outline/ratio [expr {abs($measured - $ratio) <= 0.01 * $ratio}] \
    [format "%.3f x %.3f um, %.3f:1 portrait, target %.1f:1 within 1%%" $width $height $measured $ratio]

# cells and utilization
# Fill and decap cells (CORE SPACER) count for neither. Taps and macros count for utilization,
# and only logic cells for the Vt mix.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used_area 0.0
set cells 0
set slvt 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set used_area [expr {$used_area + [area $master]}]
    if {[$master isBlock] || $type eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
if {$unplaced} {
    fail "$unplaced instances are not placed"
}
if {!$cells} {
    fail "no logic cells"
}
set percent [expr {100.0 * $used_area / $core_area}]
dict set figures utilization_pct $percent
dict set figures cells $cells
dict set figures slvt_cells $slvt
# The target is a whole percent, which the measured share must round to.
if {[info exists utilization]} {
    item utilization [expr {round($percent) == $utilization}] \
        [format "%.2f%% of a %.1f um2 core, target %d%%" $percent $core_area $utilization]
} else {
    puts [format "utilization %.2f%% of a %.1f um2 core, no target at this level" $percent $core_area]
}
puts [format "%d logic cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# channels between slices
# Two slices that overlap in y face each other across the spine, and two that overlap in x across
# the row channel.
if {$level eq "qee_top"} {
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "qee_slice"} {
            lappend slices $inst
        }
    }
    if {[llength $slices] != 4} {
        fail "[llength $slices] slices placed, not 4"
    }
    set channels 0
    foreach first $slices {
        foreach second $slices {
            if {[$first getName] >= [$second getName]} {
                continue
            }
            set a [$first getBBox]
            set b [$second getBBox]
            set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
            set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
            if {$overlap_y > 0} {
                set gap [microns [expr {-$overlap_x}]]
                set kind spine
            } elseif {$overlap_x > 0} {
                set gap [microns [expr {-$overlap_y}]]
                set kind row
            } else {
                continue
            }
            incr channels
            dict set figures channel_[$first getName]_[$second getName]_um $gap
            item channel/[$first getName]/[$second getName] [expr {$gap > 0 && $gap <= $channel_limit}] \
                [format "%s channel %.3f um, at most %.0f" $kind $gap $channel_limit]
        }
    }
    if {$channels != 4} {
        fail "$channels pairs of slices face each other, not 4"
    }
}

# clock tree at SS with the extracted parasitics
# Insertion delay is the latency of each register's active edge, as the port budgets count it, and
# skew is the spread of that latency over the clock's registers.
# The SPEF goes in again after the SDC, because a load set after the timer has reduced a net is
# not seen until the net's parasitics are read once more.
set_thread_count 2
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_spef $::env(SPEF)
set sdc_mode func
set ::clock_tree_built 1
source $::env(SDC)
read_spef $::env(SPEF)

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies clk]} {
    fail "no register is clocked by clk"
}
set ps 1e12
dict for {clock pins} $latencies {
    set values {}
    dict for {pin corners} $pins {
        if {[dict size $corners] != 1} {
            fail "clock latency at [dict size $corners] corners"
        }
        lappend values [expr {[lindex $corners 1] * $ps}]
    }
    set count [llength $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    dict set figures ${clock}_registers $count
    dict set figures ${clock}_latency_min_ps $low
    dict set figures ${clock}_latency_mean_ps $mean
    dict set figures ${clock}_latency_max_ps $high

    set skew [expr {$high - $low}]
    dict set figures ${clock}_skew_ps $skew
    puts [format "%s: %d registers, insertion delay %.1f ps mean (%.1f to %.1f), skew %.1f ps" \
        $clock $count $mean $low $high $skew]
}

# clock arrival at each slice's clock pin
if {$level eq "qee_top"} {
    foreach slice $slices {
        set name [$slice getName]
        set pin [get_pins $name/clk]
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising clk] || [dict size [dict get $rising clk]] != 1} {
            fail "no single clock arrival at $name/clk"
        }
        set arrival [expr {[lindex [dict get $rising clk] 1] * $ps}]
        dict set figures ${name}_clock_pin_ps $arrival
        puts [format "%s/clk: clock arrives at %.1f ps" $name $arrival]
    }
}

set file [open $result w]
dict for {key value} $figures {
    puts $file "$key $value"
}
close $file
if {$failed} {
    puts "TARGETS FAIL $level: $failed items failed"
    exit 1
}
puts "TARGETS PASS $level"
