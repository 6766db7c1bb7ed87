set constraints_dir [file dirname [info script]]
set main_period 1066.7
set scan_delay 607

# MAIN CLOCK
# The slice's timing views are written from this file. It has no driving cell on the clock
# port, which would otherwise be counted into every arc of the views.
create_clock -name clk -period $main_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

source $constraints_dir/derate.sdc

# SCAN ENABLE LEFT FREE
# No case analysis on scan_en, so that the views carry the shift paths for the top's
# scan_shift mode as well as the functional ones.

source $constraints_dir/ports.sdc
