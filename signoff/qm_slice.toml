include = ["signoff/qm_slice.limits.toml", "signoff/qm_slice.common.toml", "signoff/qm_slice.layout.toml"]
design = "designs/qm_slice.json"

# RELEASE BUILD
# An ECO's configuration includes the same files and names its own build
# here.
[files]
synth = "build/qm_slice/1_synth.v"
def = "build/qm_slice/13_final.def"
gds = "build/qm_slice/13_final.gds"
