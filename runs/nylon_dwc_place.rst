nylon_dwc placement
===================

These runs placed the top RTL (commit d32040d) with a stand-in of the partition, since its
abstract did not exist yet. Every figure here is an estimate that rests on that stand-in and on
the kit's typical-only SRAM and register file views, and will be measured again on the real
abstract.

The stand-in is the partition's port list on a 141.48 um square with its pins on the south edge
(M5) and M6 supply straps, as ``write_abstract_lef`` gave it. Its Liberty came from
``write_timing_model`` and was then set to the port budgets exactly: every input needs its data
400 ps after the edge and every output is valid 417 ps after it at the slow corner. The first
Liberty, taken as written, had setup arcs up to 660 ps and output arcs up to 563 ps, so its worst
paths (-313 ps) said more about the stand-in than about the top. With the budget model, the top
gets exactly the 400 ps that the budgets leave it on each side of a partition port.

Layout
------

The outline follows from the partition's LEF: a west column of 44.3 um, a south strip of 24 um
and channels of 7.99 um (between columns) and 7.83 um (between rows), since the partitions stand
on a 0.432 by 0.27 um grid. With the stand-in that is 336.96 by 316.98 um.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Die, core
     - 336.96 x 316.98 um, 334.80 x 314.82 um
   * - Utilization (cells, taps and macros over the core)
     - 82%
   * - Top cells after placement, flops, SLVT share
     - 18,074, 3,245, 12.2%
   * - Cells after synthesis
     - 16,776 (12,000 planned)
   * - Scan chains 16, 17, 18 (core), 19 (AHB)
     - 981, 982, 981, 297 flops
   * - Slow setup, func: WNS, TNS
     - -82.3 ps, -23.2 ns
   * - Fast hold, func, ideal clocks
     - -5.4 ps
   * - Run time: synthesis, floorplan, placement
     - 34 s, 45 s, 6 min 10 s (3 min 23 s of it global placement)

Token bus and result ports
--------------------------

With wirelength alone the placer put the token bus registers in the west column (x 9 to 24 um),
beside the parser that loads them, while the partitions' token pins lie at x 101 to 280 um. The
net's length hardly depends on where its driver sits inside the pins' box, so nothing pulled them
east, and the path to ``u_part3`` took 470 ps against 400. The result ports had the same fault in
reverse: ``u_part1``'s ``res_valid`` crossed 230 um to the skew buffer's enables in the column::

    u_skew.pixels[1][7]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L)  788.35  969.17 -180.82 (VIOLATED)
    u_part3/tok_data[122] (dwc_part)      400.00  480.60  -80.60 (VIOLATED)

Regions now hold the bus stage (its 294 registers) in the strip midway between the partition
columns, and each south partition's 119 packing registers in the strip under its result pins.
Regions in the channel between the rows failed twice. One for all of a north partition's packing
registers left 36 cells that the legalizer could not place (DPL-0036), and one for only their
four control registers stopped the buffering of ``scan_en`` in global placement (RSZ-2008).
``improve_placement`` moved 19 region members out of their regions (DPL-0008), so it is off. A
setup repair after detailed placement (``flow/common/post_place.tcl``) follows, as in the
partition's flow.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - WNS (slow)
     - Bus registers, x
     - Note
   * - Budget model, no regions
     - -181 ps
     - 9 to 24 um
     -
   * - Regions in strip and channel
     - stopped
     - 
     - DPL-0036
   * - Strip regions, ``improve_placement`` on
     - stopped
     - 
     - DPL-0008
   * - Strip regions, repair after placement
     - -82 ps
     - 171 to 209 um
     - this database

Worst paths
-----------

Two groups remain, about 400 endpoints in all, and both come from the north row, whose pins lie
150 um above the strip:

* ``u_part2``'s ``res_valid`` gates the enables of its 96 packing registers, which the placer
  spreads along the channel from x 20 to 90 um. The 417 ps output arc, a NAND, the NOR that drives
  the enable tree and four buffers give -82 ps.
* ``tok_ready`` of ``u_part2`` and ``u_part3`` crosses 240 um to the bus stage, where it decides
  ``bus_free`` and enables 292 registers: -70 ps.

The token bus itself now reaches every partition within its 400 ps. Both remaining groups are set
by the budget split and the geometry rather than by the placement: a partition pin 240 um from
logic with a fanout of 100 to 300 leaves no room in 400 ps. They can be closed by a register
stage on ``res_valid`` and ``tok_ready`` at the top's side of each north partition, by giving the
top more of the budget on these two pins, or by letting the bus stage stand in the channel between
the columns, which is central to all four partitions. Each of these changes the RTL, the budgets
or the plain channels, so none is made here.

Not measured
------------

Congestion was not read at this stage; global routing of this database is part of the route
record. The partition's real pins and clock latency, which will move both groups, are not known
yet.
