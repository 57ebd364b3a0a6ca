# Erft-HDR revision E0, the portrait derivative: B0's function for a slot with the pixel input to the north (IHP SG13G2)
kind = "block"
kit = "ihp-sg13g2"

# Planned size as a ceiling: twice the estimate of 31,000 cells
cells = 62000

# Core clock, 106 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.433
uncertainty_ns = [0.05, 0.3]

# AHB-Lite fabric clock, 66 MHz, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 15.151
uncertainty_ns = [0.05, 0.3]

# Scan shift and stuck-at capture, 25 MHz on both clock pins
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# North edge: pixel input
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"

# South edge: merged output
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.8]
load_ff = 20

# West edge: AHB-Lite, each way
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 7.6]
output_ns = [0.0, 7.6]
driver = "sg13g2_buf_2"
load_ff = 20

# Static IR drop per rail
[limits]
ir_drop_pct = 3

# Signals on Metal1 to Metal5, grid up to TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Throughput: one pixel per clock over 1,280-pixel lines with 16 clocks of blanking
[[goal]]
figure = "bench_pixels_per_clock"
min = 0.987

# Latency: four line times plus at most 56 clocks
[[goal]]
figure = "bench_max_latency_clocks"
max = 56

# Outline: the second chip's slot, at most 4.40 mm2
[[goal]]
figure = "die_area_um2"
max = 4400000

# Outline: portrait, about 1.6 times as tall as wide
[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.5
max = 1.7
