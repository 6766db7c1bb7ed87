set top $::env(TOP)
set out_dir $::env(OUT_DIR)
source $::env(FLOW_DIR)/platform.tcl

set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner only, macros last so the first cell library sets the units.
read_liberty -dont_use $dont_use_cells {*}[corner_libs SS]
foreach lib $macro_libs {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs

# REGISTERS
# Every register of the source stays under its own name and polarity, so the
# sign-off RTL check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
read_rtl -top $top {*}$::env(RTL_FILES)
link_design

# CLOCK GATES
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# REVISION TIE CELLS
# Both cells of each revision bit stay as they are, so that a metal change
# can move the bit from one to the other.
set ties [get_cells -hierarchical -quiet -filter "ref_name =~ TIE*"]
if {[llength $ties] > 0} {
  set_dont_touch $ties
}

# The constraints source the sign-off helper for their port references.
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC)

synthesize -effort medium

# RESULTS
report_results
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
write_netlist -flat $out_dir/1_synth.v.tmp
file rename -force $out_dir/1_synth.v.tmp $out_dir/1_synth.v
