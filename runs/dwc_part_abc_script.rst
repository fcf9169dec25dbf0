dwc_part: ABC script at the first full synthesis
================================================

The first full synthesis of ``dwc_part`` (RTL at 27547e3) used the flow's speed script for ABC,
with the stock adder map removed and ``SYNTH_ARGS = -noabc``. At the floorplan, sizing and Vt swap
with ideal wires could not close the clock:

.. code-block:: text

   [INFO RSZ-0094] Found 326 endpoints with setup violations.
        final |  ... |    +0.5% | -174.557 |   -33327.5 |   -10486.9 |    130 | g_lane\[2\].u_lane.u_requant.r2_product\[46\]$_DFF_P_/D

After placement the slow corner read -262 ps. The worst endpoints were the gather's window
targets (``phase``, ``target_*``, ``column``), followed by the requantizer's partial products
(``r1_high``, ``r1_low``, -227 ps), the accumulator (-215 ps) and the lane operand registers
(-168 ps). The 31 x 8 partial product alone ran through 35 cells, mostly XNOR chains.

We then synthesized the same RTL with ``ABC_AREA = 1``. That script maps for delay on this kit
(``&if -g`` and ``&synch2`` rounds), and the floorplan repair found nothing to do:

.. code-block:: text

   [INFO RSZ-0098] No setup violations found

Both runs went through placement on the same 152.01 um core, with no setup repair after
placement. Figures are at the slow corner with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Script
     - Cells after synthesis
     - Cell area after synthesis
     - Utilization placed
     - WNS placed
     - TNS placed
     - Hold placed (fast)
   * - speed (``ABC_AREA = 0``)
     - 37,693
     - 4,856 um2
     - 55.1%
     - -262.3 ps
     - -60.31 ns
     - -0.4 ps
   * - area (``ABC_AREA = 1``)
     - 40,269
     - 4,948 um2
     - 54.0%
     - -56.8 ps
     - -3.93 ns
     - +0.8 ps

The flow keeps ``ABC_AREA = 1``. It costs 2% of cell area and adds 7% of cells, and synthesis
took 40 s instead of 2.5 minutes. Its SLVT share after synthesis was 12.9%.

The remaining -57 ps were all in the gather's window target logic, about 30 cells deep, with six
placement buffers on the worst path adding about 240 ps between them.

Two more variants on the speed script were stopped early, once the area script's result was in.
With ``-arith_tree`` the floorplan read -183 ps before repair. The one with ``-booth`` as well was
stopped during synthesis and has no figure.
