# Lacewing-MCTX transmit channelizer, steppings B and B1 (ECO on A), block level

kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 0.8

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.10
uncertainty_ns = [0.06, 0.21]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.06, 0.21]

# Scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.21]

# West edge, burst input and timeslot strobe
[[timing.port]]
name = "bst_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# East edge, I/Q output
[[timing.port]]
name = "iq_*"
modes = ["func"]
output_ns = [0.0, 2.84]

# North edge, APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Neighbour drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Throughput with all sixteen carriers active
[[goal]]
figure = "bench_sample_interval_max_cycles"
max = 11

[[goal]]
figure = "bench_sample_interval_min_cycles"
min = 11

[[goal]]
figure = "bench_active_carriers"
min = 16

# Outline fixed at RTL freeze: die 2,667.36 x 684.18 um (54% starting utilization, 4:1)
[[goal]]
figure = "die_area_um2"
max = 1824955
