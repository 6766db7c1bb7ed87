source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/../tools/tree_hooks.tcl
read_corner_libraries {SS FF}
read_db $build/7_place.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PORT BUFFERS
# Every input that meets logic or a slice pin directly gets a buffer of its own.
set port_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getName] in {clk reg_clk}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
    incr port_count
  }
}
puts "clock tree: $port_count input ports buffered"

# Every output is driven through a buffer of its own, also where a slice pin
# or the last flop of a scan chain drives it. The port keeps its net, whose
# name the netlist writes as the port's, and the driver and its loads move
# to a new one.
set buffer_master [[ord::get_db] findMaster $port_buffer]
set port_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && $driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master port_out_buffer_$port_count]
  set feed [odb::dbNet_create $block port_out_feed_$port_count]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $feed
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr port_count
}
puts "clock tree: $port_count output ports buffered"

# Timing repair after the tree removed some port buffers again (rst_n and
# several rx_first inputs went straight to logic), so every buffer on a
# port's net is held from here on.
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk reg_clk}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
}
puts "clock tree: $held port buffers held"
detailed_placement

# REGISTER FILE CLOCK PINS
# A register file clocked straight from clk comes off the clock before the
# tree is built, so that the tree builder gives it no macro tree of its own,
# and goes back on the register tree below. A register file behind its own
# clock gate stays on, and the gate is named to the tree builder as a leaf,
# so that the gate's clock pin is balanced with the registers and its load
# is counted. Gates hung on the built tree afterwards slowed the branch that
# took them: in release 1.2 four gates on one BUFx6f net made the 379 sinks
# behind it about 17 ps late. The slices stay on, and the tree is balanced
# to the clock insertion that their timing view carries.
set register_file_pins {}
set register_file_feeds {}
set register_file_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $register_file_masters} {
    continue
  }
  foreach pin_name $register_file_clock_pins {
    set pin [$inst findITerm $pin_name]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend register_file_pins $pin
    if {[$net getName] eq "clk"} {
      lappend register_file_feeds $pin
      $pin disconnect
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName]/$pin_name is clocked by [$net getName], neither clk nor a clock gate"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    if {[[$gate_clock getNet] getName] ne "clk"} {
      error "clock gate [$gate getName] is not clocked by clk"
    }
    $net setSigType CLOCK
    $gate swapMaster [[ord::get_db] findMaster $register_file_clock_gate]
    lappend register_file_gates [$gate getName]
  }
}
puts "clock tree: [llength $register_file_feeds] register file clock pins off clk, [llength $register_file_gates] gates kept as leaves"
tree_leaf_gates $register_file_gates

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# REGISTER FILES ON THE TREE
# Each register file clock pin gets a buffer of its own, fed one level above
# the nearest leaf buffer, so that it runs a few ps ahead of the registers'
# mean. That helps hold at the register file inputs, which launch from top
# registers clocked at the mean.
proc is_buffer {inst} {
  regexp {^BUF} [[$inst getMaster] getName]
}

proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      continue
    }
    set below [leaf_buffers [[$inst findITerm Y] getNet]]
    if {[llength $below] == 0} {
      lappend leaves $inst
    } else {
      lappend leaves {*}$below
    }
  }
  return $leaves
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaves [leaf_buffers [$block findNet clk]]
set buffer_master [[ord::get_db] findMaster $register_file_clock_buffer]
puts "clock tree: [llength $leaves] leaf buffers on the ungated tree"
foreach pin $register_file_feeds {
  lassign [pin_center $pin] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set driver [$feed getFirstOutput]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  set target "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  # The instance name holds escaped brackets, and a backslash left in a net
  # name breaks the SPEF that sign-off writes.
  set name clkbuf_rf_[string map {\\ {} . _ [ _ ] _} [[$pin getInst] getName]]_[[$pin getMTerm] getName]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "clock tree: $target through $name on [$feed getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from [$best getName]"
}
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# Port delays now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_skew
foreach corner {ss ff} {
  puts "clock tree: mean register arrival at $corner [format %.1f [mean_clock_arrival clk $corner]] ps"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
      report_arrival -scene $corner [$inst getName]/clk
    }
  }
  foreach pin $register_file_pins {
    report_arrival -scene $corner [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
}

# REPAIR
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose

save_stage 9_cts
write_def $build/9_cts.def

# REPORTS
estimate_parasitics -placement
source $::env(FLOW_DIR)/report_timing.tcl
report_clock_skew
