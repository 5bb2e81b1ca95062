# Histogram engine top sign-off
include = "signoff/hst_top.limits.toml"
design = "designs/hst_top.json"
patience = 4

[files]
synth = "build/hst_top/synth.v"
odb = "build/hst_top/final.odb"
gds = "build/hst_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hst_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hst_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hst_top_capture.sdc"]

# Memories and the hardened slice
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "hst_slice"
lef = "build/hst_slice/hst_slice.lef"
gds = "build/hst_slice/final.gds"
lib = { slow = "build/hst_slice/hst_slice_slow.lib", typical = "build/hst_slice/hst_slice_typ.lib", fast = "build/hst_slice/hst_slice_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after placement"

# Activity for power
[power]
workload = "test=workload"
