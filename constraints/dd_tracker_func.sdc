# speed grade
# One layout serves both parts. GRADE 1250 times it at the 1.25 GHz grade's 800 ps and GRADE 1062 at
# 941 ps, and every port budget keeps its share of the period.
if {![info exists ::env(GRADE)]} {
    error "GRADE is not set: 1250 for the 1.25 GHz grade, 1062 for the 1.0625 GHz grade"
}
switch -- $::env(GRADE) {
    1250 {
        set period 800
        set sample_budget 319
        set meas_budget 438
        set axi_budget 799
        set other_budget 400
    }
    1062 {
        set period 941
        set sample_budget 375
        set meas_budget 515
        set axi_budget 940
        set other_budget 470
    }
    default {
        error "unknown GRADE $::env(GRADE)"
    }
}

# core clock
create_clock -name clk -period $period [get_ports clk]

# axi clock at the divider's clock gate
# The gate passes every second high phase of clk, so the clock keeps clk's pulse at twice the period.
# Every unit has gates of the same cell, so the divider's gate is found by its instance.
set axi_gate {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    if {[string match *u_axi_clock_gate* [get_full_name $cell]]} {
        lappend axi_gate $cell
    }
}
if {[llength $axi_gate] != 1} {
    error "expected one AXI clock gate (u_axi_clock_gate), found [llength $axi_gate]"
}
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $axi_gate -filter "direction == output"]

# forwarded axi clock
create_generated_clock -name axi_aclk -source [get_pins -of_objects $axi_gate -filter "direction == output"] \
    -master_clock axi_clk -divide_by 1 [get_ports axi_aclk]

# margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so they carry a wider derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Scan is off in operation: the flops take their functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]

# port groups
set sample_inputs [get_ports sample_*]
set nco_outputs [get_ports nco_*]
set meas_inputs [get_ports -filter "direction == input" meas_*]
set meas_outputs [get_ports -filter "direction == output" meas_*]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set axi_outputs [lsearch -all -inline -not -exact $axi_outputs [get_ports axi_aclk]]
set other_inputs [get_ports {por_n rst_n scan_en test_mode scan_in[*]}]
set other_outputs [get_ports {scan_out[*]}]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_aclk]

# samples and nco words
set_input_delay {*}$core_outside -max $sample_budget $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs
set_output_delay {*}$core_outside -max $sample_budget $nco_outputs
set_output_delay {*}$core_outside -min 0 $nco_outputs

# measurement
set_input_delay {*}$core_outside -max $meas_budget $meas_inputs
set_input_delay {*}$core_outside -min 0 $meas_inputs
set_output_delay {*}$core_outside -max $meas_budget $meas_outputs
set_output_delay {*}$core_outside -min 0 $meas_outputs

# axi4-lite on the forwarded clock
# axi_rst_n comes from the fabric on axi_aclk and is captured on the AXI clock, so it shares the bus budget.
set_input_delay {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# resets and scan
set_input_delay {*}$core_outside -max $other_budget $other_inputs
set_input_delay {*}$core_outside -min 0 $other_inputs
set_output_delay {*}$core_outside -max $other_budget $other_outputs
set_output_delay {*}$core_outside -min 0 $other_outputs
