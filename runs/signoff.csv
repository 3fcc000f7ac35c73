name,figure,value
qee_slice,bench_desc_per_kcycle,1000
qee_slice,bench_report_latency_max,9
qee_slice,bench_window_end_ns,13202
qee_slice,bench_window_start_ns,5476
qee_slice,cell_area_um2,8645.2
qee_slice,core_area_um2,30396.9
qee_slice,die_area_um2,30556.4
qee_slice,excepted_endpoints,0
qee_slice,exceptions,2
qee_slice,hold_slack_ns,0.008018
qee_slice,period_ns,0.943
qee_slice,power_mw,23.5682
qee_slice,setup_slack_ns,0.004136
qee_slice,synth_cells,47814
qee_slice,timed_endpoints,48492
qee_slice,wire_length_um,449150
