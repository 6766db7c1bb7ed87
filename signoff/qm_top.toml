include = ["signoff/qm_top.limits.toml", "signoff/qm_top.common.toml", "signoff/qm_top.layout.toml"]
design = "design.json"

# RELEASE BUILD
# An ECO's configuration includes the same files and names its own build
# here. top_layout holds the top's copies of the macro abstracts.
[vars]
slice_views = "build/qm_slice/views"
slice_layout = "build/qm_slice"
slice_report = "build/signoff/qm_slice/report.json"
top_layout = "build/qm_top"

[files]
synth = "$top_layout/1_synth.v"
def = "$top_layout/13_final.def"
gds = "$top_layout/13_final.gds"

# ID, STATUS bit 9, the early end of a data bank's failing BIST and the
# scheduler's round robin across outputs
[[extra_bench]]
top = "qm_directed_tb"
files = ["tb/qm_directed_tb.sv"]
plusargs = ["+test=drop", "+test=banks", "+test=full", "+test=order", "+test=sharing", "+test=recycle", "+test=lastshared"]
