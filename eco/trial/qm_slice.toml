include = ["signoff/qm_slice.limits.toml", "signoff/qm_slice.common.toml", "signoff/qm_slice.layout.toml"]
name = "qm_slice-trial"
design = "build/eco/trial/qm_slice.json"

# TRIAL BUILD
# The trial's copy of the RTL, its reference netlist and its metal change of
# the release's slice (make eco-trial-qm_slice).
[files]
synth = "build/eco/trial/qm_slice/1_synth.v"
def = "build/eco/trial/qm_slice/13_final.def"
gds = "build/eco/trial/qm_slice/13_final.gds"

# FROZEN
# Everything but the wiring of the patch's nets is the release's. The layers
# listed are held wire by wire. Several D nets of the bank engines that the
# stop forces have release wire on M4, so the trial routes on M2 to M4 and
# V3 and M4 may change as well.
[frozen]
start = "build/qm_slice/13_final.def"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
except = ["spare_c03_sdfh_0", "spare_c05_sdfh_0", "spare_c18_sdfh_0", "spare_c21_sdfh_0"]
reason = "a metal-only ECO: the patch reconnects spares and reroutes their nets on M2 to M4; the four spare flip-flops that become the engines' stop registers join clock leaves as new sinks"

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

# The engines' D nets, fail and running outputs, the new nets, four clock
# leaves and ten cluster tie nets.
[[goal]]
figure = "nets_rerouted"
max = 112

# The trial's own bench, which fails on the release. It swaps the slice
# instance dut.u_slice0 as the slice's bench does.
# The slice's bench is the top's, so the trial bench brings the trial's top
# RTL and the register file models, which the slice's own files lack.
[[extra_bench]]
top = "qm_trial_tb"
files = [
  "build/eco/trial/rtl/qm_sync.sv",
  "build/eco/trial/rtl/qm_reset_sync.sv",
  "build/eco/trial/rtl/qm_reg_cdc.sv",
  "build/eco/trial/rtl/qm_revision.sv",
  "build/eco/trial/rtl/qm_regs.sv",
  "build/eco/trial/rtl/qm_rf_128x64.sv",
  "build/eco/trial/rtl/qm_rf_64x64.sv",
  "build/eco/trial/rtl/qm_pointer_bank.sv",
  "build/eco/trial/rtl/qm_free_list.sv",
  "build/eco/trial/rtl/qm_queue_table.sv",
  "build/eco/trial/rtl/qm_scheduler.sv",
  "build/eco/trial/rtl/qm_repair.sv",
  "build/eco/trial/rtl/qm_list.sv",
  "build/eco/trial/rtl/qm_reserve.sv",
  "build/eco/trial/rtl/qm_write_arb.sv",
  "build/eco/trial/rtl/qm_ingress_ctrl.sv",
  "build/eco/trial/rtl/qm_egress_ctrl.sv",
  "build/eco/trial/rtl/qm_core.sv",
  "build/eco/trial/rtl/qm_slice_cmd.sv",
  "build/eco/trial/rtl/qm_top.sv",
  "tb/models/fakeregfile_128x64.sv",
  "tb/models/fakeregfile_64x64.sv",
  "eco/trial/qm_trial_tb.sv",
]
plusargs = ["+test=trial"]
