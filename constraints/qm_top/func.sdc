set constraints_dir [file dirname [info script]]
set main_period 1066.7
set register_period 8000
set scan_delay 427

source $constraints_dir/clocks.sdc
source $constraints_dir/derate.sdc

# FUNCTIONAL MODE
# Scan is off in functional use, so every flop takes its D input and every clock gate
# follows its enable.
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
