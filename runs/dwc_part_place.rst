dwc_part: core size and placement
=================================

This run sized the partition's core from the measured cell area and took RTL ee19433 through
placement. Synthesis gave 39,245 standard cells of 4,823 um2 (8.6% SLVT) beside the five banks.

.. image:: dwc_part_place.png
   :width: 400

The banks (orange) stand along the north edge as planned, B0 (MY), B1 (R0), B2 (MY), B3 (R0),
B4 (MY), with the pin edges of B0/B1 and B2/B3 facing the two wide channels. The placer keeps the
gather and the lanes in one block under the centre of the row and fills channel 2 with the
read-side logic. Channel 3, beside B4's pins, stays almost empty, so B4's 275 pin wires run down
that channel before they turn west.

Core size
---------

The first placement used the 152.01 um core that had been sized on the RTL before ee19433. Its
cells came out smaller, and the floorplan check failed:

.. code-block:: text

   FAIL utilization: 52.9% (cells and taps 5206 um2, macros 7022 um2, core 23107 um2; target 56 +- 3)

The core for 56% is (5,206 + 7,022) / 0.56 = 21,836 um2, or 147.77 um square. We took 547 rows,
147.69 um, and kept the square, since a wider core would only lengthen the bank-to-lane wires.
The channels then come to 25.6, 25.6 and 12.8 um.

Setup at placement
------------------

The place stage repairs only slew and fanout. Its buffers on the gather's long nets cost up to
50 ps each on the worst paths, so a setup repair now runs after detailed placement, with ideal
clocks:

.. code-block:: text

   [INFO RSZ-0094] Found 48 endpoints with setup violations.
          0* | ... | -16.760 | ... |     48 | u_gather.target_one\[7\]$_SDFFE_P
       final | ... |   4.735 | ... |      0 | u_gather.phase\[4\]$_SDFFE_PN0P_/

.. list-table::
   :header-rows: 1

   * - Core
     - Utilization
     - WNS before repair
     - WNS placed
     - TNS placed
     - Hold placed (fast)
   * - 152.01 um
     - 52.9%
     - -1.5 ps
     - -0.5 ps
     - 
     - 
   * - 147.69 um
     - 56.1%
     - -16.8 ps
     - +3.1 ps
     - 0
     - +2.1 ps

Figures are at the slow corner with placement parasitics, except hold. The placed design has
41,795 cells with taps, of which 3.3% are SLVT. Global routing of this placement (with the first
clock tree) found no overflow at 19.2% usage.

Every path within 10 ps of the limit ends in the gather's window target registers (``phase``,
``target_one`` to ``target_three``, ``column``). They start at ``phase`` and run through about 30
cells, so they hold no margin for the clock tree.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` on ``3_place.odb``:

.. code-block:: text

   PASS aspect: core 147.69 x 147.69 um, 1:1.000 (at most 1:1.4)
   PASS utilization: 56.1% (cells and taps 5221 um2, macros 7022 um2, core 21812 um2; target 56 +- 3)
   PASS banks: 5 indexed fakeram_256x128 banks, 5 macros in all
   PASS orientation: B0 to B4 are MY R0 MY R0 MY (plan MY R0 MY R0 MY)
   PASS north row: banks share one row against the core's north edge
   PASS channels: channels 25.62, 25.64, 12.84 um; backs 0.00, 0.00 um
   PASS macro legality: fixed, inside the core, on track, no overlap
   PASS cell legality: check_placement is clean
   PASS keep-outs: halo 2.16 x 2.16 um around each macro, 0 rows inside one
   PASS south pins: 207 signal pins, 0 not on the south edge
   PASS supply pins: on M6 (plan M6)
   PASS routing layers: MAX_ROUTING_LAYER M6 (plan M6), 0 nets above it
   PASS scan flops: 4264 SDFH, 0 other flops
   PASS scan chains: lengths 1066 1066 1066 1066, 0 flops on no chain
   PASS scan enable: 0 scan flops with SE not on scan_en
   PASS clock domain: flops per clock source: clk_core 4264
   PASS supplies: 0 supply pins off their net, grid check clean
   check_floorplan: all items passed

To see it fail, we wrote a copy of an earlier placed database into ``build/`` with bank 1 turned
from R0 to MY (``setOrient`` on the instance, same location) and ran the check on it with
``ODB_FILE`` set. It exited with status 1 on one item:

.. code-block:: text

   FAIL orientation: B0 to B4 are MY MY MY R0 MY (plan MY R0 MY R0 MY)
   check_floorplan: 1 items failed

Its first version also reported broken chains on good data, because it counted every output
port that a flop reaches as a chain end. It now counts only ``scan_out``.

Run times
---------

On 8 threads, with another job sharing the processors:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis (canonicalize, Yosys, database)
     - 0:53
   * - floorplan, banks, taps, grid
     - 0:56
   * - global placement without and with pins, pin placement
     - 4:48
   * - resize
     - 0:50
   * - detailed placement with setup repair
     - 1:08
   * - constraint and floorplan checks
     - about 1:00

Not checked here: the power grid's static drop, which needs the workload's activity, and timing
with a built clock tree.
