source $::env(FLOW_DIR)/platform.tcl

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
set listing [open $::env(WORK)/libraries.txt w]
puts $listing [join [concat [corner_libs SS] $macro_libs] \n]
close $listing

# NETLISTS
# The slice's module is taken from its own netlist, so linking without
# -hier inlines every slice under its instance name.
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

set blocks [get_cells -quiet -filter "ref_name == qm_slice"]
if {[llength $blocks] > 0} {
  error "[llength $blocks] slices were not flattened"
}

# Fill, decap and tap cells have no logic and are left out, as in the
# sign-off's netlists.
set physical_only [list $tap_master]
foreach tag $vt_tags {
  foreach master $fill_masters {
    lappend physical_only [regsub {_R$} $master _$tag]
  }
}
write_verilog -remove_cells $physical_only $::env(OUT)
