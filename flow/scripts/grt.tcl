set out $::env(LEVEL_DIR)

read_db $out/4_cts.odb
source flow/scripts/platform.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
# The global router gives its top layer no capacity over a hard macro. A lone net from the strip
# to the row channel, routed with M2-M7, crossed slice 0 on its blocked M3 and left M7 above it
# empty, and with M8 added it went straight up M7. A level that sets GRT_GUARD_LAYER therefore
# routes up to that layer with all of its capacity taken away, and detailed routing stays within
# ROUTING_LAYERS.
set signal_layers $::env(ROUTING_LAYERS)
if {[info exists ::env(GRT_GUARD_LAYER)]} {
    set signal_layers [lindex [split $signal_layers -] 0]-$::env(GRT_GUARD_LAYER)
}
set_routing_layers -signal $signal_layers -clock $::env(CLOCK_LAYERS)

# layer adjustment
# A level can give each layer its own share. Above the slice's SRAMs only M5 and M6 are free, so
# any reserve there turns the nets that cross a macro into overflow, and the router clears it with
# detours of several hundred microns that the placement estimate never saw.
if {[info exists ::env(LAYER_ADJUSTMENTS)]} {
    foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layers $adjustment
    }
} else {
    set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(LAYER_ADJUSTMENT)
}
if {[info exists ::env(GRT_GUARD_LAYER)]} {
    set_global_routing_layer_adjustment $::env(GRT_GUARD_LAYER) 1.0
}

# full routes
# At the top the long nets between the strip and the upper slices detoured round the full spine
# on the lower layers (top run 52: -1,268.3 ps after the first route, the configuration chain on
# 97.4 fF). Routed aware of each layer's resistance, run 52's tree read -56.9 ps there.
set route_options {}
if {[info exists ::env(GRT_RESISTANCE_AWARE)] && $::env(GRT_RESISTANCE_AWARE)} {
    lappend route_options -resistance_aware
}

# global route and repair at SS and FF together
# Repair runs before pin access, because with the router's access points in the database every
# trial move and undo recomputes them, and one pass took longer than the whole stage should.
global_route -congestion_report_file $out/5_1_congestion.rpt -verbose {*}$route_options
estimate_parasitics -global_routing
# The port budgets count from the register nearest the mean clock arrival when the constraints are
# read, so they are read again once the wires are known. Read before them, at the top's global
# route (run 44) they counted from a register 30.7 ps early at SS.
read_constraints $::env(SDC_FILE)
set timing $out/5_1_timing.txt
report_wns -digits 1 > $timing
report_tns -digits 1 >> $timing
report_wns -min -digits 1 >> $timing
report_tns -min -digits 1 >> $timing

# The incremental router reroutes only the nets changed after -start_incremental, so each repair
# goes between the two. Started after the repair, it left the repair's new nets on placement
# estimates, and the full route below then read -129 ps where the repair had ended at -39.
# scan_mode's case is lifted for the electrical repair, as in placement
proc repair_electrical {} {
    if {$::env(LEVEL) eq "qee_top"} {
        unset_case_analysis [get_ports scan_mode]
    }
    repair_design
    if {$::env(LEVEL) eq "qee_top"} {
        set_case_analysis 0 [get_ports scan_mode]
    }
}
global_route -start_incremental
repair_electrical
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion_design.rpt

# At the top the setup repair stopped the incremental router in its first iterations (GRT-0228,
# an edge's usage at 65535). Without the buffer-removal move the same repair ran on past that
# point, so the top's repair goes without it.
set setup_moves {}
if {$::env(LEVEL) eq "qee_top"} {
    set setup_moves [list -sequence "vt_swap,sizeup,swap,buffer,clone,split"]
}

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$setup_moves
repair_hold $::env(HOLD_MARGIN)
detailed_placement
# The incremental route may leave overflow, which the full route from the access points below must clear.
global_route -end_incremental -allow_congestion -congestion_report_file $out/5_1_congestion_repair.rpt
check_placement -verbose

# the detailed router's guides, from its own access points
pin_access
global_route -congestion_report_file $out/5_1_congestion_final.rpt -verbose {*}$route_options

# repair on the final guides
# Every net has new wires now. The access points make each trial move slower, so this round is
# kept to what the full route changed.
estimate_parasitics -global_routing
set timing_final $out/5_1_timing_final_route.txt
report_wns -digits 1 > $timing_final
report_tns -digits 1 >> $timing_final
report_wns -min -digits 1 >> $timing_final
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 5 {*}$setup_moves
repair_hold $::env(HOLD_MARGIN)
detailed_placement
# The incremental router reroutes only the changed nets, and in slice run 54 it stopped with five
# edges over (GRT-0116) beside the counter SRAMs' pins, where the hold repair had put 140 buffers.
# A full route from the access points then clears them, and fails the stage if it cannot.
if {[catch {global_route -end_incremental -congestion_report_file $out/5_1_congestion_final_repair.rpt -verbose} message]} {
    puts "incremental route: $message; routing every net again"
    global_route -congestion_report_file $out/5_1_congestion_final_full.rpt -verbose {*}$route_options
}
check_placement -verbose

# antennas
# The kit's technology LEF has no antenna rules and no diode cell, so only layer jumpers could help.
set antenna_nets [check_antennas -report_file $out/5_1_antenna.txt]
if {$antenna_nets} {
    repair_antennas -jumper_only -iterations 3
    set antenna_nets [check_antennas -report_file $out/5_1_antenna.txt]
}
if {$antenna_nets} {
    error "$antenna_nets nets break the antenna rules after repair"
}

# reports
estimate_parasitics -global_routing
report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $timing
report_checks -scenes ff -path_delay min -group_path_count 10 -digits 1 >> $timing
report_checks -scenes ss -path_delay min -group_path_count 5 -digits 1 >> $timing
report_wns -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_wns -min -digits 1 >> $timing
report_tns -min -digits 1 >> $timing
set report [open $timing a]
foreach corner $corners {
    puts $report [format "%s setup %.1f hold %.1f" $corner \
        [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
}
close $report

write_db $out/5_1_grt.odb

# congestion picture
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Misc/Instances/Names} {
    lappend options -display_option [list $control false]
}
lappend options -display_option [list "Heat Maps/Routing Congestion" true]
save_image -width 640 {*}$options $out/5_1_congestion.png
