set constraints_dir [file dirname [info script]]
set main_period 1066.7
set register_period 8000
set scan_delay 427

# CLOCKS
# The top's timing views are written from this file. It has no driving cell on the clock
# ports, which would otherwise be counted into every arc of the views.
create_clock -name clk -period $main_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

source $constraints_dir/derate.sdc

# SCAN ENABLE LEFT FREE
# No case analysis on scan_en, so that the views carry the shift paths as well as the
# functional ones.

source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
