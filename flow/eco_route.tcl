source $::env(FLOW_DIR)/load.tcl
set out $::env(OUT)

read_lef $tech_lef
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_def $out/pruned.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# RECORDS
set handle [open $out/patch.txt]
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    layers {
      set eco_layers [lindex $words 1]
    }
    masks {
      set masks [lrange $words 1 end]
    }
    rerouted {
      set rerouted [lrange $words 1 end]
    }
  }
}
close $handle
lassign [split $eco_layers -] low high

# Each kept net with the layers of its release wire and, where it gains
# pins, the new pins, the piece of its kept wire that anchors the branch
# and its nearest remaining pin.
set kept [dict create]
set handle [open $out/branches.txt]
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  set key [lindex $words 0]
  switch -- $key {
    net {
      set name [lindex $words 1]
      dict set kept $name [dict create pins {} anchor {} near {} release {} held {}]
    }
    release -
    held {
      dict set kept $name $key [lrange $words 1 end]
    }
    gain -
    rejoin {
      dict with kept $name {
        lappend pins [lindex $words 1]
      }
    }
    anchor {
      dict set kept $name anchor [lrange $words 1 end]
    }
    near {
      dict set kept $name near [lindex $words 1]
    }
  }
}
close $handle

proc find_iterm {name} {
  global block
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 $slash-1]]
  return [$inst findITerm [string range $name $slash+1 end]]
}

# BRANCHES
# Each branch is a net of its own in this session, made of the new pins and
# an anchor: a block pin on a piece of a kept segment or, where the kept
# wire has none on the patch's layers, the nearest remaining pin of the net.
# The kept wire becomes the branch's own held wire, so the router may touch
# it but no other net may.
set branch_nets [dict create]
set anchors [dict create]
set number 0
dict for {name record} $kept {
  if {[llength [dict get $record pins]] == 0} {
    continue
  }
  set branch_net [odb::dbNet_create $block eco_branch_$number]
  dict set branch_nets $name $branch_net
  foreach term [dict get $record pins] {
    set iterm [find_iterm $term]
    $iterm disconnect
    $iterm connect $branch_net
  }
  if {[llength [dict get $record anchor]] > 0} {
    lassign [dict get $record anchor] layer x1 y1 x2 y2
    set bterm [odb::dbBTerm_create $branch_net eco_anchor_$number]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    dict set anchors $name $bterm
    puts "eco: branch of $name anchored on $layer ($x1 $y1) ($x2 $y2)"
  } else {
    if {[dict get $record near] eq ""} {
      error "eco: net $name has no kept segment on the patch's layers and no pin to anchor its branch"
    }
    set iterm [find_iterm [dict get $record near]]
    $iterm disconnect
    $iterm connect $branch_net
    dict set anchors $name $iterm
    puts "eco: branch of $name anchored on [dict get $record near]"
  }
  incr number
}

# HELD NETS
# The router moves sound wires of other nets to make way, and neither fixed
# wire nor dont_touch stops it. Every other net therefore becomes a supply
# net in this session, with its wires as special shapes, so the router sees
# them as obstructions only. Only the wiring of the patch's nets and branches
# leaves this session.
proc hold {net owner} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set swire [odb::dbSWire_create $owner ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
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

set routed [dict create]
foreach name $rerouted {
  dict set routed $name [$block findNet $name]
}
dict for {name branch_net} $branch_nets {
  dict set routed [$branch_net getName] $branch_net
}
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set owner $net
  if {[dict exists $branch_nets [$net getName]]} {
    set owner [dict get $branch_nets [$net getName]]
  }
  hold $net $owner
  $net setSpecial
  incr held
}
puts "eco: $held nets held"

# ROUTE
proc route {report} {
  global eco_layers low high
  set_routing_layers -signal $eco_layers -clock $eco_layers
  global_route -verbose
  detailed_route -bottom_routing_layer $low -top_routing_layer $high -output_drc $report -verbose 1
}

# The sources of each violation that the router left.
proc violations {report} {
  set found {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      lappend found [lmap source [regexp -all -inline {\S+} $sources] {regsub {^net:} $source {}}]
    }
  }
  close $handle
  return $found
}

route $out/reports/eco_drc.rpt

# A branch has not routed alone if it is left without wire or with a
# violation against any other net than its own. Its kept wire and pins
# touch as two nets in this session, which is no violation once they are one.
set failed [dict create]
dict for {name branch_net} $branch_nets {
  if {[$branch_net getWire] eq "NULL"} {
    dict set failed $name "its branch was left without wire"
  }
}
foreach sources [violations $out/reports/eco_drc.rpt] {
  dict for {name branch_net} $branch_nets {
    set own [list $name [$branch_net getName]]
    if {[$branch_net getName] in $sources && [llength [lmap source $sources {expr {$source in $own ? [continue] : $source}}]] > 0} {
      dict set failed $name "its branch left a violation against [join $sources { and }]"
    }
  }
}

set unrouted {}
foreach name $rerouted {
  if {[[dict get $routed $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "eco: nets left without wire: $unrouted"
}
write_def $out/routed.def

# FALLBACK
# A net whose branch did not route alone is routed again whole, in a second
# pass with everything else held, if its release wire lies on the patch's
# layers.
set fallbacks [dict create]
dict for {name reason} $failed {
  set held_layers [dict get $kept $name held]
  if {[llength $held_layers] > 0} {
    error "eco: net $name: $reason, and its release wire lies on [join $held_layers { and }], which the patch holds"
  }
  dict set fallbacks $name "$reason, and its release wire lies on [join [dict get $kept $name release]]"
}

if {[dict size $fallbacks] > 0} {
  foreach name $rerouted {
    set net [dict get $routed $name]
    hold $net $net
    $net setSpecial
  }
  set rerouted_whole {}
  dict for {name branch_net} $branch_nets {
    set net [$block findNet $name]
    if {![dict exists $fallbacks $name]} {
      hold $branch_net $branch_net
      $branch_net setSpecial
      continue
    }
    set anchor [dict get $anchors $name]
    foreach iterm [$branch_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    if {[string match *dbBTerm* $anchor]} {
      odb::dbBTerm_destroy $anchor
    }
    odb::dbNet_destroy $branch_net
    $net clearSpecial
    lappend rerouted_whole $name
    puts "eco: $name routed whole: [dict get $fallbacks $name]"
  }
  route $out/reports/eco_drc_whole.rpt
  foreach name $rerouted_whole {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "eco: net $name left without wire"
    }
  }
  write_def $out/fallback.def
}

set handle [open $out/routes.txt w]
dict for {name branch_net} $branch_nets {
  if {![dict exists $fallbacks $name]} {
    puts $handle "branch $name [$branch_net getName]"
  }
}
dict for {name reason} $fallbacks {
  puts $handle "whole $name $reason"
}
close $handle
