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

# The register files and the queue manager around them draw about 60 mW
# near the middle of the north edge. M5 straps are widened to 0.216 um, M6
# and M7 are as wide as the kit's width table allows, and M7 straps stand
# at the pitch of M5 and M6, because beside M9 they carry that current from
# the bumps. At half that pitch the router was left with about 150 shorts
# and spacing markers on M3, M5 and M7.
add_pdn_stripe -grid core -layer M5 -width $strap_width(M5) -spacing 0.072 -pitch $strap_pitch(M5) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $strap_width(M6) -spacing 0.096 -pitch $strap_pitch(M6) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width(M7) -spacing 0.192 -pitch $strap_pitch(M7) -offset 1.000

# M8 and M9 carry straps at the widest the kit allows, as close as its
# spacing for wide metal permits.
add_pdn_stripe -grid core -layer M8 -width $strap_width(M8) -spacing 1.000 -pitch $strap_pitch(M8) -offset 2.000
add_pdn_stripe -grid core -layer M9 -width $strap_width(M9) -spacing 1.000 -pitch $strap_pitch(M9) -offset 2.000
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
# Each register file draws its current through the M4 rails of its own
# grid, and the core's M5 straps cross only one or two of each rail's over
# its 8.4 um width. Its own M5 straps stand at half the core's pitch and
# join the core's M6 straps above.
define_pdn_grid -name register_files -macro -cells {fakeregfile_.*} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid register_files -layer M5 -width $strap_width(M5) -spacing 0.072 -pitch [expr {$strap_pitch(M5) / 2}] -offset 0.300
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 4_power
