source $::env(FLOW_DIR)/load.tcl
read_libraries
read_db $build/7_place.odb

# LAYOUT VIEW
write_abstract_lef -bloat_occupied_layers $build/$::env(LEVEL).lef

# TIMING VIEW
# One corner a session, from constraints without a driving cell, which
# would otherwise be counted into every arc of the view.
read_sdc $::env(ABSTRACT_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_timing_model -library_name $::env(LEVEL)_ss -cell_name $::env(LEVEL) $build/$::env(LEVEL)_ss.lib

save_stage 8_abstract
