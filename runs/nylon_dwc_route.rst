nylon_dwc global routing
========================

Global routing of the top has not converged yet, so routing, GDS and sign-off of the top are
still to come. These runs used the budget stand-in of the partition, as in
``nylon_dwc_place.rst``, and four threads.

Overflow over the south partitions
----------------------------------

The first global route, on the tree of ``nylon_dwc_cts.rst``, ran its 30 extra iterations and then
began to take the clock nets' rules off one by one (GRT-0273), so it was stopped. A separate run
with ``-allow_congestion`` gave the overflow by layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              865869        219628           25.37%             0 /  4 / 56369
    M5              672185        100449           14.94%             0 /  4 / 28806
    M7              465522         12466            2.68%             0 /  2 / 279
    Total          3823462        682412           17.85%             7 / 12 / 85575

Nearly all of it is vertical, in gcells of zero capacity over the south partitions, under the
north partitions' pins. M7, the only layer free there, carries 2.7% of its capacity. So the links
that should cross the south partitions on M7 were assigned to M3 and M5 where the partitions
block them.

We first took the congestion for a lack of room in the strip and the column, and widened them
from 24 and 22.7 um to 36 and 34 um. That left the overflow at 75,781, and the placed WNS went
from -82 to -84 ps, so the outline went back. The stand-in's pins then lay within 30 um of each
other on each partition's edge. Spread over 129 um (``place_pins -min_distance 0.6`` in the
stand-in's flow), they brought the overflow to 57,569 on the placed design, still with M7 at 3%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Overflow
     - M7 usage
     - Placed WNS
   * - Stand-in pins within 30 um
     - 85,575
     - 2.7%
     - -82 ps
   * - Strip 36 um, band 34 um
     - 75,781
     - 2.5%
     - -84 ps
   * - Stand-in pins over 129 um
     - 57,569
     - 3.3%
     - -198 ps

Spread pins cost timing: ``u_part3``'s ``tok_ready`` now leaves the partition up to 130 um further
east, and reaches the bus stage through an unbuffered span of M7 over ``u_part1`` (207 ps in one
buffer stage).

Clock tree with spread pins
---------------------------

On that placement the tree's hold repair stopped at its buffer limit, after 4,859 hold buffers::

    [ERROR RSZ-0060] Max buffer count reached.

The cause is the spread of the register tree's arrivals described in ``nylon_dwc_cts.rst``.

Next steps
----------

* Find why the layer assignment leaves M7 unused over the partitions. A run with capacity
  adjustments that make M3 and M5 unattractive in the partitions' columns, or with M7 as the
  only layer for the north partitions' nets, will tell whether the router or the demand is at
  fault.
* Place the partition's handshake pins (``tok_ready``, ``tok_valid``, ``res_valid``,
  ``res_ready``) at the middle of its south edge, and spread the buses, once the partition's own
  placement allows it.
* Build the core clock tree along the L of the top's logic, as the clock tree record says.

Not checked: detailed routing, DRC, GDS merge, IR drop and sign-off of the top.
