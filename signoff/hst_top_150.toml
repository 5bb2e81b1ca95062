# Histogram engine top sign-off at the 150 MHz grade, on the same layout
include = "signoff/hst_top_150.limits.toml"
design = "designs/hst_top_150.json"
patience = 4

# Database stage and folder, final unless a trial run names others
[vars]
stage = "final"
dir = "build/hst_top"

[files]
synth = "$dir/synth.v"
odb = "$dir/$stage.odb"
gds = "$dir/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hst_top_func.sdc"]
vars = { CORE_PERIOD_NS = "6.666" }

[[mode]]
name = "shift"
sdc = ["constraints/hst_top_shift.sdc"]
vars = { CORE_PERIOD_NS = "6.666" }

[[mode]]
name = "capture"
sdc = ["constraints/hst_top_capture.sdc"]
vars = { CORE_PERIOD_NS = "6.666" }

# Memories and the hardened slice
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "hst_slice"
lef = "build/hst_slice/hst_slice.lef"
gds = "build/hst_slice/final.gds"
lib = { slow = "build/hst_slice/hst_slice_slow.lib", typical = "build/hst_slice/hst_slice_typ.lib", fast = "build/hst_slice/hst_slice_fast.lib" }
# The level check reads the slice's sign-off at this grade
report = "build/signoff/hst_slice_150/report.json"

# Crossings between clk_core and pclk, and the asynchronous resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizers and holds the core reset's copy into the pclk domain inactive, so each reset reaches only the flops of its own clock, and the tester drives both resets as ordinary inputs with the clocks stopped around each change"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_regfile.acknowledge"]
reason = "four-phase request and acknowledge between pclk and clk_core, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.bus_address", "u_apb_slave.bus_strobe", "u_apb_slave.bus_wdata", "u_apb_slave.bus_write"]
reason = "held from before the request rises until the acknowledge returns, and read in the core only while its synchronized request is set"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.read_data"]
reason = "held from before the acknowledge rises until the request falls, and loaded into apb_prdata only on the synchronized acknowledge"

# APB inputs that the slave does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "bits 1:0 of the byte address are ignored and apb_pprot is accepted and ignored, as the port table of the interface document states"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after placement"

# Activity for power
[power]
workload = "test=workload"
