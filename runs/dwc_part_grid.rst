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

The grid is now the last row. Its M5 straps take about a third of the M5 tracks and its M6
straps a quarter of the M6 tracks, where the platform's grid took 8% and 14%. Global routing
(RTL 80a7892) still found no overflow:

.. code-block:: text

   M2              400678        126334           31.53%             0 /  0 /  0
   M3              389374        135124           34.70%             0 /  0 /  0
   M4              396210         64996           16.40%             0 /  0 /  0
   M5              323078         50075           15.50%             0 /  0 /  0
   M6              313838         48568           15.48%             0 /  0 /  0
   Total          1823178        425097           23.32%             0 /  0 /  0

With the platform's grid the same step had 2,163,245 resources at 19.2% usage.

These figures are estimates. The activity is not the workload's, the corner is the slow one
where sign-off takes the typical one, and the banks count with their typical-only Liberty power.
Sign-off's own analysis with the peak workload's activity decides.
