# The top's edits ahead of the ECO's repair: chain output buffers, then far clock sinks
source $::env(DWC_FLOW)/nylon_dwc/scan_out_buffers.tcl
source $::env(DWC_FLOW)/nylon_dwc/clock_sinks.tcl
