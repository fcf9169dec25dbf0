# Nylon-DWC

Nylon-DWC is the depthwise convolution engine of a camera SoC's NPU. It takes activations on a
compressed 128-bit AXI4-Stream (zero-run tokens and four-column literal blocks), computes a 3x3
depthwise convolution with bias, ReLU and per-channel int8 requantization, and sends the result
out in the same format. Coefficients and registers are loaded over 32-bit AHB-Lite. It is built
in ASAP7 with OpenROAD-flow-scripts at 1.188 GHz as one top, `nylon_dwc`, holding four copies of
one hardened partition, `dwc_part`, with 24 SRAM macros in all.

![nylon_dwc routed](runs/nylon_dwc_route.png)

The picture is the last signed-off top (layout of commit f33ee0c, variant `eco5`): the four
partition copies (grey), the top's SRAM macros (orange), its cells (blue) and its M7 signal links
(red), drawn by `scripts/layout_picture.py`.

## Targets and results

The figures come from the last whole sign-off runs, on layouts built by the flow of commit
f33ee0c (partition `eco2`, top `eco5`, recorded in `runs/signoff.csv`), and from the project's
own checks on those layouts (`runs/flat_closure.rst`). That flow has since been replaced by the
staged flow of this commit (`runs/staged_flow.rst`), whose first partition layout gave SIGNOFF
PASS with setup +0.8 ps and hold +5.7 ps. `signoff` is the project's sign-off command.

| Target (SS 0.63 V 100 C, hold also at FF) | Limit | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS** (29 checks) | `signoff run signoff/dwc_part.toml` |
| Partition setup, hold | 841.75 ps, 25 ps / 8 ps uncertainty, 5% OCV | +9.0 ps, +7.1 ps (FF) | partition sign-off |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS** (30 checks) | `signoff run signoff/nylon_dwc.toml` |
| Top setup, func | 841.75 ps | +3.3 ps (TT +115.7, FF +159.8) | top sign-off |
| Top hold, func and shift | 8 ps uncertainty | +5.1 ps (FF, shift), +6.6 ps (FF, func) | top sign-off |
| Shift mode (100 MHz), top setup | met | +296.0 ps | top sign-off |
| Top slew | 320 ps | worst 292.8 ps (FF) | top sign-off |
| Clock slew at flops, port skew | 60 ps (TT); 42.1 ps | top 44.8 ps; port skew 41.6 ps (FF) | sign-off clocks |
| Static IR of the top level, workload power | 1.2% per rail | 0.94% VDD, 0.94% VSS | top sign-off |
| Static IR, 1.25 x peak power, levels summed | 3% per rail | 1.38% VDD, 1.40% VSS; per copy at most 1.33% | `make check-ir` |
| Flat timing, both levels | met in both modes at SS and FF | setup +3.3 ps, hold +5.1 ps; inside copies +8.6 and +7.1 ps | `make check-flat` |
| Sparse throughput | at least 0.98 pixel per cycle | 0.9965 | bench `+test=sparse` |
| Dense throughput (peak workload) | at most 3.06 cycles per pixel | 2.6685 | bench `+test=workload` |
| Peak workload length | under 50,000 cycles | 37,426 | bench `+test=workload` |
| Latency, window of at most three taps | at most 12 cycles | 11 worst | `make check-latency` |
| SLVT share | at most 35% of cells | 2.9% in all | `make check-slvt` |
| Partition die, utilization | 22,460 um2 goal, 56% | 149.85 um square (22,455 um2), 57.8% final | floorplan check, sign-off |
| Top die | 118,000 um2 goal, channels at most 8 um | 353.54 x 333.72 um (117,983 um2), channels 7.83 um | top sign-off |
| DRC, LVS, routing | clean | both levels pass | sign-off |
| Full scan | every flop | 20 chains shifted through | `make check-scan` |
| Sparse run's power | reported | 143.0 mW against 167.79 mW at the peak workload | `make check-power` |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.4% and 99.0%; 93.3% and 100% | `signoff --only coverage,mutants` |

## Status

**Not released.** The last layouts of both levels were signed off (SIGNOFF PASS, flat timing
passing), but they came from a chain of commits whose ECO rounds are no longer in the flow. The
flow of this commit builds that structure in its stages and closes each level with one ECO
stage, and `make signoff` has not yet been run whole from an empty build folder on it.

Closed:

* Specification, design review, reference model, RTL and bench: every bench run passes, and
  coverage and mutants pass on the RTL of this commit. The one RTL change since the last layouts
  (the frame-done acknowledge kept through an AHB reset, design review R17) is in `doc/plan.rst`,
  "RTL freeze".
* Partition in the staged flow: SIGNOFF PASS on its first layout (setup +0.8 ps, hold +5.7 ps).
* Top in the staged flow: placement, tree and global route on those views with no overflow, setup
  repaired to +21 ps and hold to +15 ps.
* Hand-off views (`make views`): the top's abstract and timing models at three corners, written
  without port drivers, both levels' netlists, parasitics and constraints, the bump map, the peak
  IR per copy and the power reports. `make check-views` compares the top's models with the routed
  top port by port.
* Every own check has a release fault with a bad input (`tests/faults/`), each seen failing by
  hand (`doc/verification.rst`).
* CI (`make ci`) runs the function checks beside the partition's placement and its early checks.
  It passed in a fresh clone with an empty HOME at commit d804973, in 30 minutes at low priority
  beside a fourteen-thread layout run, so its time alone was not measured.

Open:

* The clean `make signoff` of commit e8ba6ef is running (`runs/clean_signoff.rst`). The partition
  gave SIGNOFF PASS in it (setup +15.5 ps, hold +10.3 ps). The top's sign-off and the own checks
  have not ended. `make release` has not run.
* The closing ECO stage can stop on pins of untouched nets that lose their access point
  (DRT-1231). It runs again with those nets' wires removed, which took four sessions and 69 minutes
  at the partition. The cause is not known.
* Port skew was 41.6 ps against 42.1 ps on the last top. The staged tree has not been measured.
* The top's timing models carry no OCV derate, and each output has one clock-to-output arc from
  its longest path, so hold at the block's outputs is optimistic in them (`doc/integration.rst`).

## Using the repository

Tools, all used where they are installed: `signoff` (the project's sign-off command, which
judges every level; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs (`.ci/run`): lock, design, bench, mutants and coverage of the top beside the partition's placement with its constraint, floorplan and scan checks; then `signoff run --early` on both levels. |
| `make -j 2 signoff` | Both levels from a clean checkout to GDS, one closing ECO stage each, `signoff run` at each level (the partition's beside the top's flow), and the project's own checks. |
| `make views` | The hand-off views under `build/views` (`doc/integration.rst`). |
| `make release` | The views, `make check-views`, and `signoff run --release` at both levels. |
| `make check-scan check-xprop check-flat check-slvt check-ir check-latency check-power check-views` | The project's own checks (`doc/verification.rst`). |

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
