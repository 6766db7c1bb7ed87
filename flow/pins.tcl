# Port bits of a bus in index order. A packed 2-D port may come out of
# synthesis as one flat vector or with both indexes, so both forms are sorted.
proc bus_bits {name} {
  set bits {}
  foreach port [get_ports -quiet "${name}*"] {
    set port_name [get_full_name $port]
    set suffix [string range $port_name [string length $name] end]
    if {$suffix ne "" && ![regexp {^(\[[0-9]+\])+$} $suffix]} {
      continue
    }
    set key {}
    foreach index [regexp -all -inline {[0-9]+} $suffix] {
      lappend key [format %06d $index]
    }
    lappend bits [list [join $key .] $port_name]
  }
  set names {}
  foreach bit [lsort -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Pins of a list of ports in a row along one edge, centred on x.
proc place_row {ports edge center_x layer pitch} {
  set count [llength $ports]
  set x [expr {$center_x - ($count - 1) * $pitch / 2.0}]
  set die [ord::get_die_area]
  set y [expr {$edge eq "south" ? [lindex $die 1] : [lindex $die 3]}]
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}
