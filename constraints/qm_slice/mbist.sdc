set constraints_dir [file dirname [info script]]
set main_period 1066.7
set scan_delay 607

source $constraints_dir/clocks.sdc
source $constraints_dir/derate.sdc

# MEMORY BIST MODE
# The march sequencers run at the main clock with scan off, as in functional use.
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/ports.sdc
