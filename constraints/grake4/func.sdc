# Burin-GRAKE four-delay derivative grake4, mode func

# Core clock
create_clock -name clk -period 7.234 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register-port clock
create_clock -name clk_cfg -period 32.552 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.22 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# Mode
# Functional mode: scan test is off, so the reset bypass and the scan muxes are held in their functional state.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Finger stream
set core_ports [at_mean_arrival clk]
set finger_inputs [get_ports {fin_valid fin_data[*]}]
set_input_delay {*}$core_ports -max 2.9 $finger_inputs
set_input_delay {*}$core_ports -min 0.0 $finger_inputs
set_output_delay {*}$core_ports -max 2.9 [get_ports fin_ready]
set_output_delay {*}$core_ports -min 0.0 [get_ports fin_ready]

# Soft-symbol stream
set_input_delay {*}$core_ports -max 3.6 [get_ports sym_ready]
set_input_delay {*}$core_ports -min 0.0 [get_ports sym_ready]
set symbol_outputs [get_ports {sym_valid sym_data[*]}]
set_output_delay {*}$core_ports -max 3.6 $symbol_outputs
set_output_delay {*}$core_ports -min 0.0 $symbol_outputs

# Scan ports
set_input_delay {*}$core_ports -max 2.9 [get_ports {scan_in[*]}]
set_input_delay {*}$core_ports -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_ports -max 2.9 [get_ports {scan_out[*]}]
set_output_delay {*}$core_ports -min 0.0 [get_ports {scan_out[*]}]

# Register port
set config_ports [at_mean_arrival clk_cfg]
set config_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set config_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$config_ports -max 14.6 $config_inputs
set_input_delay {*}$config_ports -min 0.0 $config_inputs
set_output_delay {*}$config_ports -max 14.6 $config_outputs
set_output_delay {*}$config_ports -min 0.0 $config_outputs

# Resets
# Both resets are asynchronous and are released through two-flop synchronizers. The path to the
# synchronizers' clear pins is bounded to one core period, and hold is dropped because the synchronizer
# covers it.
set_max_delay 7.234 -ignore_clock_latency -from [get_ports {rst_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_n rst_cfg_n}]

# Crossings between clk and clk_cfg
# The request and acknowledge cross through two-flop synchronizers, and the handshake holds the address
# and data still while they are read. Each crossing is bounded to one core period, so that a level is seen
# within two cycles of the receiving clock, and hold is dropped because the handshake covers it.
set_max_delay 7.234 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_cfg]
set_max_delay 7.234 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk]

# RLS update lane
# The update product has no register between its operand registers and the difference stage. Its operands
# load once a word, every other cycle, and the difference stage takes the product two cycles after they
# load, so every path from these registers has two cycles. The RTL stops a simulation on any load of them
# in two cycles running, and make formal proves both conditions for the RLS engine from reset.
set update_operands [get_cells {u_grake.u_rls.u_update_multiplier.operand_a* u_grake.u_rls.u_update_multiplier.operand_b*
                                u_grake.u_rls.u_update_multiplier.operand_c* u_grake.u_rls.u_update_multiplier.operand_d*}]
set_multicycle_path -setup 2 -from $update_operands
set_multicycle_path -hold 1 -from $update_operands
