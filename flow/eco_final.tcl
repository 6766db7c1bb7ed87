source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl

# The release's level folder is only read. The database, netlist, extracted
# wires and reports go to the ECO's folder.
set build $::env(OUT)

read_corner_libraries {SS FF}
read_lef $tech_lef
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_def $build/13_final.def
source $platform_dir/setRC.tcl

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 13_final
write_verilog $build/13_final.v

# REPORTS
extract_wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/report_timing.tcl
report_clock_skew
