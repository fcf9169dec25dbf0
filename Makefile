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

.PHONY: release views dwc_part-views dwc_part-closed dwc_part-eco dwc_part-eco-round nylon_dwc-closed nylon_dwc-eco nylon_dwc-eco-round help ci ci-function ci-early signoff signoff-dwc_part signoff-nylon_dwc own-checks

help:
	@echo "make ci          CI: lock, design, bench, mutants and coverage; the partition through global placement with its"
	@echo "                 floorplan and constraint checks; signoff --early on both levels"
	@echo "make signoff     both levels to GDS, signoff run at each level, and the project's own checks"
	@echo "make views       hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) under build/views"
	@echo "make release     the views, their check, and signoff run --release at both levels"

# CI
# The function checks and the partition's placement with its early checks need nothing from each
# other, so they run side by side.
ci:
	$(MAKE) -j 2 ci-function ci-early

ci-function:
	signoff run signoff/nylon_dwc.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/nylon_dwc
	signoff run signoff/dwc_part.toml --only lock,design -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/dwc_part

# The top reads the partition as a black box with timing views, so CI writes them from the
# placed partition; sign-off views come from the routed one.
ci-early: dwc_part-place
	$(MAKE) dwc_part-views DWC_PART_VIEW_STAGE=3_place
	$(MAKE) nylon_dwc-synth
	signoff run signoff/dwc_part.toml --early $(DWC_PART_RESULTS)/3_place.odb -j $(SIGNOFF_CORES)
	signoff run signoff/nylon_dwc.toml --early $(NYLON_DWC_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES) \
	  -D part=build/dwc_part/results/asap7/dwc_part/base

