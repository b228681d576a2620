# CORE CLOCK
create_clock -name core_clk -period 1039.5 [get_ports core_clk]
set_clock_uncertainty -setup 31.2 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# REGISTER CLOCK
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8.0 [get_clocks reg_clk]

# MODE
# Functional mode holds the shift enable low, which closes the scan path of every flop.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# DMA INPUT
set dma_inputs [get_ports {dma_tdata[*] dma_tkeep[*] dma_tlast dma_tdest[*] dma_tvalid}]
set_input_delay {*}$core -max 450 $dma_inputs
set_input_delay {*}$core -min 0 $dma_inputs
set dma_outputs [get_ports {dma_tready dma_lane_ready[*]}]
set_output_delay {*}$core -max 450 $dma_outputs
set_output_delay {*}$core -min 0 $dma_outputs

# MAC OUTPUT
set mac_outputs [get_ports {mac_tdata[*] mac_tkeep[*] mac_tlast mac_tuser mac_tvalid}]
set_output_delay {*}$core -max 400 $mac_outputs
set_output_delay {*}$core -min 0 $mac_outputs
set_input_delay {*}$core -max 400 [get_ports mac_tready]
set_input_delay {*}$core -min 0 [get_ports mac_tready]

# REPLAY TIME
set_input_delay {*}$core -max 400 [get_ports {replay_time[*]}]
set_input_delay {*}$core -min 0 [get_ports {replay_time[*]}]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -max 5000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -max 5000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# SCAN CHAINS
# Chain 11 runs through the reg_clk flops and every other chain through core_clk flops.
set core_chain_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max 450 $core_chain_inputs
set_input_delay {*}$core -min 0 $core_chain_inputs
set_output_delay {*}$core -max 450 $core_chain_outputs
set_output_delay {*}$core -min 0 $core_chain_outputs
set_input_delay {*}$register -max 5000 [get_ports {scan_in[11]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$register -max 5000 [get_ports {scan_out[11]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[11]}]
# Scan data is captured only in the shift mode: with scan_en low every scan flop takes D, and a
# chain's output carries no functional value. Setup on the scan ports therefore belongs to the
# shift mode. Hold stays checked here, so that the flow repairs the chains' hold. The bench
# holds scan_en low in every functional run and fails if it is not (tb/dre_tb.sv).
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# RESETS
# Both resets are asynchronous at the pins and enter three-flop synchronizers, so they get a bound of one core_clk period and no hold check.
# Their input delays only give the timer a start, and the register port's budget covers reg_rst_n.
# core_rst_n's delay counts from the clock's edge at the port, not from the mean arrival at the
# registers, so that its bound holds the wire from the pin to the synchronizer to one period:
# with the mean's reference pin, the tree's insertion delay (about 930 ps in top run 9) counted
# into that bound as well.
set_input_delay -clock core_clk -max 0 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
set_input_delay {*}$register -max 5000 [get_ports reg_rst_n]
set_input_delay {*}$register -min 0 [get_ports reg_rst_n]
set_max_delay 1039.5 -ignore_clock_latency -from [get_ports core_rst_n]
# reg_rst_n carries the register port's 5 ns input delay, so its bound is that plus one core_clk period.
set_max_delay 6039.5 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# CLOCK DOMAIN CROSSINGS
# The register port reaches the core by a synchronized request and acknowledge with held address and data, so every path between the clocks gets a bound of one core_clk period and no hold check.
set_max_delay 1039.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1039.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
