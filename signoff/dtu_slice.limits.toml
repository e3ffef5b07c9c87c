# --------------------------------------------------------------
# dtu_slice.limits.toml
# Sign-off limits of the slice partition
# --------------------------------------------------------------
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # twice the partition estimate of 18,000

[limits]
ir_drop_pct = 2.0              # 2.0% inside the slice, 1.0% in the top's grid: 3% a rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.333           # a crossing or asynchronous input: one clk_dsp period

[[timing.clock]]
name = ["clk_dsp"]
modes = ["func"]
period_ns = 8.333              # 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0               # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.25]

# Outline, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"        # 3072.96 x 483.84 um: 56% utilization with the two banks
max = 1487000
