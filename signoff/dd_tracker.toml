include = "signoff/dd_tracker.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dd_tracker/synth.v"
def = "build/dd_tracker/final.def"
gds = "build/dd_tracker/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dd_tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dd_tracker_shift.sdc"]

[[macro]]
name = "corr_part"
lef = "build/corr_part/views/corr_part.lef"
gds = "build/corr_part/final.gds"
lib = { slow = "build/corr_part/views/corr_part_SS.lib", typical = "build/corr_part/views/corr_part_TT.lib", fast = "build/corr_part/views/corr_part_FF.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after the first placement"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "AXI4-Lite transfers here are whole 32-bit words, so the interface ignores the two low address bits"
