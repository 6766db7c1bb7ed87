source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/pins.tcl

read_libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $::env(LEVEL)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.270

# AREA
# Flops are counted at the size of their scan twins, which replace them next.
set cell_area 0.0
set macro_area 0.0
set slices {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq $block_master} {
    lappend slices [$inst getName]
    continue
  }
  if {[$master isBlock]} {
    lappend macros [$inst getName]
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4} {
  error "expected four $block_master instances, found [llength $slices]"
}

# OUTLINE
# The slices stand in a row on the south edge, and the strip above them
# holds the queue manager at its own utilization.
set slice_master [$db findMaster $block_master]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
# Each slice origin lies on the M5 track pitch (0.048 um) as well as on the
# site width, so that the slice's pins fall on the top's tracks. Off them the
# router finds no access point to any pin of the slice.
set slice_grid 0.432
set slice_pitch [expr {$slice_grid * ceil(($slice_width + $slice_channel) / $slice_grid)}]
set slice_x [expr {$slice_grid * ceil($core_margin / $slice_grid)}]
set core_width [expr {$site_width * ceil(($slice_x - $core_margin + 3 * $slice_pitch + $slice_width) / $site_width)}]
set macro_height 0.0
foreach name $macros {
  set master [[$block findInst $name] getMaster]
  set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
}
set strip_height [expr {max($macro_height + $command_region_height + 2 * $macro_halo, \
  ($cell_area / $strip_utilization + $macro_area) / $core_width)}]
set slice_rows [expr {$port_band_rows + ceil(($slice_height + $block_halo) / $row_height)}]
set core_height [expr {$row_height * ($slice_rows + ceil($strip_height / $row_height))}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, strip [format %.2f $strip_height] um"
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um"

# SLICES
# The slices stand on a band of rows that holds the buffers between their
# south pins and the top's ports, straight below each pin.
set track_pitch 0.048
set slice_y [expr {$track_pitch * ceil(($core_margin + $port_band_rows * $row_height) / $track_pitch)}]
set index 0
foreach slice $slices {
  set x [expr {$slice_x + $index * $slice_pitch}]
  place_macro -macro_name $slice -location [list $x $slice_y] -orientation R0 -exact
  [$block findInst $slice] setPlacementStatus FIRM
  incr index
}
set strip_bottom [expr {$slice_y + $slice_height + $block_halo}]

# CHANNEL MOUTHS
# The wires of the channels between the slices turn into the strip at the
# slices' north edge, where the router left shorts beside cells with many
# pins. Placement keeps its cells out of the top of each channel. The
# blockage is soft, because the end caps of the channel's rows lie under it.
for {set index 1} {$index < [llength $slices]} {incr index} {
  set west [[$block findInst [lindex $slices [expr {$index - 1}]]] getBBox]
  set east [[$block findInst [lindex $slices $index]] getBBox]
  set mouth [odb::dbBlockage_create $block [$west xMax] [expr {int(($strip_bottom - $block_halo - $channel_mouth) * $dbu)}] \
    [$east xMin] [expr {int($strip_bottom * $dbu)}]]
  $mouth setSoft
}

# POINTER AND FREE-LIST MACROS
# One row in the middle of the strip against its north edge, in facing
# pairs (MY, then R0) so that each pair shares a channel for its M4 pins.
set macro_channel 6.0
set macros [lsort -dictionary $macros]
set row_width 0.0
foreach name $macros {
  set row_width [expr {$row_width + [[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
}
set row_width [expr {$row_width + [llength $macros] / 2 * ($macro_channel + $macro_pair_gap)}]
set x [expr {$core_margin + ($core_width - $row_width) / 2.0}]
set top [expr {$core_margin + $core_height}]
set orientation MY
foreach name $macros {
  set master [[$block findInst $name] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {$site_width * ceil($x / $site_width)}]
  set y [expr {$track_pitch * floor(($top - $height) / $track_pitch)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  if {$orientation eq "MY"} {
    set x [expr {$x + $width + $macro_channel}]
    set orientation R0
  } else {
    set x [expr {$x + $width + $macro_pair_gap}]
    set orientation MY
  }
}

# COMMAND REGISTERS
# Each slice's copy of the command registers is held to a band of the strip
# straight above that slice's north pins.
set index 0
foreach slice $slices {
  set box [[$block findInst $slice] getBBox]
  set region [odb::dbRegion_create $block command_region$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [expr {int($strip_bottom * $dbu)}] [$box xMax] \
    [expr {int(($strip_bottom + $command_region_height) * $dbu)}]
  set group [odb::dbGroup_create $region command_group$index]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_cmd$index.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "floorplan: u_cmd$index holds $members cells"
  incr index
}

# SOUTH PINS
# Every top port that meets a slice pin on the slice's south edge is placed
# straight below that pin.
set placed [dict create]
foreach slice $slices {
  set inst [$block findInst $slice]
  set south [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box yMin] - $south > 2 * $dbu} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
      if {[dict exists $placed $port]} {
        continue
      }
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
      place_pin -pin_name $port -layer $pin_layer -location [list $x 0] -force_to_die_boundary
      dict set placed $port 1
    }
  }
}

# NORTH PINS
# Port control by port, then the register port, clocks and resets, and the
# top's own scan chains, centred on the queue manager.
set north {}
for {set port 0} {$port < 8} {incr port} {
  foreach name {rx_valid rx_first rx_dest rx_class rx_ready tx_valid tx_first tx_class tx_credit} {
    set bits [bus_bits $name]
    set width [expr {[llength $bits] / 8}]
    lappend north {*}[lrange $bits [expr {$port * $width}] [expr {($port + 1) * $width - 1}]]
  }
}
foreach name {reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata clk rst_n reg_clk reg_rst_n} {
  lappend north {*}[bus_bits $name]
}
foreach name {scan_in scan_out} {
  lappend north {*}[lrange [bus_bits $name] $scan_port_first end]
}
set north_ports {}
foreach port $north {
  if {![dict exists $placed $port]} {
    lappend north_ports $port
    dict set placed $port 1
  }
}
place_row $north_ports north [expr {$die_width / 2.0}] $pin_layer [expr {4 * $pin_pitch}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

# TAPS AND KEEP-OUTS
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_floorplan
