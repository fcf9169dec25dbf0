# Nylon-DWC

Nylon-DWC is the depthwise convolution engine of a camera SoC's NPU. It takes activations on a
compressed 128-bit AXI4-Stream (zero-run tokens and four-column literal blocks), computes a 3x3
depthwise convolution with bias, ReLU and per-channel int8 requantization, and sends the result
out in the same format. Coefficients and registers are loaded over 32-bit AHB-Lite. It is built
in ASAP7 with OpenROAD-flow-scripts at 1.188 GHz as one top, `nylon_dwc`, holding four copies of
one hardened partition, `dwc_part`, with 24 SRAM macros in all.

![nylon_dwc placed](runs/nylon_dwc_place.png)

## Targets and results

Figures come from the RTL at commit 80a7892, with the partition flow at f65cc8f and the top flow at
6ebec8f, and from the runs named in each row. `signoff` is the project's
sign-off command; the partition's figures come from its whole run on the routed layout, the top's
from its placement with the partition's views.

| Target (SS 0.63 V 100 C, hold also at FF) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition setup | 841.75 ps, 25 ps uncertainty, 5% OCV | -8.6 ps on 2 endpoints before the closing ECO (TT +123 ps, FF +177 ps) | `signoff run signoff/dwc_part.toml`, routed |
| Partition hold | 8 ps uncertainty | +6.9 ps (FF) | `signoff run signoff/dwc_part.toml`, routed |
| Partition shift mode (100 MHz) | met | setup +7.58 ns, hold +6.9 ps | `signoff run signoff/dwc_part.toml`, routed |
| Top setup | 841.75 ps | +0.7 ps placed on the routed partition's views; -174 ps after the clock tree; not routed | `runs/nylon_dwc_real_views.rst` |
| Sparse throughput | at least 0.98 pixel per cycle | 0.9965 | bench `+test=sparse` |
| Dense throughput (peak workload) | at most 3.06 cycles per pixel | 2.6685 | bench `+test=workload` |
| Peak workload length | under 50,000 cycles | 37,426 | bench `+test=workload` |
| Latency, window of at most three taps | at most 12 cycles | 11 worst | `make check-latency` |
| Static IR, 1.25 x peak power, per rail | 3% (1.2% per level) | not measured | see Status |
| SLVT share | at most 35% of cells | 2.7% partition (final), 12.2% top (placed) | `scripts/slvt_share.py`, flow reports |
| Partition aspect, utilization | 1:1.4, 56% | 1:1 (147.69 um square), 56.0% placed, 57.8% final | floorplan check, sign-off placement |
| Channels between partitions | at most 8 um | 7.99 and 7.83 um | `runs/nylon_dwc_place.rst` |
| Partition cells | planned 25,000, limit 50,000 | 39,017 after synthesis, 42,596 placed | sign-off size, placement |
| Top's own cells | planned 12,000, limit 24,000 | 16,776 after synthesis | `runs/nylon_dwc_place.rst` |
| Partition DRC, LVS, routing | clean | 0 violations, LVS pass, no opens or shorts | `signoff run signoff/dwc_part.toml`, routed |
| Full scan | every flop | partition 4,264 flops in 4 chains of 1,066; top 3,241 in 4 chains | floorplan check, `runs/nylon_dwc_place.rst` |
| Coverage, mutants | 90%; 85% and 70% caught | pass; 3 survivors listed in `doc/verification.rst`, one still without a test | `signoff --only coverage,mutants` |


## Status

The design is **not signed off**. No level has a SIGNOFF PASS yet; every miss is listed in
`signoff/pending` with its figure.

Closed:

* Specification (`doc/plan.rst`, `doc/interface.rst`), design review (`doc/design_review.rst`,
  R1 to R16) and reference model (`model/`).
* RTL of both levels at full size, with `MULTS_PER_LANE` = 3. The bench passes all twelve runs
  with both throughput figures, coverage and mutants pass, and the four-state reset check and the
  worst-latency check pass.
* The partition from synthesis to GDS: placed at 56.0% with setup met, routed with no DRC or
  router violation, and a whole sign-off run in which routing, DRC, LVS, equivalence, RTL
  comparison, crossings, clocks and constraints pass.
* The top synthesized, floorplanned with its grid and bump map, and placed on the routed
  partition's views with setup met (+0.7 ps).
* CI (`make ci`): lock, design, bench and mutants; the partition through placement with its
  constraint, floorplan and scan checks; `signoff run --early` on both levels.

Open:

* Partition: 8.6 ps of setup on two endpoints and 13 slew misses of up to 7 ps, which the
  scripted closing ECO (`make dwc_part-eco`) repairs; its result is not yet judged by a whole
  run. Gate-level simulation, power and IR of the partition are not yet judged.
* Top: the clock tree needs more hold buffers than the repair allows at the partitions' scan
  inputs, and global route still overflows by 1,364 over the south partitions, so the top is
  not routed. Its sign-off, the flat timing across both levels, static IR at 1.25 times the peak
  power, the sparse run's power and the scan flush of the final top are therefore not done, and
  no hand-off view of the top exists yet.
* The sizes are above the plan: 39,000 cells per partition against 25,000, and 16,800 of the
  top's own against 12,000 (`doc/plan.rst`, "Sizes").

RTL freeze is not declared.

## Using the repository

Tools, all used where they are installed: `signoff` (the project's sign-off command, which
judges every level; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs (`.ci/run`): lock, design, bench and mutants of the top; the partition through global placement with its constraint, floorplan and scan checks; `signoff run --early` on both levels. |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` at each level, and the project's own checks. |
| `make check-scan check-xprop check-flat check-slvt check-ir check-latency check-power` | The project's own checks (see `doc/verification.rst`). |

`build/` holds every result. It may be a link to a cache folder; `make` rebuilds everything in it
from the committed files, and `scripts/stages.sh` keeps a stage whose inputs' content is
unchanged.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/`, `model/` | Testbench, macro models, the project's own checks, reference model and its vector cases |
| `constraints/` | SDC of each level, by mode |
| `flow/` | ORFS configurations and the Tcl hooks (floorplan, grid, scan, clock tree, repair) |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | The specification (`plan.rst`), the interface (`interface.rst`), the design review, verification and integration notes |
| `runs/` | Run table, run records and layout pictures |
