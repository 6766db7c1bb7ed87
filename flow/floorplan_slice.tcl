source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/pins.tcl

read_libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $::env(LEVEL)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# AREA
# Flops are counted at the size of their scan twins, which replace them next.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set tap_share 0.01
set core_area [expr {($cell_area * (1 + $tap_share) + $macro_area) / $utilization}]
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.0f $core_area] um2"

# OUTLINE
set site_width 0.054
set row_height 0.270
set core_width [expr {$site_width * round(sqrt($core_area / $aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um"

# BANKS
# Two facing pairs across the north edge. Each pair puts its M4 pins on one
# channel: the west bank of a pair is mirrored (MY), the east one is not.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "expected four $macro_master instances, found [llength $banks]"
}
set bank_master [$db findMaster $macro_master]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set channel_width [expr {($core_width - 4 * $bank_width - $pair_gap - 2 * $edge_gap) / 2.0}]
puts "floorplan: bank channels [format %.2f $channel_width] um"

# The bank's signal pins sit on the M4 track grid when its origin is a
# multiple of the track pitch.
set track_pitch 0.048
set bank_y [expr {$track_pitch * floor(($core_margin + $core_height - $bank_height) / $track_pitch)}]
set core_left [expr {$core_margin + $edge_gap}]
set core_right [expr {$core_margin + $core_width - $edge_gap}]
set bank_x [list \
  [expr {$site_width * ceil($core_left / $site_width - 1e-6)}] \
  [expr {$site_width * round(($core_left + $bank_width + $channel_width) / $site_width)}]]
lappend bank_x [expr {$site_width * ceil(([lindex $bank_x 1] + $bank_width + $pair_gap) / $site_width - 1e-6)}]
lappend bank_x [expr {$site_width * floor(($core_right - $bank_width) / $site_width + 1e-6)}]
set channel_centers {}
foreach bank $banks orientation {MY R0 MY R0} x $bank_x {
  place_macro -macro_name $bank -location [list $x $bank_y] -orientation $orientation -exact
  [$block findInst $bank] setPlacementStatus FIRM
  if {$orientation eq "MY"} {
    set channel_west [expr {$x + $bank_width}]
  } else {
    lappend channel_centers [expr {($channel_west + $x) / 2.0}]
  }
}

# SOUTH PINS
# Each port owns an eighth of the south edge: its scan inputs, the receive
# bits, the transmit bits and its scan outputs, under its own staging. Chain
# c stands with port c modulo 8.
set ports 8
set rx_bits [bus_bits rx_data]
set tx_bits [bus_bits tx_data]
set scan_in_bits [bus_bits scan_in]
set scan_out_bits [bus_bits scan_out]
set bits_per_port [expr {[llength $rx_bits] / $ports}]
set port_pitch [expr {$core_width / $ports}]
for {set port 0} {$port < $ports} {incr port} {
  set first [expr {$port * $bits_per_port}]
  set last [expr {$first + $bits_per_port - 1}]
  set port_scan_in {}
  set port_scan_out {}
  for {set chain $port} {$chain < [llength $scan_in_bits]} {incr chain $ports} {
    lappend port_scan_in [lindex $scan_in_bits $chain]
    lappend port_scan_out [lindex $scan_out_bits $chain]
  }
  set row [concat $port_scan_in [lrange $rx_bits $first $last] \
    [lrange $tx_bits $first $last] $port_scan_out]
  set center [expr {$core_margin + ($port + 0.5) * $port_pitch}]
  place_row $row south $center $pin_layer $pin_pitch
}
place_row scan_en south [expr {$core_margin + 4 * $port_pitch}] $pin_layer $pin_pitch

# NORTH PINS
# The west channel takes capture, write and the west pair's BIST, the east
# channel takes read, load, send and the east pair's BIST.
proc bist_bits {banks} {
  set bits {}
  foreach bank $banks {
    foreach name {cmd_bist_start sts_bist_busy sts_bist_done sts_bist_fail} {
      lappend bits [lindex [bus_bits $name] $bank]
    }
    set row_bits [bus_bits sts_bist_row]
    set width [expr {[llength $row_bits] / 4}]
    lappend bits {*}[lrange $row_bits [expr {$bank * $width}] [expr {($bank + 1) * $width - 1}]]
  }
  return $bits
}
set west {}
foreach name {cmd_cap_en cmd_cap_slot cmd_cap_beat cmd_wr_en cmd_wr_port cmd_wr_slot cmd_wr_bank cmd_wr_row} {
  lappend west {*}[bus_bits $name]
}
lappend west {*}[bist_bits {0 1}]
set east {}
foreach name {cmd_rd_en cmd_rd_bank cmd_rd_row cmd_rd_port cmd_rd_slot cmd_ld_en cmd_snd_en cmd_snd_slot cmd_snd_beat} {
  lappend east {*}[bus_bits $name]
}
lappend east {*}[bist_bits {2 3}]
place_row $west north [lindex $channel_centers 0] $pin_layer $pin_pitch
place_row $east north [lindex $channel_centers 1] $pin_layer $pin_pitch
place_row {clk rst_n} north [expr {$core_margin + $core_width / 2.0}] $pin_layer $pin_pitch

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
# The tap rows stop short of the banks by the halo, which keeps cells
# clear of the macro pins.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_floorplan
