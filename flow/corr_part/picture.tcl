read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(RESULTS)/$::env(STAGE).def

# about 1,100 pixels across
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 1100.0}] $::env(RESULTS)/reports/$::env(STAGE).png
