# Nylon-DWC

Nylon-DWC is the depthwise convolution engine of a camera SoC's NPU. It takes activations on a
compressed 128-bit AXI4-Stream (zero-run tokens and four-column literal blocks), computes a 3x3
depthwise convolution with bias, ReLU and per-channel int8 requantization, and sends the result
out in the same format. Coefficients and registers are loaded over 32-bit AHB-Lite. It is built
in ASAP7 with OpenROAD-flow-scripts at 1.188 GHz as one top, `nylon_dwc`, holding four copies of
one hardened partition, `dwc_part`, with 24 SRAM macros in all.

![nylon_dwc routed](runs/nylon_dwc_route.png)

The picture is the top of the clean sign-off run (commit e8ba6ef, variant `eco`): the four
partition copies (grey), the top's SRAM macros (orange), its cells (blue) and its M7 signal links
(red), drawn by `scripts/layout_picture.py`.

## Targets and results

The figures come from the clean `make -j 2 signoff` of commit e8ba6ef and the own checks on its
layouts (`runs/clean_signoff.rst`). `signoff` is the project's sign-off command.

| Target (SS 0.63 V 100 C, hold also at FF) | Limit | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS** (30 checks) | `signoff run signoff/dwc_part.toml` |
| Partition setup, hold | 841.75 ps, 25 ps / 8 ps uncertainty, 5% OCV | +15.5 ps, +10.3 ps (FF) | partition sign-off |
| Top sign-off | SIGNOFF PASS | **SIGNOFF FAIL** in the run: 30 checks pass, the record fails (wire length 5% below the recorded top); SIGNOFF PASS on the same layout with `--record` (record not applicable) | `signoff run signoff/nylon_dwc.toml` |
| Top setup, func | 841.75 ps | +10.8 ps (TT +116.2, FF +163.7) | top sign-off |
| Top hold, func and shift | 8 ps uncertainty | +4.9 ps (FF, shift), +7.8 ps (FF, func) | top sign-off |
| Shift mode (100 MHz), top setup | met | +425.4 ps | top sign-off |
| Top slew | 320 ps | worst 285.8 ps (SS) | top sign-off |
| Clock slew at flops, port skew | 60 ps (TT); 42.1 ps | 53.6 ps; port skew 23.1 ps (FF) | sign-off clocks |
| Static IR of the top level, workload power | 1.2% per rail | 1.08% VDD, 1.02% VSS | top sign-off |
| Static IR, 1.25 x peak power, levels summed | 3% per rail | 1.35% VDD, 1.28% VSS in the top logic; per copy at most 1.33% | `make check-ir` |
| Flat timing, both levels | met in both modes at SS and FF | **missed**: setup -16.8 ps (func, SS, into `u_part2`), hold -3.6 ps (shift, FF, into `u_part1`); inside copies +15.5 and +10.3 ps | `make check-flat` |
| Sparse throughput | at least 0.98 pixel per cycle | 0.9965 | bench `+test=sparse` |
| Dense throughput (peak workload) | at most 3.06 cycles per pixel | 2.6685 | bench `+test=workload` |
| Peak workload length | under 50,000 cycles | 37,426 | bench `+test=workload` |
| Latency, window of at most three taps | at most 12 cycles | 11 worst | `make check-latency` |
| SLVT share | at most 35% of cells | 3.2% in all | `make check-slvt` |
| Partition die | 22,460 um2 goal, 56% | 149.85 um square (22,455 um2) | floorplan check, sign-off |
| Top die | 118,000 um2 goal, channels at most 8 um | 353.54 x 333.72 um (117,983 um2) | top sign-off |
| DRC, LVS, routing | clean | both levels pass | sign-off |
| Full scan | every flop | every chain shifted through: 4 in the partition, 20 in the top with its copies | `make check-scan` |
| Sparse run's power | reported | 142.97 mW against 167.71 mW at the peak workload; IR of the sparse run passes | `make check-power` |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.4% and 99.0%; 90.0% and 100% (top) | `signoff --only coverage,mutants` |

## Status

**Not signed off, not released.** The clean run built both levels from an empty build folder with
the committed scripts. The partition is signed off. The top passes every check of its layout but
fails the record of its figures, and flat timing misses two paths at the top's edge with the
copies. Both stand in `signoff/pending`.

Closed:

* Specification, design review, reference model, RTL and bench: every bench run passes, and
  coverage and mutants pass on the RTL of this commit, including the frame-done acknowledge kept
  through an AHB reset (design review R17, `doc/plan.rst`, "RTL freeze").
* Staged flow: port drivers at placement, the partition's clock entry buffer and the top's
  far-sink buffers in the tree stage, one closing ECO stage a level. It repeats exactly at its
  pinned thread counts.
* Partition: SIGNOFF PASS from an empty build folder, with 10 ps of setup and hold margin, which
  flat timing keeps inside every copy (+15.5 ps setup, +10.3 ps hold).
* Top: placed, balanced, routed and closed on the partition's final views. Port skew has margin
  from the tree (23.1 ps against 42.1 ps), not from an ECO.
* Own checks on the clean run's layouts: scan shift, four-state reset, SLVT share, IR through both
  levels per copy, and worst latency pass.
* A release fault with a bad input for every own check (`doc/verification.rst`).
* CI (`make ci`) runs the function checks beside the partition's placement and its early checks.
  It passed in a fresh clone with an empty HOME at commit d804973, in 30 minutes at low priority
  beside a fourteen-thread layout run, so its time alone was not measured.

Open:

* The top's record: its wire length (365,320 um) was 5% below the recorded 384,537 um of the last
  signed-off top, which was placed with routability-driven inflation. A second whole sign-off run
  of the same layout with `--record` gave SIGNOFF PASS with the record not applicable and renewed
  `runs/signoff.csv`. The record check against those figures passes only in a later clean run.
* Flat timing: func setup -16.8 ps at SS into `u_part2` and shift hold -3.6 ps at FF from
  `scan_in[7]` into `u_part1`, where the top's own timing reads +10.8 ps or better and +4.9 ps.
  The partition's timing views leave out the OCV derate of the copy's own paths, which is the
  likely cause.
* The run is not one uninterrupted run from an empty folder: the partition's closing ECO stopped
  at commit bb1220f on pins that lost their access points (DRT-1231), and the run was started again
  at e8ba6ef, whose changes no earlier stage reads. The ECO then took four sessions and 69 minutes.
  The cause of the lost access points is not known.
* `make views` wrote every view from the clean run's layouts. `make check-views` passes at FF but
  fails at SS: the slow model reads `ahb_hwdata` input setup up to 10.7 ps away from the routed
  top, over its 10 ps tolerance (in `signoff/pending`). `make release` and the tag have not run.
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
