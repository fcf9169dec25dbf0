# scan_en back to the resizer, the port buffers to their pins, then the chains
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 0
source $::env(DWC_FLOW)/nylon_dwc/port_buffers.tcl
source $::env(DWC_FLOW)/nylon_dwc/channel_cells.tcl
source $::env(DWC_FLOW)/nylon_dwc/scan_stitch.tcl
source $::env(DWC_FLOW)/nylon_dwc/drop_buffers.tcl
source $::env(DWC_FLOW)/nylon_dwc/leg_buffers.tcl
