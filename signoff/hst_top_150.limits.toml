# Histogram engine top level with four hardened slices, 150 MHz grade
kind = "block"
kit = "ihp-sg13g2"

# Twice the estimate of 11,000 cells in the top's own logic
cells = 22000

# Top share of the 3% static drop, with 2.0% in each slice
[limits]
ir_drop_pct = 1.0

# The top routes up to TopMetal2
[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# Crossings and the asynchronous reset are bounded by one core period
[timing]
max_delay_ns = 6.666

# Core clock in functional mode, 150 MHz at slow 1.08 V 125 C
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.22]

# APB clock, asynchronous to the core clock
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# Scan shift and capture at 25 MHz on both clocks
[[timing.clock]]
name = ["clk_core", "pclk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# TDC lanes, TDC window and laser timing, south edge
[[timing.port]]
name = ["tdc_*", "lt_*"]
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

# Result stream, north edge
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# APB4, north edge, on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan data in every mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 25]
output_pct = [0, 25]

# Functional ports while under test
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0, 25]
output_pct = [0, 25]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# One timestamp per cycle on every lane, hits spread over the banks
[[goal]]
figure = "bench_hits_per_kcycle"
min = 1000

# Last result of a frame within 1,200 cycles of the last window, stream ready
[[goal]]
figure = "bench_report_cycles"
max = 1200

# Outline of about 2.5:1 around four slices in a row, 40 um channels at most
[[goal]]
figure = "die_area_um2"
max = 5550000
