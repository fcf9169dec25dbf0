# nylon_dwc layout on OpenROAD-flow-scripts, in build/nylon_dwc
NYLON_DWC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
NYLON_DWC_WORK := $(NYLON_DWC_ROOT)/build/nylon_dwc
NYLON_DWC_VARIANT ?= base
NYLON_DWC_RESULTS = $(NYLON_DWC_WORK)/results/asap7/nylon_dwc/$(NYLON_DWC_VARIANT)
FLOW_HOME ?= /opt/orfs/flow

# Threads, and the processors they are pinned to. make signoff runs the top's steps after the
# partition's, so the top takes 14 of the machine's 15 processors. Its results repeat exactly only
# at the same count.
NYLON_DWC_THREADS ?= 14
NYLON_DWC_CPUS ?= 0-13

# The platform sets DONT_USE_CELLS with '=', so ours must come from the command line. DFFHQx4 has
# no scan twin, and SDFH stays usable so that the resizer can size the scan flops.
NYLON_DWC_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

# ORFS runs one step at a time, also under make -j, whose jobs its rules do not allow for.
NYLON_DWC_ORFS = taskset -c $(NYLON_DWC_CPUS) $(MAKE) -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(NYLON_DWC_ROOT)/flow/nylon_dwc/config.mk \
	WORK_HOME=$(NYLON_DWC_WORK) \
	FLOW_VARIANT=$(NYLON_DWC_VARIANT) \
	NUM_CORES=$(NYLON_DWC_THREADS) \
	DONT_USE_CELLS='$(NYLON_DWC_DONT_USE)'

# Inputs that ORFS does not track, each with the first result that depends on it. An input newer
# than its result removes that result, so the flow restarts there.
NYLON_DWC_INPUTS = \
	2_1_floorplan.odb:flow/nylon_dwc/config.mk \
	2_1_floorplan.odb:flow/nylon_dwc/outline.tcl \
	2_1_floorplan.odb:flow/nylon_dwc/scan_swap.tcl \
	2_1_floorplan.odb:flow/nylon_dwc/pins.tcl \
	2_1_floorplan.odb:flow/nylon_dwc/fastroute.tcl \
	2_2_floorplan_macro.odb:flow/nylon_dwc/array.tcl \
	2_2_floorplan_macro.odb:flow/nylon_dwc/macros.tcl \
	2_2_floorplan_macro.odb:flow/nylon_dwc/regions.tcl \
	2_4_floorplan_pdn.odb:flow/nylon_dwc/pdn.tcl \
	3_3_place_gp.odb:flow/nylon_dwc/pre_global_place.tcl \
	3_3_place_gp.odb:flow/nylon_dwc/post_global_place.tcl \
	3_3_place_gp.odb:flow/nylon_dwc/scan_stitch.tcl \
	3_3_place_gp.odb:flow/nylon_dwc/drop_buffers.tcl \
	3_3_place_gp.odb:flow/nylon_dwc/channel_cells.tcl \
	3_3_place_gp.odb:flow/nylon_dwc/port_buffers.tcl \
	3_3_place_gp.odb:flow/nylon_dwc/leg_buffers.tcl \
	3_5_place_dp.odb:flow/nylon_dwc/pre_detail_place.tcl \
	3_5_place_dp.odb:flow/common/post_place.tcl \
	4_1_cts.odb:flow/nylon_dwc/pre_cts.tcl \
	4_1_cts.odb:flow/nylon_dwc/post_cts.tcl \
	4_1_cts.odb:flow/nylon_dwc/scan_out_buffers.tcl \
	4_1_cts.odb:flow/nylon_dwc/clock_sinks.tcl \
	4_1_cts.odb:flow/nylon_dwc/pre_detail_place.tcl \
	4_1_cts.odb:flow/nylon_dwc/leg_buffers.tcl \
	4_1_cts.odb:flow/common/pre_cts.tcl \
	4_1_cts.odb:flow/common/post_cts.tcl \
	5_1_grt.odb:flow/nylon_dwc/pre_global_route.tcl \
	5_1_grt.odb:flow/nylon_dwc/fastroute.tcl \
	5_2_route.odb:flow/nylon_dwc/pre_detail_route.tcl \
	6_report.log:flow/nylon_dwc/supply_rc.tcl

define nylon_dwc_restart
	@python3 $(NYLON_DWC_ROOT)/scripts/source_dates.py $(NYLON_DWC_ROOT)/build/source_dates.txt
	@for entry in $(NYLON_DWC_INPUTS); do \
	  result=$(NYLON_DWC_RESULTS)/$${entry%%:*}; input=$(NYLON_DWC_ROOT)/$${entry#*:}; \
	  if [ -f $$result ] && [ $$input -nt $$result ]; then echo "$$input changed: rerun from $$(basename $$result)"; rm -f $$result; fi; \
	done
endef

.PHONY: nylon_dwc-synth nylon_dwc-floorplan nylon_dwc-place nylon_dwc-cts nylon_dwc-route nylon_dwc-final nylon_dwc-bumps nylon_dwc-picture nylon_dwc-route-picture

nylon_dwc-synth:
	$(nylon_dwc_restart)
	$(NYLON_DWC_ORFS) synth

nylon_dwc-floorplan:
	$(nylon_dwc_restart)
	$(NYLON_DWC_ORFS) floorplan

nylon_dwc-place:
	$(nylon_dwc_restart)
	$(NYLON_DWC_ORFS) place

nylon_dwc-cts:
	$(nylon_dwc_restart)
	$(NYLON_DWC_ORFS) cts

nylon_dwc-route:
	$(nylon_dwc_restart)
	$(NYLON_DWC_ORFS) route

nylon_dwc-final:
	$(nylon_dwc_restart)
	$(NYLON_DWC_ORFS) finish

# Bump map, from the database with the power grid
nylon_dwc-bumps: nylon_dwc-floorplan
	DWC_BUMP_ODB=$(NYLON_DWC_RESULTS)/2_floorplan.odb DWC_BUMP_DIR=$(NYLON_DWC_WORK) \
	  taskset -c $(NYLON_DWC_CPUS) openroad -no_init -threads 1 -exit $(NYLON_DWC_ROOT)/scripts/bump_map.tcl

# Layout pictures, placed and routed
nylon_dwc-route-picture:
	klayout -zz -r $(NYLON_DWC_ROOT)/scripts/layout_picture.py -rd gds=$(NYLON_DWC_RESULTS)/6_final.gds \
	  -rd lefs=$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef,$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  -rd png=$(NYLON_DWC_WORK)/nylon_dwc_route.png

nylon_dwc-picture:
	DWC_PICTURE_ODB=$(NYLON_DWC_RESULTS)/3_place.odb DWC_PICTURE_PNG=$(NYLON_DWC_WORK)/nylon_dwc_place.png \
	  QT_QPA_PLATFORM=offscreen taskset -c $(NYLON_DWC_CPUS) openroad -no_init -threads 1 -exit \
	  $(NYLON_DWC_ROOT)/flow/nylon_dwc/picture.tcl
