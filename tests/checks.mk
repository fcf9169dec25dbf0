# Project checks beside sign-off, on the files that the flows and sign-off leave in build/

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_WORK ?= $(CHECKS_ROOT)/build/checks
FLOW_HOME ?= /opt/orfs/flow

PART_RESULTS ?= $(CHECKS_ROOT)/build/dwc_part/results/asap7/dwc_part/eco
TOP_RESULTS ?= $(CHECKS_ROOT)/build/nylon_dwc/results/asap7/nylon_dwc/eco
# Each level's sign-off files as make signoff keeps them once the level passes
PART_SIGNOFF ?= $(CHECKS_ROOT)/build/signed/dwc_part
TOP_SIGNOFF ?= $(CHECKS_ROOT)/build/signed/nylon_dwc

PART_FINAL ?= $(PART_RESULTS)/6_final.v
TOP_FINAL ?= $(TOP_RESULTS)/6_final.v
MACRO_MODELS ?= $(CHECKS_ROOT)/tb/macros/fakeram_256x128.v $(CHECKS_ROOT)/tb/macros/fakeregfile_128x64.v

.PHONY: check-scan check-xprop check-flat check-slvt check-ir check-ir-fails check-latency check-power check-views check-views-drivers check-sdc-views

# Cell models
# The kit's Verilog models are RVT only, so the LVT and SLVT cells get renamed copies here. Their
# UDPs are guarded by defines, so the three copies compile together.
CHECKS_CELLS = $(CHECKS_WORK)/cells/asap7_cells.v
KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

$(CHECKS_CELLS):
	mkdir -p $(@D)
	for vt in R L SL; do \
	  for file in $(KIT_MODELS)/asap7sc7p5t_*.v $(KIT_MODELS)/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file || exit 1; \
	  done; \
	done > $@.tmp
	mv $@.tmp $@

# Scan shift through every chain, at each level
SCAN_PART ?= $(PART_FINAL)
SCAN_TOP ?= $(TOP_FINAL) $(PART_FINAL)

check-scan: $(CHECKS_CELLS)
	$(CHECKS_ROOT)/tests/scan/run.sh $(CHECKS_WORK)/scan/dwc_part $(CHECKS_CELLS) "$(MACRO_MODELS)" $(SCAN_PART)
	$(CHECKS_ROOT)/tests/scan/run.sh $(CHECKS_WORK)/scan/nylon_dwc $(CHECKS_CELLS) "$(MACRO_MODELS)" $(SCAN_TOP)

# Four-state reset run, at each level
XPROP_PART ?= $(PART_FINAL)
XPROP_TOP ?= $(TOP_FINAL) $(PART_FINAL)

check-xprop: $(CHECKS_CELLS)
	$(CHECKS_ROOT)/tests/xprop/run.sh $(CHECKS_WORK)/xprop/dwc_part dwc_part $(CHECKS_CELLS) $(MACRO_MODELS) $(XPROP_PART)
	$(CHECKS_ROOT)/tests/xprop/run.sh $(CHECKS_WORK)/xprop/nylon_dwc nylon_dwc $(CHECKS_CELLS) $(MACRO_MODELS) $(XPROP_TOP)

# Flat timing of the top with its four partition copies, on sign-off's netlists and parasitics,
# with the port budgets' reference registers from sign-off's effective SDC (a SPEF folder or
# FLAT_REFERENCE given as none leaves wires and clocks ideal, or takes the mean flat)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_PART_NETLIST ?= $(PART_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF ?= $(TOP_SIGNOFF)/parasitics
FLAT_PART_SPEF ?= $(PART_SIGNOFF)/parasitics
FLAT_REFERENCE ?= $(TOP_SIGNOFF)/timing
FLAT_SDC_func ?= $(CHECKS_ROOT)/constraints/nylon_dwc.sdc
FLAT_SDC_shift ?= $(CHECKS_ROOT)/constraints/nylon_dwc.sdc
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode):$(corner):$(FLAT_SDC_$(mode))))

