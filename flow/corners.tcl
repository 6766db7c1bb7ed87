# Stages from the clock tree on time setup at the slow corner and hold at the
# fast one in the same session. The banks have a typical view only, which
# serves both corners under the derates of the constraints.
proc read_corner_libraries {corners} {
  global macro_libs layout_dont_use_cells
  define_corners {*}[lmap corner $corners {string tolower $corner}]
  foreach corner $corners {
    set name [string tolower $corner]
    foreach lib [concat [corner_libs $corner] $macro_libs] {
      read_liberty -corner $name $lib
    }
  }
  set_dont_use $layout_dont_use_cells
}

# On a routed database the wires are extracted ahead of the constraints, so
# that the port delays count from the mean arrival on those wires, as in
# sign-off.
proc load_corner_stage {db {wires estimate} {corners {SS FF}}} {
  global platform_dir
  read_corner_libraries $corners
  read_db $db
  source $platform_dir/setRC.tcl
  if {$wires eq "extract"} {
    extract_wires
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
}

# The timer sees extracted wires only once they are read back from SPEF.
proc extract_wires {} {
  global platform_dir build
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/extracted.spef
  read_spef $build/extracted.spef
}
