# Built tree: the clock entry buffer, then the repair on the tree
source $::env(DWC_FLOW)/dwc_part/clock_entry.tcl
source $::env(DWC_FLOW)/common/post_cts.tcl
