source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
load_corner_stage $build/11_route.odb extract

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
set block [ord::get_db_block]

# EXTRACTED TIMING
# Hold is repaired once more on the routed wires. Setup is left alone here,
# because its repair resizes cells all over the block at this stage.
report_wns
report_worst_slack -min

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# REPAIR
remove_fillers
set before [cell_places $block]
global_route -start_incremental

# USEFUL SKEW
# A clock pin that the level names gets a buffer of its own ahead of the
# hold repair, which then sees the later clock.
if {[info exists eco_clock_delays]} {
  set index 0
  foreach {pin master} $eco_clock_delays {
    insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -buffer_name eco_clock_delay$index -net_name eco_clock_delay$index
    incr index
  }
}

# SLEW ON EXTRACTED WIRES
# A driver whose pin or load is over the target slew on the routed wires takes
# the next drive strength of its cell. The target keeps a margin under the
# limit, because the rerouted nets come out a few ps either way. A repair of slew and load here buffers
# hundreds of long nets and leaves the router with shorts.
if {[info exists eco_slew_upsize] && $eco_slew_upsize} {
  set slew_report $build/reports/eco_slew.rpt
  set_max_transition $eco_slew_target [current_design]
  report_check_types -max_slew -violators > $slew_report
  set drivers [dict create]
  set file [open $slew_report]
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    dict set drivers [get_name [get_cells -of_objects $pin]] 1
  }
  close $file
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set stronger NULL
    foreach strength {x2 x3 x4} {
      if {[regsub {x[0-9p]+_ASAP7} $master "${strength}_ASAP7" candidate] && $candidate ne $master} {
        set stronger [[ord::get_db] findMaster $candidate]
        if {$stronger ne "NULL"} {
          break
        }
      }
    }
    if {$stronger eq "NULL"} {
      puts "eco: $name ($master) has no stronger cell and keeps its slew"
      continue
    }
    $inst swapMaster $stronger
    puts "eco: $name $master to [$stronger getName] for slew"
  }
}

# HOLD BUFFERS OFF SETUP PATHS
# The hold repairs before routing put some buffers on paths that miss setup on
# the routed wires, where hold no longer needs them (a port input's trunk ahead
# of its fanout, for one). Such a buffer is removed when the worst hold path
# through it keeps the margin without the buffer's delay at the fast corner.
# One buffer goes at a time, so each test sees the ones removed before it.
set unbuffered {}
if {[info exists eco_unbuffer_slack]} {
  set candidates {}
  foreach end [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $eco_unbuffer_slack] {
    foreach point [get_property $end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [string match hold* [get_full_name $cell]] && [lsearch $candidates [get_full_name $cell]] < 0} {
        lappend candidates [get_full_name $cell]
      }
    }
  }
  foreach name $candidates {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set hold_path [lindex [find_timing_paths -through $output -path_delay min -corner ff] 0]
    set slack [get_property $hold_path slack]
    set arrival_in ""
    set saved ""
    foreach point [get_property $hold_path points] {
      set pin [get_property $point pin]
      if {[get_full_name [get_cells -quiet -of_objects $pin]] eq $name && [get_property $pin direction] eq "output"} {
        set saved [expr {[get_property $point arrival] - $arrival_in}]
        break
      }
      if {[get_full_name [get_cells -quiet -of_objects $pin]] ne $name} {
        set arrival_in [get_property $point arrival]
      }
    }
    if {$saved eq "" || $slack - $saved < $eco_unbuffer_hold_margin} {
      puts "eco: $name stays (hold [format %.1f $slack] ps, delay [expr {$saved eq "" ? "unknown" : [format %.1f $saved]}] ps)"
      continue
    }
    set inst [$block findInst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    remove_buffers $name
    lappend unbuffered {*}$nets
    puts "eco: $name removed (hold [format %.1f $slack] ps, delay [format %.1f $saved] ps)"
  }
  puts "eco: [expr {[llength $unbuffered] / 2}] hold buffers removed"
}

repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement

# Nets on new, moved or resized cells lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach name $unbuffered {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![dict exists $touched $name]} {
    dict set touched $name $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1

# FILL
set fillers {}
foreach tag $vt_tags {
  foreach master $fill_masters {
    lappend fillers [regsub {_R$} $master _$tag]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage 12_eco
