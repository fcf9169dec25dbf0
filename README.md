# Nylon-DWC

Nylon-DWC is the depthwise convolution engine of a camera SoC's NPU. It takes activations on a
compressed 128-bit AXI4-Stream (zero-run tokens and four-column literal blocks), computes a 3x3
depthwise convolution with bias, ReLU and per-channel int8 requantization, and sends the result
out in the same format. Coefficients and registers are loaded over 32-bit AHB-Lite. It is built
in ASAP7 with OpenROAD-flow-scripts at 1.188 GHz as one top, `nylon_dwc`, holding four copies of
one hardened partition, `dwc_part`, with 24 SRAM macros in all.

![nylon_dwc routed](runs/nylon_dwc_route.png)

The picture is the signed-off top (variant `eco3`: the third closing ECO round, run by hand with
the ECO script of bf42b49 on the second clean run's layout): the four partition copies (grey), the
top's SRAM macros (orange), its cells (blue) and its M7 signal links (red), drawn by
`scripts/layout_picture.py`.

## Targets and results

The figures come from the second clean sign-off run (`runs/clean_signoff_2.rst`): `make -j 2
signoff` of commit 87a080e from an empty build folder, which stopped at the top's sign-off; then,
by hand in the same folder, the top's second ECO round of 4c40eb9 (setup still -18.4 ps) and a
third round with the corrected ECO script of bf42b49 (variant `eco3`), whose sign-off at fac2acf
passed. The top's figures are from `eco3`, which the committed two-round flow has not yet built
from an empty folder. `signoff` is the project's sign-off command.

| Target (SS 0.63 V 100 C, hold also at FF) | Limit | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS** (30 checks) | `signoff run signoff/dwc_part.toml` |
| Partition setup, hold | 841.75 ps, 25 ps / 8 ps uncertainty, 5% OCV | +15.5 ps, +10.3 ps (FF) | partition sign-off |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS** (31 checks) on `eco3`; SIGNOFF FAIL on the second round (setup -18.4 ps) | `signoff run signoff/nylon_dwc.toml -D variant=eco3` |
| Top setup, func | 841.75 ps | +3.8 ps (TT +120.0, FF +175.6) | top sign-off |
| Top hold, func and shift | 8 ps uncertainty | +8.1 ps (FF) | top sign-off |
| Shift mode (100 MHz), top setup | met | +363.7 ps | top sign-off |
| Clock slew at flops, port skew | 60 ps (TT); 42.1 ps | 46.8 ps; port skew 30.2 ps (FF) | sign-off clocks |
| Static IR of the top level, workload power | 1.2% per rail | 1.09% VDD, 1.11% VSS | top sign-off |
| Static IR, 1.25 x peak power, levels summed | 3% per rail | 1.36% VDD, 1.38% VSS in the top logic; per copy at most 1.33% | `make check-ir` |
| Flat timing, both levels | met in both modes at SS and FF | **missed** in func at SS on `eco3`: -11.6 ps on 3 endpoints into `u_part2`, -5.1 ps on 4 from it; top +3.8 ps; shift and FF pass; inside copies +15.5 and +10.3 ps | `make check-flat` |
| Sparse throughput | at least 0.98 pixel per cycle | 0.9965 | bench `+test=sparse` |
| Dense throughput (peak workload) | at most 3.06 cycles per pixel | 2.6685 | bench `+test=workload` |
| Peak workload length | under 50,000 cycles | 37,426 | bench `+test=workload` |
| Latency, window of at most three taps | at most 12 cycles | 11 worst | `make check-latency` |
| SLVT share | at most 35% of cells | pass at every level | `make check-slvt` |
| Partition die | 22,460 um2 goal, 56% | 149.85 um square (22,455 um2) | floorplan check, sign-off |
| Top die | 118,000 um2 goal, channels at most 8 um | 353.54 x 333.72 um (117,983 um2) | top sign-off |
| DRC, LVS, routing | clean | both levels pass | sign-off |
| Full scan | every flop | every chain shifted through at both levels | `make check-scan` |
| Peak and sparse power | reported | 167.77 mW at the peak workload; IR of the sparse run passes | sign-off, `make check-power` |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | top 99.4% and 99.0%, 90.0% and 100%; partition 99.2% and 99.3%, 96.7% and 100% | `signoff --only coverage,mutants` |

## Status

**Third clean run (`runs/clean_signoff_3.rst`, commit 939a4fb):** one `make -j 2 signoff` from an empty folder gave SIGNOFF PASS at both levels and every own check passed, flat timing included. Release failed: check-views at SS (12.2 ps over 10 ps tolerance) and fault copies that lack files listed under needs. The table below is from the earlier run until updated.

**Both levels give SIGNOFF PASS, but not from one clean run, and not released.** The partition
is signed off from an empty build folder. The top is signed off on a third ECO round run by hand
with the corrected ECO script; the committed flow has not yet built that from an empty folder.
Flat timing misses paths at the edge of `u_part2`. The open items stand in `signoff/pending`.

Closed:

* Specification, design review, reference model, RTL and bench: every bench run passes, and
  coverage and mutants pass on the RTL of this commit, including the frame-done acknowledge kept
  through an AHB reset (design review R17, `doc/plan.rst`, "RTL freeze").
* Staged flow: port drivers at placement, the partition's clock entry buffer and the top's
  far-sink buffers in the tree stage, closing ECO stages that read sign-off's parasitics. It
  repeats exactly at its pinned thread counts: the partition came out with the same figures in
  both clean runs.
* Partition: SIGNOFF PASS from an empty build folder, with 10 ps of setup and hold margin, which
  flat timing keeps inside every copy (+15.5 ps setup, +10.3 ps hold).
* The partition's timing models carry the OCV derate of its own paths, which `write_timing_model`
  leaves out, and hold each setup and hold arc as a table over the clock's and the input's
  transition (`runs/model_arcs.rst`). On the eco3 top, flat timing and the top's own timing on
  them agreed within 1.3 ps on paths into a copy; the derate alone repaired the shift hold into
  `u_part1` (+16.6 ps, -3.6 ps before).
* Own checks on the run's layouts: scan shift, four-state reset, SLVT share, IR through both
  levels per copy, worst latency and the sparse run's power pass.
* A release fault with a bad input for every own check (`doc/verification.rst`).
* CI (`make ci`) runs the function checks beside the partition's placement and its early checks.
  It passed in a fresh clone with an empty HOME at commit 8f7148e in 928 seconds, with only a
  two-thread power run beside it for its first minutes.

Open:

* The top's signed-off layout (`eco3`) is not a product of the committed flow run whole. In the
  clean run the first ECO round's hold buffers made the router lay a 105-load net anew (-47.0 ps),
  and the second round's pin swaps dropped sign-off's parasitics from the nets they touched, so it
  read +6.3 ps where sign-off read -18.4 ps. The ECO script of bf42b49 keeps estimates on changed
  nets and swaps no pins; its round read +6.0 ps where sign-off read +3.8 ps. A clean run at this
  commit is the next step.
* Flat timing: -11.6 ps into `u_part2` where the top's own timing reads +12.7 ps, and -5.1 ps on
  four paths from it. The partition's
  models have scalar setup and hold arcs at an ideal input transition, and flat timing reads up to
  39 ps worse setup at the copies' edges (the likely cause, reasoned, not measured pin by pin).
* `make check-views` (SS): the top's slow model differs by up to 10.7 ps on `ahb_hwdata` from the
  routed top (10 ps tolerance), the same scalar-arc form.
* Neither clean run was one uninterrupted run: make stopped at the top's first sign-off, and the
  second ECO round and what followed were run by hand. The closing ECO's router also loses access
  points on scan pins of untouched nets (DRT-1231); the stage routes again, one to three more
  sessions, cause unknown.
* The top's timing models carry no OCV derate, and each output has one clock-to-output arc from
  its longest path, so hold at the block's outputs is optimistic in them (`doc/integration.rst`).
* Release 1.0 and its tag are not made. A release run on the second round's layouts
  (`runs/release_attempt.rst`) showed nine planted faults failing their checks; six more could not
  be judged, three because the check fails on the layouts themselves (flat timing, check-views) and
  three on power reports that the release's copy left out.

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
