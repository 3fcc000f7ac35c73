# hardened partition, placed four times in qee_top
kind = "block"
kit = "asap7"

# the planned 26,000 cells a slice
cells = 26000

# 0.5% of the 2% static drop budget
[limits]
ir_drop_pct = 0.5

# the slice routes and straps on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# targets hold at SS (0.63 V, 100 C)
[power]
corner = "SS"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
