# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# REFERENCE
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# INGRESS DATA
set_input_delay {*}$main_clock -max 427 [get_ports rx_data*]
set_input_delay {*}$main_clock -min 0 [get_ports rx_data*]

# EGRESS DATA
set_output_delay {*}$main_clock -max 480 [get_ports tx_data*]
set_output_delay {*}$main_clock -min 0 [get_ports tx_data*]

# INGRESS AND EGRESS CONTROL
set control_inputs [get_ports {rx_valid* rx_first* rx_dest* rx_class* tx_credit*}]
set control_outputs [get_ports {rx_ready* tx_valid* tx_first* tx_class*}]
set_input_delay {*}$main_clock -max 533 $control_inputs
set_input_delay {*}$main_clock -min 0 $control_inputs
set_output_delay {*}$main_clock -max 533 $control_outputs
set_output_delay {*}$main_clock -min 0 $control_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_clock -max 3200 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 3200 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# SCAN
# Only the tester uses the scan ports, and only in shift. With the main clock running they
# keep the share of the cycle that they have in shift (40%), so they stay timed without an
# exception.
# The register port's flops form the top's last chain, which the flow stitches between the
# last scan input and output, so that pair is timed on reg_clk with the same share of its cycle.
set register_scan_bit [expr {[llength [get_ports scan_in*]] - 1}]
set register_scan_in [get_ports "scan_in\[$register_scan_bit\]"]
set register_scan_out [get_ports "scan_out\[$register_scan_bit\]"]
set scan_input_names {scan_en}
set scan_output_names {}
for {set bit 0} {$bit < $register_scan_bit} {incr bit} {
  lappend scan_input_names "scan_in\[$bit\]"
  lappend scan_output_names "scan_out\[$bit\]"
}
set scan_inputs [get_ports $scan_input_names]
set scan_outputs [get_ports $scan_output_names]
set_input_delay {*}$main_clock -max $scan_delay $scan_inputs
set_input_delay {*}$main_clock -min 0 $scan_inputs
set_output_delay {*}$main_clock -max $scan_delay $scan_outputs
set_output_delay {*}$main_clock -min 0 $scan_outputs
set register_scan_delay [expr {0.4 * $register_period}]
set_input_delay {*}$register_clock -max $register_scan_delay $register_scan_in
set_input_delay {*}$register_clock -min 0 $register_scan_in
set_output_delay {*}$register_clock -max $register_scan_delay $register_scan_out
set_output_delay {*}$register_clock -min 0 $register_scan_out
