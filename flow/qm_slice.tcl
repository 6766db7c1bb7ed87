# FLOORPLAN
# The routed slice came to 57.3% from a floorplan sized at 54%, because scan,
# the clock tree and repair add about 3 points; sizing at 51% lands it on 54%.
# At 51.05% the die stays at 111.24 x 165.78 um, inside the 18,450 um2 goal,
# where 51% rounds the core one site wider for the early-stopping BIST.
set utilization 0.5105
set aspect_ratio 1.5
set core_margin 1.08
set macro_master fakeram_256x128
set macro_halo 1.5
# The middle banks stood 0.02 um apart, under the M4 spacing of their
# edge bars (0.078 um for wide metal), so they keep two sites between them.
set pair_gap 0.108
set edge_gap 0.0

# PINS
set pin_layer M5
set pin_pitch 0.192
set pin_depth 0.6

# REPORTS
set report_macros {fakeram_256x128}

# ROUTING
set min_layer M2
set max_layer M6
set clock_min_layer M4

# POWER
set rail_width 0.018
set strap_layers {M5 M6}

# PLACEMENT
set place_density 0.62

# SPARE CELLS
# Each cluster holds a register or counter bit with its decode (a flop, XOR2
# for the count, NAND3 and AND2 for the decode, AO22 for the hold), a compare
# (XNOR2, XOR2, NOR2, NAND2), a select on a read path (AO22 or AOI22 and the
# inverter) and a gate on an enable (AND2x2, with BUFx4 for a wide load), with
# a second flop and one tie-low cell for all their inputs. An OR is a NOR2
# and the inverter, and an AO21 is an AO22 with one pair on one net. Twelve
# spares a cluster come to about 1.5% of the cells at both levels.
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
# Three grid rows in the 78 um below the banks and five columns across it, so
# that no cell there lies farther than 10.9 um across and 13 um along from a
# grid point (17 um).
set spare_pitch {21.8 26.0}
set spare_offset {10.9 13.0}
set spare_move 13.0
set spare_spacing 14.0
# The bank channels are 18 um wide. Their rows are narrower than this, so
# each gets a column of its own on its centre line instead of grid points.
set spare_row_min 20.0
set spare_channel_mouth 0.0
set spare_channel_pitch 30.0
# Command decode and BIST, which a fix is likeliest to reach
set spare_dense {u_bist.* u_read.* u_write.* u_ingress.capture_* u_egress.send_*}
set spare_dense_min 40
set spare_dense_spacing 6.0

# SCAN
set scan_chains 12
set scan_max_length 800
set scan_port_first 0
set sync_first_stages {*_sync.meta* *_reset.stage*}

# CLOCK TREE
set clock_wire_layer M5
# Low-Vt buffers keep the tree within its 250 ps at the slow corner, where
# the regular ones gave 286 ps.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set bank_clock_buffer BUFx6f_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_R
set clock_max_skew 40
set bank_clock_pin clk

# REPAIR AFTER THE TREE
set setup_margin 10
set hold_margin 15

# REPAIR ON EXTRACTED WIRES
# Hold in the block reads a few ps worse in flat timing than alone, so a
# small margin stays. At 15 ps this repair added 667 buffers for 48 ends
# that were at most 1.4 ps short.
set eco_hold_margin 6

# GLOBAL ROUTE
# At 0.25 fourteen edges in the west bank channel stayed one track over the
# reduced capacity, each with free tracks. Usage is about 16% overall.
set route_adjustment 0.15
