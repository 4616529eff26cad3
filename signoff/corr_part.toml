include = "signoff/corr_part.limits.toml"
design = "designs/corr_part.json"
patience = 3

[files]
synth = "build/corr_part/synth.v"
def = "build/corr_part/final.def"
gds = "build/corr_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corr_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_part_shift.sdc"]

# partition port budgets: a flop beside every pin on both sides of a channel
# leaves each side about half the period, in either orientation
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# the top's code store, which the partition's bench needs where the partition stands
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after the first placement"
