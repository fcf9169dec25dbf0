# Nylon-DWC build: RTL checks, both layout levels, sign-off and the hand-off views
SHELL := /bin/bash
.DEFAULT_GOAL := help
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR ?= /tmp

include flow/dwc_part.mk
include flow/nylon_dwc.mk
include tests/checks.mk

SIGNOFF_CORES ?= 8
SIGNOFF_OUT = build/signoff-ci

.PHONY: views dwc_part-views dwc_part-eco dwc_part-eco2 dwc_part-eco-round nylon_dwc-eco5 nylon_dwc-eco nylon_dwc-eco2 nylon_dwc-eco-round help ci ci-function ci-partition ci-early signoff signoff-dwc_part signoff-nylon_dwc own-checks views

help:
	@echo "make ci          CI: lock, design, bench, mutants and coverage; the partition through global placement with its"
	@echo "                 floorplan and constraint checks; signoff --early on both levels"
	@echo "make signoff     both levels to GDS, signoff run at each level, and the project's own checks"
	@echo "make views       hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) under build/views"

# CI
ci: ci-function ci-partition ci-early

ci-function:
	signoff run signoff/nylon_dwc.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/nylon_dwc
	signoff run signoff/dwc_part.toml --only lock,design -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/dwc_part

ci-partition: dwc_part-place

# The top reads the partition as a black box with timing views, so CI writes them from the
# placed partition; sign-off views come from the routed one.
ci-early: dwc_part-place
	$(MAKE) dwc_part-views DWC_PART_VIEW_STAGE=3_place
	$(MAKE) nylon_dwc-synth
	signoff run signoff/dwc_part.toml --early $(DWC_PART_RESULTS)/3_place.odb -j $(SIGNOFF_CORES)
	signoff run signoff/nylon_dwc.toml --early $(NYLON_DWC_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES) \
	  -D part=build/dwc_part/results/asap7/dwc_part/base

# Partition abstract and timing views, each corner in a session of its own, since with several
# corners loaded the fast view gets the slow clock-to-output
DWC_PART_VIEW_STAGE ?= 6_final

# The views read the committed SDC again with DWC_PART_TIMING_MODEL set, which drops the port
# drivers. generate_abstract takes the SDC named after its stage, so the views get a stage of
# their own (6_views for 6_final) that links to the layout and its parasitics.
DWC_PART_VIEW_STEM = $(firstword $(subst _, ,$(DWC_PART_VIEW_STAGE)))_views
DWC_PART_VIEW_ORFS = DWC_PART_TIMING_MODEL=1 $(DWC_PART_ORFS) do-generate_abstract ABSTRACT_SOURCE=$(DWC_PART_VIEW_STEM)

dwc_part-views:
	ln -sf $(DWC_PART_VIEW_STAGE).odb $(DWC_PART_RESULTS)/$(DWC_PART_VIEW_STEM).odb
	if [ -f $(DWC_PART_RESULTS)/$(DWC_PART_VIEW_STAGE).spef ]; then \
	  ln -sf $(DWC_PART_VIEW_STAGE).spef $(DWC_PART_RESULTS)/$(DWC_PART_VIEW_STEM).spef; fi
	echo 'source $(DWC_PART_ROOT)/constraints/dwc_part.sdc' > $(DWC_PART_RESULTS)/$(DWC_PART_VIEW_STEM).sdc
	$(DWC_PART_VIEW_ORFS) CORNERS=slow
	$(DWC_PART_VIEW_ORFS) CORNERS=fast
	$(DWC_PART_VIEW_ORFS) CORNERS=typical \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib'

# Sign-off of both levels, from a clean checkout to GDS
signoff: signoff-dwc_part signoff-nylon_dwc own-checks

signoff-dwc_part: dwc_part-final
	$(MAKE) dwc_part-eco
	$(MAKE) DWC_PART_VARIANT=eco dwc_part-views
	$(MAKE) dwc_part-eco2
	$(MAKE) DWC_PART_VARIANT=eco2 dwc_part-views
	signoff run signoff/dwc_part.toml -j $(SIGNOFF_CORES)

