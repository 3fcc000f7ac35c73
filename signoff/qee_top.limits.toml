# top level with four qee_slice partitions
kind = "block"
kit = "asap7"

# the planned 15,000 cells of the top's own logic
cells = 15000

# 1.5% of the 2% static drop budget
[limits]
ir_drop_pct = 1.5

# top signals route up to M7
[routing]
top_layer = "M7"

# targets hold at SS (0.63 V, 100 C)
[power]
corner = "SS"

# crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 0.943

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# descriptor interface, west edge
[[timing.port]]
name = ["desc_valid", "desc_data", "desc_ready"]
modes = ["func"]
input_ns = [0.0, 0.547]
output_ns = [0.0, 0.547]

# report events, south edge
[[timing.port]]
name = ["report_valid", "report_data"]
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["report_ready"]
modes = ["func"]
input_ns = [0.0, 0.377]

# tick pulse, north edge
[[timing.port]]
name = ["tick"]
modes = ["func"]
input_ns = [0.0, 0.425]

# configuration ring, north edge
[[timing.port]]
name = ["ring_in_valid", "ring_in_data", "ring_out_valid", "ring_out_data"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan ports in every mode, and every port in scan shift
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# one descriptor a cycle on a uniform rule mix (FIGURE desc_per_kcycle of the workload run)
[[goal]]
figure = "bench_desc_per_kcycle"
min = 1000

# descriptor-to-report latency (FIGURE report_latency_max of the workload run)
[[goal]]
figure = "bench_report_latency_max"
max = 12
