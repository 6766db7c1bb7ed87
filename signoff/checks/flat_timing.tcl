source $::env(FLOW_DIR)/platform.tcl

set corner $::env(CORNER)
set out $::env(OUT)
set slices $::env(SLICES)
file mkdir [file dirname $out]

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier qm_top

# PARASITICS
# The slice's extraction is read once for each placement, under its instance path.
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}
set top_parasitics [expr {$::env(TOP_SPEF) ne ""}]
if {$top_parasitics} {
  read_spef $::env(TOP_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

file delete $out.boundary.rpt
set report [open $out w]
fconfigure $report -buffering line
proc figure {name value} {
  puts $::report "$name $value"
}
proc ps {value} {
  format %.1f $value
}
proc reported {command} {
  with_output_to_variable text $command
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} {
    error "no figure in '$text' of $command"
  }
  return $value
}

# WHOLE DESIGN
figure top_parasitics $top_parasitics
figure setup_wns [reported {report_worst_slack -max -digits 1}]
figure setup_tns [reported {report_tns -max -digits 1}]
figure hold_wns [reported {report_worst_slack -min -digits 1}]
figure hold_tns [reported {report_tns -min -digits 1}]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out.hold.rpt

# SLICE BOUNDARY
# Every slice port is registered on both sides, so the boundary paths are
# those between the top's registers and a slice's.
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    return none
  }
  ps [get_property [lindex $ends 0] slack]
}
set top_registers {}
set slice_registers {}
foreach cell [all_registers -cells] {
  if {[regexp {^u_slice\d+/} [get_full_name $cell]]} {
    lappend slice_registers $cell
  } else {
    lappend top_registers $cell
  }
}
figure top_registers [llength $top_registers]
figure slice_registers [llength $slice_registers]
foreach {side name} {max setup min hold} {
  figure into_slice_${name}_wns [worst $side -from $top_registers -to $slice_registers]
  figure out_of_slice_${name}_wns [worst $side -from $slice_registers -to $top_registers]
  report_checks -path_delay $side -from $top_registers -to $slice_registers -group_path_count 3 -digits 1 >> $out.boundary.rpt
  report_checks -path_delay $side -from $slice_registers -to $top_registers -group_path_count 3 -digits 1 >> $out.boundary.rpt
}

# MACRO PATHS
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_data_inputs {}
foreach pin $macro_inputs {
  if {![get_property $pin is_clock]} {
    lappend macro_data_inputs $pin
  }
}
figure macros [llength $macros]
figure macro_data_pins [llength $macro_data_inputs]
figure into_macro_setup_wns [worst max -to $macro_data_inputs]
figure out_of_macro_setup_wns [worst max -from $macros]
report_checks -path_delay max -to $macro_data_inputs -group_path_count 3 -digits 1 > $out.macro.rpt
report_checks -path_delay max -from $macros -group_path_count 3 -digits 1 >> $out.macro.rpt

# MACRO PATH CLASSES
# The two halves of the head-pointer loop are the pointer banks' read data
# into the list's registers (queue table and loop stages), and those
# registers through the select to the banks' read address.
proc macro_pins {master pattern} {
  get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"] -filter "name =~ $pattern"
}
set queue_registers {}
foreach cell [get_cells -filter "is_sequential" {u_core.u_list.*}] {
  if {![string match {u_core.u_list.gen_bank*} [get_full_name $cell]]} {
    lappend queue_registers $cell
  }
}
figure bank_write_setup_wns [worst max -to [concat [macro_pins fakeram_256x128 w*] [macro_pins fakeram_256x128 addr_in*] [macro_pins fakeram_256x128 ce_in]]]
figure bank_read_setup_wns [worst max -from [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]]
figure pointer_read_to_queue_setup_wns [worst max -from [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] -to $queue_registers]
figure queue_to_pointer_address_setup_wns [worst max -from $queue_registers -to [macro_pins fakeregfile_128x64 raddr_in*]]
figure pointer_write_setup_wns [worst max -to [concat [macro_pins fakeregfile_128x64 w*]]]
figure free_list_write_setup_wns [worst max -to [concat [macro_pins fakeregfile_64x64 w*]]]
figure free_list_read_setup_wns [worst max -from [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]]

# CLOCK ARRIVAL
# Each arrival is taken midway between early and late, which takes the
# derates back out. The pins that take the clock into each slice are listed
# too, so that the two trees can be told apart.
set sinks [get_pins -of_objects $macros -filter "is_clock"]
foreach pin [all_registers -clock clk -clock_pins] {
  lappend sinks $pin
}
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\s*\(clk \^\)\s+r\s+([0-9.]+):([0-9.]+)} $line -> early late]} {
      return [format %.1f [expr {($early + $late) / 2}]]
    }
  }
  error "no rising arrival of clk at [get_full_name $pin]"
}
set arrivals [open $out.clock w]
foreach pin $sinks {
  puts $arrivals "sink [get_full_name $pin] [arrival $pin]"
}
foreach slice $slices {
  foreach pin [get_pins -of_objects [get_nets $slice/clk] -filter "direction == input"] {
    puts $arrivals "slice_root $slice [get_full_name $pin] [arrival $pin]"
  }
}
close $arrivals
figure clock_sinks [llength $sinks]

figure complete 1
close $report
