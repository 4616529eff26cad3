include = ["signoff/corr_part_1250.limits.toml", "signoff/corr_part_layout.toml"]
design = "designs/corr_part_1250.json"

[[mode]]
name = "func"
vars = { GRADE = "1250" }
sdc = ["constraints/corr_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_part_shift.sdc"]

# partition port budgets of the 1.25 GHz grade: a flop beside every pin on both sides of a channel
# leaves each side half of the 800 ps period, in either orientation
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
