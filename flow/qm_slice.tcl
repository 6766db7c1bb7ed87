# FLOORPLAN
# The routed slice came to 57.3% from a floorplan sized at 54%, because scan,
# the clock tree and repair add about 3 points; sizing at 51% lands it on 54%.
set utilization 0.51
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
