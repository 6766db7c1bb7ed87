source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl

# The patched database before routing, at the slow corner. The patch's nets
# are timed on wires estimated from placement, and every other net on the
# release's extracted wires, which the filtered SPEF holds.
set out $::env(OUT)
read_corner_libraries {SS}
read_lef $tech_lef
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_def $out/patched.def
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

estimate_parasitics -placement
read_spef $out/held.spef

# NETS OF THE PATCH
set touched {}
set list [open $out/touched.txt]
while {[gets $list name] >= 0} {
  if {$name ne "" && [get_nets -quiet $name] ne ""} {
    lappend touched $name
  }
}
close $list
if {[llength $touched] == 0} {
  error "eco: no net of the patch in the patched design"
}

set report [open $out/estimate.txt w]
set worst_slack 1e9
set worst_slew 0
foreach name $touched {
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set slack [get_property $pin slack_max]
    set slew [get_property $pin slew_max]
    if {$slack ne "INF"} {
      set worst_slack [expr {min($worst_slack, $slack)}]
    }
    set worst_slew [expr {max($worst_slew, $slew)}]
    puts $report [format "pin %s net %s slack %s slew %.1f" [get_full_name $pin] $name $slack $slew]
  }
}

# VERDICT
# Any slew over its limit anywhere fails, since the release had none.
report_checks -path_delay max -through [get_nets $touched] -group_path_count 20 -format full -fields {slew cap fanout} > $out/estimate_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $out/estimate_limits.rpt
set limits [open $out/estimate_limits.rpt]
set violations [string trim [read $limits]]
close $limits

puts $report [format "worst setup slack %.1f ps and worst slew %.1f ps on the patch's %d nets" $worst_slack $worst_slew [llength $touched]]
if {$worst_slack < 0 || $violations ne ""} {
  puts $report "FAIL: the change misses setup or a slew or capacitance limit on estimated wires"
} else {
  puts $report "PASS: the change meets setup, slew and capacitance on estimated wires"
}
close $report
