set out $::env(LEVEL_DIR)

set source 5_3_eco
if {[info exists ::env(FINISH_SOURCE)]} {
    set source $::env(FINISH_SOURCE)
}
read_db $out/$source.odb
source flow/scripts/platform.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

# fill
# Plain fillers only: decap cells placed after routing can break the spacing to routed M1.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the router's patches go with extraction, so the database and DEF are written first
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# extraction; the kit has one rule set, read for every corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $out/6_final.spef
}
# port budgets from the extracted clock tree
read_constraints $::env(SDC_FILE)

# timing
set timing $out/6_final_timing.txt
report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $timing
foreach corner $corners {
    report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 >> $timing
}
set summary [open $out/6_final_summary.txt w]
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $summary [format "%s setup WNS %.1f ps TNS %.1f ps hold WNS %.1f ps TNS %.1f ps" $corner \
        [expr {min(0, [sta::worst_slack_scene $corner max]) * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
        [expr {min(0, [sta::worst_slack_scene $corner min]) * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}

# clock tree: register latencies and the slew at every clock pin of the tree, by corner
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach corner $corners {
    set values {}
    dict for {pin times} [dict get $latencies clk] {
        lappend values [expr {[dict get $times $corner] * 1e12}]
    }
    puts $summary [format "%s registers %d latency mean %.1f ps min %.1f max %.1f" $corner [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values]]
}
# the worst corner's slew, which is the slow one's
set worst 0.0
set worst_pin ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
puts $summary [format "clock slew max %.1f ps at %s" $worst $worst_pin]

# size
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getType] ne "CORE_WELLTAP" && ![$master isBlock]} {
        incr cells
    }
}
puts $summary "cells $cells"
puts $summary [format "utilization %.2f %%" [expr {100.0 * $area / $core_area}]]
close $summary

# picture of the routed layout
set options {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Names} {
    lappend options -display_option [list $control false]
}
save_image -width 640 {*}$options $out/6_final.png
