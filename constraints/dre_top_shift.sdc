# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# REGISTER CLOCK
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8.0 [get_clocks reg_clk]

# MODE
# Shift mode holds the shift enable high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# CORE DOMAIN PORTS
set core_inputs [get_ports {dma_tdata[*] dma_tkeep[*] dma_tlast dma_tdest[*] dma_tvalid mac_tready replay_time[*] scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {dma_tready dma_lane_ready[*] mac_tdata[*] mac_tkeep[*] mac_tlast mac_tuser mac_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# REGISTER DOMAIN PORTS
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[11]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[11]}]
set_input_delay {*}$register -max 5000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 5000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# RESETS
# Both resets are asynchronous at the pins and enter three-flop synchronizers, so they get a bound of one core_clk period and no hold check.
# Their input delays only give the timer a start and meet the shift budget of every port.
set_input_delay {*}$core -max 5000 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$register -max 5000 [get_ports reg_rst_n]
set_input_delay {*}$register -min 0 [get_ports reg_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# CLOCK DOMAIN CROSSINGS
# The register port reaches the core by a synchronized request and acknowledge with held address and data, so every path between the clocks gets a bound of one core_clk period and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
