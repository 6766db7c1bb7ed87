source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/pins.tcl
load_stage $build/5_gpl.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# FLOPS BY CLOCK
# Every scan flop joins the chains of the clock that reaches its clock pin.
# A flop that no clock reaches is an error, as it could never shift. Spare
# flops stay off the chains with their pins on the tie, until an ECO stitches
# one in.
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "scan flop [$inst getName] is clocked by [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  set location [$inst getLocation]
  dict lappend flops_by_clock $clock [list [$inst getName] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}

# CHAIN ORDER
# A chain owns one vertical stripe of its clock's flops. It runs north along
# the west half of the stripe and comes back along the east half, in rows
# that alternate their direction, so it starts and ends at the same edge.
proc snake {flops ascending} {
  set band 5.0
  set rows [dict create]
  foreach flop $flops {
    set row [expr {int(floor([lindex $flop 2] / $band))}]
    dict lappend rows $row $flop
  }
  set order [lsort -integer [dict keys $rows]]
  if {!$ascending} {
    set order [lreverse $order]
  }
  set result {}
  set east_first 0
  foreach row $order {
    set members [lsort -real -index 1 [dict get $rows $row]]
    if {$east_first} {
      set members [lreverse $members]
    }
    lappend result {*}$members
    set east_first [expr {!$east_first}]
  }
  return $result
}

proc chain_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  return [concat [snake $west 1] [snake $east 0]]
}

# CHAINS PER CLOCK
# Each clock gets chains in proportion to its flops, at least one.
set scan_in_ports [lrange [bus_bits scan_in] $scan_port_first [expr {$scan_port_first + $scan_chains - 1}]]
set scan_out_ports [lrange [bus_bits scan_out] $scan_port_first [expr {$scan_port_first + $scan_chains - 1}]]
set total 0
dict for {clock flops} $flops_by_clock {
  incr total [llength $flops]
}
set clocks [lsort -command {apply {{a b} {
  expr {[llength [dict get $::flops_by_clock $b]] - [llength [dict get $::flops_by_clock $a]]}
}}} [dict keys $flops_by_clock]]
set chains_by_clock [dict create]
set left $scan_chains
foreach clock [lrange $clocks 1 end] {
  set share [expr {max(1, int(round(double([llength [dict get $flops_by_clock $clock]]) * $scan_chains / $total)))}]
  dict set chains_by_clock $clock $share
  incr left -$share
}
dict set chains_by_clock [lindex $clocks 0] $left

# STITCH
proc driver_in_use {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc is_first_stage {name} {
  global sync_first_stages
  foreach pattern $sync_first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set report [open $build/scan_chains.rpt w]
set chain 0
foreach clock $clocks {
  set by_x [lsort -real -index 1 [dict get $flops_by_clock $clock]]
  set count [dict get $chains_by_clock $clock]
  set flops [llength $by_x]
  if {$count < 1 || $flops > $count * $scan_max_length} {
    error "$flops flops on $clock do not fit $count chains of $scan_max_length"
  }
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $flops / $count}]
    set last [expr {($part + 1) * $flops / $count - 1}]
    set names {}
    foreach flop [chain_order [lrange $by_x $first $last]] {
      lappend names [lindex $flop 0]
    }

    # A synchronizer's first stage never ends a chain.
    set end [expr {[llength $names] - 1}]
    while {$end > 0 && [is_first_stage [lindex $names $end]]} {
      incr end -1
    }
    if {$end < [llength $names] - 1} {
      set names [concat [lrange $names 0 [expr {$end - 1}]] [lrange $names [expr {$end + 1}] end] [list [lindex $names $end]]]
    }

    set in_term [$block findBTerm [lindex $scan_in_ports $chain]]
    set previous [$in_term getNet]
    foreach name $names {
      set inst [$block findInst $name]
      set shift_in [$inst findITerm SI]
      $shift_in disconnect
      $shift_in connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The scan output port moves onto the last flop's output net, and the
    # tie that drove it goes.
    set out_term [$block findBTerm [lindex $scan_out_ports $chain]]
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    if {$old_net ne "NULL"} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$driver getMaster] getName]] && ![driver_in_use $driver]} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
    puts $report "chain $chain clock $clock length [llength $names] first [lindex $names 0] last [lindex $names end]"
    incr chain
  }
}
close $report

# Nets that only held a flop's shift input are left empty by the stitch.
foreach net [$block getNets] {
  if {[string match *_scan_hold [$net getName]] && [llength [$net getITerms]] <= 1} {
    odb::dbNet_destroy $net
  }
}

global_connect
save_stage 6_stitch
