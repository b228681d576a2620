# CORE CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 31.2 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# MODE
# Functional mode holds the shift enable low, which closes the scan path of every flop.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The release buffer and the contexts have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# DRAINED STREAM
set drain_inputs [get_ports {drain_valid drain_data[*] drain_first drain_last drain_bytes[*] drain_stamp[*]}]
set_input_delay {*}$core -max 420 $drain_inputs
set_input_delay {*}$core -min 0 $drain_inputs
# drain_valid enables the row buffer's clock gates, whose copies beside their registers take the
# clock about 175 ps before the registers' mean (record run 11), so the top keeps 380 ps of it. The
# top's path from its record_valid register reached this pin about 304 ps after the record's mean
# in top run 19 at SS (record run 9's registers' mean, about 441 ps behind its clock pin).
set_input_delay {*}$core -max 380 [get_ports drain_valid]
set_output_delay {*}$core -max 520 [get_ports drain_credit]
set_output_delay {*}$core -min 0 [get_ports drain_credit]

# CONTEXT ACCESS
set context_inputs [get_ports {ctx_req ctx_write ctx_flow[*] ctx_wdata[*]}]
set_input_delay {*}$core -max 420 $context_inputs
set_input_delay {*}$core -min 0 $context_inputs
set context_outputs [get_ports {ctx_ack ctx_rdata[*]}]
set_output_delay {*}$core -max 520 $context_outputs
set_output_delay {*}$core -min 0 $context_outputs

# MAC AND REPLAY TIME
# These ports run straight to the top's own pins, so each budget is the top's plus the wire across the east and south margins.
set mac_outputs [get_ports {mac_tdata[*] mac_tkeep[*] mac_tlast mac_tuser mac_tvalid}]
set_output_delay {*}$core -max 450 $mac_outputs
set_output_delay {*}$core -min 0 $mac_outputs
set_input_delay {*}$core -max 450 [get_ports {mac_tready replay_time[*]}]
set_input_delay {*}$core -min 0 [get_ports {mac_tready replay_time[*]}]

# CONTROL AND STATUS
set control_inputs [get_ports {core_rst scan_en}]
set_input_delay {*}$core -max 420 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
# The root clock gate stands at the head of the tree, about half a period ahead of the
# registers that the budgets count from, so its enable keeps only a quarter of the period.
set_input_delay {*}$core -max 260 [get_ports cfg_clock_on]
set_input_delay {*}$core -min 0 [get_ports cfg_clock_on]
set status_outputs [get_ports {sts_busy sts_packet sts_record_error}]
set_output_delay {*}$core -max 520 $status_outputs
set_output_delay {*}$core -min 0 $status_outputs

# SCAN CHAINS
set_input_delay {*}$core -max 420 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 520 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# Scan data is captured only in the shift mode: with scan_en low every scan flop takes D, and a
# chain's output carries no functional value. Setup on the scan ports therefore belongs to the
# shift mode. Hold stays checked here, so that the flow repairs the chains' hold. The bench
# holds scan_en low in every functional run and fails if it is not (tb/dre_tb.sv).
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
