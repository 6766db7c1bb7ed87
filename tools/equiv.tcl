set top $::env(TOP)
set work $::env(WORK)
source $::env(FLOW_DIR)/platform.tcl

set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty {*}[corner_libs SS]
foreach lib $macro_libs {
  read_liberty $lib
}
set listing [open $work/libraries.txt w]
puts $listing [join [concat [corner_libs SS] $macro_libs] \n]
close $listing

# REFERENCE
# The RTL ties the scan outputs off and the layout drives them from the
# chains, so they are left out of both sides.
read_rtl -top $top {*}$::env(RTL_FILES)
link_design
remove_ports $::env(SCAN_OUTPUTS)
write_reference -findings $work/inputs/findings.txt $work/inputs/reference.v
