source [file dirname [info script]]/setup.tcl
read_stage 3_scan

# every endpoint timed
set reports $results/reports
file mkdir $reports
check_constrained $reports/place_unconstrained.rpt

# global placement
# Timing-driven, from a fresh start, so the chains stitched on the first placement pull their flops
# only as much as their nets weigh. The placer's own repairs stay virtual: at 800 ps they add about
# 100 um2 of buffers, more than the core's utilization limit leaves, and the Vt stage below brings the
# speed at no area.
global_placement -timing_driven -routability_driven -density 0.62 -keep_resize_below_overflow 0

# port buffers
# A buffer takes each switching port off the logic behind it, so its load and drive are the same in
# every copy of the partition.
buffer_ports

# electrical repair
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement
improve_placement
check_placement -verbose
check_macros

# threshold voltage, with margin for the tree and the routes
# The cells of paths under 15 ps of setup slack move to LVT, then to SLVT on up to 20% of the cells.
source [file join [file dirname [info script]] .. common vt_stage.tcl]
estimate_parasitics -placement
vt_stage $reports/vt_place.txt 15 0.20 ""

# supplies of the repair cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_supplies
write_stage 4_place
write_verilog $results/4_place.v

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
report_cell_usage -verbose > $reports/place_cells.rpt
check_setup -verbose > $reports/place_check_setup.rpt

# cell mix
# Threshold flavours go by the master's suffix. Utilization counts cells, taps and macros over the
# core; the cell counts leave out taps and macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 flops 0 buffers_inverters 0 SL 0 L 0 R 0]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    dict incr counts cells
    if {[$master isSequential]} { dict incr counts flops }
    if {[regexp {^(BUF|INV|HB)} $name]} { dict incr counts buffers_inverters }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} { dict incr counts $flavour }
}
set core [$block getCoreArea]
set summary [open $reports/place_summary.txt w]
puts $summary "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "utilization_pct [format %.2f [expr {100 * $area / ([$core dx] * [$core dy] / double($dbu * $dbu))}]]"
dict for {key value} $counts {
    puts $summary "$key $value"
}
puts $summary "slvt_share_pct [format %.1f [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]"
close $summary
