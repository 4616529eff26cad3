# speed grade
# One layout serves both parts. GRADE 1250 times it at the 1.25 GHz grade's 800 ps and GRADE 1062 at
# 941 ps, and the channel budgets keep their half of the period in both.
if {![info exists ::env(GRADE)]} {
    error "GRADE is not set: 1250 for the 1.25 GHz grade, 1062 for the 1.0625 GHz grade"
}
switch -- $::env(GRADE) {
    1250 {
        set period 800
        set channel_budget 400
    }
    1062 {
        set period 941
        set channel_budget 470
    }
    default {
        error "unknown GRADE $::env(GRADE)"
    }
}

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they carry twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# mode
# scan shift is off in operation
set_case_analysis 0 [get_ports scan_en]

# port groups
set inner_inputs [get_ports {bc_in_data[*] nxi_lag_in_valid nxi_lag_in[*] nxi_value_in_valid nxi_value_in[*]}]
set inner_outputs [get_ports {rc_out_valid rc_out_kind rc_out_data[*] nxi_lag_out_valid nxi_lag_out[*] nxi_value_out_valid nxi_value_out[*]}]
set outer_inputs [get_ports {rc_in_valid rc_in_kind rc_in_data[*] nxo_lag_in_valid nxo_lag_in[*] nxo_value_in_valid nxo_value_in[*]}]
set outer_outputs [get_ports {bc_out_data[*] nxo_lag_out_valid nxo_lag_out[*] nxo_value_out_valid nxo_value_out[*]}]
set south_inputs [get_ports {rst_n part_id[*] scan_in[*]}]
set south_outputs [get_ports {scan_out[*]}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $inner_inputs $outer_inputs $south_inputs [get_ports scan_en]]
set_load 4 [concat $inner_outputs $outer_outputs $south_outputs]

# channel budgets
# Every port is a flop next to the pin on both sides of a channel, so each side gets half the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $channel_budget [concat $inner_inputs $outer_inputs]
set_input_delay {*}$outside -min 0 [concat $inner_inputs $outer_inputs]
set_output_delay {*}$outside -max $channel_budget [concat $inner_outputs $outer_outputs]
set_output_delay {*}$outside -min 0 [concat $inner_outputs $outer_outputs]

# south edge
set_input_delay {*}$outside -max $channel_budget $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max $channel_budget $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# static input
# part_id is tied to a constant at the top for each copy and never switches, so the quarter mixer and
# the neighbour exchange read it through more logic than one cycle holds. A bound of two clock
# periods keeps its wires short, and it has no hold check to meet.
set_max_delay -ignore_clock_latency [expr {2 * $period}] -from [get_ports {part_id[*]}]
set_false_path -hold -from [get_ports {part_id[*]}]
