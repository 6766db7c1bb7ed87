# MODES
[[mode]]
name = "func"
sdc = ["constraints/qm_slice/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/qm_slice/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/qm_slice/mbist.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["cmd_*", "rst_n"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 0.56]

[[timing.port]]
name = "rx_data*"
input_ns = [0.0, 0.607]

[[timing.port]]
name = "tx_data*"
output_ns = [0.0, 0.66]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.607]
output_ns = [0.0, 0.607]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.18]
output_ns = [0.0, 4.18]

# POWER
# The top's M7 straps cross every M6 supply pin of the slice at 5.4 um, so
# the slice is fed along its M6 pins as a whole.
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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"
