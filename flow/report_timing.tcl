set reports $build/reports
file mkdir $reports

report_design_area
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/hold.rpt

# Paths into and out of the memories, which keep their own margin.
set memories {}
foreach master $report_macros {
  lappend memories {*}[get_cells -hierarchical -quiet -filter "ref_name == $master"]
}
if {[llength $memories] > 0} {
  set memory_inputs [get_pins -of_objects $memories -filter "direction == input"]
  report_checks -path_delay max -to $memory_inputs -group_path_count 10 > $reports/memory_inputs.rpt
  report_checks -path_delay max -from $memories -group_path_count 10 > $reports/memory_outputs.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
