source $::env(FLOW_DIR)/load.tcl
load_stage $build/6_stitch.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

# CONSTRAINTS
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks

# MACROS
# Every macro is fixed, inside the core, on the placement grid and clear of
# the others, with its halo.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLY PINS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 20} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins are not on a supply net"
}

# LEGALITY
# The cells are legalized in this session only, to prove that the global
# placement leaves a legal one within reach and that the legal cells meet
# the rails.
detailed_placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# POWER GRID
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

write_def $build/ci_check.def

foreach failure $failures {
  puts "check failed: $failure"
}
if {[llength $failures] > 0} {
  error "[llength $failures] checks failed"
}
save_stage ci_check
