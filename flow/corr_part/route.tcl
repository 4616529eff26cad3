set corners {SS FF}
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_stage 5_cts
set block [ord::get_db_block]
set reports $results/reports
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5

# global route
# An overflow stops the stage here, before any time goes into detailed routing.
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
write_slacks $reports/global_route_summary.txt

# repair on the global routes
# A second Vt pass on the routed estimate takes the paths under 15 ps back up, since the top reads the
# partition's minimum period from its views on this extraction.
global_route -start_incremental
repair_design
source [file join [file dirname [info script]] .. common vt_stage.tcl]
vt_stage $reports/vt_route.txt 15 0.20 SS
repair_failing_setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
check_placement -verbose

# antennas
if {[check_antennas -report_file $reports/route_antennas_global.rpt] > 0} {
    repair_antennas -ratio_margin 20
    detailed_placement
    check_placement -verbose
}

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

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

check_supplies
check_macros

# database before extraction
# extract_parasitics drops the router's patches from the session, so the layout is written first.
write_stage 6_route
file copy -force $results/6_route.def $results/final.def
write_verilog -remove_cells [concat $decaps $fillers] $results/final.v
check_antennas -report_file $reports/route_antennas.rpt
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
    report_clock_latency -scenes $corner -digits 1 > $reports/route_clock_$corner.rpt
    report_clock_skew -scenes $corner -digits 1 >> $reports/route_clock_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_design_area > $reports/route_area.rpt
write_slacks $reports/route_summary.txt
