# Extracts the routed layout for the ECO round (flow/scripts/eco.tcl) in a session of its own and
# writes ECO_NAME_before.spef. The database is not written back: the ECO session reads only the
# parasitics, so that extraction leaves the wires that detailed routing reads untouched.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_NAME)_before.spef
file delete $::env(DESIGN_NAME).totCap
