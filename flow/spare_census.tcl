source $::env(FLOW_DIR)/load.tcl
read_db $::env(DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set bin [expr {5 * $dbu}]

# OTHER CELLS BY AREA
# Every other placed cell goes into the 5 um bins that its outline touches,
# so that a spare can be checked against its neighbours alone.
set bins [dict create]
set spares {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    lappend spares $inst
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= ([$box xMax] - 1) / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= ([$box yMax] - 1) / $bin} {incr y} {
      dict lappend bins "$x $y" $inst
    }
  }
}

# SPARES
# One line a spare: name, master, origin in database units, orientation,
# status, whether held, the cells that overlap it and the pins that are not
# where a spare's pins belong (inputs on the cluster's tie net, outputs open).
set out [open $::env(OUT) w]
foreach inst $spares {
  set name [$inst getName]
  set box [$inst getBBox]
  set covers {}
  for {set x [expr {[$box xMin] / $bin}]} {$x <= ([$box xMax] - 1) / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= ([$box yMax] - 1) / $bin} {incr y} {
      if {![dict exists $bins "$x $y"]} {
        continue
      }
      foreach other [dict get $bins "$x $y"] {
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
            && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
          lappend covers [$other getName]
        }
      }
    }
  }
  regexp {^(.*_c[0-9]+)_} $name -> cluster
  set tie ${cluster}_tie
  set wrong {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    set output [expr {[$mterm getIoType] eq "OUTPUT"}]
    set tie_cell [string match *_tielo $name]
    if {($output && !$tie_cell && $net_name ne "-") || ((!$output || $tie_cell) && $net_name ne $tie)} {
      lappend wrong [$mterm getName]=$net_name
    } elseif {$net ne "NULL" && ![$net isDoNotTouch]} {
      lappend wrong [$mterm getName]=free
    }
  }
  lassign [$inst getLocation] x y
  puts $out [join [list $name [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus] \
    [$inst isDoNotTouch] [expr {[llength $covers] ? [join [lsort -unique $covers] ,] : "-"}] \
    [expr {[llength $wrong] ? [join $wrong ,] : "-"}]]]
}
close $out
puts "spare census: [llength $spares] spares in $::env(DB)"
