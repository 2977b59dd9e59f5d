# Burin-GRAKE, mode shift

# Shift clocks
# Both clocks come from the tester's one source in shift, with the same waveform, so the chain that crosses
# behind the lockup latch is timed as a synchronous path.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.22 [get_clocks {clk clk_cfg}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk clk_cfg}]

# Mode
# Shift mode: test_mode replaces the synchronized resets by the pins and scan_en selects the scan data and
# opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Scan ports
set core_ports [at_mean_arrival clk]
set_input_delay {*}$core_ports -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_ports -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_ports -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_ports -min 0.0 [get_ports {scan_out[*]}]

# Finger and soft-symbol streams
set stream_inputs [get_ports {fin_valid fin_data[*] sym_ready}]
set stream_outputs [get_ports {fin_ready sym_valid sym_data[*]}]
set_input_delay {*}$core_ports -max 10.0 $stream_inputs
set_input_delay {*}$core_ports -min 0.0 $stream_inputs
set_output_delay {*}$core_ports -max 10.0 $stream_outputs
set_output_delay {*}$core_ports -min 0.0 $stream_outputs

# Register port
set config_ports [at_mean_arrival clk_cfg]
set config_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set config_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$config_ports -max 10.0 $config_inputs
set_input_delay {*}$config_ports -min 0.0 $config_inputs
set_output_delay {*}$config_ports -max 10.0 $config_outputs
set_output_delay {*}$config_ports -min 0.0 $config_outputs

# Resets
# In test mode the reset pins reach every flop through the bypass, and the tester holds them inactive
# during shift. They are bounded to half the shift period, and hold is dropped as in func.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_n rst_cfg_n}]
