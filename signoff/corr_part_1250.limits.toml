kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"
macro_mw = { fakeram7_256x32 = 1.5, fakeregfile_64x64 = 1.5, fakeregfile_128x64 = 1.5 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
min = 10838
max = 10860

[[goal]]
figure = "power_mw"
max = 44.0

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 17.0
