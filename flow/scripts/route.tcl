set out $::env(LEVEL_DIR)

read_db $out/5_1_grt.odb
source flow/scripts/platform.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global route"
}

# The router's passes stop at 64, or earlier with ROUTE_ITERATIONS set, which gives a first
# layout in limited time and leaves the markers of the passes not run.
set iterations 64
if {[info exists ::env(ROUTE_ITERATIONS)]} {
    set iterations $::env(ROUTE_ITERATIONS)
}

# a marker report after every pass, to map where the router stalls
detailed_route -output_drc $out/5_2_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $iterations -verbose 1

# antennas
set antenna_nets [check_antennas -report_file $out/5_2_antenna.txt]
if {$antenna_nets} {
    repair_antennas -jumper_only -iterations 3
    detailed_route -output_drc $out/5_2_route_drc.rpt -droute_end_iter $iterations -verbose 1
    set antenna_nets [check_antennas -report_file $out/5_2_antenna.txt]
}

# router markers left, one a line in the report
# a report that the router did not write is named as such, not counted as clean
set markers "unknown, no report written"
if {[file exists $out/5_2_route_drc.rpt]} {
    set report [open $out/5_2_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
set summary [open $out/5_2_route_summary.txt w]
puts $summary "router markers $markers"
puts $summary "antenna nets $antenna_nets"
close $summary

write_db $out/5_2_route.odb
