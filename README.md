# Nylon-DWC

Nylon-DWC is the depthwise convolution engine of a camera SoC's NPU. It takes activations on a
compressed 128-bit AXI4-Stream (zero-run tokens and four-column literal blocks), computes a 3x3
depthwise convolution with bias, ReLU and per-channel int8 requantization, and sends the result
out in the same format. Coefficients and registers are loaded over 32-bit AHB-Lite. It is built
in ASAP7 with OpenROAD-flow-scripts at 1.188 GHz as one top, `nylon_dwc`, holding four copies of
one hardened partition, `dwc_part`, with 24 SRAM macros in all.

![nylon_dwc routed](runs/nylon_dwc_route.png)

The picture is the top's fourth routed layout after the third round of its closing ECO, as signed
off.

## Targets and results

The RTL is frozen at commit 80a7892, with one change since (ddda5d9, `doc/plan.rst`, "RTL
freeze"). The partition's figures come from its whole sign-off run on the second round of its
closing ECO (variant `eco2`, run with the files of commit f33ee0c on the layout and first round
that `make signoff-dwc_part` rebuilt at commit 58f54ec, eight threads). The top's come from its
whole sign-off run on the third round of its closing ECO (variant `eco5`, files of commit
f33ee0c, on the second round of commit 6871898 and the layout and first round of commit b3f54e1,
fourteen threads) and the project's own checks on both final layouts (`runs/flat_closure.rst`),
unless a row says otherwise. `signoff` is the project's sign-off command.

| Target (SS 0.63 V 100 C, hold also at FF) | Limit | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS** (29 checks, figures recorded) | `signoff run signoff/dwc_part.toml` |
| Partition setup, hold | 841.75 ps, 25 ps / 8 ps uncertainty, 5% OCV | +9.0 ps, +7.1 ps (FF) | partition sign-off |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS** (30 checks, figures recorded) | `signoff run signoff/nylon_dwc.toml` |
| Top setup, func | 841.75 ps | +3.3 ps (TT +115.7, FF +159.8) | top sign-off |
| Top hold, func and shift | 8 ps uncertainty | +5.1 ps (FF, shift), +6.6 ps (FF, func); SS +20.9, TT +11.8 | top sign-off |
| Shift mode (100 MHz), top setup | met | +296.0 ps | top sign-off |
| Top slew | 320 ps | pass, worst 292.8 ps (FF) | top sign-off |
| Clock slew at flops, port skew | at most 60 ps (TT); 42.1 ps | partition pass; top 44.8 ps, port skew 41.6 ps (FF), pass | sign-off clocks |
| Static IR of the top level, workload power | 1.2% per rail | 0.94% VDD, 0.94% VSS | top sign-off |
| Static IR, 1.25 x peak power, per rail, levels summed | 3% | 1.38% VDD, 1.40% VSS (partition 0.17% and 0.18%, top 0.94% and 0.94% at the workload's power), pass | `make check-ir` |
| Flat timing, both levels | met in both modes at SS and FF | met: setup +3.3 ps (func SS, the top's own paths), +8.6 ps inside `u_part3` and +9.0 ps in the other copies, +8.2 ps between a copy and the top; hold +5.1 ps (shift FF, the top's own), +7.1 ps inside each copy, +10.6 ps between a copy and the top | `make check-flat` |
| Clock insertion delay and skew (SS, flat) | | top 529.4 ps mean, 91.9 ps skew; partitions 532.5 to 587.7 ps mean, 75.7 ps skew each | `make check-flat` |
| Sparse throughput | at least 0.98 pixel per cycle | 0.9965 | bench `+test=sparse` |
| Dense throughput (peak workload) | at most 3.06 cycles per pixel | 2.6685 | bench `+test=workload` |
| Peak workload length | under 50,000 cycles | 37,426 | bench `+test=workload` |
| Latency, window of at most three taps | at most 12 cycles | 11 worst | `make check-latency` |
| SLVT share | at most 35% of cells | 2.7% partition, 4.4% top, 2.9% in all | `make check-slvt` |
| Partition aspect, utilization | 1:1.4, 56% | 1:1 (147.69 um square core), 56.0% placed, 57.8% final | floorplan check, sign-off |
| Top outline, utilization | 2x2 array, channels at most 8 um | 353.54 x 333.72 um, channels 7.83 um, 83% with the macros | top sign-off, flow report |
| Partition cells | planned 39,000, limit 50,000 | 39,017 after synthesis, 42,598 placed | sign-off |
| Top's own cells | limit 24,000 | 16,303 after synthesis, 22,007 in the final netlist | sign-off, `make check-slvt` |
| DRC, LVS, routing | clean | both levels: DRC, LVS and routing pass | sign-off |
| Full scan | every flop | 20 chains shifted through (4,264 flops in the partition, 20,249 in the top with its copies) | `make check-scan` |
| Sparse run's power beside the peak workload's | reported | 143.0 mW against 167.79 mW (partition 27.58 against 33.62 mW, top logic 32.72 against 33.32 mW); its summed IR 1.45% VDD, 1.35% VSS at 1.25 times, pass | `make check-power` (its steps, one by one) |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.4% and 99.0%; 93.3% and 100% | `signoff --only coverage,mutants` |

## Status

Both levels are **signed off**, and flat timing across them passes. `dwc_part` gives SIGNOFF PASS
on the second round of its closing ECO, whose first round `make signoff-dwc_part` rebuilt from a
clean build folder. `nylon_dwc` gives SIGNOFF PASS with 30 checks passed (the partition's run
among them, as the levels check) on its fourth routed layout after the third round of its closing
ECO. Both runs' figures are recorded in `runs/signoff.csv`. `signoff/pending` is empty.

Closed:

* Specification (`doc/plan.rst`, `doc/interface.rst`), design review (`doc/design_review.rst`),
  reference model (`model/`), RTL at full size with `MULTS_PER_LANE` = 3, and the bench: all
  twelve runs pass with both throughput figures, coverage and mutants pass, and the four-state
  reset check and the worst-latency check pass.
* RTL freeze at 80a7892, with the measured sizes and the outlines in `doc/plan.rst`, "RTL freeze",
  and the one change since with its reason. CI runs coverage.
* The partition from synthesis to GDS, its closing ECO on the routed database in two rounds
  (BUFx12f drivers on its result, token-ready and scan outputs; then one BUFx12f clock entry
  buffer at its clock pin, so that the top's wire to the pin is common to every path inside a
  copy), its views written one corner a session without port drivers, and a whole sign-off run
  with SIGNOFF PASS.
* The top from synthesis to GDS on the views of the partition's first round, and its closing ECO
  on the routed database in three rounds (variants `eco`, `eco2` and `eco5`; `eco3` and `eco4`
  were trials): the first gives far clock sinks buffers of their own and repairs setup
  and slew, the second, from the first one's own sign-off parasitics, repairs the hold miss
  that the first could not see (two buffers), and the third, on the partition's final views,
  makes the two edits that flat timing asked for (four buffers sized up on `u_part3`'s reset,
  one hold buffer on a scan input of `u_part1`). A whole sign-off run with SIGNOFF PASS.
* Flat timing of both levels (`make check-flat`) in both modes at SS and FF.
* The project's own checks on the final netlists: scan shift through all twenty chains, the
  four-state reset run at both levels, the SLVT share, the worst latency, the summed static IR
  (1.38% and 1.40% against 3%) pass, and the sparse run's power stands beside the peak workload's.
* The bump map (`scripts/bump_map.tcl`, committed as `signoff/nylon_dwc_bumps.csv` and used as
  the IR sources).
* CI (`make ci`): lock, design, bench, mutants and coverage; the partition through placement with
  its constraint, floorplan and scan checks; `signoff run --early` on both levels. It passed in a
  fresh clone with an empty HOME at commit f33ee0c (about 27 minutes); later commits change
  documents only.

Open: no check fails and nothing is pending. Weaknesses that stand (`runs/flat_closure.rst`):

* The top's clock tree was balanced on the partition's views from before its clock entry
  buffer, and the views time the partition from an ideal clock edge at its pin. In flat timing the
  copies' mean insertion now spreads 55 ps (`u_part3` earliest) against 32 ps before. The tree was
  not rebuilt; every path between a copy and the top passes flat with 8.2 ps of setup and 10.6 ps
  of hold or more, but only flat timing sees this, not the top's own timing through the views.
* Thin margins: top setup +3.3 ps (func SS, into a register file's write data), shift hold +5.1
  ps (FF), and port skew 41.6 ps against 42.1 ps (FF).
* The third ECO round's edits name the cells that flat timing read on this layout; a rebuilt top
  whose cells differ stops there (FLW-982 to FLW-985) rather than editing other cells.
* `make signoff` was not run whole from a clean build folder on this commit. The new rounds ran by
  their own targets from the layouts of the commits named above, and the hand-off views were
  copied by `make -o signoff-nylon_dwc views`.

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
