source $::env(FLOW_DIR)/load.tcl
load_stage $build/6_stitch.odb

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPAIR
# Slew, load and fan-out first, which also gives scan_en its buffer tree.
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 7_place
write_def $build/7_place.def
write_verilog $build/7_place.v

# REPORTS
estimate_parasitics -placement
source $::env(FLOW_DIR)/report_timing.tcl
