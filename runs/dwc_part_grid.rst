dwc_part: power grid strength
=============================

The partition's grid started as the platform's: M1 and M2 rails, M5 straps of 0.12 um and M6
straps of 0.288 um, both at 5.4 um pitch, with the M6 straps as supply pins. Before routing we
estimated its static drop on the database after the clock tree (RTL ee19433), fed from every M6
strap as sign-off feeds a block from its pins. Power came from the slow corner with an activity
of 0.25 on every input, which the lanes' multipliers propagate at a high rate:

.. code-block:: text

   Combinational          7.30e-02   5.11e-02   3.64e-04   1.24e-01  76.0%
   Macro                  1.62e-02   0.00e+00   6.44e-04   1.68e-02  10.3%
   Total                  1.05e-01   5.70e-02   1.15e-03   1.64e-01 100.0%
   ########## IR report #################
   Net              : VDD
   Worstcase IR drop: 3.76e-02 V
   Percentage drop  : 5.96 %

The drop was worst under the lanes along the south edge, 20 to 38 mV over most of the lower
third, and under 7 mV in the bank row. The banks draw 3.3 mW each, and the lanes about 145 mW
between them, so the lanes size the grid.

We replaced the grid on that database and repeated the analysis with the same power:

.. list-table::
   :header-rows: 1

   * - M5 straps
     - M6 straps
     - Drop VDD
     - Drop VSS
   * - 0.12 um at 5.4 um
     - 0.288 um at 5.4 um
     - 5.96%
     - 5.71%
   * - 0.12 um at 2.7 um
     - 0.288 um at 5.4 um
     - 2.86%
     - 2.82%
   * - 0.12 um at 5.4 um
     - 0.288 um at 2.7 um
     - 4.75%
     - 4.04%
   * - 0.216 um at 2.7 um
     - 0.288 um at 5.4 um
     - 1.85%
     - 1.73%
   * - 0.408 um at 5.4 um
     - 0.288 um at 2.7 um
     - 2.84%
     - 2.77%
   * - 0.12 um at 1.35 um
     - 0.288 um at 2.7 um
     - 1.03%
     - 1.03%
   * - 0.216 um at 2.7 um
     - 0.288 um at 2.7 um
     - 1.33%
     - 1.19%
   * - 0.408 um at 2.7 um
     - 0.288 um at 2.7 um
     - 0.90%
     - 0.96%

Most of the drop is in the via stacks from the M2 rails up to M5 and in the short rail segments
between them: doubling the M5 straps halves the drop, while doubling the M6 straps alone takes
off a fifth. A wider M5 strap also lowers it, since each stack then gets more cuts along the rail.

We first took the last row. Global routing (RTL 80a7892) still found no overflow, at 23.3% usage
against 19.2% with the platform's grid, with M3 the fullest layer at 34.7%. Detailed routing then
came down from 18,901 violations to 33 in eight iterations, all on M3 and all against the supply:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33.
   Viol/Layer          M3
   Metal Spacing       21
   Short               12

   violation type: Metal Spacing
   	srcs: net:net4584 net:VSS
   	bbox = (120.2040, 4.3370) - (120.2220, 4.3510) on Layer M3

The stubborn-tile iterations made no progress, and the router grew to 43 GB and ended on a
termination signal in the ninth, after 58 minutes. Each stack from M2 to M5 lands a bar on M3 as
long as the strap is wide (0.39 um for the 0.408 um strap, 11 cuts), across the vertical M3
tracks, at every rail. With those straps at 2.7 um, a third of all M3 tracks ran under a strap
and were cut every 0.54 um.

The grid is now 0.12 um M5 straps at 1.35 um and 0.288 um M6 straps at 2.7 um (1.03% in the
estimate). It has about half the cuts per micron of the 0.408 um grid, in bars of 0.11 um, so it
cuts half as many M3 tracks, while the M5 straps take about a quarter of the M5 tracks.

These figures are estimates. The activity is not the workload's, the corner is the slow one
where sign-off takes the typical one, and the banks count with their typical-only Liberty power.
Sign-off's own analysis with the peak workload's activity decides.
