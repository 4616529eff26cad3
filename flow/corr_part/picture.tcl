read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(RESULTS)/$::env(STAGE).def
save_image -resolution 0.05 $::env(RESULTS)/reports/$::env(STAGE).png
