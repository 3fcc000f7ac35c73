source /opt/signoff/sdc.tcl

# The flow leaves scan_en and scan_mode free, so that both the functional and the shift paths get
# repaired. Sign-off sets sdc_mode to func or shift.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# core clock
set period 943
if {$sdc_mode eq "shift"} {
    set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
# The specification limits clock slew to 60 ps. The flow builds and repairs the tree to 50 ps on
# placement estimates, so that the extracted tree stays within 60 at SS.
if {$sdc_mode eq "flow"} {
    set_max_transition -clock_path 50 [get_clocks clk]
} else {
    set_max_transition -clock_path 60 [get_clocks clk]
}

# ocv
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the fakeram views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# test mode
if {$sdc_mode eq "func"} {
    # functional mode holds scan off
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$sdc_mode eq "shift"} {
    # shift mode holds scan on
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# environment
# write_timing_model folds the driving cell into every arc, so the timing views are written without it
if {![info exists abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# core interface
# The top registers both ends of every slice path. Giving 60% of the period to the outside leaves
# the top its crossing on M7, and the slice 349 ps from its pin to the first register.
set budget 566
if {$sdc_mode eq "shift"} {
    set budget 5000
}
set core_inputs [get_ports {rst_n tick_count[*] req_* bubble[*] drain_bubble[*] probe_valid probe_bank[*] probe_index[*] cfg_in_*}]
set core_outputs [get_ports {bubble_req[*] write_demand[*] done_* event_* probe_done probe_event probe_rearm* cfg_out_*}]
set_input_delay {*}$outside -max $budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# scan interface
set scan_budget [expr {$period / 2.0}]
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Timing views leave this out, so that the top's own exception covers the slice's scan_en arcs.
if {$sdc_mode eq "flow" && ![info exists abstract_view]} {
    # scan_en switches only between shifts at the 10 ns test clock, so its paths get ten core periods
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    # and their hold check stays at the launch edge
    set_multicycle_path -hold 9 -from [get_ports scan_en]
    # scan_mode is static in both sign-off modes, which hold it by case analysis, and changes only
    # with the clock stopped; its paths to the clock gates' test enables get the same ten periods
    set_multicycle_path -setup 10 -from [get_ports scan_mode]
    set_multicycle_path -hold 9 -from [get_ports scan_mode]
}
