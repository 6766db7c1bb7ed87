set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set first_row [lindex [$block getRows] 0]
set site_width [expr {[[$first_row getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$first_row getSite] getHeight] / double($dbu)}]

# CLUSTER LAYOUT
# The cells of a cluster are dealt largest first to the emptiest of its rows.
set cluster_cells [list [list [$db findMaster $spare_tie] tielo]]
foreach {master_name kind count} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cells: no master $master_name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_cells [list $master ${kind}_$index]
  }
}
set cluster_cells [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}
}}} $cluster_cells]
set row_groups [lrepeat $spare_cluster_rows {}]
set row_widths [lrepeat $spare_cluster_rows 0]
foreach cell $cluster_cells {
  set emptiest 0
  for {set row 1} {$row < $spare_cluster_rows} {incr row} {
    if {[lindex $row_widths $row] < [lindex $row_widths $emptiest]} {
      set emptiest $row
    }
  }
  lset row_groups $emptiest [concat [lindex $row_groups $emptiest] [list $cell]]
  lset row_widths $emptiest [expr {[lindex $row_widths $emptiest] + [[lindex $cell 0] getWidth]}]
}
set cluster_width [expr {([tcl::mathfunc::max {*}$row_widths] / double($dbu)) + 2 * $site_width}]
set cluster_height [expr {$spare_cluster_rows * $row_height}]

# ROWS AND FIXED CELLS
# Row segments as {x0 x1 y orientation}, in microns. Taps and end caps are
# fixed and keep their sites.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [$row getOrient]]
}
set taken [dict create]
set halo_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set halo $macro_halo
    if {[info exists block_master] && [$master getName] eq $block_master} {
      set halo $block_halo
    }
    lappend halo_boxes [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
      [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
    continue
  }
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# CHANNELS
# A gap between two macros' halos that is narrower than spare_row_min is a
# channel. It gets its own column of clusters on its centre line, and no
# cluster stands within spare_channel_mouth of either end. A channel shorter
# than both mouths gets one cluster in its middle.
set channels {}
foreach west $halo_boxes {
  lassign $west west_x0 west_y0 west_x1 west_y1
  set east ""
  foreach other $halo_boxes {
    lassign $other x0 y0 x1 y1
    if {$x0 < $west_x1 - 1e-6 || [expr {min($west_y1, $y1) - max($west_y0, $y0)}] <= 0} {
      continue
    }
    if {$east eq "" || $x0 < [lindex $east 0]} {
      set east $other
    }
  }
  if {$east eq ""} {
    continue
  }
  set gap [expr {[lindex $east 0] - $west_x1}]
  if {$gap > 0 && $gap < $spare_row_min} {
    lappend channels [list $west_x1 [expr {max($west_y0, [lindex $east 1], $core_y0)}] \
      [lindex $east 0] [expr {min($west_y1, [lindex $east 3], $core_y1)}]]
  }
}

proc in_mouth {x y} {
  global channels spare_channel_mouth cluster_height
  set reach [expr {$spare_channel_mouth + $cluster_height}]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && $y1 - $y0 > 2 * $spare_channel_mouth} {
      return [expr {$y < $y0 + $reach || $y > $y1 - $reach}]
    }
  }
  return 0
}

# Nearest point to {x y} where a cluster can stand on a row segment at least
# min_width wide, outside the channel mouths, as {distance x y}.
proc nearest_place {x y min_width} {
  global segments cluster_width row_height
  set best {}
  foreach segment $segments {
    lassign $segment x0 x1 row_y
    if {$x1 - $x0 < max($min_width, $cluster_width)} {
      continue
    }
    set place_x [expr {min(max($x, $x0 + $cluster_width / 2), $x1 - $cluster_width / 2)}]
    set place_y [expr {$row_y + $row_height / 2}]
    if {[in_mouth $place_x $place_y]} {
      continue
    }
    set distance [expr {hypot($place_x - $x, $place_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $place_x $place_y]
    }
  }
  return $best
}

proc clear_of {x y spacing} {
  global centres
  foreach centre $centres {
    if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) < $spacing} {
      return 0
    }
  }
  return 1
}

# CHANNEL COLUMNS
set centres {}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set margin [expr {max($spare_channel_mouth + $cluster_height, $spare_channel_pitch / 2.0)}]
  set low [expr {$y0 + $margin}]
  set high [expr {$y1 - $margin}]
  if {$high <= $low} {
    set ys [list [expr {($y0 + $y1) / 2.0}]]
  } else {
    set count [expr {int(ceil(($high - $low) / $spare_channel_pitch)) + 1}]
    set ys {}
    for {set index 0} {$index < $count} {incr index} {
      lappend ys [expr {$low + $index * ($high - $low) / ($count - 1)}]
    }
  }
  foreach y $ys {
    lappend centres [list [expr {($x0 + $x1) / 2.0}] $y channel]
  }
}

