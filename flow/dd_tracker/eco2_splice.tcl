source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco2_wires.tcl]
set ::clock_tree_built 1
set reports $results/reports
read_stage 7_1_rewire
set block [ord::get_db_block]

# new wire into the rewired top
# Each changed net keeps its wire as it was, and the scratch session's new elements are written after it.
set new_wire [dict create]
set source [open $results/eco2_new_wire.tsv]
foreach line [split [read $source] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name element
    dict lappend new_wire $name $element
}
close $source
dict for {name elements} $new_wire {
    set net [$block findNet $name]
    set before [wire_elements $net]
    encode_elements $net $elements append
    if {[wire_elements $net] ne [concat $before $elements]} {
        error "$name: the spliced wire reads back otherwise"
    }
}
utl::report "new wire spliced into [dict size $new_wire] nets"

# checks of the wiring
# The change must leave no open, dead end or ring, and no violation of the router's rules.
set faults [check_wiring -verbose]
if {$faults > 0} {
    error "check_wiring: $faults faults on the spliced top"
}
detailed_route -check_only -output_drc $reports/eco2_route_drc.rpt
set drc [open $reports/eco2_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc]]
close $drc
if {$violations > 0} {
    error "$violations routing violations on the spliced top, see $reports/eco2_route_drc.rpt"
}
check_placement -verbose

# 2.1 top
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set decaps {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
write_stage 7_3_route
file copy -force $results/7_3_route.def $results/final.def
write_verilog -remove_cells [concat $decaps $fillers] $results/final.v

# extracted timing at both corners, and the paths through the change
# The port budgets count from the mean clock arrival, so the constraints are read again on the parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/7_3_route.spef
foreach corner $corners {
    read_spef -corner $corner $results/7_3_route.spef
}
read_modes
set used [open $results/spares_used.csv]
set used_cells {}
foreach row [lrange [split [read $used] \n] 1 end] {
    if {$row ne ""} {
        lappend used_cells [lindex [split $row ,] 0]
    }
}
close $used
set spare_pins [get_pins -of_objects [get_cells $used_cells] -filter "direction == output"]
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 \
        > $reports/eco2_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $reports/eco2_hold_$corner.rpt
    report_checks -path_delay max -scenes $corner -through $spare_pins -group_path_count 12 -digits 1 \
        > $reports/eco2_change_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -through $spare_pins -group_path_count 12 -digits 1 \
        > $reports/eco2_change_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco2_electrical.rpt
write_slacks $reports/eco2_summary.txt
