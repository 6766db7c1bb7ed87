# SLICE VIEWS
# Every stage reads the slice's view for each corner it times, beside the
# cells of that corner. BLOCK_LIBS names the slow view, which would otherwise
# be read a second time.
if {[info exists ::env(BLOCK_LIBS)]} {
  set slice_views [file dirname $::env(BLOCK_LIBS)]
  unset ::env(BLOCK_LIBS)
}
catch {rename cell_corner_libs {}}
rename corner_libs cell_corner_libs
proc corner_libs {corner} {
  global slice_views
  concat [cell_corner_libs $corner] [list $slice_views/qm_slice_[string tolower $corner].lib]
}

# REGISTER FILE VIEWS
# The register files are read from the top's copies of their abstracts,
# whose supply pins keep their spacing to the signal pins.
set macro_lefs [lmap lef $macro_lefs {
  expr {[string match *fakeregfile_* $lef] ? "$::env(BUILD)/[file tail $lef]" : $lef}
}]

# FLOORPLAN
set core_margin 1.08
set block_master qm_slice
set slice_channel 8.0
# With the spare cells and the revision ties together, a 5 um mouth left the
# third channel's top at 139% of its tracks and global routing stopped.
set channel_mouth 20.0
set strip_utilization 0.50
set macro_masters_top {fakeregfile_128x64 fakeregfile_64x64}
set macro_halo 1.5
# Back-to-back register files keep two sites apart. Their obstructions
# stood 0.01 um apart, under the spacing of M1 to M3.
set macro_pair_gap 0.108
set block_halo 1.0
set command_region_height 12.0
# Rows for the port buffers below the slices (six), and the taps' halo above them
set port_band_rows 12

# PINS
set pin_layer M5
set pin_pitch 0.192

# REPORTS
set report_macros {fakeregfile_128x64 fakeregfile_64x64}

# ROUTING
set min_layer M2
set max_layer M7
set clock_min_layer M4

# POWER
set rail_width 0.018
set strap_layers {M5 M6 M7 M8 M9}
array set strap_width {M5 0.216 M6 0.544 M7 0.544 M8 2.000 M9 2.000}
array set strap_pitch {M5 5.400 M6 5.400 M7 5.400 M8 6.000 M9 6.000}

# PLACEMENT
set place_density 0.60
set paired_ties {u_regs.u_revision.g_bit*}

# SPARE CELLS
# The same clusters as in the slice.
set spare_prefix spare_
set spare_tie TIELOx1_ASAP7_75t_R
set spare_mix {
  SDFHx1_ASAP7_75t_R sdfh 2
  NAND2x1_ASAP7_75t_R nand2 1
  NOR2x1_ASAP7_75t_R nor2 1
  AND2x2_ASAP7_75t_R and2 1
  XOR2x1_ASAP7_75t_R xor2 1
  XNOR2x1_ASAP7_75t_R xnor2 1
  AO22x1_ASAP7_75t_R ao22 1
  AOI22x1_ASAP7_75t_R aoi22 1
  NAND3x1_ASAP7_75t_R nand3 1
  INVx1_ASAP7_75t_R inv 1
  BUFx4_ASAP7_75t_R buf 1
}
set spare_cluster_rows 4
# Two grid rows in the strip, at a quarter and three quarters of its 48.7 um,
# and eleven columns, so that no cell of the strip lies farther than 22 um
# across and 12.2 um along from a grid point (25.2 um). The row below the
# slices moves 10 um down into the port band. Every other point falls on a
# slice and is dropped.
set spare_pitch {44.0 24.35}
set spare_offset {22.0 11.3}
set spare_move 12.5
set spare_spacing 20.0
# The gaps between slices and between register file pairs are channels.
# The first global route of release 1.2 overflowed only at the north mouth of
# a slice channel (151 gcells, y 162 to 170 um) and nowhere inside the
# channels, so no cluster stands within 25 um of a channel's ends. The
# register file channels, 3 um of rows between the pairs' pin edges, are
# shorter than both mouths and get one cluster in their middle, which the
# cells at their closed north end need.
set spare_row_min 10.0
set spare_channel_mouth 25.0
set spare_channel_pitch 40.0
# List engine with its repair, register port and BIST controllers
set spare_dense {u_core.u_list.* u_regs.* u_core.g_free*.u_march.* u_cmd*.bist_* u_cmd*.slice_bist_*}
set spare_dense_min 100
set spare_dense_spacing 12.0

# SCAN
set scan_chains 10
set scan_port_first 48
set scan_max_length 800
set sync_first_stages {*_sync.meta* *_reset.stage*}

# CLOCK TREE
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40
set port_buffer BUFx2_ASAP7_75t_R
set register_file_masters {fakeregfile_128x64 fakeregfile_64x64}
set register_file_clock_pins {wclk rclk}
set register_file_clock_buffer BUFx6f_ASAP7_75t_L
set register_file_clock_gate ICGx4_ASAP7_75t_L

# REPAIR AFTER THE TREE
set setup_margin 10
set hold_margin 15

# REPAIR ON EXTRACTED WIRES
# Flat timing through the slices' netlists counts the port delays from the
# mean clock arrival over every register, slices included, which lies 6 ps
# later than the flow's, whose slices are views. It read the path from
# rx_valid[7] to the ingress unit's cell_allowed flag 0.3 ps short, and
# neither sizing nor the repair mended it. That flag's clock is 60 ps early
# against the mean, and its own paths keep over 290 ps of setup, so a
# buffer delays its clock pin.
set eco_hold_margin 6
# The register files' write data pins, driven by small AO21 cells, came out
# up to 31 ps over the 320 ps slew limit on extracted wires, so their drivers
# are sized up once routed.
set eco_slew_upsize 1
set eco_slew_target 300
set eco_clock_delays {{u_core.g_ingress[7].u_ingress.cell_allowed$_SDFF_PP1_/CLK} BUFx2_ASAP7_75t_L}
# Hold buffers on paths under this setup slack (ps) go when the hold margin
# below (ps) stays without them.
set eco_unbuffer_slack 10
set eco_unbuffer_hold_margin 15

# GLOBAL ROUTE
set route_adjustment 0.15
