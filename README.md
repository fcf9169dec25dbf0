# Nylon-DWC

Nylon-DWC is the depthwise convolution engine of a camera SoC's NPU. It takes activations on a
compressed 128-bit AXI4-Stream (zero-run tokens and four-column literal blocks), computes a 3x3
depthwise convolution with bias, ReLU and per-channel int8 requantization, and sends the result
out in the same format. Coefficients and registers are loaded over 32-bit AHB-Lite. It is built
in ASAP7 with OpenROAD-flow-scripts at 1.188 GHz as one top, `nylon_dwc`, holding four copies of
one hardened partition, `dwc_part`, with 24 SRAM macros in all.

![nylon_dwc routed](runs/nylon_dwc_route.png)

The routed top of release 1.0 (commit ba73f03): the four partition copies (grey, insides left
out), the top's SRAM macros (orange), its cells (blue) and its M7 signal links (red), drawn by
`scripts/layout_picture.py` without the M8/M9 power straps.

## Targets and results

Every figure comes from release 1.0 (`runs/release_1_0.rst`, tag `v1.0`): `make -j 2 signoff`
of commit ba73f03 in a fresh clone with `build/` linked to an empty folder, then `make views-only`,
`make check-views` and `signoff run --release` at both levels in the same folder, all at that
commit. `signoff` is the project's sign-off command; only its SIGNOFF PASS signs a level off.

