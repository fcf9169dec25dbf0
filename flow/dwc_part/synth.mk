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
