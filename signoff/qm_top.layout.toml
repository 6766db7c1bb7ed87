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
# The slices are timed through the views of the routed slice. The folders
# are given by the configuration that includes this file.
[[macro]]
name = "qm_slice"
# The top was laid out with its own copy of the abstract, which opens a
# window in front of each pin.
lef = "$top_layout/qm_slice.lef"
gds = "$slice_layout/13_final.gds"
lib = { slow = "$slice_views/qm_slice_ss.lib", typical = "$slice_views/qm_slice_tt.lib", fast = "$slice_views/qm_slice_ff.lib" }
report = "$slice_report"

# POWER
# The top is fed at its bump sites alone. Each rail has a bump every 100 um
# in both directions, and the two rails are staggered by 50 um in both. The
# lattice is taken with a VSS site 10 um inside the south-west corner of the
# die, which puts every row and column that fits on the die, and chip
# integration must keep that phase. A bump is taken as a 16 um pad centred
# on its site, which covers two or three M9 straps of its rail, and the pad
# is given as points 2 um apart along each of those straps. One point a bump
# would read the spreading into the strap under a 2 um square as drop,
# which the pad does not have.
# The workload of record is the bench run "sustained" from the time its
# queues stand to the end of its held window, both printed by the run
# (about 1.4 to 21.7 us). Every input sends at line rate and a queue stands
# at every output, so every cell is written to a bank row, both links are
# written at its enqueue and read at its dequeue, and the free lists give and
# take a row for each cell: the banks are accessed in 20.8% of cycles, the
# pointer register files in 41.7% and the free lists in 2.6%, the heaviest
# traffic that can last. It is heavier at the top than the full-buffer window
# of "fullbuffer" with "allrows" that release 1.1 took, and level with it in
# the slice (runs/qm_top_power.rst, workload of record). Both levels take the same window, which the project's
# check of the drop inside the slices requires.
[power]
mode = "func"
workload = "+test=sustained"
from_ns = "sustained_stood_ns"
to_ns = "sustained_end_ns"
# BEGIN BUMP SOURCES
# Written by flow/bump_sources.py (make bump-sources): 10 VDD and 15 VSS bumps at a 100 um pitch, first VSS site at (10, 10) um, 16 um pads.
sources.VDD = [
  ["M9", 54.080, 53.000], ["M9", 54.080, 55.000], ["M9", 54.080, 57.000], ["M9", 54.080, 59.000], ["M9", 54.080, 61.000], ["M9", 54.080, 63.000], ["M9", 54.080, 65.000], ["M9", 54.080, 67.000], ["M9", 60.080, 53.000], ["M9", 60.080, 55.000], ["M9", 60.080, 57.000], ["M9", 60.080, 59.000], ["M9", 60.080, 61.000], ["M9", 60.080, 63.000], ["M9", 60.080, 65.000], ["M9", 60.080, 67.000], ["M9", 66.080, 53.000], ["M9", 66.080, 55.000], ["M9", 66.080, 57.000], ["M9", 66.080, 59.000], ["M9", 66.080, 61.000], ["M9", 66.080, 63.000], ["M9", 66.080, 65.000], ["M9", 66.080, 67.000],
  ["M9", 54.080, 153.000], ["M9", 54.080, 155.000], ["M9", 54.080, 157.000], ["M9", 54.080, 159.000], ["M9", 54.080, 161.000], ["M9", 54.080, 163.000], ["M9", 54.080, 165.000], ["M9", 54.080, 167.000], ["M9", 60.080, 153.000], ["M9", 60.080, 155.000], ["M9", 60.080, 157.000], ["M9", 60.080, 159.000], ["M9", 60.080, 161.000], ["M9", 60.080, 163.000], ["M9", 60.080, 165.000], ["M9", 60.080, 167.000], ["M9", 66.080, 153.000], ["M9", 66.080, 155.000], ["M9", 66.080, 157.000], ["M9", 66.080, 159.000], ["M9", 66.080, 161.000], ["M9", 66.080, 163.000], ["M9", 66.080, 165.000], ["M9", 66.080, 167.000],
  ["M9", 156.080, 53.000], ["M9", 156.080, 55.000], ["M9", 156.080, 57.000], ["M9", 156.080, 59.000], ["M9", 156.080, 61.000], ["M9", 156.080, 63.000], ["M9", 156.080, 65.000], ["M9", 156.080, 67.000], ["M9", 162.080, 53.000], ["M9", 162.080, 55.000], ["M9", 162.080, 57.000], ["M9", 162.080, 59.000], ["M9", 162.080, 61.000], ["M9", 162.080, 63.000], ["M9", 162.080, 65.000], ["M9", 162.080, 67.000],
  ["M9", 156.080, 153.000], ["M9", 156.080, 155.000], ["M9", 156.080, 157.000], ["M9", 156.080, 159.000], ["M9", 156.080, 161.000], ["M9", 156.080, 163.000], ["M9", 156.080, 165.000], ["M9", 156.080, 167.000], ["M9", 162.080, 153.000], ["M9", 162.080, 155.000], ["M9", 162.080, 157.000], ["M9", 162.080, 159.000], ["M9", 162.080, 161.000], ["M9", 162.080, 163.000], ["M9", 162.080, 165.000], ["M9", 162.080, 167.000],
  ["M9", 252.080, 53.000], ["M9", 252.080, 55.000], ["M9", 252.080, 57.000], ["M9", 252.080, 59.000], ["M9", 252.080, 61.000], ["M9", 252.080, 63.000], ["M9", 252.080, 65.000], ["M9", 252.080, 67.000], ["M9", 258.080, 53.000], ["M9", 258.080, 55.000], ["M9", 258.080, 57.000], ["M9", 258.080, 59.000], ["M9", 258.080, 61.000], ["M9", 258.080, 63.000], ["M9", 258.080, 65.000], ["M9", 258.080, 67.000], ["M9", 264.080, 53.000], ["M9", 264.080, 55.000], ["M9", 264.080, 57.000], ["M9", 264.080, 59.000], ["M9", 264.080, 61.000], ["M9", 264.080, 63.000], ["M9", 264.080, 65.000], ["M9", 264.080, 67.000],
  ["M9", 252.080, 153.000], ["M9", 252.080, 155.000], ["M9", 252.080, 157.000], ["M9", 252.080, 159.000], ["M9", 252.080, 161.000], ["M9", 252.080, 163.000], ["M9", 252.080, 165.000], ["M9", 252.080, 167.000], ["M9", 258.080, 153.000], ["M9", 258.080, 155.000], ["M9", 258.080, 157.000], ["M9", 258.080, 159.000], ["M9", 258.080, 161.000], ["M9", 258.080, 163.000], ["M9", 258.080, 165.000], ["M9", 258.080, 167.000], ["M9", 264.080, 153.000], ["M9", 264.080, 155.000], ["M9", 264.080, 157.000], ["M9", 264.080, 159.000], ["M9", 264.080, 161.000], ["M9", 264.080, 163.000], ["M9", 264.080, 165.000], ["M9", 264.080, 167.000],
  ["M9", 354.080, 53.000], ["M9", 354.080, 55.000], ["M9", 354.080, 57.000], ["M9", 354.080, 59.000], ["M9", 354.080, 61.000], ["M9", 354.080, 63.000], ["M9", 354.080, 65.000], ["M9", 354.080, 67.000], ["M9", 360.080, 53.000], ["M9", 360.080, 55.000], ["M9", 360.080, 57.000], ["M9", 360.080, 59.000], ["M9", 360.080, 61.000], ["M9", 360.080, 63.000], ["M9", 360.080, 65.000], ["M9", 360.080, 67.000], ["M9", 366.080, 53.000], ["M9", 366.080, 55.000], ["M9", 366.080, 57.000], ["M9", 366.080, 59.000], ["M9", 366.080, 61.000], ["M9", 366.080, 63.000], ["M9", 366.080, 65.000], ["M9", 366.080, 67.000],
  ["M9", 354.080, 153.000], ["M9", 354.080, 155.000], ["M9", 354.080, 157.000], ["M9", 354.080, 159.000], ["M9", 354.080, 161.000], ["M9", 354.080, 163.000], ["M9", 354.080, 165.000], ["M9", 354.080, 167.000], ["M9", 360.080, 153.000], ["M9", 360.080, 155.000], ["M9", 360.080, 157.000], ["M9", 360.080, 159.000], ["M9", 360.080, 161.000], ["M9", 360.080, 163.000], ["M9", 360.080, 165.000], ["M9", 360.080, 167.000], ["M9", 366.080, 153.000], ["M9", 366.080, 155.000], ["M9", 366.080, 157.000], ["M9", 366.080, 159.000], ["M9", 366.080, 161.000], ["M9", 366.080, 163.000], ["M9", 366.080, 165.000], ["M9", 366.080, 167.000],
  ["M9", 456.080, 53.000], ["M9", 456.080, 55.000], ["M9", 456.080, 57.000], ["M9", 456.080, 59.000], ["M9", 456.080, 61.000], ["M9", 456.080, 63.000], ["M9", 456.080, 65.000], ["M9", 456.080, 67.000], ["M9", 462.080, 53.000], ["M9", 462.080, 55.000], ["M9", 462.080, 57.000], ["M9", 462.080, 59.000], ["M9", 462.080, 61.000], ["M9", 462.080, 63.000], ["M9", 462.080, 65.000], ["M9", 462.080, 67.000],
  ["M9", 456.080, 153.000], ["M9", 456.080, 155.000], ["M9", 456.080, 157.000], ["M9", 456.080, 159.000], ["M9", 456.080, 161.000], ["M9", 456.080, 163.000], ["M9", 456.080, 165.000], ["M9", 456.080, 167.000], ["M9", 462.080, 153.000], ["M9", 462.080, 155.000], ["M9", 462.080, 157.000], ["M9", 462.080, 159.000], ["M9", 462.080, 161.000], ["M9", 462.080, 163.000], ["M9", 462.080, 165.000], ["M9", 462.080, 167.000],
]
sources.VSS = [
  ["M9", 3.080, 3.000], ["M9", 3.080, 5.000], ["M9", 3.080, 7.000], ["M9", 3.080, 9.000], ["M9", 3.080, 11.000], ["M9", 3.080, 13.000], ["M9", 3.080, 15.000], ["M9", 3.080, 17.000], ["M9", 9.080, 3.000], ["M9", 9.080, 5.000], ["M9", 9.080, 7.000], ["M9", 9.080, 9.000], ["M9", 9.080, 11.000], ["M9", 9.080, 13.000], ["M9", 9.080, 15.000], ["M9", 9.080, 17.000], ["M9", 15.080, 3.000], ["M9", 15.080, 5.000], ["M9", 15.080, 7.000], ["M9", 15.080, 9.000], ["M9", 15.080, 11.000], ["M9", 15.080, 13.000], ["M9", 15.080, 15.000], ["M9", 15.080, 17.000],
  ["M9", 3.080, 103.000], ["M9", 3.080, 105.000], ["M9", 3.080, 107.000], ["M9", 3.080, 109.000], ["M9", 3.080, 111.000], ["M9", 3.080, 113.000], ["M9", 3.080, 115.000], ["M9", 3.080, 117.000], ["M9", 9.080, 103.000], ["M9", 9.080, 105.000], ["M9", 9.080, 107.000], ["M9", 9.080, 109.000], ["M9", 9.080, 111.000], ["M9", 9.080, 113.000], ["M9", 9.080, 115.000], ["M9", 9.080, 117.000], ["M9", 15.080, 103.000], ["M9", 15.080, 105.000], ["M9", 15.080, 107.000], ["M9", 15.080, 109.000], ["M9", 15.080, 111.000], ["M9", 15.080, 113.000], ["M9", 15.080, 115.000], ["M9", 15.080, 117.000],
  ["M9", 3.080, 203.000], ["M9", 3.080, 205.000], ["M9", 3.080, 207.000], ["M9", 3.080, 209.000], ["M9", 3.080, 211.000], ["M9", 3.080, 213.000], ["M9", 3.080, 215.000], ["M9", 3.080, 217.000], ["M9", 9.080, 203.000], ["M9", 9.080, 205.000], ["M9", 9.080, 207.000], ["M9", 9.080, 209.000], ["M9", 9.080, 211.000], ["M9", 9.080, 213.000], ["M9", 9.080, 215.000], ["M9", 9.080, 217.000], ["M9", 15.080, 203.000], ["M9", 15.080, 205.000], ["M9", 15.080, 207.000], ["M9", 15.080, 209.000], ["M9", 15.080, 211.000], ["M9", 15.080, 213.000], ["M9", 15.080, 215.000], ["M9", 15.080, 217.000],
  ["M9", 105.080, 3.000], ["M9", 105.080, 5.000], ["M9", 105.080, 7.000], ["M9", 105.080, 9.000], ["M9", 105.080, 11.000], ["M9", 105.080, 13.000], ["M9", 105.080, 15.000], ["M9", 105.080, 17.000], ["M9", 111.080, 3.000], ["M9", 111.080, 5.000], ["M9", 111.080, 7.000], ["M9", 111.080, 9.000], ["M9", 111.080, 11.000], ["M9", 111.080, 13.000], ["M9", 111.080, 15.000], ["M9", 111.080, 17.000], ["M9", 117.080, 3.000], ["M9", 117.080, 5.000], ["M9", 117.080, 7.000], ["M9", 117.080, 9.000], ["M9", 117.080, 11.000], ["M9", 117.080, 13.000], ["M9", 117.080, 15.000], ["M9", 117.080, 17.000],
  ["M9", 105.080, 103.000], ["M9", 105.080, 105.000], ["M9", 105.080, 107.000], ["M9", 105.080, 109.000], ["M9", 105.080, 111.000], ["M9", 105.080, 113.000], ["M9", 105.080, 115.000], ["M9", 105.080, 117.000], ["M9", 111.080, 103.000], ["M9", 111.080, 105.000], ["M9", 111.080, 107.000], ["M9", 111.080, 109.000], ["M9", 111.080, 111.000], ["M9", 111.080, 113.000], ["M9", 111.080, 115.000], ["M9", 111.080, 117.000], ["M9", 117.080, 103.000], ["M9", 117.080, 105.000], ["M9", 117.080, 107.000], ["M9", 117.080, 109.000], ["M9", 117.080, 111.000], ["M9", 117.080, 113.000], ["M9", 117.080, 115.000], ["M9", 117.080, 117.000],
  ["M9", 105.080, 203.000], ["M9", 105.080, 205.000], ["M9", 105.080, 207.000], ["M9", 105.080, 209.000], ["M9", 105.080, 211.000], ["M9", 105.080, 213.000], ["M9", 105.080, 215.000], ["M9", 105.080, 217.000], ["M9", 111.080, 203.000], ["M9", 111.080, 205.000], ["M9", 111.080, 207.000], ["M9", 111.080, 209.000], ["M9", 111.080, 211.000], ["M9", 111.080, 213.000], ["M9", 111.080, 215.000], ["M9", 111.080, 217.000], ["M9", 117.080, 203.000], ["M9", 117.080, 205.000], ["M9", 117.080, 207.000], ["M9", 117.080, 209.000], ["M9", 117.080, 211.000], ["M9", 117.080, 213.000], ["M9", 117.080, 215.000], ["M9", 117.080, 217.000],
  ["M9", 207.080, 3.000], ["M9", 207.080, 5.000], ["M9", 207.080, 7.000], ["M9", 207.080, 9.000], ["M9", 207.080, 11.000], ["M9", 207.080, 13.000], ["M9", 207.080, 15.000], ["M9", 207.080, 17.000], ["M9", 213.080, 3.000], ["M9", 213.080, 5.000], ["M9", 213.080, 7.000], ["M9", 213.080, 9.000], ["M9", 213.080, 11.000], ["M9", 213.080, 13.000], ["M9", 213.080, 15.000], ["M9", 213.080, 17.000],
  ["M9", 207.080, 103.000], ["M9", 207.080, 105.000], ["M9", 207.080, 107.000], ["M9", 207.080, 109.000], ["M9", 207.080, 111.000], ["M9", 207.080, 113.000], ["M9", 207.080, 115.000], ["M9", 207.080, 117.000], ["M9", 213.080, 103.000], ["M9", 213.080, 105.000], ["M9", 213.080, 107.000], ["M9", 213.080, 109.000], ["M9", 213.080, 111.000], ["M9", 213.080, 113.000], ["M9", 213.080, 115.000], ["M9", 213.080, 117.000],
  ["M9", 207.080, 203.000], ["M9", 207.080, 205.000], ["M9", 207.080, 207.000], ["M9", 207.080, 209.000], ["M9", 207.080, 211.000], ["M9", 207.080, 213.000], ["M9", 207.080, 215.000], ["M9", 207.080, 217.000], ["M9", 213.080, 203.000], ["M9", 213.080, 205.000], ["M9", 213.080, 207.000], ["M9", 213.080, 209.000], ["M9", 213.080, 211.000], ["M9", 213.080, 213.000], ["M9", 213.080, 215.000], ["M9", 213.080, 217.000],
  ["M9", 303.080, 3.000], ["M9", 303.080, 5.000], ["M9", 303.080, 7.000], ["M9", 303.080, 9.000], ["M9", 303.080, 11.000], ["M9", 303.080, 13.000], ["M9", 303.080, 15.000], ["M9", 303.080, 17.000], ["M9", 309.080, 3.000], ["M9", 309.080, 5.000], ["M9", 309.080, 7.000], ["M9", 309.080, 9.000], ["M9", 309.080, 11.000], ["M9", 309.080, 13.000], ["M9", 309.080, 15.000], ["M9", 309.080, 17.000], ["M9", 315.080, 3.000], ["M9", 315.080, 5.000], ["M9", 315.080, 7.000], ["M9", 315.080, 9.000], ["M9", 315.080, 11.000], ["M9", 315.080, 13.000], ["M9", 315.080, 15.000], ["M9", 315.080, 17.000],
  ["M9", 303.080, 103.000], ["M9", 303.080, 105.000], ["M9", 303.080, 107.000], ["M9", 303.080, 109.000], ["M9", 303.080, 111.000], ["M9", 303.080, 113.000], ["M9", 303.080, 115.000], ["M9", 303.080, 117.000], ["M9", 309.080, 103.000], ["M9", 309.080, 105.000], ["M9", 309.080, 107.000], ["M9", 309.080, 109.000], ["M9", 309.080, 111.000], ["M9", 309.080, 113.000], ["M9", 309.080, 115.000], ["M9", 309.080, 117.000], ["M9", 315.080, 103.000], ["M9", 315.080, 105.000], ["M9", 315.080, 107.000], ["M9", 315.080, 109.000], ["M9", 315.080, 111.000], ["M9", 315.080, 113.000], ["M9", 315.080, 115.000], ["M9", 315.080, 117.000],
  ["M9", 303.080, 203.000], ["M9", 303.080, 205.000], ["M9", 303.080, 207.000], ["M9", 303.080, 209.000], ["M9", 303.080, 211.000], ["M9", 303.080, 213.000], ["M9", 303.080, 215.000], ["M9", 303.080, 217.000], ["M9", 309.080, 203.000], ["M9", 309.080, 205.000], ["M9", 309.080, 207.000], ["M9", 309.080, 209.000], ["M9", 309.080, 211.000], ["M9", 309.080, 213.000], ["M9", 309.080, 215.000], ["M9", 309.080, 217.000], ["M9", 315.080, 203.000], ["M9", 315.080, 205.000], ["M9", 315.080, 207.000], ["M9", 315.080, 209.000], ["M9", 315.080, 211.000], ["M9", 315.080, 213.000], ["M9", 315.080, 215.000], ["M9", 315.080, 217.000],
  ["M9", 405.080, 3.000], ["M9", 405.080, 5.000], ["M9", 405.080, 7.000], ["M9", 405.080, 9.000], ["M9", 405.080, 11.000], ["M9", 405.080, 13.000], ["M9", 405.080, 15.000], ["M9", 405.080, 17.000], ["M9", 411.080, 3.000], ["M9", 411.080, 5.000], ["M9", 411.080, 7.000], ["M9", 411.080, 9.000], ["M9", 411.080, 11.000], ["M9", 411.080, 13.000], ["M9", 411.080, 15.000], ["M9", 411.080, 17.000], ["M9", 417.080, 3.000], ["M9", 417.080, 5.000], ["M9", 417.080, 7.000], ["M9", 417.080, 9.000], ["M9", 417.080, 11.000], ["M9", 417.080, 13.000], ["M9", 417.080, 15.000], ["M9", 417.080, 17.000],
  ["M9", 405.080, 103.000], ["M9", 405.080, 105.000], ["M9", 405.080, 107.000], ["M9", 405.080, 109.000], ["M9", 405.080, 111.000], ["M9", 405.080, 113.000], ["M9", 405.080, 115.000], ["M9", 405.080, 117.000], ["M9", 411.080, 103.000], ["M9", 411.080, 105.000], ["M9", 411.080, 107.000], ["M9", 411.080, 109.000], ["M9", 411.080, 111.000], ["M9", 411.080, 113.000], ["M9", 411.080, 115.000], ["M9", 411.080, 117.000], ["M9", 417.080, 103.000], ["M9", 417.080, 105.000], ["M9", 417.080, 107.000], ["M9", 417.080, 109.000], ["M9", 417.080, 111.000], ["M9", 417.080, 113.000], ["M9", 417.080, 115.000], ["M9", 417.080, 117.000],
  ["M9", 405.080, 203.000], ["M9", 405.080, 205.000], ["M9", 405.080, 207.000], ["M9", 405.080, 209.000], ["M9", 405.080, 211.000], ["M9", 405.080, 213.000], ["M9", 405.080, 215.000], ["M9", 405.080, 217.000], ["M9", 411.080, 203.000], ["M9", 411.080, 205.000], ["M9", 411.080, 207.000], ["M9", 411.080, 209.000], ["M9", 411.080, 211.000], ["M9", 411.080, 213.000], ["M9", 411.080, 215.000], ["M9", 411.080, 217.000], ["M9", 417.080, 203.000], ["M9", 417.080, 205.000], ["M9", 417.080, 207.000], ["M9", 417.080, 209.000], ["M9", 417.080, 211.000], ["M9", 417.080, 213.000], ["M9", 417.080, 215.000], ["M9", 417.080, 217.000],
]
# END BUMP SOURCES

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"
