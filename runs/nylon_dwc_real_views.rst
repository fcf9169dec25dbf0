nylon_dwc on the partition's own views
======================================

The top was built again from synthesis on the views that the partition's flow writes, in place
of the budget stand-in of ``nylon_dwc_place.rst``. The first run used the views of the placed
partition (``3_place``). The views of the routed partition (``6_final``) appeared while that run
was being placed, and the second run was built on them from synthesis. Every figure here is an estimate,
since the stores and the register files have typical-only models, and the placed partition of
the first run has no clock tree of its own.

Placement
---------

Both runs use the same outline. The partition's LEF is 149.85 um square, so the die grows from
336.96 x 316.98 um with the stand-in to 353.54 x 333.72 um, with channels of 7.83 um.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Stand-in
     - ``3_place`` views
     - ``6_final`` views
   * - Utilization (cells, taps and macros over the core)
     - 82%
     - 82% (96,112 um2)
     - 82% (95,991 um2)
   * - Slow setup, func: WNS, TNS
     - -82.3 ps, -23.2 ns
     - -179.7 ps, -1.84 ns
     - +0.7 ps, 0
   * - Fast hold, func, ideal clocks
     - -5.4 ps
     - -404.5 ps
     - -7.5 ps
   * - Placement run time
     - 6 min 10 s
     - 11 min 15 s (10 min of it setup repair)
     - 8 min 43 s

With the ``3_place`` views the worst endpoints are the partition's own inputs::

    u_part3/tok_valid (dwc_part)           36.68  216.43 -179.74 (VIOLATED)
    u_part1/res_ready (dwc_part)            4.22   80.89  -76.67 (VIOLATED)

The placed partition has no clock tree, so its ``clk_core`` pin carries 936 fF and a clock tree
path of 477 ps (early) to 1,504 ps (late). The required time at ``tok_valid`` is the period less
the uncertainty, the pin's setup (303 ps) and that early path, which leaves 36.7 ps. These
endpoints say more about the placed partition than about the top. With the ``6_final`` views
(21.7 fF and 230 to 327 ps on ``clk_core``) they are gone, and the placed top meets setup at the
slow corner after 18 s of repair.

Why M7 stayed empty
-------------------

The router's own resource table shows the cause before any net is routed. With the partition's
obstructions on M1 to M6 and M7 as the top routing layer, M7 has no more resource than M5, which
the partitions block::

    Layer     Direction    Resources     Resources    Reduction (%)
    M5         Vertical       950700        698791          26.50%
    M6         Horizontal     711877        483842          32.03%
    M7         Vertical       719378        487427          32.24%

We read the capacity and usage of every gcell from the database after a global route on the
stand-in placement. Over the interior of ``u_part3``, where no net of the top passes, M3 to M7
all showed usage equal to capacity, so the router had taken all of M7 over the partitions as
blocked. The global router treats a single free layer between a macro's obstructions and the
top of the routing range as blocked, because a wire there can neither leave nor cross another.
Over a partition, M7 is exactly such a layer. Three global routes on the stand-in placement
confirm it:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - M7 resource (original)
     - Overflow, no extra iterations
   * - Obstructions M1 to M6, range M2 to M7 (as run)
     - 687,892
     - 109,726
   * - Obstructions M1 to M5 (a test copy of the LEF), range M2 to M7
     - 2,601,748
     - 3,986
   * - Obstructions M1 to M6, range M2 to M8, M8 at no capacity
     - 1,511,716
     - 17,624

The layer adjustments, the grid's M7 straps (11% of the layer) and the 8 um channels were not
the cause. Removing every supply wire changed the overflow by less than 1%.

Fix
---

The partition must keep its M6 obstruction, and M8 carries power only. So the global router's
range now reaches M8 with an adjustment of 1.0 there (``fastroute.tcl``, sourced by the
floorplan step and kept in the database), and detailed routing is held to M2 to M7 again
(``pre_detail_route.tcl``). ``MAX_ROUTING_LAYER`` stays M7. After the fix no net has a guide on
M8. Under the M8 straps the router still sees M7 as blocked, by the same rule, so M7 keeps 58% of
its unblocked resource. Detailed routing sees every M7 track.

Global route
------------

These are global routes with congestion allowed, on databases without a clock tree: the stand-in's
placement, and the resized global placements (``3_4_place_resized``) of the two runs. They
run 30 extra iterations, except the stand-in's route before the fix, which ran 2.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Placement
     - Overflow before
     - Overflow after
     - M7 use before
     - M7 use after
   * - Stand-in
     - 95,344
     - 117
     - 2.0%
     - 5.1%
   * - ``3_place`` views
     - 19,360
     - 618
     - 4.5%
     - 5.4%
   * - ``6_final`` views
     - 30,353
     - 1,364
     - 3.0%
     - 6.0%

The overflow left by the fix (1,204 of the 1,364 on M6 with the ``6_final`` views, 577 of 618
with the ``3_place`` ones) lies almost all in horizontal edges of zero capacity over the south
partitions, about two fifths of it within 15 um of the channel between the partition columns.
With M8 closed to signals, no horizontal layer is free over a partition. We have not yet traced
which nets take these edges. Global route is therefore not clean yet, and detailed routing was
not started.

Clock tree on the placed partition's views
------------------------------------------

The tree on the ``3_place`` views did not finish. The macro pins' latency from their Liberty put
the setup skew of ``clk_core`` at 692 ps (``u_part0/clk_core`` at 1,068 ps), WNS went to -611 ps
and the hold repair stopped at its limit::

    [INFO RSZ-0032] Inserted 4951 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The cause is the partition's missing tree, as above, so the tree was not run again on those
views.

Clock tree on the routed partition's views
------------------------------------------

On the ``6_final`` views the tree gave ``clk_core`` a setup skew of 216 ps (``u_core_reset.stage2``
at 525 ps), and setup repair after it reached -174 ps, about where the stand-in's tree left it
(-163 ps). Hold repair then stopped at its limit on the scan inputs of the partitions::

        final |       1 |    4900 |            0 |    +0.4% | -199.753 | -7883.007 | u_part0/scan_in[2]
    [INFO RSZ-0032] Inserted 4900 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The routed partition's ``scan_in`` pins need 114 ps of hold at the fast corner (its own tree
delays the flops behind them). That is a budget between the two levels, and it is left open here.

Not checked
-----------

Global routing after the clock tree, detailed routing, DRC, IR drop and sign-off of the top were
not run. The global routes above are on placed databases without a tree, with the router run
outside the flow on the same settings. The overflow left by the fix is not traced to its nets.
The views were copied into the top's build folder, so any later change of the partition needs
them written and copied again.
