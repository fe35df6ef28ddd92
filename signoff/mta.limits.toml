# Message timing analyzer, stepping A: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 32,000 cells, because synthesis settings alone move the count by half
cells = 64000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 1.2

# Periods by clock and mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0

# Uncertainty for every clock in every mode, as [hold, setup]
[[timing.clock]]
name = "*"
uncertainty_ns = [0.04, 0.25]

# Port budgets by interface and mode
[[timing.port]]
name = ["pdu_*", "event_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Neighbor drivers and loads for every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Sustained workload: events accepted per 1000 clk_core cycles, seven in eight
[[goal]]
figure = "bench_accepted_events_per_1000_cycles"
min = 875

# Outline at RTL freeze: the L that 53% starting utilization gives the frozen netlist,
# 3879.36 x 1710 um bounding box with the northeast notch; the die is fixed from here on
[[goal]]
figure = "die_area_um2"
min = 6570000
max = 6640000