| Target (SS 0.63 V 100 C, hold also at FF) | Limit | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS** (30 checks) | `signoff run signoff/dwc_part.toml` |
| Partition release bars | SIGNOFF PASS with `--release` | **SIGNOFF PASS** (31 checks, faults 8 of 8) | `signoff run signoff/dwc_part.toml --release` |
| Partition setup, hold | 841.75 ps, 25 ps / 8 ps uncertainty, 5% OCV | +15.5 ps, +10.3 ps (FF) | partition sign-off |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS** (31 checks) | `signoff run signoff/nylon_dwc.toml` |
| Top release bars | SIGNOFF PASS with `--release` | **SIGNOFF PASS** (32 checks, faults 7 of 7) | `signoff run signoff/nylon_dwc.toml --release` |
| Top setup, func | 841.75 ps | +13.9 ps (TT +138.8, FF +188.3) | top sign-off |
| Top hold, func and shift | 8 ps uncertainty | +8.2 ps func, +7.7 ps shift (FF) | top sign-off |
| Shift mode (100 MHz), top setup | met | +410.0 ps | top sign-off |
| Clock slew at flops, port skew | 60 ps (TT); 42.1 ps | 43.4 ps; 17.7 ps (FF) | sign-off clocks |
| Static IR of the top level, workload power | 1.2% per rail | 0.96% VDD, 1.13% VSS | top sign-off |
| Static IR, 1.25 x peak power, levels summed | 3% per rail | 1.20% VDD, 1.42% VSS in the top logic; per copy at most 1.33% | `make check-ir` |
| Flat timing, both levels | met in both modes at SS and FF | met: func SS top +13.9 ps, copies +15.5 ps, into and out of `u_part2` +16.2 and +17.7 ps; hold +8.2 ps func, +7.7 ps shift | `make check-flat` |
| Top timing models against the routed top | within 6 ps (10 ps in the release run) | 4.2 ps largest (SS output setup), 2.6 ps (FF) | `make check-views` |
| Sparse throughput | at least 0.98 pixel per cycle | 0.9965 | bench `+test=sparse` |
| Dense throughput (peak workload) | at most 3.06 cycles per pixel | 2.6685 | bench `+test=workload` |
| Peak workload length | under 50,000 cycles | 37,426 | bench `+test=workload` |
| Latency, window of at most three taps | at most 12 cycles | 11 worst | `make check-latency` |
| SLVT share | at most 35% of cells | 6.4% top, 2.8% partition, 3.2% in all | `make check-slvt` |
| Partition die | 22,460 um2 goal, 56% | 149.85 um square (22,455 um2) | floorplan check, sign-off |
| Top die | 118,000 um2 goal, channels at most 8 um | 353.54 x 333.72 um (117,983 um2) | top sign-off |
| DRC, LVS, routing | clean | both levels pass (the rule deck runs on a sample of 20% of each die's windows) | sign-off |
| Full scan | every flop | every chain shifted through at both levels | `make check-scan` |
| Peak and sparse power | reported | 167.74 mW at the peak workload, 142.99 mW sparse; IR of both passes | sign-off, `make check-power` |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | top 99.4% and 99.0%, 90.0% and 100%; partition 99.2% and 99.3%, 96.7% and 100% | sign-off |

## Status

**Release 1.0 (commit ba73f03, tag `v1.0`): SIGNOFF PASS at both levels in their release runs,
from one `make -j 2 signoff` of that commit in an empty build folder.** The run took 3 hours 33
minutes to the end of the own checks, with no stop, and every own check, `make check-views` and
every release fault passed. `signoff/pending` is empty.

Closed:

* Specification, design review, reference model, RTL and bench: every bench run passes, and
  coverage and mutants pass on the RTL of this commit, including the frame-done acknowledge kept
  through an AHB reset (design review R17, `doc/plan.rst`, "RTL freeze").
* Staged flow: port buffers at their pins after global placement, the partition's clock entry
  buffer and the top's far-sink buffers in the tree stage, closing ECO stages that read sign-off's
  parasitics. At the pinned thread counts the flow repeats exactly: every sign-off figure of
  release 1.0 equals that of the run before it (`runs/clean_signoff_4.rst`).
* Both levels SIGNOFF PASS, flat timing of both levels in func and shift at SS and FF (+13.9 ps
  setup, +7.7 ps hold), and the own checks: scan shift, four-state reset, SLVT share, IR through
  both levels per copy at 1.25 times the workload's and the sparse run's power, worst latency.
* Timing models: the partition's carry the OCV derate of its own paths and hold each setup and
  hold arc as a table over the clock's and the input's transition (`runs/model_arcs.rst`). The
  top's agree with the routed top within 4.2 ps at SS and FF (`make check-views`), since each
  port's buffer now stands at its pin (`runs/port_buffers.rst`). After the release the check's
  tolerance went from 10 to 6 ps, because at 10 ps it passed a model written with the port
  drivers in (8.7 ps off). At 6 ps it passes on the release's views and rejects that model.
* Hand-off views from the release run (`make views-only`), and the integrator's guide
  (`doc/integration.rst`).
* A release fault with a bad input for every own check (`doc/verification.rst`), each seen
  failing in the release runs (partition 8 of 8, top 7 of 7). Own checks, views and faults read each
  passing level's files in `build/signed`, since the release's fault copies leave out the large
  files under `build/signoff`.
* CI (`make ci`) passed at ba73f03 in 945 seconds.

Open:

* The closing ECO's router loses access points on pins of untouched nets (DRT-1231), so far on
  the `SE` and `SI` pins of scan flops: the partition's stage routed four times in the release run. The stage lists those nets and routes again,
  which costs time but no slack; the cause is not known.
* Known weaknesses for integration (`doc/integration.rst`): the top's models carry no OCV derate
  on setup and hold arcs and read output hold optimistic (211 ps at `ahb_hrdata[2]`); the SRAMs
  have typical views only, so their timing and all power and IR figures are estimates; the scan
  ports have no buffer at their pins.
* The view check's tolerance changed after release 1.0 (10 to 6 ps). Its release fault was seen
  failing at 6 ps by hand on the release's views; no release run has judged it at 6 ps yet.
* Four mutants survive, none caught by a test at the ports (`doc/verification.rst`). One of them,
  the row decoder's clock gate held open, is argued from the RTL and not run with and without the
  mutant.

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
| `make check-scan check-xprop check-flat check-slvt check-ir check-latency check-power check-views` | The project's own checks (`doc/verification.rst`), on the files that `make signoff` keeps in `build/signed`. |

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
| `runs/` | Run table, run records (variants and ECO history), recorded sign-off figures and layout pictures |
