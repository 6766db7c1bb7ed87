kind = "block"
kit = "asap7"
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0667
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "rx_data*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.427]

[[timing.port]]
name = "tx_data*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["rx_valid*", "rx_ready*", "rx_first*", "rx_dest*", "rx_class*", "tx_valid*", "tx_first*", "tx_class*", "tx_credit*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_cells_per_kcycle"
min = 998

[[goal]]
figure = "die_area_um2"
max = 104400
