# PORT BUDGETS ON THE TREE
# Port delays count from the mean clock arrival at the registers, which the SDC can find only
# now that the tree is built. ORFS has dropped SDC_FILE by this stage, so the flow carries the
# path as DESIGN_SDC.
source $::env(FLOW_SCRIPTS)/scan_util.tcl
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
scan_util::free_scan_enable

# SCAN CHAINS BY CLOCK LEAF
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# PORT BUFFERS
# The chains end on output ports after the flow's port buffering: each such port gets a buffer.
source $::env(FLOW_SCRIPTS)/pin_util.tcl
pin_util::buffer_output_ports cts

# LEAF NETS
# Leaf buffers far from their registers are moved to them, or copied for a distant group
# (clock_util::split_leaves), before the banks are hung and the partitions' feeds are balanced
# against the tree, so that both measure the arrivals that the split leaves give.
source $::env(FLOW_SCRIPTS)/clock_util.tcl
clock_util::release_slotted_gates
if {[env_var_exists_and_non_empty CLOCK_LEAF_REACH]} {
  clock_util::split_leaves $::env(CLOCK_LEAF_REACH) $::env(CLOCK_LEAF_DIAMETER)
}

# PORT REGISTERS
# With PORT_SKEW_WINDOW set, each gate and each leaf of the root gate's tree is brought to one
# level of arrival (clock_util::balance_ports), so that the port registers stand within the
# window of the registers' mean. The banks are hung afterwards, so that their leads count from
# the balanced arrivals.
if {[env_var_exists_and_non_empty PORT_SKEW_WINDOW]} {
  clock_util::balance_ports core_clk $::env(PORT_SKEW_CORNER) [list core_clk $::env(SCAN_ENABLE_PORT)] $::env(PORT_SKEW_WINDOW) $::env(PORT_SKEW_LEVEL) \
    $::env(PORT_SKEW_REACH) $::env(PORT_SKEW_PASSES) $::env(PORT_SKEW_CHAIN_CELL)
}

# BANK CLOCKS
clock_util::hang_banks $::bank_clock_pins $::env(BANK_CLOCK_LEAD) 150 2

# PARTITION CLOCKS
# BUFx24 at the port, BUFx12 at each partition's pin, BUFx12 steps of about 23 ps at the nearer
# partitions' pins, and BUFx12 steps ahead of the top's own tree.
clock_util::feed_partitions $::partition_clock_pins core_clk BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L
report_clock_skew -setup
report_clock_latency -clock core_clk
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
