include = ["signoff/dd_tracker.limits.toml", "signoff/dd_tracker_layout.toml"]
design = "design.json"

[[mode]]
name = "func"
vars = { GRADE = "1062" }
sdc = ["constraints/dd_tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dd_tracker_shift.sdc"]

# the partition as signed off in the same grade
[[macro]]
name = "corr_part"
report = "build/signoff/corr_part/report.json"
lef = "build/corr_part/views/corr_part.lef"
gds = "build/corr_part/final.gds"
lib = { slow = "build/corr_part/views/corr_part_SS.lib", typical = "build/corr_part/views/corr_part_TT.lib", fast = "build/corr_part/views/corr_part_FF.lib" }
