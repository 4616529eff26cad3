kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeram7_256x32 = 1.5, fakeram_256x128 = 1.5 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_aclk"]
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.030]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 0.319]

[[timing.port]]
name = ["nco_*"]
modes = ["func"]
output_ns = [0.0, 0.319]

[[timing.port]]
name = ["meas_*"]
modes = ["func"]
input_ns = [0.0, 0.438]
output_ns = [0.0, 0.438]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.799]
output_ns = [0.0, 0.799]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_block_cycles"
max = 2700

[[goal]]
figure = "die_area_um2"
min = 59140
max = 59260

[[goal]]
figure = "power_mw"
max = 185.0

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 4.0
