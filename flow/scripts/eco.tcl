set out $::env(LEVEL_DIR)

# A second round starts from the first round's database and extraction.
set source 5_2_route
set source_spef $out/5_2_route.spef
set target 5_3_eco
if {[info exists ::env(ECO_SOURCE)]} {
    set source $::env(ECO_SOURCE)
    set source_spef $out/${source}_after.spef
    set target $::env(ECO_TARGET)
}
read_db $out/$source.odb
source flow/scripts/platform.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
# the global router's guard layer, as in the global route stage
set signal_layers $::env(ROUTING_LAYERS)
if {[info exists ::env(GRT_GUARD_LAYER)]} {
    set signal_layers [lindex [split $signal_layers -] 0]-$::env(GRT_GUARD_LAYER)
}
set_routing_layers -signal $signal_layers -clock $::env(CLOCK_LAYERS)
if {[info exists ::env(GRT_GUARD_LAYER)]} {
    set_global_routing_layer_adjustment $::env(GRT_GUARD_LAYER) 1.0
}
set block [ord::get_db_block]

# extracted parasitics of the routed database
# Extraction drops the router's patches from the database in memory, so the routed database is
# extracted in a session of its own and this one only reads the result.
foreach corner $corners {
    read_spef -corner $corner $source_spef
}
# port budgets from the extracted clock tree
read_constraints $::env(SDC_FILE)