# The top's layout is built and closed on the views of the partition's first ECO round. The second
# round changes no pin or outline, and the top's third round, which sign-off takes, reads its
# views and merges its GDS.
signoff-nylon_dwc: signoff-dwc_part
	$(MAKE) nylon_dwc-final DWC_PART_VIEWS=$(DWC_PART_TOP_BUILD)
	$(MAKE) nylon_dwc-bumps DWC_PART_VIEWS=$(DWC_PART_TOP_BUILD)
	$(MAKE) nylon_dwc-eco DWC_PART_VIEWS=$(DWC_PART_TOP_BUILD)
	$(MAKE) nylon_dwc-eco2 DWC_PART_VIEWS=$(DWC_PART_TOP_BUILD)
	$(MAKE) nylon_dwc-eco5 DWC_PART_VIEWS=$(DWC_PART_FINAL)
	signoff run signoff/nylon_dwc.toml -j $(SIGNOFF_CORES)

own-checks: check-scan check-xprop check-flat check-slvt check-ir check-latency check-power

# Closing ECO on the routed partition, in rounds. Each round reads sign-off's parasitics of the
# layout before it and writes a variant of its own: eco from base (port drivers and repair), and
# eco2 from eco (the clock entry buffer), which sign-off and the views take.
DWC_PART_BASE = $(DWC_PART_WORK)/results/asap7/dwc_part/base
DWC_PART_TOP_BUILD = $(DWC_PART_WORK)/results/asap7/dwc_part/eco
DWC_PART_FINAL = $(DWC_PART_WORK)/results/asap7/dwc_part/eco2

dwc_part-eco:
	$(MAKE) dwc_part-eco-round DWC_PART_VARIANT=eco DWC_PART_ECO_FROM=base \
	  DWC_PART_ECO_EDITS=$(abspath flow/dwc_part/eco_port_drivers.tcl)

# The entry buffer's nets have no extracted wires in the round's own timing, so it repairs nothing.
dwc_part-eco2:
	$(MAKE) dwc_part-eco-round DWC_PART_VARIANT=eco2 DWC_PART_ECO_FROM=eco \
	  DWC_PART_ECO_EDITS=$(abspath flow/dwc_part/eco_clock_entry.tcl) DWC_PART_ECO_REPAIR=0

DWC_PART_ECO_RUN = $(DWC_PART_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) \
	ECO_SOURCE=$(DWC_PART_WORK)/results/asap7/dwc_part/$(DWC_PART_ECO_FROM) \
	ECO_SPEF=$(abspath build/dwc_part/$(DWC_PART_VARIANT)_signoff/parasitics) \
	ECO_PRE_REPAIR_TCL=$(DWC_PART_ECO_EDITS) \
	$(if $(DWC_PART_ECO_REPAIR),ECO_REPAIR=$(DWC_PART_ECO_REPAIR))

