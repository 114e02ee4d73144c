# ==============================================================================
# pts.limits.toml  specification limits for the PTS block
# ==============================================================================

kind = "block"
kit  = "ihp-sg13g2"

# ceiling at twice the 33,000-cell estimate
cells = 66000

[limits]
ir_drop_pct = 3

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# TopMetal2 belongs to the chip.
[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.225]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# spectrum stream
[[timing.port]]
name      = "s_axis_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# point stream
[[timing.port]]
name      = "m_axis_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# reset
[[timing.port]]
name      = "core_rst_n"
modes     = ["func", "shift"]
input_ns  = [0.0, 3.75]
driver    = "sg13g2_buf_4"

# scan
[[timing.port]]
name      = "scan_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver    = "sg13g2_buf_4"
load_ff   = 10

# clock
[[timing.port]]
name      = "core_clk"
modes     = ["func", "shift"]
driver    = "sg13g2_buf_8"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------
# sustained pixel interval, from the workload run
[[goal]]
figure = "bench_cycles_per_pixel"
max    = 768

# last input beat of a pixel to its last output word
[[goal]]
figure = "bench_latency_cycles"
max    = 720

# outline fixed at RTL freeze: 2,368.80 x 1,701.00 um (52% starting
# utilization, 1.4:1, long side north)
[[goal]]
figure = "die_area_um2"
min    = 4029328
max    = 4029329
