# shift clock
create_clock -name clk -period 5000 [get_ports clk]

# forwarded clock
# In shift the AXI clock gate passes clk unchanged, so the port carries a copy of clk and no divided clock exists.
create_generated_clock -name axi_aclk -source [get_ports clk] -divide_by 1 [get_ports axi_aclk]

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

# Shift mode: every flop takes its scan input, and the clock gates pass clk whatever their enables.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]

# every port against clk
set data_outputs [lsearch -all -inline -not -exact [all_outputs] [get_ports axi_aclk]]
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 1000 $data_inputs
set_input_delay {*}$core_outside -min 0 $data_inputs
set_output_delay {*}$core_outside -max 1000 $data_outputs
set_output_delay {*}$core_outside -min 0 $data_outputs
