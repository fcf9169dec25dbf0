# Nylon-DWC

Nylon-DWC is the depthwise convolution engine of a camera SoC's NPU. It takes activations on a
compressed 128-bit AXI4-Stream (zero-run tokens and four-column literal blocks), computes a 3x3
depthwise convolution with bias, ReLU and per-channel int8 requantization, and sends the result
out in the same format. Coefficients and registers are loaded over 32-bit AHB-Lite. It is built
in ASAP7 with OpenROAD-flow-scripts at 1.188 GHz as one top, `nylon_dwc`, holding four copies of
one hardened partition, `dwc_part`, with 24 SRAM macros in all.

![nylon_dwc routed](runs/nylon_dwc_route.png)

The routed top of release 1.3 (`runs/release_1_3.rst`, the same bytes as release 1.2's): the four partition copies (grey, insides
left out), the top's SRAM macros (orange), its cells (blue) and its M7 signal links (red), drawn by
`scripts/layout_picture.py` without the M8/M9 power straps.

## Targets and results

Every figure comes from release 1.3 (`runs/release_1_3.rst`), built with `make` in a fresh clone
whose build folder was empty: the partition's flow, ECO stage and views at 1a22694, and every later
step (both sign-off runs, the top's flow and ECO rounds, the own checks, views, `make check-views`
and both release runs) at 93fc353, which adds the bench's timed ERROR check to the RTL of release
1.2. The build repeated release 1.2's layouts and figures exactly. `signoff` is the project's
sign-off command; only its SIGNOFF PASS signs a level off.

