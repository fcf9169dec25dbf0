# Nylon-DWC

Nylon-DWC is the depthwise convolution engine of a camera SoC's NPU. It takes activations on a
compressed 128-bit AXI4-Stream (zero-run tokens and four-column literal blocks), computes a 3x3
depthwise convolution with bias, ReLU and per-channel int8 requantization, and sends the result
out in the same format. Coefficients and registers are loaded over 32-bit AHB-Lite. It is built
in ASAP7 with OpenROAD-flow-scripts at 1.188 GHz as one top, `nylon_dwc`, holding four copies of
one hardened partition, `dwc_part`, with 24 SRAM macros in all.

![nylon_dwc routed](runs/nylon_dwc_route.png)

## Targets and results

The RTL is frozen at commit 80a7892. The partition's figures come from its sign-off run on the
layout of its closing ECO (flow at commit 5c97cf1, `runs/dwc_part_eco.rst`). The top's come from
its sign-off run and the project's own checks on its routed layout (flow at commit 009729b, with
the clock nets renamed as at 9a6372a, `runs/nylon_dwc_signoff.rst`), unless a row says otherwise.
`signoff` is the project's sign-off command.

| Target (SS 0.63 V 100 C, hold also at FF) | Limit | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS** (29 checks) | `signoff run signoff/dwc_part.toml` |
| Partition setup, hold | 841.75 ps, 25 ps / 8 ps uncertainty, 5% OCV | +9.0 ps, +6.9 ps (FF) | partition sign-off |
| Top setup, func | 841.75 ps | -53.3 ps on 21 endpoints (TT +106.7, FF +179.0) | top sign-off, routed |
| Top hold, func | 8 ps uncertainty | +5.9 ps (FF) | top sign-off, routed |
| Shift mode (100 MHz), top | met | setup +335.4 ps, hold +16.5 ps | top sign-off, routed |
| Flat timing, both levels | met in both modes at SS and FF | func: setup -70.2 ps (SS), hold -3.2 ps (FF); shift: pass | `make check-flat` |
| Clock insertion delay and skew (SS, flat) | | top 543 ps mean, 115 ps skew; partitions 562 to 586 ps mean, 76 ps skew each | `make check-flat` |
| Sparse throughput | at least 0.98 pixel per cycle | 0.9965 | bench `+test=sparse` |
| Dense throughput (peak workload) | at most 3.06 cycles per pixel | 2.6685 | bench `+test=workload` |
| Peak workload length | under 50,000 cycles | 37,426 | bench `+test=workload` |
| Latency, window of at most three taps | at most 12 cycles | 11 worst | `make check-latency` |
| Static IR, 1.25 x peak power, per rail | 3% (1.2% per level) | 3.45% VDD, 3.68% VSS (partition 0.17% and 0.18%, top 2.59% and 2.77% at the workload's power) | `make check-ir` |
| SLVT share | at most 35% of cells | 2.7% partition, 9.8% top, 3.5% in all | `make check-slvt` |
| Partition aspect, utilization | 1:1.4, 56% | 1:1 (147.69 um square core), 56.0% placed, 57.8% final | floorplan check, sign-off |
| Top outline, utilization | 2x2 array, channels at most 8 um | 353.54 x 333.72 um, channels 7.83 um, 82.6% | top sign-off |
| Partition cells | planned 39,000, limit 50,000 | 39,017 after synthesis, 42,598 placed | sign-off |
| Top's own cells | limit 24,000 | 16,768 after synthesis, 21,481 placed | sign-off |
| DRC, LVS, routing | clean | both levels: 0 violations, LVS pass, no opens or shorts | sign-off |
| Clock slew at flops | at most 60 ps (TT) | partition pass; top 88 ps at 57 of 3,245 flops | sign-off clocks |
| Full scan | every flop | 20 chains shifted through (16 of 1,066 flops in the partitions, 980, 983, 981 and 297 in the top's) | `make check-scan` |
| Sparse run's power beside the peak workload's | reported | 141.9 mW against 166.6 mW (partition 27.6 against 33.6 mW) | `make check-power` |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.4% and 99.0%; 93.3% and 100% | `signoff --only coverage,mutants` |

## Status

`dwc_part` is **signed off** (SIGNOFF PASS). `nylon_dwc` is **not signed off**: its whole run on
the routed layout gives SIGNOFF OPEN, with 26 checks passed (the partition's own run among them,
as the levels check) and ir, slack, clocks and electrical open. Every miss stands in
`signoff/pending` with its figure, and both levels' figures are recorded in `runs/signoff.csv`.

Closed:

* Specification (`doc/plan.rst`, `doc/interface.rst`), design review (`doc/design_review.rst`),
  reference model (`model/`), RTL at full size with `MULTS_PER_LANE` = 3, and the bench: all
  twelve runs pass with both throughput figures, coverage and mutants pass, and the four-state
  reset check and the worst-latency check pass.
* RTL freeze at 80a7892, with the measured sizes and the outlines in `doc/plan.rst`, "RTL freeze".
  CI runs coverage from then on.
* The partition from synthesis to GDS, its closing ECO on the routed database, its views written
  one corner a session without port drivers, and a whole sign-off run with SIGNOFF PASS.
* The top from synthesis to GDS on the partition's views: plain channels, a clock tree built as
  two arms with each partition's registers balanced to the top's, global route with no overflow,
  detailed route with no violation, and a whole sign-off run in which equivalence, RTL comparison,
  crossings, DRC, LVS, grid, routing, constraints, exceptions, gate-level simulation, power,
  structure and levels pass.
* The project's own checks on the final netlists: scan shift through all twenty chains,
  the four-state reset run at both levels, SLVT share, worst latency, and the sparse run's power
  beside the peak workload's pass. Flat timing and the summed IR drop fail (below).
* The bump map (`scripts/bump_map.tcl`, committed as `signoff/nylon_dwc_bumps.csv` and used as
  the IR sources).
* CI (`make ci`): lock, design, bench, mutants and coverage; the partition through placement with
  its constraint, floorplan and scan checks; `signoff run --early` on both levels.

Open:

* Top setup: -53.3 ps on 21 endpoints from the strip's packing registers to the register files at
  the north end of the column, and 102 pins over the slew limit on the same long nets. The
  scripted closing ECO (`make nylon_dwc-eco`) made them worse (-95.9 ps), because its buffers
  over the partitions were legalized away from their nets, so the routed layout stands
  (`runs/nylon_dwc_signoff.rst`). Three chain outputs still leave their flops unbuffered.
* Flat timing: `u_part3`'s clock pin is reached over 160 um of unbuffered wire with a slew of
  about 430 ps, which its Liberty view does not show. Flat timing then misses setup by 70.2 ps
  (SS) and hold by 3.2 ps inside `u_part3` (FF).
* Static IR: 3.45% and 3.68% at 1.25 times peak power against 3%, at the skew buffer's register
  files, which the top's grid reaches through few vias.
* Clock slew: 88 ps at 57 of the top's flops against 60 ps at TT.
* Static timing of the top is judged by the partition's Liberty views, which leave out the slew at
  `u_part3`'s clock pin, so the top's own slack is better than the flat figure.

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