# The stage runs a second time when the first lists nets whose pins lost their access points.
dwc_part-eco-round:
	signoff run signoff/dwc_part.toml --only parasitics -D variant=$(DWC_PART_ECO_FROM) -j $(SIGNOFF_CORES) \
	  --out build/dwc_part/$(DWC_PART_VARIANT)_signoff
	mkdir -p $(DWC_PART_RESULTS)
	cp $(DWC_PART_BASE)/1_2_yosys.v $(DWC_PART_BASE)/1_synth.sdc $(DWC_PART_RESULTS)/
	rm -f $(DWC_PART_RESULTS)/eco_access_nets.txt
	$(DWC_PART_ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco || \
	  { test -s $(DWC_PART_RESULTS)/eco_access_nets.txt && $(DWC_PART_ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco_access; }
	$(DWC_PART_ORFS) do-6_report do-gds

# Closing ECO on the routed top, in rounds. Each round reads sign-off's parasitics of the layout
# before it and writes a variant of its own: eco from base, eco2 from eco, and eco5 from eco2,
# which sign-off and the views take (eco3 and eco4 were trials, recorded in runs/).
NYLON_DWC_BASE = $(NYLON_DWC_WORK)/results/asap7/nylon_dwc/base
NYLON_DWC_FINAL = $(NYLON_DWC_WORK)/results/asap7/nylon_dwc/eco5

nylon_dwc-eco:
	$(MAKE) nylon_dwc-eco-round NYLON_DWC_VARIANT=eco NYLON_DWC_ECO_FROM=base \
	  NYLON_DWC_ECO_EDITS=$(abspath flow/nylon_dwc/eco_pre_repair.tcl)

# The far clock sinks' new buffers have no extracted wires in the first round's timing, which read
# +7.3 ps of hold where sign-off then read -4.6 ps, so the second round repairs what is left.
nylon_dwc-eco2:
	$(MAKE) nylon_dwc-eco-round NYLON_DWC_VARIANT=eco2 NYLON_DWC_ECO_FROM=eco

# Flat timing of the second round's layout with the partition's clock entry buffer read a setup
# miss on u_part3's reset and a thin scan hold into u_part1, which the top's own timing through
# the views does not see; the third round makes the edits for them and repairs nothing else.
nylon_dwc-eco5:
	$(MAKE) nylon_dwc-eco-round NYLON_DWC_VARIANT=eco5 NYLON_DWC_ECO_FROM=eco2 \
	  NYLON_DWC_ECO_EDITS=$(abspath flow/nylon_dwc/eco_flat_edits.tcl) NYLON_DWC_ECO_REPAIR=0

NYLON_DWC_ECO_RUN = $(NYLON_DWC_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) \
	ECO_SOURCE=$(NYLON_DWC_WORK)/results/asap7/nylon_dwc/$(NYLON_DWC_ECO_FROM) \
	ECO_SPEF=$(abspath build/nylon_dwc/$(NYLON_DWC_VARIANT)_signoff/parasitics) \
	$(if $(NYLON_DWC_ECO_EDITS),ECO_PRE_REPAIR_TCL=$(NYLON_DWC_ECO_EDITS)) \
	$(if $(NYLON_DWC_ECO_REPAIR),ECO_REPAIR=$(NYLON_DWC_ECO_REPAIR)) \
	ECO_ROUTE_LAYERS_TCL=$(abspath flow/nylon_dwc/fastroute.tcl) \
	ECO_PRE_PLACE_TCL=$(abspath flow/nylon_dwc/pre_detail_place.tcl) ECO_PADDING_SITES=0 \
	ECO_PRE_DETAIL_ROUTE_TCL=$(abspath flow/nylon_dwc/pre_detail_route.tcl)

nylon_dwc-eco-round:
	signoff run signoff/nylon_dwc.toml --only parasitics -D variant=$(NYLON_DWC_ECO_FROM) -D part=$(or $(DWC_PART_VIEWS),$(DWC_PART_TOP_BUILD)) \
	  -j $(SIGNOFF_CORES) --out build/nylon_dwc/$(NYLON_DWC_VARIANT)_signoff
	mkdir -p $(NYLON_DWC_RESULTS)
	cp $(NYLON_DWC_BASE)/1_2_yosys.v $(NYLON_DWC_BASE)/1_synth.sdc $(NYLON_DWC_RESULTS)/
	rm -f $(NYLON_DWC_RESULTS)/eco_access_nets.txt
	$(NYLON_DWC_ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco || \
	  { test -s $(NYLON_DWC_RESULTS)/eco_access_nets.txt && $(NYLON_DWC_ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco_access; }
	$(NYLON_DWC_ORFS) do-6_report do-gds

# Hand-off views of both levels, from the final layouts; a view that is not built stops it
VIEWS = build/views

views: signoff-nylon_dwc
	mkdir -p $(VIEWS)
	cp $(DWC_PART_FINAL)/6_final.gds $(VIEWS)/dwc_part.gds
	cp $(DWC_PART_FINAL)/dwc_part.lef $(VIEWS)/dwc_part.lef
	for corner in slow typical fast; do cp $(DWC_PART_FINAL)/dwc_part_$$corner.lib $(VIEWS)/; done
	cp $(DWC_PART_FINAL)/6_final.v $(VIEWS)/dwc_part.v
	cp $(DWC_PART_FINAL)/6_final.spef $(VIEWS)/dwc_part.spef
	cp $(NYLON_DWC_FINAL)/6_final.gds $(VIEWS)/nylon_dwc.gds
	cp $(NYLON_DWC_FINAL)/6_final.v $(VIEWS)/nylon_dwc.v
	cp $(NYLON_DWC_FINAL)/6_final.spef $(VIEWS)/nylon_dwc.spef
	cp constraints/nylon_dwc.sdc constraints/dwc_part.sdc $(VIEWS)/
	cp $(NYLON_DWC_WORK)/bumps.csv $(VIEWS)/bumps.csv
