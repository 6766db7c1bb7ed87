# REGISTER PORT CROSSING
# clk and reg_clk are asynchronous. Every path between them ends on a synchronizer's first
# stage or on a register that takes held data two edges after a synchronized level, so each
# is bounded to one period of clk and has no hold check.
set_max_delay -ignore_clock_latency 1066.7 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1066.7 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESET PINS
# Both resets are asynchronous at the pins and are caught by the first stage of their reset
# synchronizer. They arrive at no clock edge, and the wire to the first stage is bounded to
# one period of clk and has no hold check.
set_input_delay 0 [get_ports {rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency 1066.7 -from [get_ports rst_n] -to [get_pins u_main_reset?stage*/D]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 1066.7 -from [get_ports reg_rst_n] -to [get_pins u_port_reset?stage*/D]
set_false_path -hold -from [get_ports reg_rst_n]

# SYNCHRONIZER STAGES
# The path from each first stage to its second is held under 200 ps, so that the pair is
# placed side by side and a metastable first stage has most of the period to settle.
set_max_delay 200 -from [get_pins {u_main_reset?stage*/CLK u_port_reset?stage*/CLK}] \
  -to [get_pins {u_main_reset?rst_n*/D u_port_reset?rst_n*/D}]
set_max_delay 200 -from [get_pins u_reg_cdc?u_*_sync?meta*/CLK] -to [get_pins u_reg_cdc?u_*_sync?q*/D]
