include = ["signoff/qm_top.limits.toml", "signoff/qm_top.common.toml", "signoff/qm_top.layout.toml"]
name = "qm_top-rev02"
design = "build/eco/rev02/design.json"

# REVISION 0x02
# The revision's copy of the RTL, its reference netlist and its metal change
# of the release's top (make eco-rev02-qm_top). The slices are the
# revision's, with their own views, GDS and sign-off report. The top's copies
# of the macro abstracts are the release's.
[vars]
slice_views = "build/eco/rev02/qm_slice/views"
slice_layout = "build/eco/rev02/qm_slice"
slice_report = "build/signoff/qm_slice-rev02/report.json"
top_layout = "build/qm_top"

[files]
synth = "build/eco/rev02/qm_top/1_synth.v"
def = "build/eco/rev02/qm_top/13_final.def"
gds = "build/eco/rev02/qm_top/13_final.gds"

# FROZEN
# Everything but the wiring of the patch's nets is the release's. The
# revision routes on M2 and M3 at both levels, so V3 and every layer above
# are held wire by wire.
[frozen]
start = "build/qm_top/13_final.def"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
except = ["spare_c32_sdfh_0"]
reason = "a metal-only revision: the patch reconnects tie cells and spares and routes their nets on M2 and M3; the spare flip-flop that becomes drop_seen joins a leaf of drop_clk as a new sink and the scan chain of its neighbors"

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

# The two revision bits' nets, for the flag its D net, the leaf of drop_clk,
# the STATUS read net and bit 9's D net, the chain net and scan enable of the
# splice, three new nets and the cluster tie.
[[goal]]
figure = "nets_rerouted"
max = 12

# The revision's own bench, which fails on the release.
[[extra_bench]]
top = "qm_rev02_tb"
files = ["eco/rev02/qm_rev02_tb.sv"]
plusargs = ["+test=drop", "+test=banks", "+test=full"]
