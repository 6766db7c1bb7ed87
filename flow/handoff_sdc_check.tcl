source $::env(FLOW_DIR)/platform.tcl

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# CONSTRAINTS
# A file that still sources another file or defines a proc would read here
# only while this machine's files are in place, so it is refused before it
# is read.
set sdc $::env(SDC)
set handle [open $sdc]
set text [read $handle]
close $handle
foreach word {source proc} {
  if {[regexp -line -- "^\[ \t\]*$word\[ \t\].*\$" $text line]} {
    puts "Error: $sdc depends on other files: $line"
    exit 1
  }
}

puts "handoff: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  puts "Error: $message"
  exit 1
}
set clocks [llength [all_clocks]]
if {$clocks == 0} {
  puts "Error: $sdc defines no clock"
  exit 1
}
puts "handoff: read back $sdc, clocks: $clocks"
