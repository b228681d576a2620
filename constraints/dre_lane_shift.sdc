# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# MODE
# Shift mode holds the shift enable high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# ALL DATA PORTS
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 5500 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 5500 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
