# Nylon-DWC

Nylon-DWC is the depthwise convolution engine of a camera SoC's NPU. It takes activations on a
compressed 128-bit AXI4-Stream (zero-run tokens and four-column literal blocks), computes a 3x3
depthwise convolution with bias, ReLU and per-channel int8 requantization, and sends the result
out in the same format. Coefficients and registers are loaded over 32-bit AHB-Lite. It is built
in ASAP7 with OpenROAD-flow-scripts at 1.188 GHz as one top, `nylon_dwc`, holding four copies of
one hardened partition, `dwc_part`, with 24 SRAM macros in all.

![nylon_dwc routed, second layout](runs/nylon_dwc_route.png)

The picture is the top's second routed layout; the third's was lost with the machine that held it.

## Targets and results

The RTL is frozen at commit 80a7892, with one change since (ddda5d9, `doc/plan.rst`, "RTL
freeze"). The partition's figures come from its whole sign-off run after `make signoff-dwc_part`
rebuilt it from the committed files at commit 58f54ec (`runs/nylon_dwc_third_pass.rst`, "Fourth
layout"), which repeated the earlier run's figures exactly. The top's sign-off figures come from
its third routed layout after its closing ECO (flow at commit 203f91d, eight threads,
`runs/nylon_dwc_third_pass.rst`, "Third layout"). That layout's `--record` run and the project's
own checks on it did not finish before the machine that held it was replaced, so the rows marked
"second layout" come from the top's second routed layout (flow at commit 8d127d8,
`runs/nylon_dwc_closure.rst`). `signoff` is the project's sign-off command.

| Target (SS 0.63 V 100 C, hold also at FF) | Limit | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS** (29 checks, figures recorded) | `signoff run signoff/dwc_part.toml` |
| Partition setup, hold | 841.75 ps, 25 ps / 8 ps uncertainty, 5% OCV | +9.1 ps, +6.9 ps (FF) | partition sign-off |
| Top setup, func | 841.75 ps | -65.0 ps on 27 endpoints, worst `u_skew.block[2]` to `u_skew.block[5]` | top sign-off, third layout |
| Top hold, func | 8 ps uncertainty | +1.9 ps (FF) | top sign-off, third layout |
| Top slew, static IR of the top level | 320 ps (SS); 1.2% per rail | pass; pass | top sign-off, third layout |
| Clock slew at flops | at most 60 ps (TT) | partition pass; top 95.7 ps on 8 pins, worst `u_parser.blocks_left[2][0]` | top sign-off, third layout |
| Flat timing, both levels | met in both modes at SS and FF | second layout: func setup -67.0 ps (SS), hold -3.4 ps (FF); shift setup pass, hold -3.4 ps (FF); not run on the third | `make check-flat` |
| Sparse throughput | at least 0.98 pixel per cycle | 0.9965 | bench `+test=sparse` |
| Dense throughput (peak workload) | at most 3.06 cycles per pixel | 2.6685 | bench `+test=workload` |
| Peak workload length | under 50,000 cycles | 37,426 | bench `+test=workload` |
| Latency, window of at most three taps | at most 12 cycles | 11 worst | `make check-latency` |
| Static IR, 1.25 x peak power, per rail | 3% (1.2% per level) | second layout: 1.81% VDD, 1.72% VSS; not run on the third | `make check-ir` |
| SLVT share | at most 35% of cells | second layout: 2.7% partition, 8.6% top, 3.4% in all | `make check-slvt` |
| Partition aspect, utilization | 1:1.4, 56% | 1:1 (147.69 um square core), 56.0% placed, 57.8% final | floorplan check, sign-off |
| Top outline | 2x2 array, channels at most 8 um | 353.54 x 333.72 um, channels 7.83 um | top sign-off |
| Partition cells | planned 39,000, limit 50,000 | 39,017 after synthesis, 42,598 placed | sign-off |
| Top's own cells | limit 24,000 | 16,303 after synthesis (third layout) | top sign-off |
| DRC, LVS, routing | clean | partition: 0 violations, LVS pass; top (third layout): DRC, LVS and routing pass | sign-off |
| Full scan | every flop | second layout: 20 chains shifted through | `make check-scan` |
| Sparse run's power beside the peak workload's | reported | second layout: 143.6 mW against 168.4 mW; third layout's peak 167.65 mW (sign-off power) | `make check-power` |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.4% and 99.0%; 93.3% and 100% | `signoff --only coverage,mutants` |

## Status

`dwc_part` is **signed off** (SIGNOFF PASS), rebuilt from a clean build folder by `make
signoff-dwc_part`. `nylon_dwc` is **not signed off**: the first whole run on its third routed
layout failed with 24 checks passed, on setup, clock slew, one stale crossing entry and the
record. Its setup and clock slew misses stand in `signoff/pending` with their figures; the stale
entry was removed.

Closed:

* Specification (`doc/plan.rst`, `doc/interface.rst`), design review (`doc/design_review.rst`),
  reference model (`model/`), RTL at full size with `MULTS_PER_LANE` = 3, and the bench: all
  twelve runs pass with both throughput figures, coverage and mutants pass, and the four-state
  reset check and the worst-latency check pass.
* RTL freeze at 80a7892, with the measured sizes and the outlines in `doc/plan.rst`, "RTL freeze",
  and the one change since with its reason. CI runs coverage.
* The partition from synthesis to GDS, its closing ECO on the routed database (BUFx12f drivers on
  its result, token-ready and scan outputs), its views written one corner a session without port
  drivers, and a whole sign-off run with SIGNOFF PASS.
* The top from synthesis to GDS on the partition's views, with its closing ECO on the routed
  database. On its third layout, slew, hold and the top level's static IR pass in sign-off, as do
  equivalence, RTL comparison, DRC, LVS, grid, routing, constraints, exceptions, port buffers,
  gate-level simulation, power, structure and levels.
* The bump map (`scripts/bump_map.tcl`, committed as `signoff/nylon_dwc_bumps.csv` and used as
  the IR sources).
* CI (`make ci`): lock, design, bench, mutants and coverage; the partition through placement with
  its constraint, floorplan and scan checks; `signoff run --early` on both levels.

Open (`runs/nylon_dwc_third_pass.rst` gives the causes and what was tried):

* Top setup: -65.0 ps on 27 endpoints on the third layout, through the skew buffer's block-ready
  compare, whose written-pair counts the strip regions held 300 um from the rest of the loop. They
  are now free. A fourth layout with that change and with channel cells placed by their nets
  (commit 1a8b7c1) read +20.3 ps of setup and +11.5 ps of hold after its repair at global route;
  its detailed route and sign-off are not in these figures.
* Top clock slew: 95.7 ps at TT on 8 clock pins (limit 60) on the third layout. Its cause was not
  read: the layout was lost with the machine before it was.
* Flat timing, the summed static IR, scan shift, the SLVT share and the sparse run's power have
  not been run on the third layout; the figures above are the second layout's, where flat timing
  failed.
* `signoff/pending`'s `flat_timing` row still gives the second layout's figures.

## Using the repository

Tools, all used where they are installed: `signoff` (the project's sign-off command, which
judges every level; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs (`.ci/run`): lock, design, bench, mutants and coverage of the top; the partition through global placement with its constraint, floorplan and scan checks; `signoff run --early` on both levels. |
| `make signoff` | Both levels from a clean checkout to GDS, their closing ECOs, `signoff run` at each level, and the project's own checks. |
| `make views` | The hand-off views under `build/views` (`doc/integration.rst`). |
| `make check-scan check-xprop check-flat check-slvt check-ir check-latency check-power` | The project's own checks (`doc/verification.rst`). |

`build/` holds every result. It may be a link to a cache folder; `make` rebuilds everything in it
from the committed files.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/`, `model/` | Testbench, macro models, the project's own checks, reference model and its vector cases |
| `constraints/` | SDC of each level, by mode |
| `flow/` | ORFS configurations and the Tcl hooks (floorplan, grid, scan, clock tree, repair, ECO) |
| `signoff/` | Sign-off configurations, the locked limits, the bump map and the pending list |
| `doc/` | The specification (`plan.rst`), the interface (`interface.rst`), the design review, verification and integration notes |
| `runs/` | Run table, run records, recorded sign-off figures and layout pictures |
