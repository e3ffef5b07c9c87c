# --------------------------------------------------------------
# dtu_top.limits.toml
# Sign-off limits of the top level
# --------------------------------------------------------------
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                  # twice the top's own estimate of 13,000

[limits]
ir_drop_pct = 1.0              # 1.0% in the top's grid, 2.0% inside a slice: 3% a rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.333           # a crossing or asynchronous input: one clk_dsp period

# Clocks
[[timing.clock]]
name = ["clk_dsp"]
modes = ["func"]
period_ns = 8.333              # 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 50.0               # 20 MHz, asynchronous to clk_dsp
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0               # scan shift at 20 MHz on both clocks
uncertainty_ns = [0.05, 0.25]

# Ports
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.0]          # sampler, neighbour adjacent

[[timing.port]]
name = ["epoch_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["pkt_*"]
modes = ["func"]
input_ns = [0.0, 3.3]          # pkt_ready
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 20.0]         # on clk_reg
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]         # tester budget: a fifth of the shift period
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput
[[goal]]
figure = "bench_frame_cycles"  # largest mean interval between one slice's output frames
max = 18

# Outline, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"        # 3943.20 x 2003.40 um: four slices at 56%, channels, west strip, east column, about 2:1
max = 7900000
