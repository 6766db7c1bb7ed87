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
# in both directions, and the two rails are staggered by 50 um in both. A
# bump is taken as a 16 um pad centred on its site, which covers three M9
# straps of its rail, and the pad is given as 2 um squares along each of
# those straps over the pad's length (8 on each strap, 24 a bump). One
# point a bump would read the spreading into the strap under a 2 um square
# as drop, which the pad does not have.
[power]
mode = "func"
sources.VDD = [
  ["M9", 102.080, 76.135], ["M9", 102.080, 78.135], ["M9", 102.080, 80.135], ["M9", 102.080, 82.135], ["M9", 102.080, 84.135], ["M9", 102.080, 86.135], ["M9", 102.080, 88.135], ["M9", 102.080, 90.135], ["M9", 108.080, 76.135], ["M9", 108.080, 78.135], ["M9", 108.080, 80.135], ["M9", 108.080, 82.135], ["M9", 108.080, 84.135], ["M9", 108.080, 86.135], ["M9", 108.080, 88.135], ["M9", 108.080, 90.135], ["M9", 114.080, 76.135], ["M9", 114.080, 78.135], ["M9", 114.080, 80.135], ["M9", 114.080, 82.135], ["M9", 114.080, 84.135], ["M9", 114.080, 86.135], ["M9", 114.080, 88.135], ["M9", 114.080, 90.135],
  ["M9", 102.080, 176.135], ["M9", 102.080, 178.135], ["M9", 102.080, 180.135], ["M9", 102.080, 182.135], ["M9", 102.080, 184.135], ["M9", 102.080, 186.135], ["M9", 102.080, 188.135], ["M9", 102.080, 190.135], ["M9", 108.080, 176.135], ["M9", 108.080, 178.135], ["M9", 108.080, 180.135], ["M9", 108.080, 182.135], ["M9", 108.080, 184.135], ["M9", 108.080, 186.135], ["M9", 108.080, 188.135], ["M9", 108.080, 190.135], ["M9", 114.080, 176.135], ["M9", 114.080, 178.135], ["M9", 114.080, 180.135], ["M9", 114.080, 182.135], ["M9", 114.080, 184.135], ["M9", 114.080, 186.135], ["M9", 114.080, 188.135], ["M9", 114.080, 190.135],
  ["M9", 198.080, 76.135], ["M9", 198.080, 78.135], ["M9", 198.080, 80.135], ["M9", 198.080, 82.135], ["M9", 198.080, 84.135], ["M9", 198.080, 86.135], ["M9", 198.080, 88.135], ["M9", 198.080, 90.135], ["M9", 204.080, 76.135], ["M9", 204.080, 78.135], ["M9", 204.080, 80.135], ["M9", 204.080, 82.135], ["M9", 204.080, 84.135], ["M9", 204.080, 86.135], ["M9", 204.080, 88.135], ["M9", 204.080, 90.135], ["M9", 210.080, 76.135], ["M9", 210.080, 78.135], ["M9", 210.080, 80.135], ["M9", 210.080, 82.135], ["M9", 210.080, 84.135], ["M9", 210.080, 86.135], ["M9", 210.080, 88.135], ["M9", 210.080, 90.135],
  ["M9", 198.080, 176.135], ["M9", 198.080, 178.135], ["M9", 198.080, 180.135], ["M9", 198.080, 182.135], ["M9", 198.080, 184.135], ["M9", 198.080, 186.135], ["M9", 198.080, 188.135], ["M9", 198.080, 190.135], ["M9", 204.080, 176.135], ["M9", 204.080, 178.135], ["M9", 204.080, 180.135], ["M9", 204.080, 182.135], ["M9", 204.080, 184.135], ["M9", 204.080, 186.135], ["M9", 204.080, 188.135], ["M9", 204.080, 190.135], ["M9", 210.080, 176.135], ["M9", 210.080, 178.135], ["M9", 210.080, 180.135], ["M9", 210.080, 182.135], ["M9", 210.080, 184.135], ["M9", 210.080, 186.135], ["M9", 210.080, 188.135], ["M9", 210.080, 190.135],
  ["M9", 300.080, 76.135], ["M9", 300.080, 78.135], ["M9", 300.080, 80.135], ["M9", 300.080, 82.135], ["M9", 300.080, 84.135], ["M9", 300.080, 86.135], ["M9", 300.080, 88.135], ["M9", 300.080, 90.135], ["M9", 306.080, 76.135], ["M9", 306.080, 78.135], ["M9", 306.080, 80.135], ["M9", 306.080, 82.135], ["M9", 306.080, 84.135], ["M9", 306.080, 86.135], ["M9", 306.080, 88.135], ["M9", 306.080, 90.135], ["M9", 312.080, 76.135], ["M9", 312.080, 78.135], ["M9", 312.080, 80.135], ["M9", 312.080, 82.135], ["M9", 312.080, 84.135], ["M9", 312.080, 86.135], ["M9", 312.080, 88.135], ["M9", 312.080, 90.135],
  ["M9", 300.080, 176.135], ["M9", 300.080, 178.135], ["M9", 300.080, 180.135], ["M9", 300.080, 182.135], ["M9", 300.080, 184.135], ["M9", 300.080, 186.135], ["M9", 300.080, 188.135], ["M9", 300.080, 190.135], ["M9", 306.080, 176.135], ["M9", 306.080, 178.135], ["M9", 306.080, 180.135], ["M9", 306.080, 182.135], ["M9", 306.080, 184.135], ["M9", 306.080, 186.135], ["M9", 306.080, 188.135], ["M9", 306.080, 190.135], ["M9", 312.080, 176.135], ["M9", 312.080, 178.135], ["M9", 312.080, 180.135], ["M9", 312.080, 182.135], ["M9", 312.080, 184.135], ["M9", 312.080, 186.135], ["M9", 312.080, 188.135], ["M9", 312.080, 190.135],
  ["M9", 402.080, 76.135], ["M9", 402.080, 78.135], ["M9", 402.080, 80.135], ["M9", 402.080, 82.135], ["M9", 402.080, 84.135], ["M9", 402.080, 86.135], ["M9", 402.080, 88.135], ["M9", 402.080, 90.135], ["M9", 408.080, 76.135], ["M9", 408.080, 78.135], ["M9", 408.080, 80.135], ["M9", 408.080, 82.135], ["M9", 408.080, 84.135], ["M9", 408.080, 86.135], ["M9", 408.080, 88.135], ["M9", 408.080, 90.135], ["M9", 414.080, 76.135], ["M9", 414.080, 78.135], ["M9", 414.080, 80.135], ["M9", 414.080, 82.135], ["M9", 414.080, 84.135], ["M9", 414.080, 86.135], ["M9", 414.080, 88.135], ["M9", 414.080, 90.135],
  ["M9", 402.080, 176.135], ["M9", 402.080, 178.135], ["M9", 402.080, 180.135], ["M9", 402.080, 182.135], ["M9", 402.080, 184.135], ["M9", 402.080, 186.135], ["M9", 402.080, 188.135], ["M9", 402.080, 190.135], ["M9", 408.080, 176.135], ["M9", 408.080, 178.135], ["M9", 408.080, 180.135], ["M9", 408.080, 182.135], ["M9", 408.080, 184.135], ["M9", 408.080, 186.135], ["M9", 408.080, 188.135], ["M9", 408.080, 190.135], ["M9", 414.080, 176.135], ["M9", 414.080, 178.135], ["M9", 414.080, 180.135], ["M9", 414.080, 182.135], ["M9", 414.080, 184.135], ["M9", 414.080, 186.135], ["M9", 414.080, 188.135], ["M9", 414.080, 190.135],
]
sources.VSS = [
  ["M9", 51.080, 26.135], ["M9", 51.080, 28.135], ["M9", 51.080, 30.135], ["M9", 51.080, 32.135], ["M9", 51.080, 34.135], ["M9", 51.080, 36.135], ["M9", 51.080, 38.135], ["M9", 51.080, 40.135], ["M9", 57.080, 26.135], ["M9", 57.080, 28.135], ["M9", 57.080, 30.135], ["M9", 57.080, 32.135], ["M9", 57.080, 34.135], ["M9", 57.080, 36.135], ["M9", 57.080, 38.135], ["M9", 57.080, 40.135], ["M9", 63.080, 26.135], ["M9", 63.080, 28.135], ["M9", 63.080, 30.135], ["M9", 63.080, 32.135], ["M9", 63.080, 34.135], ["M9", 63.080, 36.135], ["M9", 63.080, 38.135], ["M9", 63.080, 40.135],
  ["M9", 51.080, 126.135], ["M9", 51.080, 128.135], ["M9", 51.080, 130.135], ["M9", 51.080, 132.135], ["M9", 51.080, 134.135], ["M9", 51.080, 136.135], ["M9", 51.080, 138.135], ["M9", 51.080, 140.135], ["M9", 57.080, 126.135], ["M9", 57.080, 128.135], ["M9", 57.080, 130.135], ["M9", 57.080, 132.135], ["M9", 57.080, 134.135], ["M9", 57.080, 136.135], ["M9", 57.080, 138.135], ["M9", 57.080, 140.135], ["M9", 63.080, 126.135], ["M9", 63.080, 128.135], ["M9", 63.080, 130.135], ["M9", 63.080, 132.135], ["M9", 63.080, 134.135], ["M9", 63.080, 136.135], ["M9", 63.080, 138.135], ["M9", 63.080, 140.135],
  ["M9", 147.080, 26.135], ["M9", 147.080, 28.135], ["M9", 147.080, 30.135], ["M9", 147.080, 32.135], ["M9", 147.080, 34.135], ["M9", 147.080, 36.135], ["M9", 147.080, 38.135], ["M9", 147.080, 40.135], ["M9", 153.080, 26.135], ["M9", 153.080, 28.135], ["M9", 153.080, 30.135], ["M9", 153.080, 32.135], ["M9", 153.080, 34.135], ["M9", 153.080, 36.135], ["M9", 153.080, 38.135], ["M9", 153.080, 40.135], ["M9", 159.080, 26.135], ["M9", 159.080, 28.135], ["M9", 159.080, 30.135], ["M9", 159.080, 32.135], ["M9", 159.080, 34.135], ["M9", 159.080, 36.135], ["M9", 159.080, 38.135], ["M9", 159.080, 40.135],
  ["M9", 147.080, 126.135], ["M9", 147.080, 128.135], ["M9", 147.080, 130.135], ["M9", 147.080, 132.135], ["M9", 147.080, 134.135], ["M9", 147.080, 136.135], ["M9", 147.080, 138.135], ["M9", 147.080, 140.135], ["M9", 153.080, 126.135], ["M9", 153.080, 128.135], ["M9", 153.080, 130.135], ["M9", 153.080, 132.135], ["M9", 153.080, 134.135], ["M9", 153.080, 136.135], ["M9", 153.080, 138.135], ["M9", 153.080, 140.135], ["M9", 159.080, 126.135], ["M9", 159.080, 128.135], ["M9", 159.080, 130.135], ["M9", 159.080, 132.135], ["M9", 159.080, 134.135], ["M9", 159.080, 136.135], ["M9", 159.080, 138.135], ["M9", 159.080, 140.135],
  ["M9", 249.080, 26.135], ["M9", 249.080, 28.135], ["M9", 249.080, 30.135], ["M9", 249.080, 32.135], ["M9", 249.080, 34.135], ["M9", 249.080, 36.135], ["M9", 249.080, 38.135], ["M9", 249.080, 40.135], ["M9", 255.080, 26.135], ["M9", 255.080, 28.135], ["M9", 255.080, 30.135], ["M9", 255.080, 32.135], ["M9", 255.080, 34.135], ["M9", 255.080, 36.135], ["M9", 255.080, 38.135], ["M9", 255.080, 40.135], ["M9", 261.080, 26.135], ["M9", 261.080, 28.135], ["M9", 261.080, 30.135], ["M9", 261.080, 32.135], ["M9", 261.080, 34.135], ["M9", 261.080, 36.135], ["M9", 261.080, 38.135], ["M9", 261.080, 40.135],
  ["M9", 249.080, 126.135], ["M9", 249.080, 128.135], ["M9", 249.080, 130.135], ["M9", 249.080, 132.135], ["M9", 249.080, 134.135], ["M9", 249.080, 136.135], ["M9", 249.080, 138.135], ["M9", 249.080, 140.135], ["M9", 255.080, 126.135], ["M9", 255.080, 128.135], ["M9", 255.080, 130.135], ["M9", 255.080, 132.135], ["M9", 255.080, 134.135], ["M9", 255.080, 136.135], ["M9", 255.080, 138.135], ["M9", 255.080, 140.135], ["M9", 261.080, 126.135], ["M9", 261.080, 128.135], ["M9", 261.080, 130.135], ["M9", 261.080, 132.135], ["M9", 261.080, 134.135], ["M9", 261.080, 136.135], ["M9", 261.080, 138.135], ["M9", 261.080, 140.135],
  ["M9", 351.080, 26.135], ["M9", 351.080, 28.135], ["M9", 351.080, 30.135], ["M9", 351.080, 32.135], ["M9", 351.080, 34.135], ["M9", 351.080, 36.135], ["M9", 351.080, 38.135], ["M9", 351.080, 40.135], ["M9", 357.080, 26.135], ["M9", 357.080, 28.135], ["M9", 357.080, 30.135], ["M9", 357.080, 32.135], ["M9", 357.080, 34.135], ["M9", 357.080, 36.135], ["M9", 357.080, 38.135], ["M9", 357.080, 40.135], ["M9", 363.080, 26.135], ["M9", 363.080, 28.135], ["M9", 363.080, 30.135], ["M9", 363.080, 32.135], ["M9", 363.080, 34.135], ["M9", 363.080, 36.135], ["M9", 363.080, 38.135], ["M9", 363.080, 40.135],
  ["M9", 351.080, 126.135], ["M9", 351.080, 128.135], ["M9", 351.080, 130.135], ["M9", 351.080, 132.135], ["M9", 351.080, 134.135], ["M9", 351.080, 136.135], ["M9", 351.080, 138.135], ["M9", 351.080, 140.135], ["M9", 357.080, 126.135], ["M9", 357.080, 128.135], ["M9", 357.080, 130.135], ["M9", 357.080, 132.135], ["M9", 357.080, 134.135], ["M9", 357.080, 136.135], ["M9", 357.080, 138.135], ["M9", 357.080, 140.135], ["M9", 363.080, 126.135], ["M9", 363.080, 128.135], ["M9", 363.080, 130.135], ["M9", 363.080, 132.135], ["M9", 363.080, 134.135], ["M9", 363.080, 136.135], ["M9", 363.080, 138.135], ["M9", 363.080, 140.135],
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"
