source $::env(FLOW_DIR)/load.tcl
load_stage $build/4_power.odb

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock -layer M5

global_placement -timing_driven -density $place_density
source $::env(FLOW_DIR)/spare_cells.tcl
global_connect

save_stage 5_gpl
