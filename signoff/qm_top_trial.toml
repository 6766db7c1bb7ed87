include = ["signoff/qm_top.limits.toml", "signoff/qm_top.common.toml", "signoff/qm_top.layout.toml"]
name = "qm_top-trial"
design = "build/eco/trial/design.json"

# TRIAL BUILD
# The trial's copy of the RTL, its reference netlist and its metal change of
# the release's top (make eco-trial-qm_top). The slices and the top's copies
# of the macro abstracts are the release's.
[vars]
slice_views = "build/qm_slice/views"
slice_layout = "build/qm_slice"
slice_report = "build/signoff/qm_slice/report.json"
top_layout = "build/qm_top"

[files]
synth = "build/eco/trial/qm_top/1_synth.v"
def = "build/eco/trial/qm_top/13_final.def"
gds = "build/eco/trial/qm_top/13_final.gds"

# FROZEN
# Everything but the wiring of the patch's nets is the release's. The layers
# listed are held wire by wire. M1 to M3 with V1 and V2 may change, as
# "Metal-only ECOs" allows.
[frozen]
start = "build/qm_top/13_final.def"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "a metal-only ECO: the patch reconnects tie cells and spares and reroutes their nets on M2 and M3"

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

# The two revision bits' nets.
[[goal]]
figure = "nets_rerouted"
max = 2

# The trial's own bench, which fails on the release.
# [[extra_bench]]
# top = "qm_trial_tb"
# files = ["eco/trial/qm_trial_tb.sv"]
# plusargs = ["+test=trial"]
