source $::env(FLOW_DIR)/load.tcl
set out $::env(OUT)
file mkdir $out/reports

read_db $::env(BASE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# LAYERS
# Only these wires and the vias between and below them may change. Every
# other layer of the release is held.
set eco_layers M2-M3

# PATCH FILE
set changed [dict create]
set bound [dict create]
set spares [dict create]
set cut_pins {}
set changes 0

proc eco_error {line message} {
  error "$::env(PATCH):$line: $message"
}

proc patch_inst {line name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_error $line "no instance $name"
  }
  return $inst
}

proc patch_iterm {line name pin} {
  set iterm [[patch_inst $line $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_error $line "$name has no pin $pin"
  }
  return $iterm
}

proc patch_net {line name} {
  global block bound
  if {[dict exists $bound $name]} {
    return [dict get $bound $name]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    eco_error $line "no net $name"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The layout keeps spares, revision ties and their nets dont_touch against
# repair, which also refuses the patch's edits. The patch's own cells and
# nets are released as it reaches them.
proc release {iterm net} {
  [$iterm getInst] setDoNotTouch 0
  $net setDoNotTouch 0
}

# A spare's inputs all sit on its cluster's tie net and its outputs drive
# nothing, until the patch takes it.
proc spare_tie {line name} {
  if {![regexp {^(spare_c[0-9]+)_} $name -> cluster]} {
    eco_error $line "$name is not a spare cell"
  }
  return ${cluster}_tie
}

proc check_spare {line inst} {
  set tie [spare_tie $line [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie)} {
      eco_error $line "[$inst getName] is in use: [[$iterm getMTerm] getName] is not on $tie"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      eco_error $line "[$inst getName] is in use: [[$iterm getMTerm] getName] drives [$net getName]"
    }
  }
}

set patch [open $::env(PATCH)]
set number 0
while {[gets $patch text] >= 0} {
  incr number
  set text [string trim [regsub {#.*$} $text {}]]
  if {$text eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $text]
  set verb [lindex $words 0]
  set rest [string trim [string range $text [string length $verb] end]]
  if {$verb ni {level layers change} && $changes == 0} {
    eco_error $number "$verb ahead of the first change"
  }
  switch -- $verb {
    level {
      if {$rest ne $::env(LEVEL)} {
        eco_error $number "patch for $rest, stage for $::env(LEVEL)"
      }
    }
    layers {
      set eco_layers $rest
    }
    change {
      incr changes
      puts "eco: change $changes: $rest"
    }
    spare {
      set name [lindex $words 1]
      set inst [patch_inst $number $name]
      if {[dict exists $spares $name]} {
        eco_error $number "$name is taken twice"
      }
      check_spare $number $inst
      dict set spares $name [string trim [string range $rest [string length $name] end]]
      puts "eco:   $name takes [dict get $spares $name]"
    }
    net {
      lassign $words - name inst pin
      set net [[patch_iterm $number $inst $pin] getNet]
      if {$net eq "NULL"} {
        eco_error $number "$inst/$pin is on no net"
      }
      dict set bound $name $net
    }
    new {
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} {
        eco_error $number "net $name exists"
      }
      set net [odb::dbNet_create $block $name]
      dict set bound $name $net
      dict set changed $name $net
    }
    cut {
      lassign $words - inst pin
      set iterm [patch_iterm $number $inst $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        eco_error $number "$inst/$pin is on no net"
      }
      if {[$net isSpecial]} {
        eco_error $number "$inst/$pin is on supply net [$net getName]"
      }
      dict set changed [$net getName] $net
      release $iterm $net
      $iterm disconnect
      lappend cut_pins $iterm
      puts "eco:   cut $inst/$pin from [$net getName]"
    }
    join -
    tie {
      lassign $words - inst pin name
      set iterm [patch_iterm $number $inst $pin]
      if {[$iterm getNet] ne "NULL"} {
        eco_error $number "$inst/$pin is on [[$iterm getNet] getName]: cut it first"
      }
      if {$verb eq "tie"} {
        if {$name eq ""} {
          set name [spare_tie $number $inst]
        }
        set net [patch_net $number $name]
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]]} {
          eco_error $number "$name is not driven by a low tie cell"
        }
      } else {
        if {$name eq ""} {
          eco_error $number "join needs a net"
        }
        set net [patch_net $number $name]
      }
      if {[$net isSpecial]} {
        eco_error $number "$inst/$pin may not join supply net [$net getName]"
      }
      release $iterm $net
      $iterm connect $net
      dict set changed [$net getName] $net
      puts "eco:   $verb $inst/$pin to [$net getName]"
    }
    default {
      eco_error $number "unknown line: $text"
    }
  }
}
close $patch

# Every spare that the patch wires must say what it takes. A spare's pins on
# its own cluster's tie net are at rest, and the tie net changes whenever a
# neighbour is taken.
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    set inst [[$iterm getInst] getName]
    if {[regexp {^(spare_c[0-9]+)_} $inst -> cluster] && $name eq "${cluster}_tie"} {
      continue
    }
    if {[string match spare_* $inst] && ![string match spare_*_tie* $inst] && ![dict exists $spares $inst]} {
      error "eco: $inst is wired without a spare line"
    }
  }
}

