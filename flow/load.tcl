source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).tcl
set build $::env(BUILD)

proc read_libraries {} {
  global macro_libs layout_dont_use_cells
  foreach lib [corner_libs SS] {
    read_liberty $lib
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
  if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) {
      read_liberty $lib
    }
  }
  set_dont_use $layout_dont_use_cells
}

proc load_stage {db} {
  global platform_dir
  read_libraries
  read_db $db
  read_sdc $::env(SDC)
  source $platform_dir/setRC.tcl
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb.tmp
  file rename -force $build/$name.odb.tmp $build/$name.odb
}
