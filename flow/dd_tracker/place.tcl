source [file join [file dirname [info script]] setup.tcl]
read_stage 4_scan

# The scan enables stay free during layout, so that they get buffer trees and the shift paths are timed.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# With the enables held low in operation and timed at the shift period in shift, their paths straight to
# the outputs are no functional paths at this period.
set_false_path -from [get_ports {scan_en test_mode}] -to [all_outputs]

# port buffers
buffer_ports

# global placement around the fixed macros
global_placement -timing_driven -density 0.6

# electrical repair
estimate_parasitics -placement
repair_design

# legal rows
global_connect
detailed_placement
improve_placement
check_placement -verbose

# figures at the slow corner
estimate_parasitics -placement
file mkdir $results/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $results/reports/place_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/place_electrical.rpt
report_design_area

write_stage 5_place
