set results $::env(RESULTS)
set design $::env(DESIGN)

# abstract of the routed top for the SoC's floorplan
read_db $results/6_route.odb
write_abstract_lef -bloat_occupied_layers $results/$design.lef
