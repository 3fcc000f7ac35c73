set out $::env(LEVEL_DIR)

read_db $out/2_pdn.odb
source flow/scripts/platform.tcl
if {$::env(LEVEL) ne "qee_top"} {
    read_constraints $::env(SDC_FILE)
}
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# synthesis buffers go; repair_design buffers the placed nets
remove_buffers

source flow/scripts/scan_swap.tcl
if {$::env(LEVEL) eq "qee_top"} {
    # The swap rebuilds every flop, and the top's exceptions name its crossing
    # registers, so its constraints are read only now. Read before the swap,
    # they would be lost with the old flops.
    set ::place_without_slew_limit 1
    read_constraints $::env(SDC_FILE)
}

# front-end registers
# The wheel's macros wall the strip off from the hub. As the cells spread, the
# input and the dispatcher move as one, west against the macros or, with the
# dispatcher held alone, east away from the descriptor pins. Both units'
# registers are therefore held in boxes while the cells spread, in the order
# of their initial places, and set free again for repair.
set front_end {}
if {$::env(LEVEL) eq "qee_top"} {
    set block [ord::get_db_block]
    set wheel_west [[$block getDieArea] xMax]
    set wheel_east 0
    set strip_top [[$block getCoreArea] yMax]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "fakeram_256x64"} {
            set wheel_west [expr {min($wheel_west, [[$inst getBBox] xMin])}]
            set wheel_east [expr {max($wheel_east, [[$inst getBBox] xMax])}]
        } elseif {[$master getName] eq "qee_slice"} {
            set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
        }
    }
    set halo [ord::microns_to_dbu 2]
    set core_left [[$block getCoreArea] xMin]
    set core_bottom [[$block getCoreArea] yMin]
    set center [expr {[[$block getDieArea] xMax] / 2}]
    set strip_middle [expr {($core_bottom + $strip_top) / 2}]
    set front_end [list \
        u_input [expr {($core_left + $wheel_west) / 2}] $core_bottom [expr {$wheel_west - $halo}] [expr {$strip_top - $halo}] \
        u_dispatch [expr {$wheel_east + $halo}] $core_bottom [expr {2 * $center - $wheel_east - $halo}] $strip_middle]
}

if {[llength $front_end]} {
    global_placement -skip_nesterov_place

    set held {}
    foreach {unit left bottom right top} $front_end {
        set places {}
        foreach inst [$block getInsts] {
            if {[string match $unit.* [$inst getName]] && [[$inst getMaster] isSequential]} {
                lappend places [list $inst {*}[$inst getLocation]]
            }
        }
        set count [llength $places]
        set rank 0
        foreach place [lsort -integer -index 1 $places] {
            dict set column [lindex $place 0] [expr {$left + ($right - $left) * (2 * $rank + 1) / (2 * $count)}]
            incr rank
        }
        set rank 0
        foreach place [lsort -integer -index 2 $places] {
            set inst [lindex $place 0]
            $inst setLocation [dict get $column $inst] [expr {$bottom + ($top - $bottom) * (2 * $rank + 1) / (2 * $count)}]
            $inst setPlacementStatus FIRM
            lappend held $inst
            incr rank
        }
        puts [format "%s: %d registers held in (%.1f %.1f) (%.1f %.1f) um" $unit $count \
            {*}[lmap value [list $left $bottom $right $top] {ord::dbu_to_microns $value}]]
    }

    global_placement -skip_initial_place -timing_driven -density $::env(PLACE_DENSITY)

    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
} else {
    global_placement -timing_driven -density $::env(PLACE_DENSITY)
}

source flow/scripts/scan_stitch.tcl

# tie cells
# Synthesis gives each constant one tie cell. At the top one TIELO drove 45 pins over 357 um,
# 40 of them the report SRAM's unused write bits (top run 56: 3.2 ns of slew), so there each pin
# gets a tie cell of its own beside it.
if {$::env(LEVEL) eq "qee_top"} {
    foreach tie [list $::env(TIEHI) $::env(TIELO)] {
        repair_tie_fanout -separation 1 [lindex [get_lib_pins */[join $tie /]] 0]
    }
}

# repair
# The flow holds scan_mode low, and the resizer leaves a constant net alone, so at the top the
# scan_mode net to the four slices kept 1.2 ns of slew (top run 56). Its case is lifted for the
# electrical repair.
estimate_parasitics -placement
if {$::env(LEVEL) eq "qee_top"} {
    unset_case_analysis [get_ports scan_mode]
}
repair_design
if {$::env(LEVEL) eq "qee_top"} {
    set_case_analysis 0 [get_ports scan_mode]
}

# output port buffers
# The top's scan chains end where the stitch leaves them, up to 200 um from their scan_out pins,
# whose nets the repair does not split (top run 56: 400 ps of slew at the pin). A buffer beside
# each distant output pin leaves the long wire on a net that the repair can split.
if {$::env(LEVEL) eq "qee_top"} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set port_buffers 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set net [$bterm getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax])}]
        set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax])}]
        set driver_box [$driver getBBox]
        set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
        set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
        if {abs($driver_x - $x) + abs($driver_y - $y) < [ord::microns_to_dbu 60]} {
            continue
        }
        insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
        incr port_buffers
    }
    puts "output port buffers $port_buffers"
    repair_design
}
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement

set timing $out/place_timing.txt
report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $timing
report_checks -scenes ff -path_delay min -group_path_count 5 -digits 1 >> $timing
report_wns -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_wns -min -digits 1 >> $timing
report_tns -min -digits 1 >> $timing

# utilization over the core (cells, taps and macros), and the Vt mix without taps
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set area 0.0
set flops 0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    if {[string match SDFH* [$master getName]]} {
        incr flops
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr vt_count $vt
    }
}
set cells [tcl::mathop::+ {*}[dict values $vt_count]]
set summary [open $out/place_summary.txt w]
puts $summary [format "core area     %.1f um2" $core_area]
puts $summary [format "instance area %.1f um2" $area]
puts $summary [format "utilization   %.2f %%" [expr {100.0 * $area / $core_area}]]
puts $summary "cells         $cells"
puts $summary "scan flops    $flops"
dict for {vt count} $vt_count {
    puts $summary [format "%-13s %d (%.1f %%)" ${vt}VT $count [expr {100.0 * $count / $cells}]]
}
close $summary

write_db $out/3_place.odb

# picture of cells and macros
set hidden {Nets/Power Nets/Ground Misc/Instances/Names}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend hidden Layers/[$layer getName]
    }
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 640 {*}$options $out/place.png
