source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
load_corner_stage $build/10_grt.odb

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# FILL
# Fill and decap go in ahead of the router, which then keeps its wires clear
# of their metal. Low-Vt cells need fill of their own flavour beside them.
set fillers {}
foreach tag $vt_tags {
  foreach master $fill_masters {
    lappend fillers [regsub {_R$} $master _$tag]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
check_antennas

save_stage 11_route
