# stayla_dsl sign-off limits, from the specification's targets

kind  = "block"
kit   = "asap7"
cells = 170000                     # ceiling, twice the estimated 85,000

# Core clock, 1.475 GHz at SS 0.63 V 100 C
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.6779
uncertainty_ns = [0.008, 0.020]

# Register port clock, 200 MHz, asynchronous to the core
[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

# Scan shift at 100 MHz
[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "clk_reg"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.150]

# Pixel stream
[[timing.port]]
name      = "pix_*"
modes     = ["func"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]

# BEV stream
[[timing.port]]
name      = "bev_*"
modes     = ["func"]
input_ns  = [0.0, 0.305]
output_ns = [0.0, 0.305]

# Register port
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[limits]
ir_drop_pct = 3
size_ratio  = 1.0                  # synthesized cells stay under the ceiling itself

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for the IR analysis
[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_256x32 = 1.5

# One pixel every 4 cycles on 16-bin windows, from the workload run
[[goal]]
figure = "bench_cycles_per_pixel"
max    = 4.0

# Outline frozen with the RTL: 4:1 core at 63% starting utilization,
# die 549.504 x 140.670 um
[[goal]]
figure = "die_area_um2"
max    = 77299
