# Giraffine-DMS, release 6.0: the specification's limits for the macro (one level, flat).
# Release 5.0's function and power design at 678 ps, laid out again as a base with spare
# cells in the one-lane derivative's die and pins.
kind = "block"
kit = "asap7"
cells = 96000                   # planned-size setting: twice the 48,160 cells synthesized at two
                                # lanes; sign-off holds synthesis to 1.5 times the setting

[limits]
ir_drop_pct = 2                 # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # power straps on M8 and M9

[power]
corner = "SS"                   # targets stand at SS, 0.63 V, 100 C
macro_mw.fakeram_256x64 = 2.0   # estimates: the SRAM models are abstract
macro_mw.fakeram_256x128 = 3.5

# Clocks. The pixel clock is 1.475 GHz; the configuration clock is asynchronous to it.
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 0.678

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.0

# Scan shift runs every clock at 200 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.020]

# Stripe bus, west in and east out: the neighbour abuts. The west minimum
# input delay covers 60 ps of skew between instances, less the neighbour's
# east clock-to-output, so the west input path is padded for hold at FF.
[[timing.port]]
name = ["sbi_*"]
modes = ["func"]
input_ns = [-0.040, 0.270]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["sbo_*"]
modes = ["func"]
output_ns = [0.0, 0.270]
load_ff = 3.0

# RGB output stream, south.
[[timing.port]]
name = ["rgb_*"]
modes = ["func"]
output_ns = [0.0, 0.340]
load_ff = 6.0

# Control port, north, on the configuration clock.
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

# Scan shift: every port at 40% of the shift period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

# Resets, clocks and scan ports in functional mode: half of their clock's period.
[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

# Two processing lanes, the planned size.
[[goal]]
figure = "bench_lanes"
min = 2
max = 2

# Throughput: one raw pixel per lane per pixel-clock cycle while a frame
# streams in (2.0 pixels a cycle, 11.8 Gpx/s for four instances).
[[goal]]
figure = "pixels_per_lane_cycle"
value = "bench_pixels_per_cycle / bench_lanes"
min = 1.0

# Latency: each pixel's RGB leaves within five lines plus 64 cycles of its arrival.
[[goal]]
figure = "bench_extra_latency_cycles"
max = 64

# Outline: release 3.0's 2:1 die of 124.74 x 249.48 um, so that either lane
# count takes the same place in the chip's floorplan.
[[goal]]
figure = "die_area_um2"
min = 31117
max = 31123

# Power at SS on the bench's workload, the SRAM estimates included: at most
# 110 mW, as in release 5.0.
[[goal]]
figure = "power_mw"
max = 110
