# FLOORPLAN
set utilization 0.54
set aspect_ratio 1.5
set core_margin 1.08
set macro_master fakeram_256x128
set macro_halo 1.5
set pair_gap 0.0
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
set scan_chains 8
set scan_max_length 800
set scan_port_first 0
set sync_first_stages {*_sync.meta* *_reset.stage*}
