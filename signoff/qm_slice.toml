include = ["signoff/qm_slice.limits.toml", "signoff/qm_slice.common.toml", "signoff/qm_slice.layout.toml"]
design = "designs/qm_slice.json"

# RELEASE BUILD
# An ECO's configuration includes the same files and names its own build
# here.
[files]
synth = "build/qm_slice/1_synth.v"
def = "build/qm_slice/13_final.def"
gds = "build/qm_slice/13_final.gds"

# ID, STATUS bit 9, the early end of a data bank's failing BIST and the
# scheduler's round robin across outputs. The slice's bench is the top's, so
# it brings the top's RTL and the register file models, which the slice's own
# files lack.
[[extra_bench]]
top = "qm_directed_tb"
files = [
  "rtl/qm_sync.sv",
  "rtl/qm_reset_sync.sv",
  "rtl/qm_reg_cdc.sv",
  "rtl/qm_revision.sv",
  "rtl/qm_regs.sv",
  "rtl/qm_rf_128x64.sv",
  "rtl/qm_rf_64x64.sv",
  "rtl/qm_pointer_bank.sv",
  "rtl/qm_free_list.sv",
  "rtl/qm_queue_table.sv",
  "rtl/qm_scheduler.sv",
  "rtl/qm_repair.sv",
  "rtl/qm_list.sv",
  "rtl/qm_reserve.sv",
  "rtl/qm_write_arb.sv",
  "rtl/qm_ingress_ctrl.sv",
  "rtl/qm_egress_ctrl.sv",
  "rtl/qm_core.sv",
  "rtl/qm_slice_cmd.sv",
  "rtl/qm_top.sv",
  "tb/models/fakeregfile_128x64.sv",
  "tb/models/fakeregfile_64x64.sv",
  "tb/qm_directed_tb.sv",
]
plusargs = ["+test=drop", "+test=banks", "+test=full", "+test=order", "+test=sharing", "+test=recycle", "+test=lastshared"]
