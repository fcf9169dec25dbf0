export PLATFORM = asap7
export DESIGN_NAME = dwc_part
export DESIGN_NICKNAME = dwc_part

export DWC_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DWC_FLOW = $(DWC_ROOT)/flow

# Sources, corners and synthesis
include $(DWC_FLOW)/dwc_part/synth.mk

# Clock tree and timing repair
include $(DWC_FLOW)/dwc_part/cts.mk

# Floorplan
# Core of 147.69 um square (547 rows), sized for 56% with cells, taps and banks after repair.
export DIE_AREA = 0 0 149.85 149.85
export CORE_AREA = 1.08 1.08 148.77 148.77
export MACRO_PLACEMENT_TCL = $(DWC_FLOW)/dwc_part/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(DWC_FLOW)/dwc_part/pdn.tcl
export POST_FLOORPLAN_TCL = $(DWC_FLOW)/common/scan_swap.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DWC_FLOW)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(DWC_FLOW)/dwc_part/post_place.tcl
export PLACE_PINS_ARGS = -exclude left:* -exclude right:* -exclude top:*
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
