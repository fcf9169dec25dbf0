nylon_dwc clock tree, plain channels and global route
=====================================================

These runs rebuilt the top from its floorplan on the routed partition's views (RTL 80a7892,
eight threads). They replaced the clock tree of ``nylon_dwc_real_views.rst``, whose hold repair
ran out of buffers, and took global route to no overflow.

Why the old tree failed
-----------------------

Two faults added up. The flow's SDC gave ``scan_en`` and ``test_mode`` an input delay on both
clocks, so the flow timed the AHB clock's delay into every scan enable pin of the core clock,
where the tree arrives 430 ps later::

    Startpoint: scan_en (input port clocked by clk_ahb)
    Endpoint: u_parser.spare_data[22]$_DFFE_PP_
       -428.9   slack (VIOLATED)

The flow's SDC now leaves out each control's checks from one clock's delay to the other clock's
registers. And the partitions' clock pins had been joined to the registers' leaves, which clocks
their registers one partition tree (about 270 ps at SS) after the top's. Leaving the partitions
on the tree builder's macro tree was no better: its balancing put the registers 600 ps after the
partition pins, with -738 ps of hold before repair, and that run was stopped.

The new tree
------------

The registers of ``clk_core`` lie in an L. The tree is now built as two arms from a root buffer
at the port, one H-tree for the west column and one for the south strip
(``flow/nylon_dwc/pre_cts.tcl``), and ``post_cts.tcl`` balances the arms, gives each partition a
driver beside its pin and delays the arms until the top's registers meet the latest partition's
registers (pin arrival plus the mean of the clock tree paths in the partition's Liberty). The
figures are the script's own, at SS with placement parasitics::

    Clock arms: column 301.2 ps, strip 254.7 ps
    Clock arms: column 301.2 ps, strip 305.5 ps
    Registers 330.5 ps, partitions 539.3 436.4 449.5 377.0 ps
    ...
    Registers 548.4 ps, partitions 539.3 436.4 449.5 377.0 ps
    u_part3/clk_core: buffer at (222.6, 19.1), 0 delay buffers, registers at 539.3 ps
    u_part2/clk_core: buffer at (24.9, 178.8), 7 delay buffers, registers at 553.6 ps
    u_part1/clk_core: buffer at (222.6, 19.1), 6 delay buffers, registers at 551.5 ps
    u_part0/clk_core: buffer at (64.9, 19.1), 10 delay buffers, registers at 544.9 ps

``u_part3`` sets the latency: its pin lies 160 um from the nearest row, and the unbuffered link
over ``u_part1`` takes 143 ps with a 434 ps slew at the pin (placement estimate). The balance
holds at SS only. At FF the wire-heavy partition links are relatively slower, and the partitions'
registers come 21 to 115 ps after the top's mean (313 ps).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Tree (after its repair, flow's own figures)
     - Setup
     - Hold
     - Hold buffers
     - Register spread, SS (p10 to p90)
   * - Stock macro tree, macros on leaves (``nylon_dwc_real_views.rst``)
     - -174 ps
     - -199.8 ps
     - 4,900, stopped (RSZ-0060)
     - 314 to 543 ps (min to max)
   * - Two arms, balanced partition drivers
     - -59.2 ps
     - -17.7 ps
     - 2,530
     - 531 to 591 ps

Plain channels
--------------

The resizer's long-wire buffers were legalized into the channels between the partitions, and a
cell there can only be reached vertically through the channel's mouth. A global route on the old
placement (30 extra iterations) left 152 of overflow, all within 40 um of the mouth of the channel
between the columns. Placement blockages over the channels made the global placer diverge::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing
    relative to minimum,and the HPWL has significantly worsened.

with or without the two new regions, so the rows now stop 4 um from every macro
(``MACRO_ROWS_HALO_X`` and ``_Y``), which leaves no row in a 7.83 um channel. The placer still
puts the resizer's buffers over the partitions and channels, and the legalizer took over ten
minutes to find them sites, so ``pre_detail_place.tcl`` first moves each off-row cell to the
nearest row (2,597 cells). The packing registers of the north partitions now also stand in the
strip, and all the strip's regions are 30 to 40 um wide and 12 um tall: regions that spanned the
strip left the tree builder's buffers no rows (DPL-0036 on 22 clock buffers).

Global route
------------

The flow's global route step did not use the layer range that ``fastroute.tcl`` had stored in
the floorplan, and took M7 as the top layer, where the router sees M7 blocked over the
partitions (``nylon_dwc_real_views.rst``). The step now sources ``fastroute.tcl`` again
(``PRE_GLOBAL_ROUTE_TCL``)::

    [INFO GRT-0021] Max routing layer: M8
    Total          4718156        643553           13.64%             0 /  0 /  0

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Setup (flow)
     - Hold (flow)
     - Overflow
   * - Placement
     - -1.7 ps
     - not read
     - not run
   * - Clock tree, after repair
     - -59.2 ps
     - -17.7 ps
     - not run
   * - Global route, after repair
     - -74.4 ps, 3 endpoints
     - +15.0 ps (margin met)
     - 0

The worst paths after global route run from the strip's packing registers and write select
(``u_skew.phase``) to the register files' write data at the north end of the column, 250 to
300 um away, and from ``u_part3``'s ``tok_ready`` to the token bus stage.

Not checked here: detailed routing and everything after it (``nylon_dwc_route.rst``).
