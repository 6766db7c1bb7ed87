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

# The patch's nets on the routed wires, against their figures ahead of the
# router.
set worst_slack 1e9
set worst_slew 0
set list [open $build/estimate/touched.txt]
while {[gets $list name] >= 0} {
  if {$name eq "" || [get_nets -quiet $name] eq ""} {
    continue
  }
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF"} {
      set worst_slack [expr {min($worst_slack, $slack)}]
    }
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
}
close $list
set routed [open $build/reports/patch_nets.txt w]
puts $routed [format "routed: worst setup slack %.1f ps and worst slew %.1f ps on the patch's nets" $worst_slack $worst_slew]
close $routed