| Target (SS 0.63 V 100 C, hold also at FF) | Limit | Measured | Source |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS** (30 checks) | `signoff run signoff/dwc_part.toml` |
| Partition release bars | SIGNOFF PASS with `--release` | **SIGNOFF PASS** (31 checks, faults 8 of 8) | `signoff run signoff/dwc_part.toml --release` |
| Partition setup, hold | 841.75 ps, 25 ps / 8 ps uncertainty, 5% OCV | +15.5 ps, +10.3 ps (FF) | partition sign-off |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS** (32 checks, record included) | `signoff run signoff/nylon_dwc.toml` |
| Top release bars | SIGNOFF PASS with `--release` | **SIGNOFF PASS** (33 checks, faults 8 of 8) | `signoff run signoff/nylon_dwc.toml --release` |
| Top setup, func | 841.75 ps | +14.8 ps (TT +150.5, FF +202.9) | top sign-off |
| Top hold, func and shift | 8 ps uncertainty | +2.8 ps func, +2.8 ps shift (FF) | top sign-off |
| Shift mode (100 MHz), top setup | met | +372.8 ps | top sign-off |
| Clock slew at flops, port skew | 60 ps (TT); 42.1 ps | 55.9 ps; 22.5 ps (FF) | sign-off clocks |
| Closing ECO held to the routed layout | logic, pins and outline unchanged | 0 changes each (22 cells added, 4 resized) | sign-off frozen |
| Static IR of the top level, workload power | 1.2% per rail | 0.96% VDD, 1.06% VSS | top sign-off |
| Static IR, 1.25 x peak power, levels summed | 3% per rail | 1.20% VDD, 1.33% VSS in the top logic; per copy at most 1.33% | `make check-ir` |
| Flat timing, both levels | met in both modes at SS and FF | met: func SS top +14.8 ps, copies +15.5 ps, into `u_part2` +35.0 ps, out of `u_part2` +5.8 ps; hold +2.8 ps (FF) | `make check-flat` |
| Top timing models against the routed top | within 6 ps | 4.2 ps largest (SS output setup), 2.6 ps (FF) | `make check-views` |
| SDC views | plain SDC, read without warnings | 8 of 8 read in OpenSTA | `make check-sdc-views` |
| Sparse throughput | at least 0.98 pixel per cycle | 0.9965 | bench `+test=sparse` |
| Dense throughput (peak workload) | at most 3.06 cycles per pixel | 2.6685 | bench `+test=workload` |
| Peak workload length | under 50,000 cycles | 37,426 | bench `+test=workload` |
| Latency, window of at most three taps | at most 12 cycles | 11 worst | `make check-latency` |
| SLVT share | at most 35% of cells | 8.3% top, 2.8% partition, 3.5% in all | `make check-slvt` |
| Partition die | 22,460 um2 goal, 56% | 149.85 um square (22,455 um2) | floorplan check, sign-off |
| Top die | 118,000 um2 goal, channels at most 8 um | 353.54 x 333.72 um (117,983 um2) | top sign-off |
| DRC, LVS, routing | clean | both levels pass (the rule deck runs on a sample of 20% of each die's windows) | sign-off |
| Full scan | every flop | every chain shifted through at both levels | `make check-scan` |
| Peak and sparse power | reported | 167.81 mW at the peak workload, 143.07 mW sparse; IR of both passes | sign-off, `make check-power` |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | top 99.4% and 99.3%, 93.3% and 100%; partition 99.2% and 99.3%, 96.7% and 100% | sign-off |

## Status

**Release 1.3 (tag `v1.3`): SIGNOFF PASS at both levels in their release runs at 93fc353.** It
adds to the bench a check of when a write refused by a core reset gets its ERROR, on the RTL of
release 1.2, and builds both levels again from an empty build folder. Both levels' sign-off runs
passed, the top's record check included, so `runs/signoff.csv` stays as recorded for release 1.1.
Every own check, `make check-views`, `make check-views-drivers`, `make check-sdc-views` and every
release fault passed. `signoff/pending` is empty. Commits after 93fc353 change only documents and
run records.

Closed:

* Specification, design review, reference model, RTL and bench: every bench run passes, and
  coverage and mutants pass on the RTL of this release. After a core reset the core refuses a
  request that it finds raised, and keeps refusing while a pending flag that it saw in its first
  three cycles out of reset stays high, so a write issued right after a `STATUS` read that shows
  CORE_RESET clear works normally, while a core reset of any length between a write's address
  phase and the core's answer still gives ERROR (e8cbb63). The `reset_core` run reads `STATUS`
  on each of the first five `clk_ahb` edges after a core reset and writes on the next address
  phase; it fails on the RTL before e8cbb63 and passes on it (36282fb). The same run checks that
  a write refused by a long core reset ends its data phase with ERROR after exactly four cycles of
  CORE_RESET, as the plan gives, at 18 points; a slave that answers on the first cycle fails it
  with 10 errors (93fc353). The AHB handshake mends of release 1.1 (c25c357) stand, with their
  sweeps. The twelve runs simulate for 12.5 s together in the top's sign-off (13.2 s in the
  partition's), against the 40 s that `design.json` allows.
* Staged flow: port buffers at their pins after global placement, the partition's clock entry
  buffer and the top's far-sink buffers in the tree stage, closing ECO stages that read sign-off's
  parasitics, the top's second round estimating from placement. The top's sign-off holds its
  closing ECO to the routed base layout (`[frozen]`: logic, pins and outline), and the ECO met it.
* Both levels SIGNOFF PASS, flat timing of both levels in func and shift at SS and FF, and the own
  checks: scan shift, four-state reset, SLVT share, IR through both levels per copy at 1.25 times
  the workload's and the sparse run's power, worst latency.
* Timing models: the partition's are written one corner a session, carry the OCV derate of its
  own paths and hold each setup and hold arc as a table over the clock's and the input's
  transition (`runs/model_arcs.rst`). The top's agree with the routed top within 4.2 ps at SS and
  FF (`make check-views`, 6 ps), and a slow model written with the port drivers in is refused
  (`make check-views-drivers`, 120 port checks over 6 ps).
* Hand-off views from this run (`make views-only`), with the SDC of each level, mode and corner as
  plain SDC in ps and fF, read back by `make check-sdc-views`, and the integrator's guide
  (`doc/integration.rst`).
* A release fault with a bad input for every own check (`doc/verification.rst`), the SDC views'
  check included, each seen failing in the release runs (partition 8 of 8, top 8 of 8).

Open:

* Thin margins of this layout, all passing. Top hold at FF is +2.8 ps (8.3 ps in release 1.1), on
  the stream inputs into the parser (`s_axis_tdata[71]`). The closing ECO repairs hold to 8 ps but
  loads both corners, and the port budgets then count from one reference register for both, so it
  reads these paths about 7 ps better than sign-off does (`runs/release_1_2.rst`); the ECO does not
  yet allow for that. The top's clock slew is 55.9 ps against 60 ps (at `u_skew.pixels[0][8]`), and
  flat timing reads +5.8 ps on the path from `u_part2`'s `tok_ready` into the parser, which the
  top's sign-off on the partition's models reads at no less than +14.8 ps.
* The partition's closing ECO's router loses access points on pins of untouched nets (DRT-1231):
  in this release's run the stage routed four times, as in release 1.1's. The stage lists those
  nets and routes again, which costs time but no slack; the cause is not known.
* Known weaknesses for integration (`doc/integration.rst`): the top's models carry no OCV derate
  on setup and hold arcs and read output hold optimistic (192 ps at `ahb_hrdata[10]`); the SRAMs
  have typical views only, so their timing and all power and IR figures are estimates; the scan
  ports have no buffer at their pins; an SDC view holds for its own level's signed-off layout only.
* Two top mutants and one partition mutant survive, none caught by a test at the ports
  (`doc/verification.rst`). One of them, the row decoder's clock gate held open, is argued from the
  RTL and not run with and without the mutant. Sign-off's fixed draw holds no mutant at the AHB
  slave's ERROR count, so the one above was run by hand only.
* When the ERROR comes is checked only after a long core reset. After a reset that shows
  CORE_RESET for fewer than four cycles, the slave waits for the core's refusal, and the bench
  checks only that the write gets ERROR and has no effect. `doc/interface.rst` gives the outcome
  of such a write, not the length of its data phase, which only the plan states.
* `.ci/run` passed on this machine at 93fc353, in a fresh clone with an empty build folder and an
  empty HOME, in 1,242 s beside the layout run. The CI service passed last at 1a22694 (740 s) and
  has not run at the commits of this release yet.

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
| `make check-scan check-xprop check-flat check-slvt check-ir check-latency check-power check-views check-sdc-views` | The project's own checks (`doc/verification.rst`), on the files that `make signoff` keeps in `build/signed` and on the views. |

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
