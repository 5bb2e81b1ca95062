# Histogram slice sign-off at the 150 MHz grade, on the same layout
include = "signoff/hst_slice_150.limits.toml"
design = "designs/hst_slice_150.json"
patience = 3

# Database stage and folder, final unless a trial run names others
[vars]
stage = "final"
dir = "build/hst_slice"

[files]
synth = "$dir/synth.v"
odb = "$dir/$stage.odb"
gds = "$dir/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hst_slice_func.sdc"]
vars = { CORE_PERIOD_NS = "6.666" }

[[mode]]
name = "shift"
sdc = ["constraints/hst_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hst_slice_capture.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Port budgets
# Every slice port faces a flop in the top's south or north strip, so each
# side of the boundary has half the period.
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after placement"

# Activity for power
[power]
workload = "test=workload"

# Slice bench on its own ports, with the spacing rules at their limits
[[extra_bench]]
top = "hst_slice_tb"
files = ["tests/hst_slice_tb.sv"]
plusargs = ["+test=readout +seed=1", "+test=readout +seed=2", "+test=reset +seed=1", "+test=saturate"]
