# CLOCKS
create_clock -name core_clk -period 12.5 [get_ports core_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# MODE
# Functional operation never enters test mode, which would take every reset
# straight from its pin.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM views limit address and mask slew to 0.04 ns, which no cell meets.
# The flow reads copies without that limit, and this design limit holds those
# pins instead.
set_max_transition 0.75 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# AXI4 master
set ddr_inputs [get_ports -filter "direction == input" ddr_*]
set ddr_outputs [get_ports -filter "direction == output" ddr_*]
set_input_delay {*}$core_outside -max 5.625 $ddr_inputs
set_input_delay {*}$core_outside -min 0.0 $ddr_inputs
set_output_delay {*}$core_outside -max 5.625 $ddr_outputs
set_output_delay {*}$core_outside -min 0.0 $ddr_outputs

# Sample input
set sample_inputs [get_ports -filter "direction == input" s_axis_*]
set_input_delay {*}$core_outside -max 4.969 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 4.969 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# Sample output
set_output_delay {*}$core_outside -max 4.969 [get_ports m_axis_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports m_axis_*]

# Register port
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$cfg_outside -max 16.0 $register_inputs
set_input_delay {*}$cfg_outside -min 0.0 $register_inputs
set_output_delay {*}$cfg_outside -max 16.0 $register_outputs
set_output_delay {*}$cfg_outside -min 0.0 $register_outputs

# Scan, at 40% of the period of the chain's clock
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 5.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 5.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[7]}]

# Resets, which have no budget. They are asynchronous and bounded below; a
# zero delay on their own clock lets every timer count that bound.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0.0 [get_ports cfg_rst_n]

# CLOCK CROSSINGS
# core_clk and cfg_clk are unrelated, so only the register handshake crosses
# between them, through two-flop synchronizers. Each crossing is held to one
# core_clk period: the payload then settles before the synchronized request
# reads it, and the read data before the synchronized acknowledge loads
# reg_rdata. Hold has no meaning between unrelated clocks.

# Request, into the synchronizer of mseq_regs
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_cfg_port.cfg_request*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_cfg_port.cfg_request*] -to [get_clocks core_clk]

# Write flag, address and write data of the request, read only after the
# synchronized request
set request_payload [get_cells {u_cfg_port.cfg_write* u_cfg_port.cfg_address*}]
set_max_delay 12.5 -ignore_clock_latency -from $request_payload -to [get_clocks core_clk]
set_false_path -hold -from $request_payload -to [get_clocks core_clk]

# Acknowledge, into the synchronizer of mseq_cfg_port
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_regs.core_acknowledge*] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_cells u_regs.core_acknowledge*] -to [get_clocks cfg_clk]

# Read data, held while the acknowledge is up and loaded into reg_rdata after
# the synchronized acknowledge
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_regs.core_read_data*] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_cells u_regs.core_read_data*] -to [get_clocks cfg_clk]

# scan_en is timed against core_clk, which carries chains 0 to 6. Its paths to
# the cfg_clk flops of chain 7 take the same bound, because the clocks are
# unrelated and scan_en never changes in functional operation.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks cfg_clk]

# ASYNCHRONOUS RESETS
# Both reset pins change at any time. core_rst_n and cfg_rst_n enter
# two-flop synchronizers on core_clk, and cfg_rst_n also clears the cfg_clk
# synchronizer at once, so each pin is bounded to one core_clk period and has
# no hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
