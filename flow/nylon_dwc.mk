# nylon_dwc implementation, built under build/nylon_dwc
NYLON_DWC_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NYLON_DWC_WORK = $(NYLON_DWC_ROOT)/build/nylon_dwc
NYLON_DWC_RESULTS = $(NYLON_DWC_WORK)/results/asap7/nylon_dwc/base

# The platform sets DONT_USE_CELLS itself, so DFFHQx4, which has no scan twin, is barred here.
NYLON_DWC_ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(NYLON_DWC_ROOT)/flow/nylon_dwc/config.mk \
  WORK_HOME=$(NYLON_DWC_WORK) \
  NUM_CORES=4 \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"

.PHONY: nylon_dwc-synth nylon_dwc-floorplan nylon_dwc-place nylon_dwc-cts nylon_dwc-route nylon_dwc-final nylon_dwc-bumps

nylon_dwc-synth:
	$(NYLON_DWC_ORFS) synth

nylon_dwc-floorplan:
	$(NYLON_DWC_ORFS) floorplan

nylon_dwc-place:
	$(NYLON_DWC_ORFS) place

nylon_dwc-cts:
	$(NYLON_DWC_ORFS) cts

nylon_dwc-route:
	$(NYLON_DWC_ORFS) route

nylon_dwc-final:
	$(NYLON_DWC_ORFS) finish

nylon_dwc-bumps: nylon_dwc-floorplan
	DWC_BUMP_ODB=$(NYLON_DWC_RESULTS)/2_floorplan.odb DWC_BUMP_DIR=$(NYLON_DWC_WORK) \
	  openroad -no_init -threads 4 -exit $(NYLON_DWC_ROOT)/scripts/bump_map.tcl
