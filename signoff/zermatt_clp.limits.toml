# Zermatt-CLP sign-off limits, from the specification
kind = "block"
kit  = "asap7"

# Ceiling: twice the planned 50,000 cells, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 2.0

[timing]
# No crossing or asynchronous input may take longer than one core period
max_delay_ns = 1.176

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.008, 0.035]

# ---------------------------------------------------------------- ports
# West edge, primitive assembly
[[timing.port]]
name      = ["vtx_*", "prim_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# East edge, triangle setup
[[timing.port]]
name      = ["tri_*", "rd_*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

# South edge, register port on cfg_clk
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10

# ---------------------------------------------------------------- throughput
[[goal]]
figure = "bench_tri_interval_milli"
max    = 1000

[[goal]]
figure = "clip_interval_ratio"
value  = "bench_clip_interval_milli * bench_fma_lanes / 96000.0"
max    = 1.0

[[goal]]
figure = "bench_rd_latency_max"
max    = 5

[[goal]]
figure = "bench_fma_lanes"
min    = 2
max    = 6

# ---------------------------------------------------------------- outline
# Frozen at RTL freeze: the 270.00 um square core at 52% starting
# utilization, with its 2.16 um margins, is a die of 75,251.5 um2
[[goal]]
figure = "die_area_um2"
max    = 75252
