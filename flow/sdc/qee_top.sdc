source /opt/signoff/sdc.tcl

# The flow leaves scan_en free, so that both the functional and the shift
# paths get repaired; sign-off sets sdc_mode to func or shift.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# clocks
set core_period 943
set ring_period 10000
if {$sdc_mode eq "shift"} {
    set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ocv
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# test mode
if {$sdc_mode eq "func"} {
    # functional mode holds scan off
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$sdc_mode eq "shift"} {
    # shift mode holds scan on, with the reset synchronizers bypassed and the
    # clock gates open
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
} else {
    # the flow holds scan_mode low; its only paths, the reset bypass and the
    # clock gates' test enable, are timed at 10 ns in shift
    set_case_analysis 0 [get_ports scan_mode]
}

# environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# The slices' timing views carry no slew limit on their inputs, while the
# cells behind those pins allow 320 ps. The same limit on every top net keeps
# the long nets into the upper slices buffered (top run 56: 1.6 ns at
# req_tag[2] of slices 1 and 2). Placement goes without it, since there it
# took the placement to -80.5 ps and the tree 40 ps later (top run 57),
# where run 59 without it repeated run 52's tree.
if {![info exists ::place_without_slew_limit]} {
    set_max_transition 320 [current_design]
}

set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# core interface
# The descriptor interface and report_ready are held to the revision-B
# budgets, 613 and 472 ps, which are tighter than the base's.
set descriptor_budget 613
set report_budget 425
set ready_budget 472
set tick_budget 425
if {$sdc_mode eq "shift"} {
    set descriptor_budget 5000
    set report_budget 5000
    set ready_budget 5000
    set tick_budget 5000
}
set_input_delay {*}$core_outside -max $descriptor_budget [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_outside -max $descriptor_budget [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]
set_output_delay {*}$core_outside -max $report_budget [get_ports {report_valid report_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {report_valid report_data[*]}]
set_input_delay {*}$core_outside -max $ready_budget [get_ports report_ready]
set_input_delay {*}$core_outside -min 0 [get_ports report_ready]
set_input_delay {*}$core_outside -max $tick_budget [get_ports tick]
set_input_delay {*}$core_outside -min 0 [get_ports tick]

# ring interface
set ring_budget 5000
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan interface
# Every chain but the last runs on clk, and the last on ring_clk. scan_en and
# scan_mode are timed against clk. The scan ports keep half the period of
# their clock in every mode, the flow's too, because no scan input check of
# the flops or of the slice's timing view depends on scan_en, so func mode
# times them at 943 ps as well.
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in [get_ports {scan_en scan_mode}]
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set ring_scan_in [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_out [get_ports "scan_out\[$ring_chain\]"]
set core_scan_budget [expr {$core_period / 2.0}]
set ring_scan_budget [expr {$ring_period / 2.0}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max $ring_scan_budget $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max $ring_scan_budget $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

if {$sdc_mode eq "flow"} {
    # scan_en switches only between shifts at the 10 ns test clock, so the
    # flow gives its paths ten core periods and keeps their hold check at the
    # launch edge
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# resets
# A reset's assertion passes the synchronizer at once and reaches every flop
# well inside the 50 ns minimum reset length, so only the release, from the
# synchronizer's clock, is timed through it.
# The cells come from their RESETN pins, since the tie cells that the flow
# puts beside the synchronizers' first stages take those stages' names.
set_disable_timing -from RESETN -to QN [get_cells -of_objects [get_pins {u_core_reset.stage*/RESETN u_ring_reset.stage*/RESETN}]]
if {$sdc_mode eq "shift"} {
    # scan_mode bypasses the synchronizers, so each reset is an input of its
    # own clock. Its path into the other domain's reset synchronizer is timed
    # between the two test clocks of 10 ns, with its hold cut below.
    set_input_delay {*}$core_outside -max 5000 [get_ports rst_n]
    set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
    set_input_delay {*}$ring_outside -max 5000 [get_ports ring_rst_n]
    set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]
} else {
    # each reset reaches only its synchronizer's flops, within one core period
    set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
    # an asynchronous reset has no hold relation to either clock
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

# clock crossings
# The clocks are asynchronous. Every crossing passes a synchronizer, or is
# held data that a synchronized toggle qualifies, so one core period bounds
# it. The bounds run between registers, which leaves the flow's free scan_en
# to the multicycle above and the shift mode's resets to their clocks.
set_max_delay 943 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [all_registers -clock clk]
# bounded like the crossing above
set_max_delay 943 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock ring_clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
