# dwc_part layout on OpenROAD-flow-scripts, in build/dwc_part

DWC_PART_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DWC_PART_WORK := $(DWC_PART_ROOT)/build/dwc_part
DWC_PART_VARIANT ?= base
DWC_PART_RESULTS = $(DWC_PART_WORK)/results/asap7/dwc_part/$(DWC_PART_VARIANT)
FLOW_HOME ?= /opt/orfs/flow

# Threads, and the processors they are pinned to
DWC_PART_THREADS ?= 14
DWC_PART_CPUS ?= 0-13

# The platform sets DONT_USE_CELLS with '=', so ours must come from the command line. DFFHQx4 has
# no scan twin, and SDFH stays usable so that the resizer can size the scan flops.
DWC_PART_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

# ORFS runs one step at a time, also under make -j, whose jobs its rules do not allow for.
DWC_PART_ORFS = taskset -c $(DWC_PART_CPUS) $(MAKE) -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(DWC_PART_ROOT)/flow/dwc_part/config.mk \
	WORK_HOME=$(DWC_PART_WORK) \
	FLOW_VARIANT=$(DWC_PART_VARIANT) \
	NUM_CORES=$(DWC_PART_THREADS) \
	DONT_USE_CELLS='$(DWC_PART_DONT_USE)'

# Inputs that ORFS does not track, each with the first result that depends on it. An input newer
# than its result removes that result, so the flow restarts there.
DWC_PART_INPUTS = \
	1_1_yosys_canonicalize.rtlil:flow/dwc_part/synth.mk \
	2_1_floorplan.odb:flow/dwc_part/config.mk \
	2_1_floorplan.odb:flow/common/scan_swap.tcl \
	3_1_place_gp_skip_io.odb:flow/common/scan_stitch.tcl \
	3_5_place_dp.odb:flow/common/post_place.tcl \
	3_5_place_dp.odb:flow/dwc_part/post_place.tcl \
	3_5_place_dp.odb:flow/dwc_part/port_drivers.tcl \
	4_1_cts.odb:flow/dwc_part/cts.mk \
	4_1_cts.odb:flow/common/pre_cts.tcl \
	4_1_cts.odb:flow/common/post_cts.tcl \
	4_1_cts.odb:flow/dwc_part/post_cts.tcl \
	4_1_cts.odb:flow/dwc_part/clock_entry.tcl

define dwc_part_restart
	@python3 $(DWC_PART_ROOT)/scripts/source_dates.py $(DWC_PART_ROOT)/build/source_dates.txt
	@for entry in $(DWC_PART_INPUTS); do \
	  result=$(DWC_PART_RESULTS)/$${entry%%:*}; input=$(DWC_PART_ROOT)/$${entry#*:}; \
	  if [ -f $$result ] && [ $$input -nt $$result ]; then echo "$$input changed: rerun from $$(basename $$result)"; rm -f $$result; fi; \
	done
endef

.PHONY: dwc_part-synth dwc_part-place dwc_part-route dwc_part-final dwc_part-checks dwc_part-picture

dwc_part-synth:
	$(dwc_part_restart)
	$(DWC_PART_ORFS) synth

define dwc_part_checks
	$(DWC_PART_ORFS) run RUN_SCRIPT=$(DWC_PART_ROOT)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=3_check_constraints
	SIGNOFF_MODE=func $(DWC_PART_ORFS) run RUN_SCRIPT=$(DWC_PART_ROOT)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=3_check_constraints_func
	SIGNOFF_MODE=shift $(DWC_PART_ORFS) run RUN_SCRIPT=$(DWC_PART_ROOT)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=3_check_constraints_shift
	$(DWC_PART_ORFS) run RUN_SCRIPT=$(DWC_PART_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan
endef

# CI target: placement, then the constraint, floorplan and scan checks on the placed database
dwc_part-place:
	$(dwc_part_restart)
	$(DWC_PART_ORFS) place
	$(dwc_part_checks)

dwc_part-checks:
	$(dwc_part_checks)

dwc_part-route:
	$(dwc_part_restart)
	$(DWC_PART_ORFS) route

dwc_part-final:
	$(dwc_part_restart)
	$(DWC_PART_ORFS) finish

# Placement picture
DWC_PART_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
	asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

dwc_part-picture:
	rm -f $(DWC_PART_RESULTS)/3_place.odb.def
	$(DWC_PART_ORFS) 3_place.odb.def
	klayout -zz -r $(DWC_PART_ROOT)/scripts/place_picture.py -rd design=$(DWC_PART_RESULTS)/3_place.odb.def \
	  -rd lefs="$(DWC_PART_LEFS)" -rd png=$(DWC_PART_WORK)/dwc_part_place.png
