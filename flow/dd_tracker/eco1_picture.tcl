set results $::env(RESULTS)

read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $file
}
read_def $results/7_4_route.def

# Supply straps cover the whole die, so they are left out of the picture to show the cells.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

file mkdir $results/reports
save_image -resolution 0.1 $results/reports/7_4_route.png
