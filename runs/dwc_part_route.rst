dwc_part: first routed run to GDS
=================================

This run took RTL 80a7892 from synthesis to ``6_final.gds`` with the grid of
``dwc_part_grid.rst`` (M5 0.12 um at 1.35 um, M6 0.288 um at 2.7 um) and the balanced clock tree
of ``dwc_part_cts.rst``. The placement picture, ``dwc_part_place.png``, is from this run.

Synthesis gave 39,017 standard cells of 4,798 um2, 7.5% of them SLVT. Placement came out at
56.0% utilization with every floorplan and scan item passed, and the design was timing-clean at
the slow corner before the tree.

Timing by stage
---------------

Slacks are the flow's own: setup at the slow corner, hold at the fast one, placement parasitics
up to the tree, global-route parasitics after it, extracted ones at the end.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Cells (no taps, fill)
   * - placed
     - +10.4 ps
     - 0
     - -0.3 ps (ideal clock)
     - 38,629
   * - tree, before repair
     - -115.5 ps
     - 
     - -51.2 ps
     - 
   * - tree, after repair
     - +1.4 ps
     - 0
     - +15.0 ps
     - 
   * - global route, after repair
     - -2.1 ps
     - -2.1 ps
     - +15.0 ps
     - 
   * - routed, extracted
     - -8.6 ps
     - -13.8 ps
     - no violation
     - 42,596

Before repair, the tree's worst setup checks are the lanes' pipeline gates, reached from
``scan_en`` at its 400 ps budget and from the gather: the gates sit about 150 ps into the tree,
and their flops about 300 ps. The final report puts the skew to those gates at 198 ps:

.. code-block:: text

    298.10 source latency rst_n$_DFF_P_/CLK ^
   -125.24 target latency g_lane[1].u_lane.u_pipe_gate.u_icg/CLK ^
    197.86 setup skew

Routed, two endpoints miss. The worst starts at the bank ring's row register and ends at a lane's
weight operand, through the row decode that selects each lane's coefficient set:

.. code-block:: text

   Startpoint: u_ring.row[4]$_SDFFE_PN0P_
   Endpoint: g_lane[1].u_lane.o_weight[2]$_DFF_P_
       9    9.69  125.40   80.90  573.76 ^ _68849_/Y (AND3x1_ASAP7_75t_L)
      27   27.48  127.10   68.08  757.66 ^ _72053_/Y (INVx3_ASAP7_75t_L)
      48   50.77   77.60   54.52  825.47 ^ place3108/Y (BUFx10_ASAP7_75t_L)
                  178.09   56.25  881.72 ^ _37693_/A2 (AOI21x1_ASAP7_75t_L)

Three nets with fanouts of 9, 27 and 48 cost about 260 ps between them, 56 ps of it in the last
wire. The select fans out from one register to the weight muxes of all four lanes.

Routing
-------

Global routing used 21.0% of the resources with no overflow (M3 28.7%, the fullest). Detailed
routing cleared all violations in its sixth stubborn-tile iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12683.
   [INFO DRT-0199]   Number of violations = 2171.
   [INFO DRT-0199]   Number of violations = 1703.
   ...
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

The signal wire length is 234,091 um, with none on M7. The floorplan check passes on
``6_final.odb`` as well, at 57.8% utilization without fill and with the four chains traced
through the hold buffers (1,066 flops each).

Static drop, estimated again on the final database with the same activity of 0.25 and the slow
corner, reads 1.08% on VDD and 1.11% on VSS.

Run times
---------

On 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 0:43
   * - floorplan, banks, taps, grid
     - 0:46
   * - placement with setup repair
     - 10:01
   * - clock tree with repair
     - 3:31
   * - global route with repair
     - 7:58
   * - detailed route
     - 49:36
   * - fill, GDS and final report
     - 3:20

Not done here: the sign-off run of the routed block, the flow's repair after detailed routing
(there is none, so the last 8.6 ps stand), and static drop with the workload's activity.
