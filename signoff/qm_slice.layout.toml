[files]
synth = "build/qm_slice/1_synth.v"
def = "build/qm_slice/13_final.def"
gds = "build/qm_slice/13_final.gds"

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
# The workload of record is a window of the bench run "fullbuffer" with
# "allrows" after it, from 20.7 to 21.99 us. Every row of the buffer is
# then in use and every input has cells waiting, so each row that an output
# frees is written again at once; outputs 0 to 6 drain at one cell in nine
# cycles, about line rate, and output 7 at once. Every cell goes through a
# standing queue, so each enqueue writes and each dequeue reads the pointer
# register files. Of the bench's runs it comes nearest to every port at line
# rate with standing queues, and lies above that case on the buffer banks
# (runs/qm_top_power.rst, workload of record). Both levels take the same
# window, which the project's check of the drop inside the slices requires.
[power]
mode = "func"
workload = "+test=fullbuffer +and=allrows"
from_ns = 20700
to_ns = 21990

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"