# Partition abstract and timing views, each corner in a session of its own, since with several
# corners loaded the fast view gets the slow clock-to-output. write_timing_model times the copy
# with ideal ports: no OCV derates, and every input and the clock at a transition of 0, where the
# top drives them at 20 to 350 ps. scripts/model_arcs.tcl then makes each setup and hold arc a
# table over the clock's and the input's transition, derates in, and each clock-to-output arc a
# table over the clock's transition and the load (flat timing read paths into a copy up to 39 ps
# worse than the top's own timing on the scalar models; on the tables, within 1.3 ps).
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
	spef=$(DWC_PART_RESULTS)/$(DWC_PART_VIEW_STEM).spef; [ -f $$spef ] || spef=none; \
	for view in SS:slow FF:fast TT:typical; do \
	  MODEL_CORNER=$${view%%:*} MODEL_LIB=$(DWC_PART_RESULTS)/dwc_part_$${view#*:}.lib MODEL_SPEF=$$spef \
	  MODEL_ODB=$(DWC_PART_RESULTS)/$(DWC_PART_VIEW_STEM).odb MODEL_SDC=$(DWC_PART_ROOT)/constraints/dwc_part.sdc \
	  MODEL_SDC_ENV=DWC_PART_TIMING_MODEL MODEL_DERATE=1 \
	  MODEL_LIBRARIES='$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib' \
	    taskset -c $(DWC_PART_CPUS) openroad -no_init -no_splash -threads 1 -exit $(DWC_PART_ROOT)/scripts/model_arcs.tcl \
	    > $(DWC_PART_RESULTS)/model_arcs_$${view%%:*}.log 2>&1; \
	  grep '^MODEL ARCS' $(DWC_PART_RESULTS)/model_arcs_$${view%%:*}.log; \
	  grep -q '^MODEL ARCS:' $(DWC_PART_RESULTS)/model_arcs_$${view%%:*}.log || exit 1; \
	done

# Sign-off of both levels, from a clean checkout to GDS
# The top needs only the partition's views, so with make -j 2 the partition's sign-off runs beside
# the top's flow, on processors of its own. The own checks need nothing from each other and use two
# threads each, so four run at once, each check's output kept together.
signoff: signoff-dwc_part signoff-nylon_dwc
	$(MAKE) -j 4 --output-sync=target own-checks

DWC_PART_SIGNOFF_JOBS ?= 4
DWC_PART_SIGNOFF_CPUS ?= 11-14
NYLON_DWC_SIGNOFF_JOBS ?= 12

# The partition's layout and its views: the flow to GDS, then one closing ECO stage
dwc_part-closed: dwc_part-final
	$(MAKE) dwc_part-eco
	$(MAKE) DWC_PART_VARIANT=eco dwc_part-views

# A level that passes keeps what the own checks and the views read from its sign-off run in
# build/signed/NAME: every signoff run empties its folder, and the release's fault copies leave
# out the large files under build/signoff even where a fault lists them under needs.
SIGNED_PARTS = report.json layout parasitics timing power ir
define keep_signed
	rm -rf build/signed/$(1) && mkdir -p build/signed/$(1)
	cd build/signoff/$(1) && cp -a $(SIGNED_PARTS) $(CURDIR)/build/signed/$(1)/
endef

signoff-dwc_part: dwc_part-closed
	taskset -c $(DWC_PART_SIGNOFF_CPUS) signoff run signoff/dwc_part.toml -j $(DWC_PART_SIGNOFF_JOBS)
	$(call keep_signed,dwc_part)

# The top's layout on the partition's final views: the flow to GDS, its bump map, then one
# closing ECO stage. The top's level check reads the partition's sign-off report.
nylon_dwc-closed: dwc_part-closed
	$(MAKE) nylon_dwc-final DWC_PART_VIEWS=$(DWC_PART_FINAL)
	$(MAKE) nylon_dwc-bumps DWC_PART_VIEWS=$(DWC_PART_FINAL)
	$(MAKE) nylon_dwc-eco DWC_PART_VIEWS=$(DWC_PART_FINAL)

signoff-nylon_dwc: nylon_dwc-closed signoff-dwc_part
	signoff run signoff/nylon_dwc.toml -j $(NYLON_DWC_SIGNOFF_JOBS)
	$(call keep_signed,nylon_dwc)

own-checks: check-scan check-xprop check-flat check-slvt check-ir check-latency check-power

# Closing ECO on the routed partition. It reads sign-off's parasitics of the routed layout and
# repairs what they show, in the variant eco, which sign-off and the views take.
DWC_PART_BASE = $(DWC_PART_WORK)/results/asap7/dwc_part/base
DWC_PART_FINAL = $(DWC_PART_WORK)/results/asap7/dwc_part/eco

dwc_part-eco:
	$(MAKE) dwc_part-eco-round DWC_PART_VARIANT=eco DWC_PART_ECO_FROM=base

DWC_PART_ECO_RUN = $(DWC_PART_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) \
	ECO_SOURCE=$(DWC_PART_WORK)/results/asap7/dwc_part/$(DWC_PART_ECO_FROM) \
	ECO_SPEF=$(abspath build/dwc_part/$(DWC_PART_VARIANT)_signoff/parasitics) \
	ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10

# The stage runs again when a session lists nets whose pins lost their access points
# (flow/common/eco_sessions.sh).
dwc_part-eco-round:
	taskset -c $(DWC_PART_CPUS) signoff run signoff/dwc_part.toml --only parasitics -D variant=$(DWC_PART_ECO_FROM) \
	  -j $(DWC_PART_THREADS) --out build/dwc_part/$(DWC_PART_VARIANT)_signoff
	mkdir -p $(DWC_PART_RESULTS)
	cp $(DWC_PART_BASE)/1_2_yosys.v $(DWC_PART_BASE)/1_synth.sdc $(DWC_PART_RESULTS)/
	flow/common/eco_sessions.sh $(DWC_PART_RESULTS) $(DWC_PART_ECO_RUN)
	$(DWC_PART_ORFS) do-6_report do-gds

# Closing ECO on the routed top, in the variant eco, from sign-off's parasitics of the routed
# layout. Hold is repaired to 8 ps: with both corners loaded, the ECO read shift hold at the scan
# inputs 3 ps better than sign-off, which loads one (+7.9 against +4.9 ps in the clean run of
# e8ba6ef). Setup is repaired to 10 ps: on a path out of a copy, the top's timing on the models
# reads up to 6 ps better than flat timing, since the model drives the top's wire as a lumped load
# (runs/model_arcs.rst).
NYLON_DWC_BASE = $(NYLON_DWC_WORK)/results/asap7/nylon_dwc/base
NYLON_DWC_FINAL = $(NYLON_DWC_WORK)/results/asap7/nylon_dwc/eco

# A second round reads sign-off's parasitics of the first round's layout and repairs it in place.
# The first round's hold buffers change the pins of nets that the router then lays anew on new
# guides: in the clean run of 87a080e one 105-load net so rerouted added 38 ps to a path, and the
# top's setup went from the ECO's +5.2 ps to -47.0 ps at sign-off. Where the second round finds
# nothing to repair, it keeps the layout as it is.
nylon_dwc-eco:
	$(MAKE) nylon_dwc-eco-round NYLON_DWC_VARIANT=eco NYLON_DWC_ECO_FROM=base
	$(MAKE) nylon_dwc-eco-round NYLON_DWC_VARIANT=eco NYLON_DWC_ECO_FROM=eco \
	  NYLON_DWC_ECO_OUT=build/nylon_dwc/eco_round2_signoff NYLON_DWC_ECO_ESTIMATE=placement

NYLON_DWC_ECO_RUN = $(NYLON_DWC_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) \
	ECO_SOURCE=$(NYLON_DWC_WORK)/results/asap7/nylon_dwc/$(NYLON_DWC_ECO_FROM) \
	ECO_SPEF=$(abspath $(NYLON_DWC_ECO_OUT)/parasitics) \
	ECO_ROUTE_LAYERS_TCL=$(abspath flow/nylon_dwc/fastroute.tcl) \
	ECO_PRE_PLACE_TCL=$(abspath flow/nylon_dwc/pre_detail_place.tcl) ECO_PADDING_SITES=0 \
	ECO_PRE_DETAIL_ROUTE_TCL=$(abspath flow/nylon_dwc/pre_detail_route.tcl) ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=8 \
	ECO_ESTIMATE=$(NYLON_DWC_ECO_ESTIMATE)

NYLON_DWC_ECO_ESTIMATE ?= global_routing

NYLON_DWC_ECO_OUT ?= build/nylon_dwc/$(NYLON_DWC_VARIANT)_signoff

nylon_dwc-eco-round:
	signoff run signoff/nylon_dwc.toml --only parasitics -D variant=$(NYLON_DWC_ECO_FROM) -D part=$(or $(DWC_PART_VIEWS),$(DWC_PART_FINAL)) \
	  -j $(NYLON_DWC_SIGNOFF_JOBS) --out $(NYLON_DWC_ECO_OUT)
	mkdir -p $(NYLON_DWC_RESULTS)
	cp $(NYLON_DWC_BASE)/1_2_yosys.v $(NYLON_DWC_BASE)/1_synth.sdc $(NYLON_DWC_RESULTS)/
	flow/common/eco_sessions.sh $(NYLON_DWC_RESULTS) $(NYLON_DWC_ECO_RUN)
	$(NYLON_DWC_ORFS) do-6_report do-gds

# Hand-off views of both levels, from the final layouts and their sign-off runs; a view that is not
# built stops it
VIEWS = build/views
VIEWS_WORK = $(VIEWS)-work
NYLON_DWC_BUMPS = $(NYLON_DWC_WORK)/bumps.csv
VIEWS_CORNERS = SS FF TT
VIEWS_SDC_MODES = func shift
VIEWS_SDC_CORNERS = SS FF

.PHONY: views-only nylon_dwc-views

views: signoff-nylon_dwc
	$(MAKE) views-only

# The top's timing models, one corner a session with the partition's views of that corner, from
# sign-off's parasitics and the func mode's SDC without the port drivers. The slow session also
# writes the abstract, whose supply pins carry the M9 straps that the bumps land on.
NYLON_DWC_VIEWS_RUN = taskset -c $(NYLON_DWC_CPUS) env SIGNOFF_MODE=func NYLON_DWC_TIMING_MODEL=1 DWC_VIEWS_STEP=model \
	DWC_VIEWS_ODB=$(NYLON_DWC_FINAL)/6_final.odb DWC_VIEWS_PART=$(DWC_PART_FINAL) \
	DWC_VIEWS_SDC=$(abspath constraints/nylon_dwc.sdc) DWC_VIEWS_OUT=$(VIEWS)

nylon_dwc-views:
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	rm -f $(VIEWS)/nylon_dwc.lef $(VIEWS)/nylon_dwc_*.lib
	for corner in $(VIEWS_CORNERS); do \
	  lef=; [ $$corner = SS ] && lef=$(VIEWS)/nylon_dwc.lef; \
	  $(NYLON_DWC_VIEWS_RUN) DWC_VIEWS_CORNER=$$corner DWC_VIEWS_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef DWC_VIEWS_LEF=$$lef \
	    openroad -no_init -no_splash -threads 2 -exit scripts/nylon_dwc_views.tcl > $(VIEWS_WORK)/nylon_dwc_$$corner.log 2>&1 \
	    || { tail -5 $(VIEWS_WORK)/nylon_dwc_$$corner.log; exit 1; }; \
	done
	for view in nylon_dwc.lef nylon_dwc_slow.lib nylon_dwc_fast.lib nylon_dwc_typical.lib; do \
	  test -s $(VIEWS)/$$view || { echo "$(VIEWS)/$$view was not written"; exit 1; }; \
	done

views-only: nylon_dwc-views
	mkdir -p $(VIEWS)/reports

	# Partition
	cp $(DWC_PART_FINAL)/6_final.gds $(VIEWS)/dwc_part.gds
	cp $(DWC_PART_FINAL)/dwc_part.lef $(VIEWS)/dwc_part.lef
	for corner in slow typical fast; do cp $(DWC_PART_FINAL)/dwc_part_$$corner.lib $(VIEWS)/ || exit 1; done
	cp $(DWC_PART_FINAL)/6_final.v $(VIEWS)/dwc_part.v
	for corner in SS FF; do cp $(PART_SIGNOFF)/parasitics/$$corner.spef $(VIEWS)/dwc_part_$$corner.spef || exit 1; done

	# Top
	cp $(NYLON_DWC_FINAL)/6_final.gds $(VIEWS)/nylon_dwc.gds
	cp $(NYLON_DWC_FINAL)/6_final.v $(VIEWS)/nylon_dwc.v
	for corner in SS FF; do cp $(TOP_SIGNOFF)/parasitics/$$corner.spef $(VIEWS)/nylon_dwc_$$corner.spef || exit 1; done
	cp $(NYLON_DWC_BUMPS) $(VIEWS)/bumps.csv

	# Constraints by mode and corner
	# The committed SDC needs sign-off's procedures and the loaded design, so the views take the
	# constraints as sign-off read them, with every number resolved, written again in ps and fF.
	rm -f $(VIEWS)/*.sdc
	mkdir -p $(VIEWS_WORK)/sdc
	for entry in nylon_dwc:$(TOP_SIGNOFF) dwc_part:$(PART_SIGNOFF); do \
	  level=$${entry%%:*}; \
	  for mode in $(VIEWS_SDC_MODES); do \
	    for corner in $(VIEWS_SDC_CORNERS); do \
	      effective=$${entry#*:}/timing/$$mode/$$corner/effective.sdc; name=$${level}_$${mode}_$$corner; \
	      test -s $$effective || { echo "$$effective was not written"; exit 1; }; \
	      printf 'set argv {write %s %s %s %s %s}\nsource {%s}\n' $$level $$corner $$effective $(VIEWS) \
	        $(VIEWS_WORK)/sdc/$$name.sdc $(CURDIR)/scripts/sdc_view.tcl > $(VIEWS_WORK)/sdc/$$name.tcl; \
	      sta -no_init -no_splash -threads 1 -exit $(VIEWS_WORK)/sdc/$$name.tcl > $(VIEWS_WORK)/sdc/$$name.log 2>&1; \
	      grep -q '^SDC VIEW WRITTEN' $(VIEWS_WORK)/sdc/$$name.log || { tail -3 $(VIEWS_WORK)/sdc/$$name.log; exit 1; }; \
	      { echo "# $$level, $$mode mode, $$corner, in ps and fF: the constraints as sign-off read them, written by make views"; \
	        cat $(VIEWS_WORK)/sdc/$$name.sdc; } > $(VIEWS)/$$name.sdc || exit 1; \
	    done; \
	  done; \
	done
	$(MAKE) --no-print-directory check-sdc-views

	# Peak-workload IR, per copy, and its drop maps
	python3 scripts/ir_total.py $(IR_PART_REPORT) $(IR_TOP_REPORT) | tee $(VIEWS)/reports/ir_peak.txt; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/ir_picture.py $(PART_SIGNOFF) $(VIEWS)/reports/ir_dwc_part.png | tee -a $(VIEWS)/reports/ir_peak.txt; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/ir_picture.py $(TOP_SIGNOFF) $(VIEWS)/reports/ir_nylon_dwc.png | tee -a $(VIEWS)/reports/ir_peak.txt; test $${PIPESTATUS[0]} -eq 0

	# Power of the peak workload and of the sparse run
	cp $(PART_SIGNOFF)/report.json $(VIEWS)/reports/dwc_part_signoff.json
	cp $(TOP_SIGNOFF)/report.json $(VIEWS)/reports/nylon_dwc_signoff.json
	cp $(PART_SIGNOFF)/power/instances.tsv $(VIEWS)/reports/dwc_part_power_peak.tsv
	cp $(TOP_SIGNOFF)/power/instances.tsv $(VIEWS)/reports/nylon_dwc_power_peak.tsv
	cp $(POWER_PART_SPARSE)/report.json $(VIEWS)/reports/dwc_part_sparse.json
	cp $(POWER_TOP_SPARSE)/report.json $(VIEWS)/reports/nylon_dwc_sparse.json
	cp $(POWER_PART_SPARSE)/power/instances.tsv $(VIEWS)/reports/dwc_part_power_sparse.tsv
	cp $(POWER_TOP_SPARSE)/power/instances.tsv $(VIEWS)/reports/nylon_dwc_power_sparse.tsv
	python3 scripts/power_sparse.py $(PART_SIGNOFF) $(POWER_PART_SPARSE) $(TOP_SIGNOFF) $(POWER_TOP_SPARSE) \
	  | tee $(VIEWS)/reports/power_sparse.txt; test $${PIPESTATUS[0]} -eq 0

# Release: the views and their check, then the release bars at both levels. The release runs
# write under build/release, so that build/signoff stays as make signoff left it; each fault's
# clean run reads the sign-off files that make signoff kept in build/signed.
release: views
	$(MAKE) check-views
	signoff run signoff/dwc_part.toml --release -j $(SIGNOFF_CORES) --out build/release/dwc_part
	signoff run signoff/nylon_dwc.toml --release -j $(NYLON_DWC_SIGNOFF_JOBS) --out build/release/nylon_dwc
