# Clock tree
# Gated branches are balanced against the free one by levels, and clock wires are estimated on
# M5 rather than at the platform's 51 ohm/um. With the stock tree of BUFx24 alone, hold repair
# stopped at -50 ps on a scan path between two lane branches.
export PRE_CTS_TCL = $(DWC_FLOW)/common/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12f_ASAP7_75t_L

# Repair after the tree
# A routed partition whose tree and global route repaired to zero slack read -8.9 ps in the flow's
# final report, and its ECO reached only +0.8 ps in sign-off, so repair aims 10 ps past.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DWC_FLOW)/dwc_part/post_cts.tcl
