# Repair on the built tree
# Port delays count from the tree's mean arrival, so the constraints are read again first.
set ::clock_tree_built 1
read_sdc $::env(DWC_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
