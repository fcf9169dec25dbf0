export PLATFORM = asap7
export DESIGN_NAME = dwc_part
export DESIGN_NICKNAME = dwc_part

export DWC_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DWC_FLOW = $(DWC_ROOT)/flow

# Sources
export DWC_RTL ?= $(DWC_ROOT)/rtl
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(DWC_RTL)/, \
  dwc_part.sv dwc_part_input.sv dwc_row_decoder.sv dwc_bank_ring.sv dwc_sram_256x128.sv \
  dwc_gather.sv dwc_mask_loop.sv dwc_lane.sv dwc_requant.sv dwc_result_fifo.sv dwc_clock_gate.sv)
export SDC_FILE = $(DWC_ROOT)/constraints/dwc_part.sdc
# ORFS unsets SDC_FILE after synthesis, and the tree step reads it again.
export DWC_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 841.75

# Line-buffer banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# LVT gives the flops and the clock tree, SLVT is for the critical paths. ABC's area script maps
# for delay here: it left no setup miss at the floorplan, where the speed script left -175 ps.
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# Floorplan
# Core of 152.01 um square (563 rows), sized for 56% with cells, taps and banks after repair.
export DIE_AREA = 0 0 154.17 154.17
export CORE_AREA = 1.08 1.08 153.09 153.09
export MACRO_PLACEMENT_TCL = $(DWC_FLOW)/dwc_part/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(DWC_FLOW)/dwc_part/pdn.tcl
export POST_FLOORPLAN_TCL = $(DWC_FLOW)/common/scan_swap.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DWC_FLOW)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(DWC_FLOW)/common/connect_supplies.tcl
export PLACE_PINS_ARGS = -exclude left:* -exclude right:* -exclude top:*
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Clock tree and timing repair
export HOLD_SLACK_MARGIN = 15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DWC_FLOW)/common/post_cts.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
