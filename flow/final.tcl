source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
read_corner_libraries {SS FF}
read_db $build/12_eco.odb
source $platform_dir/setRC.tcl

global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 13_final
write_def $build/13_final.def
write_verilog $build/13_final.v

# REPORTS
# Timing on extracted wires, setup at the slow corner and hold at the fast.
extract_wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/report_timing.tcl
report_clock_skew
foreach corner {ss ff} {
  puts "final: mean register arrival at $corner [format %.1f [mean_clock_arrival clk $corner]] ps"
}