check-flat:
	mkdir -p $(CHECKS_WORK)/flat
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; sdc=$${rest#*:}; \
	  top_spef=$(FLAT_TOP_SPEF)/$$corner.spef; part_spef=$(FLAT_PART_SPEF)/$$corner.spef; \
	  [ "$(FLAT_TOP_SPEF)" = none ] && top_spef=none; \
	  [ "$(FLAT_PART_SPEF)" = none ] && part_spef=none; \
	  reference=$(FLAT_REFERENCE)/$$mode/$$corner/effective.sdc; \
	  [ "$(FLAT_REFERENCE)" = none ] && reference=none; \
	  script=$(CHECKS_WORK)/flat/$${mode}_$$corner.tcl; log=$(CHECKS_WORK)/flat/$${mode}_$$corner.log; \
	  printf 'set argv {%s %s {%s} {%s} {%s} {%s} {%s} {%s}}\nsource {%s}\n' $$mode $$corner "$$sdc" \
	    "$(FLAT_TOP_NETLIST)" "$$top_spef" "$(FLAT_PART_NETLIST)" "$$part_spef" "$$reference" \
	    $(CHECKS_ROOT)/scripts/flat_timing.tcl > $$script; \
	  sta -no_init -no_splash -threads 2 -exit $$script > $$log 2>&1 || failed=1; \
	  sed -e '/^Warning/d' -e '/^Worst paths/q' $$log; \
	  grep -q '^FLAT PASS' $$log || { grep -q '^FLAT FAIL' $$log || echo "FLAT FAIL: see $$log"; failed=1; }; \
	done; \
	exit $$failed

# SLVT share of each level and of the whole design
SLVT_NETLISTS ?= $(TOP_FINAL) $(PART_FINAL)

check-slvt:
	python3 $(CHECKS_ROOT)/scripts/slvt_share.py $(SLVT_NETLISTS)

# Static IR through both levels at 1.25 times peak-workload power
IR_PART_REPORT ?= $(PART_SIGNOFF)/report.json
IR_TOP_REPORT ?= $(TOP_SIGNOFF)/report.json

check-ir:
	python3 $(CHECKS_ROOT)/scripts/ir_total.py $(IR_PART_REPORT) $(IR_TOP_REPORT)

# The same sums on reports in which one copy's pins drop too far; this passes only when they fail.
IR_FAULT = $(CHECKS_ROOT)/tests/cases/ir_copy_over_limit

check-ir-fails:
	mkdir -p $(CHECKS_WORK)
	! python3 $(CHECKS_ROOT)/scripts/ir_total.py $(IR_FAULT)/dwc_part/report.json $(IR_FAULT)/nylon_dwc/report.json \
	  > $(CHECKS_WORK)/ir_fault.log 2>&1 || { cat $(CHECKS_WORK)/ir_fault.log; exit 1; }
	grep '^IR FAIL: VDD u_part2' $(CHECKS_WORK)/ir_fault.log

# Worst latency of sparse windows over the testbench's runs
LATENCY_RUNS ?= sparse workload random backpressure coeff groups reset_core reset_ahb ahb malformed vectors

check-latency:
	cd $(CHECKS_ROOT) && scripts/latency_worst --work build/checks/latency --runs $(LATENCY_RUNS)

# Power of the sparse run beside the peak workload's, and its IR drop through both levels.
# Sign-off's own power and ir checks measure the sparse run here, so their verdict on the
# per-level limit is left to the sums below.
POWER_PART_SPARSE = $(CHECKS_WORK)/power/dwc_part-sparse
POWER_TOP_SPARSE = $(CHECKS_WORK)/power/nylon_dwc-sparse

check-power:
	-cd $(CHECKS_ROOT) && signoff run tests/power/dwc_part_sparse.toml --only power,ir -j 2 --out $(POWER_PART_SPARSE)
	-cd $(CHECKS_ROOT) && signoff run tests/power/nylon_dwc_sparse.toml --only power,ir -j 2 --out $(POWER_TOP_SPARSE)
	python3 $(CHECKS_ROOT)/scripts/power_sparse.py $(PART_SIGNOFF) $(POWER_PART_SPARSE) $(TOP_SIGNOFF) $(POWER_TOP_SPARSE)
	python3 $(CHECKS_ROOT)/scripts/ir_total.py --run sparse $(POWER_PART_SPARSE)/report.json $(POWER_TOP_SPARSE)/report.json

# The top's timing models read back as a black box, port by port against the routed top at SS and
# FF. Both sides keep the SDC's port drivers and loads and leave out its derates, which
# write_timing_model does not carry. The tolerance covers the input slew that the model's scalar
# constraints cannot see, under 3 ps with each port's buffer at its pin. At 10 ps the check passed
# a slow model written with the port drivers in (8.0 to 8.7 ps), and the routed top reads up to
# 4.2 ps, so it is 6 ps.
VIEWS_CHECK_MODELS ?= $(VIEWS)
VIEWS_CHECK_WORK = $(CHECKS_WORK)/views
VIEWS_CHECK_CORNERS = SS:slow FF:fast
VIEWS_TOLERANCE_PS = 6
VIEWS_CHECK_RUN = taskset -c $(NYLON_DWC_CPUS) env SIGNOFF_MODE=func DWC_VIEWS_ODB=$(NYLON_DWC_FINAL)/6_final.odb \
	DWC_VIEWS_PART=$(DWC_PART_FINAL) DWC_VIEWS_SDC=$(CHECKS_ROOT)/constraints/nylon_dwc.sdc

check-views:
	mkdir -p $(VIEWS_CHECK_WORK)
	@failed=0; \
	for entry in $(VIEWS_CHECK_CORNERS); do \
	  corner=$${entry%%:*}; role=$${entry#*:}; \
	  rm -f $(VIEWS_CHECK_WORK)/reference_$$corner.tsv $(VIEWS_CHECK_WORK)/budgets_$$corner.tcl; \
	  $(VIEWS_CHECK_RUN) DWC_VIEWS_STEP=reference DWC_VIEWS_CORNER=$$corner DWC_VIEWS_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef \
	    DWC_VIEWS_OUT=$(VIEWS_CHECK_WORK) openroad -no_init -no_splash -threads 2 -exit $(CHECKS_ROOT)/scripts/nylon_dwc_views.tcl \
	    > $(VIEWS_CHECK_WORK)/reference_$$corner.log 2>&1 || { echo "VIEWS FAIL: see $(VIEWS_CHECK_WORK)/reference_$$corner.log"; failed=1; continue; }; \
	  log=$(VIEWS_CHECK_WORK)/check_$$corner.log; \
	  printf 'set argv {%s %s %s %s}\nsource {%s}\n' $$corner $(VIEWS_CHECK_MODELS)/nylon_dwc_$$role.lib $(VIEWS_CHECK_WORK) \
	    $(VIEWS_TOLERANCE_PS) $(CHECKS_ROOT)/scripts/view_check.tcl > $(VIEWS_CHECK_WORK)/check_$$corner.tcl; \
	  taskset -c $(NYLON_DWC_CPUS) sta -no_init -no_splash -threads 2 -exit $(VIEWS_CHECK_WORK)/check_$$corner.tcl > $$log 2>&1 || failed=1; \
	  sed -n '/^corner/,$$p' $$log; \
	  grep -q '^VIEWS PASS' $$log || { grep -q '^VIEWS FAIL' $$log || echo "VIEWS FAIL: see $$log"; failed=1; }; \
	done; \
	exit $$failed

# A slow model written with the port drivers in, which check-views must refuse
VIEWS_DRIVERS = $(CHECKS_WORK)/views-drivers

check-views-drivers:
	mkdir -p $(VIEWS_DRIVERS)
	rm -f $(VIEWS_DRIVERS)/nylon_dwc_slow.lib
	$(VIEWS_CHECK_RUN) DWC_VIEWS_STEP=model DWC_VIEWS_CORNER=SS DWC_VIEWS_SPEF=$(TOP_SIGNOFF)/parasitics/SS.spef \
	  DWC_VIEWS_OUT=$(VIEWS_DRIVERS) openroad -no_init -no_splash -threads 2 -exit $(CHECKS_ROOT)/scripts/nylon_dwc_views.tcl \
	  > $(VIEWS_DRIVERS)/model_SS.log 2>&1
	! $(MAKE) --no-print-directory check-views VIEWS_CHECK_MODELS=$(VIEWS_DRIVERS) VIEWS_CHECK_CORNERS=SS:slow \
	  > $(VIEWS_DRIVERS)/check.log 2>&1 || { cat $(VIEWS_DRIVERS)/check.log; exit 1; }
	sed -n '/^corner/,/^VIEWS/p' $(VIEWS_DRIVERS)/check.log

# Every SDC view read in plain OpenSTA on the views' netlist and Liberty of its corner, after a
# check that each command is SDC. A warning fails it too, since an object that the view names and
# the netlist lacks is only a warning there, and so does a clock period that is not in ps.
SDC_VIEWS_WORK = $(CHECKS_WORK)/sdc-views

check-sdc-views:
	mkdir -p $(SDC_VIEWS_WORK)
	@failed=0; count=0; \
	for sdc in $(VIEWS)/*.sdc; do \
	  [ -f $$sdc ] || continue; \
	  name=$$(basename $$sdc .sdc); corner=$${name##*_}; level=$${name%_*_*}; \
	  log=$(SDC_VIEWS_WORK)/$$name.log; count=$$((count + 1)); \
	  printf 'set argv {check %s %s %s %s}\nsource {%s}\n' $$level $$corner $$sdc $(VIEWS) \
	    $(CHECKS_ROOT)/scripts/sdc_view.tcl > $(SDC_VIEWS_WORK)/$$name.tcl; \
	  sta -no_init -no_splash -threads 1 -exit $(SDC_VIEWS_WORK)/$$name.tcl > $$log 2>&1 || failed=1; \
	  if sed -n '/^SDC VIEW READ/,$$p' $$log | grep -E '^(Warning|Error)' | head -3 | grep .; then \
	    echo "SDC VIEW FAIL: $$name reads with warnings, see $$log"; failed=1; \
	  elif grep -q '^SDC VIEW PASS' $$log; then grep '^SDC VIEW PASS' $$log; \
	  else grep '^SDC VIEW FAIL' $$log || echo "SDC VIEW FAIL: $$name, see $$log"; failed=1; fi; \
	done; \
	[ $$count -gt 0 ] || { echo "SDC VIEW FAIL: no SDC view in $(VIEWS)"; failed=1; }; \
	exit $$failed
