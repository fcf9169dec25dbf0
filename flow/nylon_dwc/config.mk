export PLATFORM = asap7
export DESIGN_NAME = nylon_dwc
export DESIGN_NICKNAME = nylon_dwc

export DWC_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DWC_FLOW = $(DWC_ROOT)/flow

# Partition abstract, from the partition's generate_abstract step
export DWC_PART_VIEWS ?= $(DWC_ROOT)/build/dwc_part/results/asap7/dwc_part/base

# Sources
# dwc_part comes from its Liberty as a black box, so its own file is left out: slang would keep
# its parameter on the instances, which the black box does not have. The partition's other
# modules are read but not used.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(filter-out %/dwc_part.sv,$(sort $(wildcard $(DWC_ROOT)/rtl/*.sv)))
export SDC_FILE = $(DWC_ROOT)/constraints/nylon_dwc.sdc
# ORFS unsets SDC_FILE after synthesis, and the tree step reads it again.
export DWC_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 841.75

# Partitions, coefficient stores and skew buffer
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(DWC_PART_VIEWS)/dwc_part.lef
export MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                     $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(DWC_PART_VIEWS)/dwc_part_slow.lib
export ADDITIONAL_GDS = $(wildcard $(DWC_PART_VIEWS)/6_final.gds)
export GDS_ALLOW_EMPTY = fake.*$(if $(ADDITIONAL_GDS),,|dwc_part)

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(DWC_PART_VIEWS)/dwc_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(DWC_PART_VIEWS)/dwc_part_fast.lib

# Synthesis
# LVT gives the flops and the clock tree, SLVT is for the critical paths.
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan
# The outline follows from the partition's LEF, so the hook writes DIE_AREA and CORE_AREA.
export PRE_FLOORPLAN_TCL = $(DWC_FLOW)/nylon_dwc/outline.tcl
export POST_FLOORPLAN_TCL = $(DWC_FLOW)/nylon_dwc/scan_swap.tcl
export IO_CONSTRAINTS = $(DWC_FLOW)/nylon_dwc/pins.tcl
export MACRO_PLACEMENT_TCL = $(DWC_FLOW)/nylon_dwc/macros.tcl
export POST_MACRO_PLACE_TCL = $(DWC_FLOW)/nylon_dwc/regions.tcl
export MACRO_PLACE_HALO = 2.16 2.16
# Rows stop 4 um from every macro, so the 7.8 um channels between the partitions have none and
# stay plain. A cell there could only be left vertically through the channel's mouth, and the
# resizer's buffers that the legalizer pushed in overflowed the mouths on M6. Blockages over
# the channels instead made the global placer diverge (GPL-0307).
export MACRO_ROWS_HALO_X = 4.0
export MACRO_ROWS_HALO_Y = 4.0
export PDN_TCL = $(DWC_FLOW)/nylon_dwc/pdn.tcl

# Placement
export PLACE_DENSITY = 0.45
# Routability-driven placement inflates cells and reverts to snapshots, and after its regions
# had finished the placer diverged (GPL-0305, 28 minutes in). Without it, placement took two
# minutes and global routing had no overflow (13% usage), since the top is at 17% utilization.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(DWC_FLOW)/nylon_dwc/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(DWC_FLOW)/nylon_dwc/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(DWC_FLOW)/nylon_dwc/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(DWC_FLOW)/common/post_place.tcl
# improve_placement ignores regions and moved 19 of their registers out (DPL-0008).
export ENABLE_DPO = 0
# Long-wire buffers that repair leaves over a partition need up to 75 um to reach a row.
export DETAIL_PLACEMENT_ARGS = -max_displacement {160 160}
export PLACE_PINS_ARGS = -exclude right:* -exclude top:*
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Clock tree and timing repair
# The register tree is built as two arms, one for each leg of the L (pre_cts.tcl), with BUFx12f
# only and clock wires estimated on M5 as in the partition. The macros' clock pins join it after
# it is built (post_cts.tcl).
export PRE_CTS_TCL = $(DWC_FLOW)/nylon_dwc/pre_cts.tcl
# Leaves of up to 31 flops left 57 of them at 88 ps of clock slew (limit 60 at TT) and put up to
# 85 ps between neighbouring leaves in the column, so clusters are kept to 12 flops within 30 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L \
  -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -clk_nets {clk_core_column clk_core_strip clk_ahb}
export HOLD_SLACK_MARGIN = 15
# The routed top had four times the slew misses of its global route (102 against 25), and setup
# repair stopped at -74 ps there, so repair aims past the limits.
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DWC_FLOW)/nylon_dwc/post_cts.tcl

# Routing
# Signals stop at M7. The global router's range reaches M8 with no capacity there, and detailed
# routing is held to M7 again.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(DWC_FLOW)/nylon_dwc/fastroute.tcl
# The global route step starts from the platform's layer range, so it reads them again, and holds
# the north partitions' links out of its repair.
export PRE_GLOBAL_ROUTE_TCL = $(DWC_FLOW)/nylon_dwc/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(DWC_FLOW)/nylon_dwc/pre_detail_route.tcl
# The strip carries the token bus, the result links and the north partitions' drop buffers side by
# side. The first global route left one gcell of M2 there at 17 tracks against 16 after its 30
# iterations (GRT-0116), which the detailed router can take, so global routing may end with it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -allow_congestion

# Final report
export PRE_FINAL_REPORT_TCL = $(DWC_FLOW)/nylon_dwc/supply_rc.tcl
