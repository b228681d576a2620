# SETUP REPAIR
# Setup is repaired once on the global placement, before legalization, toward the 1.0 ns
# margin. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp -setup_margin $::env(SETUP_MARGIN)
report_worst_slack -max
report_tns
