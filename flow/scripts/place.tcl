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
    read_constraints $::env(SDC_FILE)
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source flow/scripts/scan_stitch.tcl

# repair
estimate_parasitics -placement
repair_design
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
