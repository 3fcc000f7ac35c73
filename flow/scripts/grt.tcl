set out $::env(LEVEL_DIR)

read_db $out/4_cts.odb
source flow/scripts/platform.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# global route
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(LAYER_ADJUSTMENT)
pin_access
global_route -congestion_report_file $out/5_1_congestion.rpt -verbose

# slew and capacitance repair on global-route parasitics
# Setup and hold are left to the repair on extracted parasitics after detailed routing. On the
# slice, global-route parasitics gave nets 2.5 to 4 times the capacitance of the placement
# estimate, and setup read -340 ps against -24 ps after the tree, so a repair here chased
# misses that the routed wires need not have.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_1_congestion_repair.rpt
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
set timing $out/5_1_timing.txt
report_checks -scenes ss -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $timing
report_checks -scenes ff -path_delay min -group_path_count 10 -digits 1 >> $timing
report_wns -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_wns -min -digits 1 >> $timing
report_tns -min -digits 1 >> $timing

write_db $out/5_1_grt.odb

# congestion picture
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Misc/Instances/Names} {
    lappend options -display_option [list $control false]
}
lappend options -display_option [list "Heat Maps/Routing Congestion" true]
save_image -width 640 {*}$options $out/5_1_congestion.png
