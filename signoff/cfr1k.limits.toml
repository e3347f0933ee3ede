# Spikenard-CFR crest limiter, single polar macro derivative: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
# Ceiling on the synthesized logic cells: twice the specification's estimate of
# about 28,500, since synthesis settings alone move the count by half
cells = 57000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.8
max_delay_ns = 8.0

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.398
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Framer stream and symbol strobe, west edge
[[timing.port]]
name = ["frm_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 3.0]

# Modulator stream, east edge
[[timing.port]]
name = ["mod_*"]
modes = ["func"]
output_ns = [0.0, 4.6]

# Register port, south edge
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Other ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan shift from the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput with one clipper lane: 9,000 cycles an iteration, 64 iterations a symbol
[[goal]]
figure = "bench_clip_lanes"
min = 1
max = 1

[[goal]]
figure = "bench_iteration_cycles"
max = 9000

[[goal]]
figure = "bench_iterations"
min = 64

# Outline at the derivative's RTL freeze: die 2176.80 x 1674.54 um, 52% utilization over the core less the keep-out
[[goal]]
figure = "die_area_um2"
max = 3646000
