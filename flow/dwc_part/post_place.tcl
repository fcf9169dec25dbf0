# Placed partition: output port drivers, then the setup repair with ideal clocks
source $::env(DWC_FLOW)/dwc_part/port_drivers.tcl
source $::env(DWC_FLOW)/common/post_place.tcl
