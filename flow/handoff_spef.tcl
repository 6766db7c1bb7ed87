source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl

# The kit has one set of extraction rules, which serves every corner.
read_corner_libraries [list $::env(CORNER)]
read_db $::env(DB)
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT)
