set constraints_dir [file dirname [info script]]
set main_period 1066.7
set register_period 8000
set scan_delay 427

source $constraints_dir/clocks.sdc
source $constraints_dir/derate.sdc

# SCAN ENABLE LEFT FREE
# No case analysis on scan_en here, so that placement, the clock tree and repair see the
# shift paths (for hold) and the scan enable net (for its buffer tree) as well as the
# functional ones.

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
