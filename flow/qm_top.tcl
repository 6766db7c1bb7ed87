# FLOORPLAN
set core_margin 1.08
set block_master qm_slice
set slice_channel 8.0
set strip_utilization 0.50
set macro_masters_top {fakeregfile_128x64 fakeregfile_64x64}
set macro_halo 1.5
set block_halo 1.0
set command_region_height 12.0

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

# PLACEMENT
set place_density 0.60

# SCAN
set scan_chains 8
set scan_port_first 48
set scan_max_length 800
set sync_first_stages {*_sync.meta* *_reset.stage*}
