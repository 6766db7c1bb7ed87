include = ["signoff/qm_slice.limits.toml", "signoff/qm_slice.common.toml", "signoff/qm_slice.layout.toml"]
name = "qm_slice-rev02"
design = "build/eco/rev02/qm_slice.json"

# REVISION 0x02
# The revision's copy of the RTL, its reference netlist and its metal change
# of the release's slice (make eco-rev02-qm_slice).
[files]
synth = "build/eco/rev02/qm_slice/1_synth.v"
def = "build/eco/rev02/qm_slice/13_final.def"
gds = "build/eco/rev02/qm_slice/13_final.gds"

# FROZEN
# Everything but the wiring of the patch's nets is the release's. The
# revision routes on M2 and M3, so V3 and every layer above are held wire by
# wire; M1 changes only at the landing pads of new vias on pins.
[frozen]
start = "build/qm_slice/13_final.def"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "a metal-only revision: the patch reconnects 24 spare gates near the four bank engines and routes their nets on M2 and M3"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Each engine's fail and running outputs, the D nets of done, active and
# running, six new nets, and the four clusters' tie nets.
[[goal]]
figure = "nets_rerouted"
max = 48

# The revision's own bench, which fails on the release. The slice's bench is
# the top's, so it brings the revision's top RTL and the register file models,
# which the slice's own files lack.
[[extra_bench]]
top = "qm_rev02_tb"
files = [
  "build/eco/rev02/rtl/qm_sync.sv",
  "build/eco/rev02/rtl/qm_reset_sync.sv",
  "build/eco/rev02/rtl/qm_reg_cdc.sv",
  "build/eco/rev02/rtl/qm_revision.sv",
  "build/eco/rev02/rtl/qm_regs.sv",
  "build/eco/rev02/rtl/qm_rf_128x64.sv",
  "build/eco/rev02/rtl/qm_rf_64x64.sv",
  "build/eco/rev02/rtl/qm_pointer_bank.sv",
  "build/eco/rev02/rtl/qm_free_list.sv",
  "build/eco/rev02/rtl/qm_queue_table.sv",
  "build/eco/rev02/rtl/qm_scheduler.sv",
  "build/eco/rev02/rtl/qm_repair.sv",
  "build/eco/rev02/rtl/qm_list.sv",
  "build/eco/rev02/rtl/qm_reserve.sv",
  "build/eco/rev02/rtl/qm_write_arb.sv",
  "build/eco/rev02/rtl/qm_ingress_ctrl.sv",
  "build/eco/rev02/rtl/qm_egress_ctrl.sv",
  "build/eco/rev02/rtl/qm_core.sv",
  "build/eco/rev02/rtl/qm_slice_cmd.sv",
  "build/eco/rev02/rtl/qm_top.sv",
  "tb/models/fakeregfile_128x64.sv",
  "tb/models/fakeregfile_64x64.sv",
  "eco/rev02/qm_rev02_tb.sv",
]
plusargs = ["+test=drop", "+test=banks", "+test=full"]
