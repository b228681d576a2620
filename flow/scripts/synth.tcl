source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# GENERIC LOGIC
synth -flatten -top $::env(DESIGN_NAME) {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
opt -purge

# REGISTER NAMES
# Flops are named after the RTL registers that they hold, so that equivalence proofs match them directly.
splitnets
yosys rename -wire t:*DFF*

# CLOCK GATES
# The test enable is tied low here and moved to scan_en on the database, after the netlist that equivalence reads.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# FLOPS
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# CELLS
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
