nylon_dwc: third and fourth routed layouts
==========================================

The second routed layout (``nylon_dwc_closure.rst``) left setup, hold, slew, the top level's
static IR and flat timing open. This record gives what was read on it, the changes that went
into the third layout, the third layout's sign-off, and the fourth layout, which ``make signoff``
built from a clean checkout.

Causes read from the second layout
----------------------------------

* **Slew at the drop buffers.** The worst pins (388 ps at SS, limit 320) were the drop buffers of
  bit 7 of ``u_part2``'s result bytes. The partition drives that bit from a tie cell (the
  requantizer's result has seven bits), and a tie cell's output over 160 um of minimum-width M7
  has no arc in the partition's views, so no repair reached it.
* **Drop links rebuffered.** In a later placement, a repair replaced ``u_part2``'s ``tok_valid``
  drop buffer and buffered its link into the column at the pin's height, so that it ran from the
  strip to the column and back under the partition (-161 ps after the tree, against +156 ps in
  the placement before).
* **Cells in the channels.** Global placement left cells in the array's row-less channels, and
  legalization moved them up to 155 um, away from their nets. Placement blockages over the
  channels made the global placer diverge (``GPL-0304``).
* **Static IR.** The top level's worst VDD point was the column's chain of twelve BUFx12f clock
  delay stages, stacked beside the arm buffer. A what-if on the routed second layout with the M8
  and M9 straps at 1.9 um in 6.0 um pairs read 1.16% VDD and 1.12% VSS, against 1.28% and 1.20%.

Changes in the third layout
---------------------------

* ``rtl/nylon_dwc.sv`` (ddda5d9): bit 7 of each result byte is zero at the top, and those
  partition outputs are left open (``doc/plan.rst``, "RTL freeze", gives the reason).
* ``flow/nylon_dwc/pdn.tcl``: M8 and M9 straps 1.9 um wide in 6.0 um pairs.
* ``flow/nylon_dwc/post_cts.tcl``: clock delay stages are BUFx4f, each 1.08 um beyond the last
  (SS Liberty into 2.88 fF from a 10 ps edge: 19.6 ps against the BUFx12f's 18.0 ps, for a third of
  its internal energy).
* ``flow/nylon_dwc/drop_buffers.tcl``: each drop buffer and its link are dont-touch from their
  insertion on.
* ``flow/nylon_dwc/channel_cells.tcl``: after global placement, cells in a channel move to the
  nearer leg of the L, inside the array's bounds, before the drop and leg buffers go in.
* ``flow/common/eco.tcl`` and ``flow/dwc_part/eco_port_drivers.tcl``: the partition's four
  scan outputs get BUFx12f drivers as well; the top's sign-off, views and own checks take the top
  after its closing ECO (``make nylon_dwc-eco``).

Third layout
------------

The third layout was built by ``make signoff-dwc_part`` and the top's steps in a clean clone at
commit 203f91d, eight threads each. The partition's sign-off gave SIGNOFF PASS with 28 checks,
setup +9.105 ps and hold +6.899 ps, the same figures as before. The top's flow read setup
-62.9 ps after the tree, with 2,572 hold buffers there and 230 after global routing. Its closing
ECO added 90 cells, resized 9 and routed 133 nets again. Its first whole sign-off run failed with
24 checks passed. IR, slew and hold passed. The misses were:

* setup at SS, functional mode: -65.0 ps on 27 endpoints, worst from ``u_skew.block[2]`` to
  ``u_skew.block[5]``;
* clock slew at TT: 95.7 ps on 8 clock pins (limit 60), worst ``u_parser.blocks_left[2][0]``;
* crossings: only the pending entry of the partition outputs left open by ddda5d9 (removed);
* record: the figures had changed (16,303 cells after synthesis, 376,650 um of wire, 167.65 mW).

Hold read +1.9 ps at FF. ``signoff/pending`` was rewritten to these misses (commit e2b35dd). The
run with ``--record`` that followed, the project's own checks and the flat timing on this layout
did not finish before the machine that held the build was replaced, and none of their figures
stand. The logs went with that machine, so the figures above are those noted at the time.

Cause of the setup miss
-----------------------

``u_skew.block`` counts the read sequencer's blocks, and its enable depends on ``block_ready``,
which compares each partition's count of written pairs with twice ``block``. Both ends of the loop
lie in the column, by the register files, but ``regions.tcl`` held the written-pair counts in the
strip regions with each partition's packing registers, up to 300 um away. The first layout's
record had read the same geometry on ``u_skew.block`` to ``u_skew.read_address0`` (-53.3 ps).
The counts count the column's writes, so ``regions.tcl`` no longer holds them in the strip.

