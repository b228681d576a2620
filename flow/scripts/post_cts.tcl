# PORT BUDGETS ON THE TREE
# Port delays count from the mean clock arrival at the registers, which the SDC can find only
# now that the tree is built. ORFS has dropped SDC_FILE by this stage, so the flow carries the
# path as DESIGN_SDC.
source $::env(FLOW_SCRIPTS)/scan_util.tcl
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
scan_util::free_scan_enable
estimate_parasitics -placement

# REPAIR
# The HB delay cells are barred from placement's buffering and freed here for hold repair.
unset_dont_use [get_lib_cells */HB*xp*]
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
