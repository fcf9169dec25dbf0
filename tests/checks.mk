# Project checks beside sign-off, on the files that the flows and sign-off leave in build/

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_WORK ?= $(CHECKS_ROOT)/build/checks
FLOW_HOME ?= /opt/orfs/flow

PART_RESULTS ?= $(CHECKS_ROOT)/build/dwc_part/results/asap7/dwc_part/eco
TOP_RESULTS ?= $(CHECKS_ROOT)/build/nylon_dwc/results/asap7/nylon_dwc/eco
PART_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff/dwc_part
TOP_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff/nylon_dwc

PART_FINAL ?= $(PART_RESULTS)/6_final.v
TOP_FINAL ?= $(TOP_RESULTS)/6_final.v
MACRO_MODELS ?= $(CHECKS_ROOT)/tb/macros/fakeram_256x128.v $(CHECKS_ROOT)/tb/macros/fakeregfile_128x64.v

.PHONY: check-scan check-xprop check-flat check-slvt check-ir check-latency check-power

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
