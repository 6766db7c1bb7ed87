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

# SCAN ENABLE BOUND
# scan_en is held at 0 in func and mbist and changes only in scan_shift, whose 10 ns cycle the
# scan_shift mode times at sign-off. Here its paths are bounded at that mode's 4 ns port budget
# instead of the main clock's cycle, so that repair builds its buffer tree without spending the
# functional paths' area on it. Hold is still checked.
set_max_delay 4000 -from [get_ports scan_en]

# REGISTER FILE MARGIN
# Functional paths into the register files must keep 40 ps of setup slack after uncertainty
# at sign-off, so the flow times their clock pins with that much more setup uncertainty.
set register_files [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"]
set_clock_uncertainty -setup 70 [get_pins -of_objects $register_files -filter "is_clock"]
