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
# The banks have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# DISPATCHER TO LANE
set dispatcher_inputs [get_ports {in_valid in_data[*] in_keep[*] in_last}]
set_input_delay {*}$core -max 420 $dispatcher_inputs
set_input_delay {*}$core -min 0 $dispatcher_inputs
set_output_delay {*}$core -max 520 [get_ports in_pop]
set_output_delay {*}$core -min 0 [get_ports in_pop]

# DRAIN CHAIN
set drain_inputs [get_ports {drain_read drain_free}]
set_input_delay {*}$core -max 420 $drain_inputs
set_input_delay {*}$core -min 0 $drain_inputs
set drain_outputs [get_ports {drain_offer drain_offer_seq[*] drain_offer_length[*] drain_offer_stamp[*] drain_offer_status[*] drain_valid drain_data[*]}]
set_output_delay {*}$core -max 520 $drain_outputs
set_output_delay {*}$core -min 0 $drain_outputs

# CONTROL AND STATUS
set control_inputs [get_ports {core_rst scan_en}]
set_input_delay {*}$core -max 420 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
# The root clock gate stands at the head of the tree, about half a period ahead of the
# registers that the budgets count from, so its enable keeps only a quarter of the period.
set_input_delay {*}$core -max 260 [get_ports cfg_clock_on]
set_input_delay {*}$core -min 0 [get_ports cfg_clock_on]
set_output_delay {*}$core -max 520 [get_ports sts_busy]
set_output_delay {*}$core -min 0 [get_ports sts_busy]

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
