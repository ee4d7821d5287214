kind = "block"
kit = "asap7"
cells = 78000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x64 = 1.6
fakeregfile_128x64 = 1.1
fakeregfile_64x64 = 0.9

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "fh_clk"
modes = ["func"]
period_ns = 2.034
uncertainty_ns = [0.060, 0.060]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[goal]]
figure = "die_area_um2"
min = 16234
max = 16251
