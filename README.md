# Nylon-DWC

Nylon-DWC is the depthwise convolution engine of a camera SoC's NPU. It takes activations on a
compressed 128-bit AXI4-Stream (zero-run tokens and four-column literal blocks), computes a 3x3
depthwise convolution with bias, ReLU and per-channel int8 requantization, and sends the result
out in the same format. Coefficients and registers are loaded over 32-bit AHB-Lite. It is built
in ASAP7 with OpenROAD-flow-scripts at 1.188 GHz as one top, `nylon_dwc`, holding four copies of
one hardened partition, `dwc_part`, with 24 SRAM macros in all.

![nylon_dwc routed](runs/nylon_dwc_route.png)

The picture is the top's fourth routed layout after the second round of its closing ECO, as signed
off.

## Targets and results

The RTL is frozen at commit 80a7892, with one change since (ddda5d9, `doc/plan.rst`, "RTL
freeze"). The partition's figures come from its whole sign-off run after `make signoff-dwc_part`
rebuilt it from the committed files at commit 58f54ec. The top's come from its whole sign-off run
on its fourth routed layout after the second round of its closing ECO (variant `eco2`, run at
commit 6871898 on the layout and first round of commit b3f54e1, fourteen threads) and the
project's own checks on it, with the flat-timing script of commit 337d9ea, which counts port
budgets from sign-off's reference registers (`runs/nylon_dwc_eco_rounds.rst`), unless a row says
otherwise. `signoff` is the project's sign-off command.

| Target (SS 0.63 V 100 C, hold also at FF) | Limit | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS** (29 checks, figures recorded) | `signoff run signoff/dwc_part.toml` |
| Partition setup, hold | 841.75 ps, 25 ps / 8 ps uncertainty, 5% OCV | +9.1 ps, +6.9 ps (FF) | partition sign-off |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS** (30 checks, figures recorded) | `signoff run signoff/nylon_dwc.toml` |
| Top setup, func | 841.75 ps | +2.8 ps (TT +115.6, FF +159.9) | top sign-off |
| Top hold, func and shift | 8 ps uncertainty | +5.4 ps (FF, shift), +6.6 ps (FF, func); SS +19.6, TT +11.6 | top sign-off |
| Shift mode (100 MHz), top setup | met | +296.0 ps | top sign-off |
| Top slew | 320 ps | pass, worst 292.8 ps (FF) | top sign-off |
| Clock slew at flops, port skew | at most 60 ps (TT); 42.1 ps | partition pass; top 44.8 ps, port skew 41.5 ps (FF), pass | sign-off clocks |
| Static IR of the top level, workload power | 1.2% per rail | 0.94% VDD, 0.94% VSS | top sign-off |
| Static IR, 1.25 x peak power, per rail, levels summed | 3% | 1.38% VDD, 1.40% VSS (partition 0.17% and 0.18%, top 0.94% and 0.94% at the workload's power), pass | `make check-ir` |
| Flat timing, both levels | met in both modes at SS and FF | **func setup -1.6 ps (SS) on 2 endpoints in `u_part3`**; the top's own paths +2.8 ps, the other copies +6.6 ps or more; hold +0.03 ps (FF, inside `u_part3`) and more; shift passes | `make check-flat` |
| Clock insertion delay and skew (SS, flat) | | top 529.2 ps mean, 91.9 ps skew; partitions 545.8 to 578.1 ps mean, 75.7 ps skew each | `make check-flat` |
| Sparse throughput | at least 0.98 pixel per cycle | 0.9965 | bench `+test=sparse` |
| Dense throughput (peak workload) | at most 3.06 cycles per pixel | 2.6685 | bench `+test=workload` |
| Peak workload length | under 50,000 cycles | 37,426 | bench `+test=workload` |
| Latency, window of at most three taps | at most 12 cycles | 11 worst | `make check-latency` |
| SLVT share | at most 35% of cells | 2.7% partition, 4.4% top, 2.9% in all | `make check-slvt` |
| Partition aspect, utilization | 1:1.4, 56% | 1:1 (147.69 um square core), 56.0% placed, 57.8% final | floorplan check, sign-off |
| Top outline, utilization | 2x2 array, channels at most 8 um | 353.54 x 333.72 um, channels 7.83 um, 83% with the macros | top sign-off, flow report |
| Partition cells | planned 39,000, limit 50,000 | 39,017 after synthesis, 42,598 placed | sign-off |
| Top's own cells | limit 24,000 | 16,303 after synthesis, 22,006 in the final netlist | sign-off, `make check-slvt` |
| DRC, LVS, routing | clean | both levels: DRC, LVS and routing pass | sign-off |
| Full scan | every flop | 20 chains shifted through (4,264 flops in the partition, 20,249 in the top with its copies) | `make check-scan` |
| Sparse run's power beside the peak workload's | reported | 143.0 mW against 167.76 mW (partition 27.56 against 33.60 mW, top logic 32.77 against 33.36 mW); its summed IR 1.45% VDD, 1.35% VSS at 1.25 times, pass | `make check-power` |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.4% and 99.0%; 93.3% and 100% | `signoff --only coverage,mutants` |

## Status

Both levels are **signed off**. `dwc_part` gives SIGNOFF PASS, rebuilt from a clean build folder
by `make signoff-dwc_part`. `nylon_dwc` gives SIGNOFF PASS with 30 checks passed (the partition's
run among them, as the levels check) on its fourth routed layout after the second round of its
closing ECO. Both runs' figures are recorded in `runs/signoff.csv`.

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
* The top from synthesis to GDS on the partition's views, and its closing ECO on the routed
  database in two rounds: the first gives far clock sinks buffers of their own and repairs setup
  and slew, and the second, from the first one's own sign-off parasitics, repairs the hold miss
  that the first could not see (two buffers). A whole sign-off run with SIGNOFF PASS.
* The project's own checks on the final netlists: scan shift through all twenty chains, the
  four-state reset run at both levels, the SLVT share, the worst latency, the summed static IR
  (1.38% and 1.40% against 3%) pass, and the sparse run's power stands beside the peak workload's.
* The bump map (`scripts/bump_map.tcl`, committed as `signoff/nylon_dwc_bumps.csv` and used as
  the IR sources).
* CI (`make ci`): lock, design, bench, mutants and coverage; the partition through placement with
  its constraint, floorplan and scan checks; `signoff run --early` on both levels. It passed in a
  fresh clone with an empty HOME at commit a48a3bc (28 minutes); later commits change documents
  only.

Open (`runs/nylon_dwc_eco_rounds.rst` gives the cause):

* Flat timing (`make check-flat`): setup -1.6 ps at SS on two endpoints inside `u_part3`, which
  has +9.1 ps in the partition's own sign-off. Its clock link runs 164 um from a driver in the
  strip to the copy's pin, and flat timing derates that wire on each of the copy's two tree
  branches with no common-path credit. Every other region, mode and corner passes. Two trial ECO
  rounds did not mend it: a driver moved under the pin was put back by legalization, since the
  row channels have no rows, and a wide routing rule on the link left its extracted delay as it
  was. The fix needs a layout change (a single clock entry buffer at the partition's pin,
  or rows under the north partitions' pins).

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
from the committed files. The flow targets first date the committed sources back by content
(`scripts/source_dates.py`), so a fresh checkout beside a kept build folder reruns only the stages
whose inputs changed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/`, `model/` | Testbench, macro models, the project's own checks, reference model and its vector cases |
| `constraints/` | SDC of each level, by mode |
| `flow/` | ORFS configurations and the Tcl hooks (floorplan, grid, scan, clock tree, repair, ECO) |
| `signoff/` | Sign-off configurations, the locked limits, the bump map and the pending list |
| `doc/` | The specification (`plan.rst`), the interface (`interface.rst`), the design review, verification and integration notes |
| `runs/` | Run table, run records, recorded sign-off figures and layout pictures |
