source $::env(FLOW_DIR)/load.tcl
load_stage $build/3_scan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 and M6 straps serve the strip. M7 straps run over the whole
# die and take the slices' M6 pins, and M8 and M9 carry power alone, with
# their supply pins on M9 for the bumps.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.800 -offset 1.000
# The bumps of each rail stand 100 um apart, so the current spreads from
# them through M8 and M9 alone. Both carry straps at the widest the kit
# allows, as close as its spacing for wide metal permits.
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 6.000 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 6.000 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default vias between M6 and M7, and between M8 and M9, break the cut
# spacing rules of the kit, so their cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
define_pdn_grid -name slices -macro -cells $block_master -halo [list $block_halo $block_halo $block_halo $block_halo] -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# REGISTER FILE GRID
define_pdn_grid -name register_files -macro -cells {fakeregfile_.*} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid register_files -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 4_power
