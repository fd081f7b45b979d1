# core clock, slowed to the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# management clock, slowed to the shift rate
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 27 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 8 [get_clocks mgmt_clk]

# shift mode holds the scan controls high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so their delays carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set mgmt_edge [at_mean_arrival mgmt_clk]

# every port is timed at 40% of the shift period
set core_inputs [get_ports {rst_n cap_valid cap_data[*] cap_port[*] cap_last tap_ready test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {cap_ready tap_valid tap_data[*] tap_port[*] tap_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set mgmt_inputs [get_ports {mgmt_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set mgmt_outputs [get_ports {reg_ack reg_rdata[*] reg_irq scan_out[7]}]

# core clock ports
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# management clock ports
set_input_delay {*}$mgmt_edge -max 4000 $mgmt_inputs
set_input_delay {*}$mgmt_edge -min 0 $mgmt_inputs
set_output_delay {*}$mgmt_edge -max 4000 $mgmt_outputs
set_output_delay {*}$mgmt_edge -min 0 $mgmt_outputs

# clk and mgmt_clk stay asynchronous in shift mode. No chain crosses between
# them, and the functional crossings keep the bound of one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
# a crossing has no hold requirement
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
# the same bound from mgmt_clk to clk
set_max_delay 10000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
# a crossing has no hold requirement
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
