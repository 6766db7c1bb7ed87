set constraints_dir [file dirname [info script]]
set main_period 10000
set register_period 10000
set scan_delay 4000

source $constraints_dir/clocks.sdc
source $constraints_dir/derate.sdc

# SCAN SHIFT MODE
# Every flop takes its scan input and every clock gate passes the clock while shifting.
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
