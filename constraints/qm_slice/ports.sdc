# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# REFERENCE
# Port delays count from the mean clock arrival at the slice's registers. At the top that
# arrival is the top's latency to the slice pin plus the slice's own tree, to which the top
# balances its registers.
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]

# COMMANDS AND RESET FROM THE TOP
# 410 ps for the top's command register to reach the pin, and 150 ps held back for skew and
# derate between the top's and the slice's registers.
set commands [get_ports {cmd_* rst_n}]
set_input_delay {*}$main_clock -max 560 $commands
set_input_delay {*}$main_clock -min 0 $commands

# STATUS TO THE TOP
# Split as for the commands, with 410 ps from the pin to the top's register.
set status [get_ports sts_*]
set_output_delay {*}$main_clock -max 560 $status
set_output_delay {*}$main_clock -min 0 $status

# INGRESS DATA
# The top's 427 ps at its pin, 30 ps for its port buffer and the wire up to the slice pin,
# and 150 ps for skew and derate.
set_input_delay {*}$main_clock -max 607 [get_ports rx_data*]
set_input_delay {*}$main_clock -min 0 [get_ports rx_data*]

# EGRESS DATA
# The top's 480 ps at its pin, with the same 30 ps and 150 ps as the ingress data.
set_output_delay {*}$main_clock -max 660 [get_ports tx_data*]
set_output_delay {*}$main_clock -min 0 [get_ports tx_data*]

# SCAN
# The scan pins stand straight above the top's, so they take the top's budget with the same
# 30 ps and 150 ps as the data. With the main clock running, the top gives them 40% of the
# cycle, as in shift.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$main_clock -max $scan_delay $scan_inputs
set_input_delay {*}$main_clock -min 0 $scan_inputs
set_output_delay {*}$main_clock -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$main_clock -min 0 [get_ports scan_out*]