proc slack_line {label} {
    set line $label
    foreach corner $::corners {
        append line [format " %s setup %.1f hold %.1f" $corner \
            [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
    }
    return $line
}

set summary [open $out/${target}_summary.txt w]
puts $summary [slack_line before]

# nets named after a port they do not connect to
# Before the output restitch kept each scan output port on its own net, the chain's end stayed on a
# net named after the port, and the netlist writer then joined it to the port (slice run 42:
# scan_out[1] and scan_out[3] had a second driver, and the chain-end flops' loads read the port).
# Such a net takes the name the restitch now gives it; its wires do not change.
set renamed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set named [$block findNet $name]
    if {$named eq "NULL" || $named eq [$bterm getNet]} {
        continue
    }
    set base [string map {[ _ ] {}} $name]
    set new_name ${base}_chain
    for {set n 1} {[$block findNet $new_name] ne "NULL"} {incr n} {
        set new_name ${base}_chain_$n
    }
    $named rename $new_name
    puts $summary "net $name renamed $new_name"
    incr renamed
}
puts $summary "nets renamed $renamed"

# clock drivers
# The tree is built to 50 ps on placement estimates, yet on run 34's extracted wires 138 clock pins
# were over the specification's 60 ps at SS. The ECO's repair takes every driver of a clock net
# with a load over 55 ps to the next larger cell of its kind, and splits the nets that its largest
# driver cannot drive (flow/scripts/clock_repair.tcl).
source flow/scripts/clock_repair.tcl
set clock_slew_limit [sta::time_sta_ui 55e-12]
set clock_split_rounds 2
set clock_repair_estimate 0
lassign [slow_clock_drivers] clock_slew_misses clock_drivers
puts $summary "clock slew misses $clock_slew_misses"

set setup_misses [expr {[sta::worst_slack_cmd max] < -$::env(SETUP_MARGIN) * 1e-12}]
set hold_misses [expr {[sta::worst_slack_cmd min] < 0}]
set slew_misses [sta::max_slew_violation_count]
puts $summary "slew misses $slew_misses"

# ECO_REPAIR=0 passes the routed database through unrepaired, for a first GDS and sign-off run.
# On the slice's first routed database the repair's legalization moved cells under routed
# wires, and the router's pass then grew past a million markers.
if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR)} {
    set setup_misses 0
    set hold_misses 0
    set slew_misses 0
    set clock_slew_misses 0
    puts $summary "repair skipped by ECO_REPAIR=0"
}
# The clock tree stays as routed unless ECO_CLOCK_REPAIR=1. On run 42's route the sizing and 17
# splits came with a repair of 723 setup endpoints and a reroute of 3,719 nets, after which
# extraction read clock pins at up to 664 ps and data nets with two and a half times their wire,
# such as net10925 (23.8 to 58.5 fF), and setup fell from -11.5 to -560.5 ps at SS. One split had
# put a copy of the clock port's buffer in the middle of the slice, on the port's own net.
if {![info exists ::env(ECO_CLOCK_REPAIR)] || !$::env(ECO_CLOCK_REPAIR)} {
    set clock_slew_misses 0
    puts $summary "clock repair skipped without ECO_CLOCK_REPAIR=1"
}
# input ports that meet logic
# Sign-off wants a buffer or a register behind each switching input. In slice run 54 the
# synchronous reset of chain_in_valid put an AND2 on cfg_in_valid itself. With ECO_PORT_BUFFERS=1
# each such port gets a buffer beside its pin.
set bare_ports {}
if {[info exists ::env(ECO_PORT_BUFFERS)] && $::env(ECO_PORT_BUFFERS)} {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] && ![regexp {^(BUF|HB|SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
                lappend bare_ports $bterm
                break
            }
        }
    }
    puts $summary "input ports without a buffer [llength $bare_ports]: [lmap bterm $bare_ports {$bterm getName}]"
}
set repair [expr {$setup_misses || $hold_misses || $slew_misses || $clock_slew_misses || [llength $bare_ports]}]
if {$repair} {
    # cells and connections before the repair, to find the nets that need new wires
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins_before [$net getName] [lsort $pins]
    }

    global_route -start_incremental

    # SRAM clock taps
    # With ECO_TAP_TRIM=1 each SRAM whose inputs miss setup at SS may give its tap buffer another
    # buffer cell, which moves the SRAM's clock against its registers. The cell chosen raises the
    # lesser of the setup slack into the SRAM and that out of it plus the Vt room of the worst path
    # out of it (a tenth of the delay of its RVT cells, which the Vt swaps below can take), keeps
    # hold at FF into the SRAM at 5 ps or more and the slew at its clock pin at 55 ps or less. On
    # run 48's second round (run 49) bank 0's counter SRAM missed by 5.8 ps into wd_in on a path of
    # LVT cells only, which no swap could mend, with 10.1 ps to spare out of it over RVT cells.
    if {[info exists ::env(ECO_TAP_TRIM)] && $::env(ECO_TAP_TRIM)} {
        set tap_masters {}
        foreach size {4 4f 5 6f 8 10 12f} {
            foreach vt {L R} {
                lappend tap_masters BUFx${size}_ASAP7_75t_$vt
            }
        }
        # A path end lasts only until the next search, so each is read before the next one.
        proc tap_score {macro} {
            set into [lindex [find_timing_paths -path_delay max -to [get_cells $macro] -scene ss] 0]
            set into_slack [get_property $into slack]
            set hold [lindex [find_timing_paths -path_delay min -to [get_cells $macro] -scene ff] 0]
            set hold_slack [get_property $hold slack]
            set out [lindex [find_timing_paths -path_delay max -from [get_cells $macro] -scene ss] 0]
            set out_slack [get_property $out slack]
            set room 0.0
            set previous ""
            foreach point [get_property $out points] {
                set pin [get_property $point pin]
                set time [get_property $point arrival]
                if {$previous ne "" && [get_property $pin direction] eq "output"
                        && [string match *_ASAP7_75t_R [get_property [get_cells -of_objects $pin] ref_name]]} {
                    set room [expr {$room + 0.1 * ($time - $previous)}]
                }
                set previous $time
            }
            set slew [get_property [get_pins $macro/clk] slew_max]
            set score [expr {min($into_slack, $out_slack + $room)}]
            if {$hold_slack < 5.0 || $slew > 55.0} {
                set score -1e9
            }
            return [list $score $into_slack $out_slack $room $hold_slack $slew]
        }
        foreach inst [$block getInsts] {
            if {![string match fakeram_* [[$inst getMaster] getName]]} {
                continue
            }
            set macro [$inst getName]
            set tap ""
            foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set tap [$iterm getInst]
                }
            }
            if {$tap eq "" || ![string match *_clock [$tap getName]]} {
                continue
            }
            set cell [get_cells [$tap getName]]
            set current [[$tap getMaster] getName]
            set scores [tap_score $macro]
            if {[lindex $scores 1] >= $::env(SETUP_MARGIN)} {
                continue
            }
            set best $current
            set best_scores $scores
            foreach master $tap_masters {
                if {$master eq $current} {
                    continue
                }
                replace_cell $cell $master
                set trial [tap_score $macro]
                if {[lindex $trial 0] > [lindex $best_scores 0]} {
                    set best $master
                    set best_scores $trial
                }
            }
            replace_cell $cell $best
            puts $summary [format "tap %s of %s: %s to %s, into %.1f out %.1f (room %.1f) hold %.1f slew %.1f ps, before into %.1f out %.1f hold %.1f" \
                [$tap getName] $macro $current $best {*}[lrange $best_scores 1 end] {*}[lrange $scores 1 2] [lindex $scores 4]]
            flush $summary
        }
    }

    # Register clock branches
    # With ECO_LEAF_TRIM=1 each of the 20 worst registers that miss setup at SS before the repair
    # may have the buffer that drives its clock pin, or the buffer before that one, swapped to the kit's
    # other Vt flavour of the same cell. The swap keeps the cell's layout and wires and moves the
    # clock of every register and SRAM below that buffer against the rest. It stays only if it
    # raises the worst setup slack at SS of the paths into and out of them, and keeps their hold
    # slack at FF, in and out, at 5 ps or more (or no worse than before) and the slew at their
    # clock pins at 55 ps or less. The Vt swaps and sizing that follow take the rest. In slice
    # run 64's second round they alone left event_data[10] at -3.1 ps, on a path whose capture
    # clock came 60 ps before its launch. On that round's input the swaps of this step alone took
    # the worst slack from -21.8 to -4.0 ps, with hold at FF into and out of the branches at
    # 15 ps or more.
    if {[info exists ::env(ECO_LEAF_TRIM)] && $::env(ECO_LEAF_TRIM)} {
        proc clock_pin_driver {iterm} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                return ""
            }
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    return [$other getInst]
                }
            }
            return ""
        }
        # the clock pins of the registers and SRAMs below a buffer, through buffers and gates
        proc clock_sinks {inst} {
            set sinks {}
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                    continue
                }
                foreach iterm [[$out getNet] getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set load [$iterm getInst]
                    if {[regexp {^(BUF|INV|HB|ICG)} [[$load getMaster] getName]]} {
                        lappend sinks {*}[clock_sinks $load]
                    } else {
                        # the database's names escape brackets, the timer's do not
                        lappend sinks [string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]
                    }
                }
            }
            return $sinks
        }
        proc branch_score {cells pins} {
            set values {}
            foreach {delay scene} {max ss max ss min ff min ff} direction {-to -from -to -from} {
                set path [lindex [find_timing_paths -path_delay $delay $direction $cells -scene $scene] 0]
                lappend values [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
            }
            set slew 0.0
            foreach pin $pins {
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
            lappend values $slew
            return [linsert $values 0 [expr {min([lindex $values 0], [lindex $values 1])}]]
        }
        # Its variables keep clear of the repair's own, such as "before", which are read later.
        set tried {}
        set ends {}
        foreach path [find_timing_paths -path_delay max -scene ss -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
            lappend ends [get_full_name [get_property $path endpoint]]
        }
        foreach end $ends {
            set flop [sta::sta_to_db_inst [get_cells -of_objects [get_pins $end]]]
            set ck ""
            foreach iterm [$flop getITerms] {
                if {[$iterm isClocked]} {
                    set ck $iterm
                }
            }
            if {$ck eq ""} {
                continue
            }
            set leaf [clock_pin_driver $ck]
            set candidates {}
            if {$leaf ne ""} {
                lappend candidates $leaf
                foreach input [$leaf getITerms] {
                    if {[$input isInputSignal]} {
                        set parent [clock_pin_driver $input]
                        if {$parent ne ""} {
                            lappend candidates $parent
                        }
                        break
                    }
                }
            }
            foreach buffer $candidates {
                set name [$buffer getName]
                set current [[$buffer getMaster] getName]
                if {$name in $tried || ![regexp {^(BUF[^_]*)_ASAP7_75t_([LR])$} $current -> base vt]} {
                    continue
                }
                lappend tried $name
                set twin ${base}_ASAP7_75t_[expr {$vt eq "L" ? "R" : "L"}]
                set pins [lsort -unique [clock_sinks $buffer]]
                set cells [lmap pin $pins {get_cells -of_objects [get_pins $pin]}]
                set sta_pins [lmap pin $pins {get_pins $pin}]
                set score_before [branch_score $cells $sta_pins]
                replace_cell [get_cells $name] $twin
                set score_after [branch_score $cells $sta_pins]
                set keep [expr {[lindex $score_after 0] > [lindex $score_before 0] && [lindex $score_after 5] <= 55.0}]
                foreach i {3 4} {
                    if {[lindex $score_after $i] < min(5.0, [lindex $score_before $i])} {
                        set keep 0
                    }
                }
                if {!$keep} {
                    replace_cell [get_cells $name] $current
                }
                puts $summary [format "branch %s (%d sinks, for %s): %s to %s %s, setup into %.1f out %.1f, hold into %.1f out %.1f, slew %.1f ps, before %.1f %.1f %.1f %.1f %.1f" \
                    $name [llength $pins] $end $current $twin [expr {$keep ? "kept" : "undone"}] \
                    {*}[lrange $score_after 1 end] {*}[lrange $score_before 1 end]]
                flush $summary
            }
        }
    }

    if {$clock_slew_misses} {
        set clock_slew_misses [repair_clock_slew $summary]
    }

    set core [$block getCoreArea]
    foreach bterm $bare_ports {
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax])}]
        set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax])}]
        insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell BUFx4_ASAP7_75t_R \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name [string map {[ _ ] _} [$bterm getName]]_port_buffer \
            -net_name [string map {[ _ ] _} [$bterm getName]]_port_net
    }

    # Slew on the extracted wires is mended first, mostly on long scan hops into SI pins at SS.
    if {$slew_misses} {
        repair_design
    }
    # Setup is repaired by Vt swap, sizing and pin swap only. On the routed slice the
    # buffer-removal move crashed the resizer (signal 11 in estimateSlewsAfterBufferRemoval), and
    # new buffers stopped it on a net whose global route no longer reached its pins (RSZ-0074).
    if {$setup_misses} {
        set setup_moves vt_swap,sizeup,swap
        if {[info exists ::env(ECO_SETUP_MOVES)]} {
            set setup_moves $::env(ECO_SETUP_MOVES)
        }
        # The resizer swaps pins even when the sequence leaves the move out (run 49's first try
        # swapped pins on four cells), and a swap needs new wires.
        set pin_swap {}
        if {"swap" ni [split $setup_moves ,]} {
            set pin_swap -skip_pin_swap
        }
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence $setup_moves {*}$pin_swap
    }
    repair_hold $::env(HOLD_MARGIN)
    # On the extracted wires some SRAM inputs have less setup slack at SS than the margin's buffers
    # need (run 33), and the repair then stops short. A second round asks for positive hold only.
    if {[sta::worst_slack_cmd min] < 0} {
        repair_hold 0
    }

    # Only new and resized cells may move. Legalized with every cell free, the first ECO moved
    # cells under routed wires, and the router's pass grew past a million markers.
    # A swap between the kit's Vt flavours keeps the cell's layout, so such a cell stays put and
    # its nets keep their wires. Rerouted with the rest, the 1,391 Vt swaps of run 42's ECO took
    # 3,719 nets into a router pass that left 7,225 markers.
    proc footprint {entry} {
        lreplace $entry 0 0 [regsub {_ASAP7_75t_[A-Z]+$} [lindex $entry 0] {}]
    }
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
                && [lindex [footprint [dict get $before $name]] 0] eq [lindex [footprint [list [[$inst getMaster] getName]]] 0]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # new wires for every net whose cells were added, moved or resized
    set changed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        set moved 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
            set now [footprint [list [[$inst getMaster] getName] {*}[$inst getLocation]]]
            if {![dict exists $before [$inst getName]] || [footprint [dict get $before [$inst getName]]] ne $now} {
                set moved 1
            }
        }
        set name [$net getName]
        if {$moved || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr changed
        }
    }
    # The router's access to a pin can fail beside a new or resized cell while the pin's own net
    # keeps its old wire: run 54's first round stopped in its third pass with DRT-1231 on the SI
    # pin of a flop that no repair had touched. The nets of every cell that abuts a changed one
    # are therefore routed anew as well.
    set changed_boxes {}
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] $inst
        set name [$inst getName]
        set now [footprint [list [[$inst getMaster] getName] {*}[$inst getLocation]]]
        if {![dict exists $before $name] || [footprint [dict get $before $name]] ne $now} {
            lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set reach [ord::microns_to_dbu 0.5]
    set neighbour_nets 0
    foreach taken $changed_boxes {
        lassign $taken x0 y0 x1 y1
        foreach inst [dict get $rows $y0] {
            set box [$inst getBBox]
            if {$x0 > [$box xMax] + $reach || $x1 < [$box xMin] - $reach} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                # clock nets keep their wires, so that the tree's delays stay as built
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr neighbour_nets
                }
            }
        }
    }
    # Run 54's first round stopped twice in the router's third pass with DRT-1231 on the SI pin
    # of an untouched flop, whose net kept its wire and whose pin had its access point before the
    # route. The nets of the cells named in ECO_REROUTE_INSTS are routed anew as well.
    proc reroute_inst_nets {inst} {
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr count
            }
        }
        return $count
    }
    if {[info exists ::env(ECO_REROUTE_INSTS)]} {
        foreach name [split [string trim $::env(ECO_REROUTE_INSTS)]] {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            if {$inst eq "NULL"} {
                error "ECO_REROUTE_INSTS names $name, which is not in the database"
            }
            incr neighbour_nets [reroute_inst_nets $inst]
        }
    }
    # cells at which an earlier attempt of this stage stopped (eco_retry.sh)
    set found_list $out/${target}_reroute_found.txt
    if {[file exists $found_list]} {
        set found [open $found_list]
        set found_names [split [string trim [read $found]]]
        close $found
        foreach name $found_names {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
            if {$inst eq "NULL"} {
                error "$found_list names $name, which is not in the database"
            }
            incr neighbour_nets [reroute_inst_nets $inst]
        }
        puts $summary "cells of earlier attempts routed anew [llength $found_names]"
    }
    set changed [expr {$changed + $neighbour_nets}]
    puts $summary "nets rerouted $changed, $neighbour_nets of them beside changed or named cells"
    puts $summary [slack_line "before reroute (estimates on changed nets)"]
    flush $summary
    # The repair's incremental route can leave overflow, which the detailed router clears.
    global_route -end_incremental -allow_congestion

    # Nets of cells that only swapped Vt come out of the repair and the incremental route without
    # their wires. Run 54's second round, all Vt swaps and SRAM tap trims, left 101 such nets,
    # which extraction then skipped (-26.1 ps at SS on the finished slice, where the repair had
    # read +2.7 ps). Every signal net without wires is routed.
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            incr unrouted
        }
    }
    puts $summary "signal nets without wires $unrouted"
    flush $summary
    set changed [expr {$changed + $unrouted}]
    # After a second DRT-1231 stop (eco_retry.sh), every signal net is routed anew on its guides;
    # clock nets keep their wires, so that the tree's delays stay as built.
    if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
        set destroyed 0
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
        puts $summary "every signal net routed anew, $destroyed more"
        flush $summary
        set changed [expr {$changed + $destroyed}]
    }
    # The router sweeps the whole slice even for a few nets (40 minutes in run 48's first pass),
    # so a repair of Vt swaps alone skips it.
    if {$changed} {
        set iterations 64
        if {[info exists ::env(ROUTE_ITERATIONS)]} {
            set iterations $::env(ROUTE_ITERATIONS)
        }
        set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
        detailed_route -output_drc $out/${target}_drc.rpt -droute_end_iter $iterations -verbose 1

        # router markers left, one a line in the report
        set markers "unknown, no report written"
        if {[file exists $out/${target}_drc.rpt]} {
            set report [open $out/${target}_drc.rpt]
            set markers [regexp -all -line {^\s*violation type:} [read $report]]
            close $report
        }
        puts $summary "router markers $markers"
    }
}

# the database goes out before extraction, which would drop the new patches
write_db $out/$target.odb

# extraction for the report and for a second round
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${target}_after.spef
foreach corner $corners {
    read_spef -corner $corner $out/${target}_after.spef
}
puts $summary [slack_line after]
puts $summary "slew misses after [sta::max_slew_violation_count]"
puts $summary "clock slew misses after [lindex [slow_clock_drivers] 0]"
close $summary