A trial placement (variant ``trial``, seven threads) on partition views written from the
partition's placement put bits 1 to 6 of every count beside ``u_skew.block``, at about
(23, 211) um. Bit 0, which the compare does not read, stayed in the strip with its partition's
write. Views written from a placed partition have no clock tree, so its timing after the tree
(-1.86 ns, with the partitions' drivers balanced to no internal latency) is no result, and the
trial was stopped in its repair.

Fourth layout
-------------

The machine that held the build was replaced, so ``make signoff-dwc_part`` ran again from the
committed files (commit 58f54ec, eight threads). It gave the same partition as before: setup
+9.105 ps at SS and hold +6.899 ps at FF in sign-off, and::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dwc_part: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults

The top then ran at fourteen threads on the partition's new views, with the written-pair counts
free. Its repair after the tree ended far short::

    [INFO RSZ-0094] Found 340 endpoints with setup violations.
        final |       0 |     217 |       12 |      5 |    52 |    +0.0% | -340.393 |    -2064.0 |   -92490.0 |    299 | u_parser.spare_tok_data\[71\]$_DFFE_PP_/D

and the run was stopped in its global route. The counts had gone where they were meant to, beside
``u_skew.block`` at about (17, 182) to (16, 195) um. The worst path (-413 ps in a scratch timing
session on the tree's database) ran from ``u_part3``'s ``tok_ready`` to its drop buffer at
(288, 10), west along the strip to the corner, up the column to an AO22 at (20, 181), down the
column again and east along the strip to the token bus registers at (199, 9)::

    u_part3/tok_ready                                               812.4  (202.6 182.8)
    drop_buffer_3997759/Y                                           931.9  (288.4 10.5)
    leg_buffer_1337895/Y                                           1110.3  (38.7 18.6)
    _17521_/B2                                                     1183.0  (20.4 181.4)
    _17521_/Y                                                      1248.8  (20.4 181.4)
    leg_buffer_917853/Y                                            1399.7  (40.7 19.2)
    u_parser.spare_tok_data[113]$_DFFE_PP_/D                       1705.3  (183.0 11.1)

Every other pin of that AO22 lay at y = 83 um or below, or in the strip. Global placement had
put it in the row channel under the north partitions, near their ``tok_ready`` pins, and
``channel_cells.tcl`` had moved it straight left to the column at the channel's height. The
script now moves each channel cell to the mean of its nets, with a north partition's pin counted
at its drop buffer in the strip, taken to the nearer leg of the L. The run was taken up again from
global placement.

Fourth layout, routed
---------------------

Taken up from global placement with the channel cells placed by their nets (commit 1a8b7c1),
fourteen threads. A scratch timing session on the placed database, with ideal clocks, read
-1.27 ps of setup on one endpoint (register file 1's write data from ``u_skew.phase``). The tree's
repair met setup with its margin and inserted 1,535 hold buffers; their legalization moved a
cell 84.4 um, and the stage ended at -34.4 ps. Global routing ended with no overflow, and its
repair met both margins but one::

    Total          4763992        666718           13.99%             0 /  0 /  0
        final |       0 |      33 |        0 |      0 |     1 |    +0.0% |   20.310 |    -1745.2 |        0.0 |      0 | u_parser.spare_tok_data\[71\]$_DFFE_PP_/D
        final |       0 |       0 |            0 |    +0.0% |  11.466 |   0.000 | u_parser.spare_tok_data[70]$_DFFE_PP_/SI

Detailed routing took 77 minutes. One worker held each of its last five iterations for about
twelve minutes, from 62 violations down to none (384,452 um of wire, 250,365 vias). Stage times:
global placement 5 min 22 s, tree 18 min 32 s, global route 8 min 25 s.

Sign-off's parasitics of this layout (``signoff run --only parasitics``) read, in a scratch
timing session, setup -19.95 ps at SS on 25 endpoints (-147 ps in all; the parser's spare data
registers and register file 1's write data) and hold +1.84 ps. The clock pins with the most slew
at SS were::

    175.6 ps  u_store.u_store0.u_macro/clk     leaf clkbuf_leaf_2_clk_core_column at (18.1, 181.2), pin at (26.0, 108.7)
    165.3 ps  u_part3/clk_core                 wire8310 (BUFx16f) at (222.9, 20.8), 160 um of M7
     83.4 ps  u_encoder.blocks_left[3] CLK     leaf clkbuf_leaf_2_clk_core_column
     76.9 ps  u_ctrl.store_write CLK           leaf clkbuf_leaf_142_clk_core_column at (20.9, 24.6), register at (18.7, 105.6)
     62.2 ps  u_parser.rows_left[2][0] CLK     leaf clkbuf_leaf_79_clk_core_strip at (232.7, 9.7), register at (160.3, 10.5)

The store's clock pin had been hung on a leaf 80 um away, which loaded that leaf's registers, and
the legalization after the tree's hold repair had moved registers up to 84 um from their leaves.
``flow/nylon_dwc/clock_sinks.tcl``, run in the top's ECO ahead of its repair, gives the sinks of
each such leaf that lie over 40 um from it a BUFx12f of their own at their mean position. On this
layout it added three.

Closing ECO of the fourth layout
--------------------------------

``make nylon_dwc-eco-stages`` (fourteen threads) read sign-off's parasitics of the routed layout,
added the three far-sink buffers, 11 slew buffers, and resized 3 cells for setup::

    0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -19.946 |    -1763.5 |     -136.8 |     25 | u_parser.spare_dest\[1\]$_DFFE_PP_/D
    final |       0 |       3 |        0 |      0 |     4 |    +0.0% |    8.163 |    -1735.3 |        0.0 |      0 | u_skew.u_skew1.u_macro/wdata_in[57]
    worst slack min 7.30

It routed 27 nets again (the router's full first pass, then four iterations to no violation),
and wrote the report and GDS. ``signoff run --only parasitics,slack,clocks,electrical`` on it::

    PASS  electrical   13 of 13 items passed, 90 s
    FAIL  slack        37 of 40 items passed, 90 s
            fail hold/func/FF: -0.004562 ns (at least 0), u_skew.pixels[1][5]$_SDFFCE_PN0P_/QN to u_skew.pixels[1][3]$_SDFFCE_PN0P_/SI; 1 of 7188 endpoints miss, by 0.004562 ns in all
            fail hold/shift/FF: -0.004562 ns (at least 0), u_skew.pixels[1][5]$_SDFFCE_PN0P_/QN to u_skew.pixels[1][3]$_SDFFCE_PN0P_/SI; 1 of 7208 endpoints miss, by 0.004562 ns in all
            fail pending/setup/func/SS: nothing fails under the pending row nylon_dwc:slack:setup/func/SS: remove the row
    FAIL  clocks       16 of 17 items passed, 421 s
            fail pending/slew/*/TT: nothing fails under the pending row nylon_dwc:clocks:slew/*/TT: remove the row
    figures: period_ns=0.84175 setup_slack_ns=0.004901 hold_slack_ns=-0.004562

Setup (+4.9 ps) and clock slew now pass, and the pending rows of the third layout were removed.
The one hold miss is new: the ECO's own timing, with no extracted parasitics on the new clock
buffers' nets, read +7.3 ps of hold where sign-off read -4.6 ps, so its hold repair (only under
5 ps) did not run. ``eco.tcl`` now takes the hold margin from ``ECO_HOLD_MARGIN``, which the top
sets to 15 ps.

A second ECO with that margin (variant ``ecoh``, eight threads, beside the sign-off run) inserted
144 hold buffers and routed 168 nets again. Its detailed route was still at 1,342 violations
after 40 minutes and was stopped unfinished, so the margin has not been judged on a layout.

Project checks on the fourth layout after its ECO (``make -k check-scan check-xprop check-slvt
check-latency``): scan shift through all twenty chains (4,264 flops in the partition, 20,249 in
the top with its copies), the four-state reset run at both levels, the SLVT share (4.4% top, 2.7%
partition, 2.9% in all) and the worst latency (11 cycles against 12) pass.

Sign-off of the fourth layout
-----------------------------

``signoff run signoff/nylon_dwc.toml -j 7 --record`` ran whole on the layout after its closing ECO,
with ``signoff/pending`` holding the hold miss (53 minutes, DRC over 245 windows most of it)::

    PASS  drc          3 of 3 items passed, 3144 s
    figures: ... synth_cells=16303 die_area_um2=1.1798e+05 core_area_um2=1.165e+05 cell_area_um2=2968.8 wire_length_um=3.8455e+05 power_mw=167.76 period_ns=0.84175 setup_slack_ns=0.004901 hold_slack_ns=-0.004562 ...
    SIGNOFF OPEN nylon_dwc (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, faults, record

Clock slew read 44.8 ps at TT (limit 60), port skew 41.4 ps at FF (limit 42.1), slew 292.8 ps at
FF (limit 320), and the top level's static IR 0.94% on each rail. The record was not applicable
to a run that does not pass, so ``runs/signoff.csv`` was not rewritten.

``make -k check-ir check-flat check-power``: the summed IR passes (1.38% VDD, 1.40% VSS at 1.25
times the workload's power, against 3%). Flat timing fails::

    setup: WNS -7.9 ps, TNS -17.6 ps          (func, SS; 2 of the top's endpoints, 2 in u_part3 at -1.6 ps)
    hold: WNS -4.6 ps, TNS -4.6 ps            (func and shift, FF; the endpoint that sign-off fails)
    FLAT PASS: mode shift, corner SS

with the top's registers at 528.9 ps mean (91.6 ps skew) and the partitions' at 545.8 to
578.1 ps (75.7 ps skew each) at SS.

``make check-power``: the sparse run draws 143.0 mW against the peak workload's 167.76 mW (one
partition copy 27.56 against 33.60 mW, the top's logic 32.76 against 33.36 mW), and its summed
drop is 1.45% VDD and 1.35% VSS at 1.25 times its power, within 3%.

Not done
--------

The top's ECO with the 15 ps hold margin (commit 5a9caaf) was not taken to a routed layout. It
was replaced by a second round of the ECO, which closed the hold miss (``nylon_dwc_eco_rounds.rst``).
