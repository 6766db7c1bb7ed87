source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
load_corner_stage $build/9_cts.odb

# SPARE FLOPS
# The spare flops are held from here on, like the other spare cells since
# placement. Held before the clock tree, they stop the tree builder.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
file mkdir $build/reports

global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_wns
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

# ANTENNAS
# The technology has no antenna rules and the library no diode, so this
# check is expected to come out empty.
check_antennas

global_connect
check_placement -verbose
save_stage 10_grt

# REPORTS
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report_timing.tcl
report_clock_skew
