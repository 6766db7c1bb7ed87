source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl

# The mode's constraints are read on extracted wires, as in the final stage,
# so that the port delays take their reference pin as there. The written file
# holds the resolved objects and numbers only.
load_corner_stage $::env(DB) extract
write_sdc -digits 4 $::env(OUT)
