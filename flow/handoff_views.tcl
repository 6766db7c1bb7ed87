source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl

# One corner a session, as for the slice's views.
set corner $::env(CORNER)
set name [string tolower $corner]
set level $::env(LEVEL)
load_corner_stage $::env(DB) extract [list $corner]

set out $::env(OUT)
write_timing_model -library_name ${level}_$name -cell_name $level $out/${level}_$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
