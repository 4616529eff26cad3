source [file join [file dirname [info script]] setup.tcl]
read_stage 4_scan

# The scan enables stay free during layout, so that they get buffer trees and the shift paths are timed.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The enables are held low in operation and switch only at the shift period, about five functional cycles,
# so their paths get that many of clk for setup. Hold stays on the launching edge.
set_multicycle_path -setup -start 5 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold -start 4 -from [get_ports {scan_en test_mode}]

# every endpoint timed
set reports $results/reports
file mkdir $reports
check_constrained $reports/place_unconstrained.rpt

# port buffers
buffer_ports

# global placement around the fixed macros
global_placement -timing_driven -density 0.6

# electrical repair, threshold voltage, then setup repair of what is left
# The stage brings paths to 30 ps of setup slack, so that the register read path and the measurement
# formation keep 20 ps at sign-off after the tree and the routes.
estimate_parasitics -placement
repair_design
source [file join [file dirname [info script]] .. common vt_stage.tcl]
vt_stage $reports/vt_place.txt 30 0.20 ""
repair_timing -setup

# legal rows
global_connect
detailed_placement
improve_placement
check_placement -verbose
check_macros
check_supplies
write_stage 5_place
write_verilog $results/5_place.v

# figures at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
report_cell_usage -verbose > $reports/place_cells.rpt

# cell mix
# Utilization counts cells, taps and macros over the core, partitions included. The centre's divides the
# top's own cells, taps and SRAMs, wherever they stand, by the core between the inner partitions. Cell
# counts leave out taps and macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 flops 0 buffers_inverters 0 SL 0 L 0 R 0]
set area 0.0
set own_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set area [expr {$area + $cell_area}]
    if {[$master getName] eq "corr_part"} {
        set partition_area [expr {$partition_area + $cell_area}]
    }
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set own_area [expr {$own_area + $cell_area}]
    set name [$master getName]
    dict incr counts cells
    if {[$master isSequential]} { dict incr counts flops }
    if {[regexp {^(BUF|INV|HB)} $name]} { dict incr counts buffers_inverters }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} { dict incr counts $flavour }
}
set core [$block getCoreArea]
set centre_left [[[$block findInst u_corr1] getBBox] xMax]
set centre_right [[[$block findInst u_corr2] getBBox] xMin]
set centre_area [expr {($centre_right - $centre_left) * [$core dy] / double($dbu * $dbu)}]
set summary [open $reports/place_summary.txt w]
puts $summary "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "utilization_pct [format %.2f [expr {100 * $area / ([$core dx] * [$core dy] / double($dbu * $dbu))}]]"
puts $summary "centre_utilization_pct [format %.2f [expr {100 * ($area - $partition_area) / $centre_area}]]"
puts $summary "own_cell_area_um2 [format %.1f $own_area]"
dict for {key value} $counts {
    puts $summary "$key $value"
}
puts $summary "slvt_share_pct [format %.1f [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]"
close $summary