# GRID
# A grid point on a row wide enough stays. One in a macro, its halo or a
# channel moves to the nearest such row within spare_move, unless a cluster
# already stands within spare_spacing of where it lands.
lassign $spare_pitch pitch_x pitch_y
lassign $spare_offset offset_x offset_y
set first_column [expr {int(floor((-$spare_move - $offset_x) / $pitch_x))}]
set last_column [expr {int(ceil(($core_x1 - $core_x0 + $spare_move - $offset_x) / $pitch_x))}]
set first_line [expr {int(floor((-$spare_move - $offset_y) / $pitch_y))}]
set last_line [expr {int(ceil(($core_y1 - $core_y0 + $spare_move - $offset_y) / $pitch_y))}]
set moved {}
for {set column $first_column} {$column <= $last_column} {incr column} {
  for {set line $first_line} {$line <= $last_line} {incr line} {
    set x [expr {$core_x0 + $offset_x + $column * $pitch_x}]
    set y [expr {$core_y0 + $offset_y + $line * $pitch_y}]
    set place [nearest_place $x $y $spare_row_min]
    if {$place eq "" || [lindex $place 0] > $spare_move} {
      continue
    }
    if {[lindex $place 0] <= $row_height / 2} {
      lappend centres [list $x $y grid]
    } else {
      lappend moved [list {*}$place moved]
    }
  }
}
foreach place [lsort -real -index 0 $moved] {
  lassign $place distance x y
  if {[clear_of $x $y $spare_spacing]} {
    lappend centres [list $x $y moved]
  }
}

# DENSER NEAR THE LOGIC LIKELIEST TO CHANGE
# A cell of the grid that holds at least spare_dense_min registers of the
# named modules gets one more cluster at its centre, halfway between the grid
# points, on any row that can hold it.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isSequential] || [string match ${spare_prefix}* $name]} {
    continue
  }
  foreach pattern $spare_dense {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      lassign [$inst getLocation] x y
      set column [expr {int(floor(($x / double($dbu) - $core_x0 - $offset_x) / $pitch_x))}]
      set line [expr {int(floor(($y / double($dbu) - $core_y0 - $offset_y) / $pitch_y))}]
      dict incr registers [list $column $line]
      break
    }
  }
}
set dense {}
dict for {cell count} $registers {
  if {$count >= $spare_dense_min} {
    lappend dense [list $count {*}$cell]
  }
}
foreach item [lsort -integer -decreasing -index 0 $dense] {
  lassign $item count column line
  set x [expr {$core_x0 + $offset_x + ($column + 0.5) * $pitch_x}]
  set y [expr {$core_y0 + $offset_y + ($line + 0.5) * $pitch_y}]
  set place [nearest_place $x $y 0]
  if {$place ne "" && [lindex $place 0] <= $spare_move && [clear_of {*}[lrange $place 1 2] $spare_dense_spacing]} {
    lappend centres [list {*}[lrange $place 1 2] dense]
  }
}

# PLACEMENT
# Each row group of a cluster takes the free sites nearest the centre in the
# nearest row that has them. The cells are fixed, so that legalization, the
# tree and the repairs leave them where they are.
proc free_spot {segment width x} {
  global taken site_width dbu cluster_width
  lassign $segment x0 x1 y
  set row_key [expr {round($y * $dbu)}]
  set busy [lsort -integer -index 0 [expr {[dict exists $taken $row_key] ? [dict get $taken $row_key] : {}}]]
  set sites [expr {int(round($width / $site_width))}]
  set want [expr {int(round(($x - $width / 2 - $x0) / $site_width))}]
  set last [expr {int(round(($x1 - $x0) / $site_width)) - $sites}]
  set reach [expr {int(ceil(2 * $cluster_width / $site_width))}]
  for {set shift 0} {$shift <= $reach} {incr shift} {
    foreach start [list [expr {$want - $shift}] [expr {$want + $shift}]] {
      if {$start < 0 || $start > $last} {
        continue
      }
      set left [expr {round(($x0 + $start * $site_width) * $dbu)}]
      set right [expr {$left + round($width * $dbu)}]
      set clear 1
      foreach interval $busy {
        if {[lindex $interval 0] < $right && [lindex $interval 1] > $left} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $left [expr {abs($start - $want) * $site_width}]]
      }
    }
  }
  return ""
}

set centres [lsort -real -index 0 [lsort -real -index 1 $centres]]
set cluster 0
set counts [dict create]
foreach centre $centres {
  lassign $centre x y origin
  set prefix ${spare_prefix}c[format %02d $cluster]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  set used_rows {}
  foreach group $row_groups {
    set width 0.0
    foreach cell $group {
      set width [expr {$width + [[lindex $cell 0] getWidth] / double($dbu)}]
    }
    set best ""
    foreach segment $segments {
      lassign $segment x0 x1 row_y
      if {$row_y in $used_rows || $x1 - $x0 < $width || abs($row_y - $y) > $cluster_height
          || $x0 > $x + $cluster_width || $x1 < $x - $cluster_width} {
        continue
      }
      set spot [free_spot $segment $width $x]
      if {$spot eq ""} {
        continue
      }
      set cost [expr {hypot([lindex $spot 1], $row_y + $row_height / 2 - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost [lindex $spot 0] $segment]
      }
    }
    if {$best eq ""} {
      error "spare cells: no room for cluster $cluster near ($x, $y)"
    }
    lassign $best cost left segment
    set row_y [lindex $segment 2]
    lappend used_rows $row_y
    set bottom [expr {round($row_y * $dbu)}]
    foreach cell $group {
      lassign $cell master kind
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient [lindex $segment 3]
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      dict lappend taken $bottom [list $left [expr {$left + [$master getWidth]}]]
      set left [expr {$left + [$master getWidth]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT" || ($kind eq "tielo" && [$mterm getIoType] eq "OUTPUT")} {
          $iterm connect $tie_net
        }
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      dict incr counts [$master getName]
    }
  }
  $tie_net setDoNotTouch 1
  puts [format "spare cells: cluster %02d at (%.1f, %.1f), %s" $cluster $x $y $origin]
  incr cluster
}
set total 0
dict for {master count} $counts {
  puts "spare cells: $count $master"
  incr total $count
}
puts "spare cells: $cluster clusters, $total cells"
