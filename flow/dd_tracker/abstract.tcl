set results $::env(RESULTS)
set design $::env(DESIGN)

# abstract of the routed top for the SoC's floorplan
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_route"}]
read_db $results/$stage.odb
write_abstract_lef -bloat_occupied_layers $results/$design.lef
