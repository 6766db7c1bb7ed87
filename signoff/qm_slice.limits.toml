kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 6.0

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0667
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "die_area_um2"
max = 18450
