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
set release_terms [dict create]
set created {}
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

proc term_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The pins of a net, its driver first, as the release gives them until the
# patch first touches the net.
proc net_terms {net} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver [term_name $iterm]
    } else {
      lappend loads [term_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend driver "PIN/[$bterm getName]"
    } else {
      lappend loads "PIN/[$bterm getName]"
    }
  }
  return [list $driver [lsort $loads]]
}

proc touch {net} {
  global changed release_terms
  set name [$net getName]
  if {![dict exists $release_terms $name]} {
    dict set release_terms $name [net_terms $net]
  }
  dict set changed $name $net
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
      lappend created $name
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
      touch $net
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
      touch $net
      release $iterm $net
      $iterm connect $net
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
# A net that the patch leaves without pins is removed, and every other one
# needs exactly one driver. A new net, or one whose driver changes, is routed
# again whole, so its held wire may lie only on the layers of the patch. A
# net that keeps its driver keeps its wire, and only the branches of the
# pins that it loses or gains change.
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

proc shape_layer {shape} {
  if {![$shape isVia]} {
    return [$shape getTechLayer]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      return [$box getTechLayer]
    }
  }
  return NULL
}

proc held_layers {net} {
  set held {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    set layer [shape_layer $shape]
    if {![layer_allowed $layer] && [$layer getName] ni $held} {
      lappend held [$layer getName]
    }
  }
  return $held
}

set removed {}
set rerouted {}
set kept {}
set record {}
dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    lappend removed $name
    lappend record "net $name removed: no pin is left"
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

  set reason ""
  if {$name in $created} {
    set reason "created by the patch"
  } elseif {[lindex [dict get $release_terms $name] 0] ne [lindex [net_terms $net] 0]} {
    set reason "its driver changes"
  } elseif {[$net getWire] eq "NULL"} {
    set reason "it has no release wire"
  }
  if {$reason eq ""} {
    lappend kept $name
    continue
  }

  set held [held_layers $net]
  if {[llength $held] > 0} {
    error "eco: net $name has wire on [join $held { and }], which the patch holds"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend rerouted $name
    lappend record "net $name whole: $reason"
  }
}
puts "eco: [llength $rerouted] nets routed again whole: [join [lsort $rerouted]]"
puts "eco: [llength $kept] nets keep their wire: [join [lsort $kept]]"
puts "eco: [llength $removed] nets removed[expr {[llength $removed] > 0 ? ": [join [lsort $removed]]" : ""}]"

write_def $out/patched.def
set list [open $out/touched.txt w]
puts $list [join [lsort [dict keys $changed]] \n]
close $list

# The patch alone, for timing on estimated wires ahead of the router.
if {[info exists ::env(ECO_ROUTE)] && !$::env(ECO_ROUTE)} {
  exit
}

# KEPT NETS
# The pruning of cut pins and the anchors of new branches are worked out on
# the DEF. It needs the layers, the vias and the pin shapes of every kept net.
proc term_shapes {handle name} {
  global block
  if {[string match PIN/* $name]} {
    set bterm [$block findBTerm [string range $name 4 end]]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $handle "shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    return
  }
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 $slash-1]]
  set iterm [$inst findITerm [string range $name $slash+1 end]]
  set transform [$inst getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [$box getBox]
      $transform apply $rect
      puts $handle "shape $name [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    }
  }
}

set handle [open $out/kept.txt w]
puts $handle "layers $eco_layers"
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type ni {ROUTING CUT}} {
    continue
  }
  set policy [expr {[layer_allowed $layer] ? "allowed" : "held"}]
  if {$type eq "ROUTING"} {
    set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]
    puts $handle "layer [$layer getName] $type $policy [$layer getWidth] [$layer getPitch] $direction"
  } else {
    puts $handle "layer [$layer getName] $type $policy"
  }
}
foreach via [concat [$tech getVias] [$block getVias]] {
  foreach box [$via getBoxes] {
    puts $handle "via [$via getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach name [lsort $kept] {
  set net [dict get $changed $name]
  lassign [dict get $release_terms $name] driver loads
  lassign [net_terms $net] - now
  puts $handle "net $name"
  foreach term $driver {
    puts $handle "term keep $term"
  }
  foreach term $now {
    if {$term in $loads} {
      puts $handle "term keep $term"
    }
  }
  foreach term $loads {
    if {$term ni $now} {
      puts $handle "term cut $term"
    }
  }
  foreach term $now {
    if {$term ni $loads} {
      puts $handle "term gain $term"
    }
  }
  foreach term [lsort -unique [concat $driver $loads $now]] {
    term_shapes $handle $term
  }
}
close $handle

set handle [open $out/patch.txt w]
puts $handle "changes $changes"
puts $handle "layers $eco_layers"
puts $handle "masks $masks"
puts $handle "rerouted [join [lsort $rerouted]]"
puts $handle "kept [join [lsort $kept]]"
puts $handle "removed [join [lsort $removed]]"
foreach line [lsort $record] {
  puts $handle $line
}
dict for {name role} $spares {
  puts $handle "spare $name $role"
}
close $handle
