# core clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# management clock
create_clock -name mgmt_clk -period 8000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 240 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 8 [get_clocks mgmt_clk]

# functional mode holds the scan controls low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# capture link
set capture_inputs [get_ports {cap_valid cap_data[*] cap_port[*] cap_last}]
set_input_delay {*}$core_edge -max 360 $capture_inputs
set_input_delay {*}$core_edge -min 0 $capture_inputs
set_output_delay {*}$core_edge -max 360 [get_ports cap_ready]
set_output_delay {*}$core_edge -min 0 [get_ports cap_ready]

# tap link
set_input_delay {*}$core_edge -max 445 [get_ports tap_ready]
set_input_delay {*}$core_edge -min 0 [get_ports tap_ready]
set tap_outputs [get_ports {tap_valid tap_data[*] tap_port[*] tap_last}]
set_output_delay {*}$core_edge -max 445 $tap_outputs
set_output_delay {*}$core_edge -min 0 $tap_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$mgmt_edge -max 4000 $register_inputs
set_input_delay {*}$mgmt_edge -min 0 $register_inputs
set_output_delay {*}$mgmt_edge -max 4000 $register_outputs
set_output_delay {*}$mgmt_edge -min 0 $register_outputs

# scan ports, 40% of the period of the chain's clock
set core_scan_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 355.2 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 355.2 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$mgmt_edge -max 3200 [get_ports scan_in[7]]
set_input_delay {*}$mgmt_edge -min 0 [get_ports scan_in[7]]
set_output_delay {*}$mgmt_edge -max 3200 [get_ports scan_out[7]]
set_output_delay {*}$mgmt_edge -min 0 [get_ports scan_out[7]]

# resets
set_input_delay {*}$core_edge -max 355.2 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$mgmt_edge -max 3200 [get_ports mgmt_rst_n]
set_input_delay {*}$mgmt_edge -min 0 [get_ports mgmt_rst_n]

# rst_n is asynchronous and reaches only its two-flop synchronizer in this mode,
# so its delay is bounded by one core period
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous input has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# mgmt_rst_n likewise, bounded by one management period
set_max_delay 8000 -ignore_clock_latency -from [get_ports mgmt_rst_n]
# an asynchronous input has no hold requirement
set_false_path -hold -from [get_ports mgmt_rst_n]

# clk and mgmt_clk are asynchronous. Every crossing ends at a synchronizer or at a
# register that a synchronized handshake qualifies, so its delay is bounded by one
# core period in both directions
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
# a crossing has no hold requirement
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
# the same bound from mgmt_clk to clk
set_max_delay 888 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
# a crossing has no hold requirement
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
