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
