# Histogram slice at the 150 MHz grade, hardened and placed four times in the top
kind = "block"
kit = "ihp-sg13g2"

# Twice the estimate of 18,000 cells
cells = 36000

# Slice share of the 3% static drop, with 1.0% in the top
[limits]
ir_drop_pct = 2.0

# Slices route on Metal1 to Metal5 and TopMetal1
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Core clock in functional mode, 150 MHz at slow 1.08 V 125 C
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.22]

# Scan shift and capture at 25 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# One timestamp per cycle sustained, hits spread over the banks
[[goal]]
figure = "bench_hits_per_kcycle"
min = 1000

# Outline at 48% utilization of the frozen slice's routed cell area
# (293,407 um2 of standard cells over the core less four SRAMs, 863 um wide)
[[goal]]
figure = "die_area_um2"
min = 1035000
max = 1055000
