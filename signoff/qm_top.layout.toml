# The top simulates four slices as RTL, so every tool gets twice its time.
patience = 2

# MODES
[[mode]]
name = "func"
sdc = ["constraints/qm_top/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/qm_top/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/qm_top/mbist.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["rx_first*", "tx_first*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]

# The scan ports keep the 40% of the cycle that they have in shift.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.427]
output_ns = [0.0, 0.427]

# In shift the functional ports keep their delays against the 10 ns clock.
[[timing.port]]
name = "rx_data*"
modes = ["scan_shift"]
input_ns = [0.0, 0.427]

[[timing.port]]
name = "tx_data*"
modes = ["scan_shift"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["rx_valid*", "rx_ready*", "rx_first*", "rx_dest*", "rx_class*", "tx_valid*", "tx_first*", "tx_class*", "tx_credit*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# SLICE
# The slices are timed through the views of the routed slice.
[vars]
slice_views = "build/qm_slice/views"

[[macro]]
name = "qm_slice"
# The top was laid out with its own copy of the abstract, which opens a
# window in front of each pin.
lef = "build/qm_top/qm_slice.lef"
gds = "build/qm_slice/13_final.gds"
lib = { slow = "$slice_views/qm_slice_ss.lib", typical = "$slice_views/qm_slice_tt.lib", fast = "$slice_views/qm_slice_ff.lib" }
report = "build/backend/signoff/report.json"

# LAYOUT
[files]
synth = "build/qm_top/1_synth.v"
def = "build/qm_top/13_final.def"
gds = "build/qm_top/13_final.gds"

# POWER
# The top is fed at its bump sites alone. Each rail has a bump every 100 um
# in both directions, and the two rails are staggered by 50 um in both. Each
# site is one point on the nearest M9 strap of its rail.
[power]
mode = "func"
sources.VDD = [["M9", 108.08, 83.135], ["M9", 108.08, 183.135], ["M9", 204.08, 83.135], ["M9", 204.08, 183.135], ["M9", 306.08, 83.135], ["M9", 306.08, 183.135], ["M9", 408.08, 83.135], ["M9", 408.08, 183.135]]
sources.VSS = [["M9", 57.08, 33.135], ["M9", 57.08, 133.135], ["M9", 153.08, 33.135], ["M9", 153.08, 133.135], ["M9", 255.08, 33.135], ["M9", 255.08, 133.135], ["M9", 357.08, 33.135], ["M9", 357.08, 133.135]]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"
