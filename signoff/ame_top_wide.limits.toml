# Meaford-AME seven-macro derivative: the block specification's limits with
# the 256x256 record macros

kind = "block"
kit  = "asap7"

# about 50,000 planned cells at the largest interpolator width; the ceiling
# is twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[timing]
# crossings between clk and pclk, and asynchronous resets: one core period
max_delay_ns = 0.889

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ---------------------------------------------------------------- ports

[[timing.port]]
name      = "desc_*"
modes     = ["func"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name      = "ref_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "org_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan shift at 100 MHz takes the specification's 100 MHz port budget
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------- layout

[routing]
top_layer = "M7"

[power]
# a 256x256 record macro counts as the two 256x128 macros that it replaces
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 1.2, fakeram7_256x256 = 4.0 }

# ---------------------------------------------------------------- throughput

# 32x32 bi CUs, three iterations: 249 Mpixel/s at 1.125 GHz
[[goal]]
figure = "bench_cu_cycles"
max    = 4626

# ---------------------------------------------------------------- outline

# the block's outline, so that the derivative takes the block's place in
# the encoder: 238.842 x 149.310 um
[[goal]]
figure = "die_area_um2"
min    = 35661
max    = 35662
