source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. .. tools layout_hooks.tcl]
set ::clock_tree_built 1
read_stage 6_cts
set block [ord::get_db_block]
set reports $results/reports
file mkdir $reports
set_wire_rc -clock -layer M5

# H-tree on M6 and M7
set htree_names [lmap net [$block getNets] {
    if {![string match clk_htree_* [$net getName]]} continue
    $net getName
}]
if {[llength $htree_names] != 3} {
    error "expected the H-tree's root and two branch nets, found $htree_names"
}
keep_net_layers $htree_names M6-M7

# global route
# An overflow stops the stage here, before any time goes into detailed routing.
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
write_slacks $reports/global_route_summary.txt

# repair on the global routes
# Hold gets 10 ps over its target, because sign-off's extraction read the routed top up to 4 ps worse at FF.
global_route -start_incremental
repair_design -slew_margin 5
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
check_placement -verbose

# fill
# Decap cells go into every gap that takes one and plain fill into what is left, before detailed routing,
# since a decap cell put in after it can break spacing to the wires. The placer fills each gap with the
# widest cells first.
set decaps {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement [concat $decaps $fillers]
check_placement -verbose
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# H-tree root net in its planned corridors
# The reserve stage clears the grid's via stacks from the corridors, but the global route took the trunk
# along the branch buffers' row instead, round the stacks there, and one half came out 4 um longer than
# the other. The root net's guides are replaced by boxes along the plan: a riser from the root to the
# trunk, the trunk, a riser to each branch buffer, and a lane at the root for the top's two taps.
set plan [[odb::dbStringProperty_find $block clock_tree_plan] getValue]
set half [expr {[dict get $plan corridor] / 2}]
set trunk_y [dict get $plan trunk_y]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set root_net [$block findNet clk_htree_root]
proc guide {layers x1 y1 x2 y2} {
    global root_net tech dbu
    set rect [odb::new_Rect [expr {round(min($x1, $x2) * $dbu)}] [expr {round(min($y1, $y2) * $dbu)}] \
        [expr {round(max($x1, $x2) * $dbu)}] [expr {round(max($y1, $y2) * $dbu)}]]
    foreach name $layers {
        set layer [$tech findLayer $name]
        odb::dbGuide_create $root_net $layer $layer $rect 0
    }
}
proc pin_centre {iterm} {
    global dbu
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
$root_net clearGuides
set stack {M1 M2 M3 M4 M5 M6 M7}
lassign [pin_centre [[$block findInst htree_root] findITerm Y]] root_x root_y
guide $stack [expr {$root_x - $half}] [expr {$root_y - $half}] [expr {$root_x + $half}] [expr {$root_y + $half}]
guide M7 [expr {$root_x - $half}] [expr {$root_y - $half}] [expr {$root_x + $half}] [expr {$trunk_y + $half}]
set lane_left $root_x
set lane_right $root_x
foreach iterm [$root_net getITerms] {
    set name [[$iterm getInst] getName]
    if {$name eq "htree_root"} continue
    lassign [pin_centre $iterm] x y
    guide $stack [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    if {[string match htree_* $name]} {
        guide M6 [expr {$x - $half}] [expr {$trunk_y - $half}] $root_x [expr {$trunk_y + $half}]
        guide M7 [expr {$x - $half}] [expr {$trunk_y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    } else {
        guide M6 [expr {$x - $half}] [expr {$y - $half}] $root_x [expr {$y + $half}]
    }
}

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

check_supplies
check_macros

# database before extraction
# extract_parasitics drops the router's patches from the session, so the layout is written first.
write_stage 6_route
file copy -force $results/6_route.def $results/final.def
write_verilog -remove_cells [concat $decaps $fillers] $results/final.v
detailed_route -check_only -output_drc $reports/route_drc_final.rpt

# extracted timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_route.spef
foreach corner $corners {
    read_spef -corner $corner $results/6_route.spef
}
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 \
        > $reports/route_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $reports/route_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_design_area > $reports/route_area.rpt
write_slacks $reports/route_summary.txt
