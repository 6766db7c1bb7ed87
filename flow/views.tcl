source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl

# One corner a session. With several loaded, every view takes the slow
# corner's clock-to-output, which hides hold at the top.
set corner $::env(CORNER)
set name [string tolower $corner]
load_corner_stage $build/13_final.odb extract [list $corner]

set views $build/views
file mkdir $views
write_timing_model -library_name $::env(LEVEL)_$name -cell_name $::env(LEVEL) $views/$::env(LEVEL)_$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
}