# Sign-off counts a cell whose output has lost its net as removed, so a cut
# output needs a net again, if only one of its own.
foreach iterm $cut_pins {
  if {[$iterm getNet] eq "NULL"} {
    error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is cut and left open"
  }
}

# NETS OF THE PATCH
# A net that the patch leaves without pins is removed. Every other one needs
# exactly one driver, and may have held wire only on the layers of the patch.
lassign [split $eco_layers -] low high
set low_level [[$tech findLayer $low] getRoutingLevel]
set high_level [[$tech findLayer $high] getRoutingLevel]

# A via is judged by its cut, and one down to a pin on the layer below is
# allowed.
proc layer_allowed {layer} {
  global low_level high_level
  if {[$layer getType] eq "CUT"} {
    set below [[$layer getLowerLayer] getRoutingLevel]
    set above [[$layer getUpperLayer] getRoutingLevel]
    return [expr {$below >= $low_level - 1 && $above <= $high_level}]
  }
  set level [$layer getRoutingLevel]
  return [expr {$level >= $low_level && $level <= $high_level}]
}

# The masks that may change are the vias and wires of these layers, and the
# layer below for the landing pads of vias on pins.
set masks {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low_level - 1 && [$layer getRoutingLevel] <= $high_level} {
    lappend masks [$layer getName]
  } elseif {[$layer getType] eq "CUT" && [layer_allowed $layer]} {
    lappend masks [$layer getName]
  }
}

set removed {}
set rerouted {}
dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    lappend removed $name
    odb::dbNet_destroy $net
    dict unset changed $name
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "eco: net $name has $drivers drivers"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer NULL
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] eq "CUT"} {
            set layer [$box getTechLayer]
          }
        }
      } else {
        set layer [$shape getTechLayer]
      }
      if {![layer_allowed $layer]} {
        error "eco: net $name has wire on [$layer getName], which the patch holds"
      }
    }
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend rerouted $name
  }
}
puts "eco: [llength $rerouted] nets routed again: [lsort $rerouted]"
puts "eco: [llength $removed] nets removed[expr {[llength $removed] > 0 ? ": [lsort $removed]" : ""}]"

write_def $out/patched.def
set list [open $out/touched.txt w]
puts $list [join [lsort [dict keys $changed]] \n]
close $list

# The patch alone, for timing on estimated wires ahead of the router.
if {[info exists ::env(ECO_ROUTE)] && !$::env(ECO_ROUTE)} {
  exit
}

# HELD NETS
# The router moves sound wires of other nets to make way, and neither fixed
# wire nor dont_touch stops it. Every other net therefore becomes a supply
# net in this session, with its wires as special shapes, so the router sees
# them as obstructions only. Only the wiring of the patch's nets leaves this
# session.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco: $held nets held"

# ROUTE
set_routing_layers -signal $eco_layers -clock $eco_layers
global_route -verbose
detailed_route -bottom_routing_layer $low -top_routing_layer $high -output_drc $out/reports/eco_drc.rpt -verbose 1

set unrouted {}
foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "eco: nets left without wire: $unrouted"
}

write_def $out/routed.def

set record [open $out/changes.txt w]
puts $record "changes $changes"
puts $record "layers $eco_layers"
puts $record "masks $masks"
puts $record "rerouted [lsort $rerouted]"
puts $record "removed [lsort $removed]"
dict for {name role} $spares {
  puts $record "spare $name $role"
}
close $record
