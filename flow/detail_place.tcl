source $::env(FLOW_DIR)/load.tcl
load_stage $build/6_stitch.odb

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# PAIRED TIE CELLS
# Each pair is one revision bit, whose net comes from one cell while the
# other's output stays open. Repair would serve the net from another tie and
# drop the pair, so both cells and the net are kept as they are, and the open
# cell is moved beside the one in use for a short wire at a metal change.
if {[info exists paired_ties]} {
  set block [ord::get_db_block]
  set pairs [dict create]
  foreach inst [$block getInsts] {
    foreach pattern $paired_ties {
      if {[string match $pattern [$inst getName]]} {
        dict lappend pairs [regsub {\.[^.]+$} [$inst getName] {}] $inst
      }
    }
  }
  dict for {bit insts} $pairs {
    if {[llength $insts] != 2} {
      error "tie pair $bit has [llength $insts] cells"
    }
    set used {}
    foreach inst $insts {
      $inst setDoNotTouch 1
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        $net setDoNotTouch 1
        lappend used $inst
      }
    }
    if {[llength $used] != 1} {
      error "tie pair $bit drives [llength $used] nets"
    }
    set open [lindex $insts [expr {[lsearch -exact $insts $used] == 0}]]
    set box [$used getBBox]
    $open setLocation [$box xMax] [$box yMin]
  }
  puts "place: [dict size $pairs] tie pairs kept"
}

# REPAIR
# Slew, load and fan-out first, which also gives scan_en its buffer tree.
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 7_place
write_def $build/7_place.def
write_verilog $build/7_place.v

# REPORTS
estimate_parasitics -placement
source $::env(FLOW_DIR)/report_timing.tcl
