include = ["signoff/qm_top.limits.toml", "signoff/qm_top.common.toml", "signoff/qm_top.layout.toml"]
name = "qm_top-trial"
design = "build/eco/trial/design.json"

# TRIAL BUILD
# The trial's copy of the RTL, its reference netlist and its metal change of
# the release's top (make eco-trial-qm_top). The slices are the trial's, with
# their own views, GDS and sign-off report. The top's copies of the macro
# abstracts are the release's.
[vars]
slice_views = "build/eco/trial/qm_slice/views"
slice_layout = "build/eco/trial/qm_slice"
slice_report = "build/signoff/qm_slice-trial/report.json"
top_layout = "build/qm_top"

[files]
synth = "build/eco/trial/qm_top/1_synth.v"
def = "build/eco/trial/qm_top/13_final.def"
gds = "build/eco/trial/qm_top/13_final.gds"

# FROZEN
# Everything but the wiring of the patch's nets is the release's. The layers
# listed are held wire by wire. The slices' change reaches M4 and V3, and the
# D net of the new flag has release wire on M5, so the trial routes on M2 to
# M5 and V3, M4, V4 and M5 may change as well.
[frozen]
start = "build/qm_top/13_final.def"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
except = ["spare_c32_sdfh_0"]
reason = "a metal-only ECO: the patch reconnects tie cells and spares and reroutes their nets on M2 to M5; the spare flip-flop that becomes drop_seen joins a leaf of drop_clk as a new sink"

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

# The two revision bits' nets, and for the flag its D net, the leaf of
# drop_clk, bit 9's read product and the STATUS read net, three new nets
# and the cluster tie.
[[goal]]
figure = "nets_rerouted"
max = 10

# The trial's own bench, which fails on the release.
[[extra_bench]]
top = "qm_trial_tb"
files = ["eco/trial/qm_trial_tb.sv"]
plusargs = ["+test=trial"]
