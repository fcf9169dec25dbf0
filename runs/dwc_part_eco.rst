dwc_part: closing ECO, routed
=============================

The closing ECO (``flow/common/eco.tcl``, ``make dwc_part-eco``) repairs on the routed
partition (variant ``base``, RTL 80a7892) the two setup misses and the 13 slew misses of the first
whole sign-off run (``dwc_part_signoff.rst``), from sign-off's own SS and FF parasitics, and
writes the variant ``eco``. The repair is the same as before: ``repair_design`` buffers the two
select nets over the slew limit, and ``repair_timing`` sizes up four cells on the ring-to-weight
paths. What changed is what the stage does around it.

.. list-table::
   :header-rows: 1

   * - Cell
     - Before
     - After
     - Why
   * - ``load_slew7835``, ``load_slew7836``
     - (new)
     - BUFx8
     - slew on the set select nets
   * - ``rebuffer7624``
     - BUFx6f
     - BUFx12f
     - setup, row to weight
   * - ``place4506``
     - BUFx4f (SLVT)
     - BUFx6f (SLVT)
     - setup, row to weight
   * - ``_72053_``
     - INVx3
     - INVx4
     - setup, row to weight
   * - ``_68849_``
     - AND3x1
     - AND3x2
     - setup, row to weight

Cause and fix
-------------

The earlier stage also repaired hold with a 10 ps margin, which added two buffers for a check
that sign-off passed at +6.9 ps. We dropped that repair. Hold at the fast corner, read with
sign-off's parasitics after the changes, stays at +6.85 ps, and the stage repairs hold only if it
falls under 5 ps. The six changed cells get two sites of placement padding for legalization,
with every other cell locked, so that only 11 nets lose their wires.

The two pins that lost their access points before lost them again without the hold buffers:

.. code-block:: text

   ECO: wires of 11 nets removed for rerouting
       Completing 30% with 88 violations.
   [ERROR DRT-1231] Pin g_lane\[1\].u_lane.o_activation\[16\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_gather.cache\[413\]$_DFFE_PP_/SE does not have access point

Neither flop stands beside a changed cell, and both pins are on scan enable branches (``net4548``
with 34 loads, ``net4504`` with 43) that the ECO does not touch. The earlier fallback had removed
the wires of 3,990 nets, and its reroute followed the full route of the base run pass for pass
(2,658 violations at 30% of the first pass against 2,569, then 12,859 against 12,683), which is
why it had not converged.

We then removed the wires of the two named nets only and routed again in the same session. The
pass was incremental this time (wire length 234,109 um against 234,091), but the second route
started from the 88 markers that the stopped one had left, and after 64 iterations exactly 88
remained, shorts and spacing errors on the new select nets and their neighbours:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 429.
   [INFO DRT-0199]   Number of violations = 176.
   [INFO DRT-0199]   Number of violations = 167.
   [INFO DRT-0199]   Number of violations = 88.
   [INFO DRT-0200] Skipping iteration 61

So a route that DRT-1231 stops is not run again in that session. The stage writes the nets named
in the errors to ``eco_access_nets.txt`` and stops, and ``make`` runs it once more, which then
removes those nets' wires along with the 11 changed ones before its only detailed route.

With the wires of the two scan enable nets removed from the start, 13 nets in all, the one
detailed route of the second session converged and the stage wrote the layout:

.. code-block:: text

   ECO: wires of 13 nets removed for rerouting
   [INFO DRT-0199]   Number of violations = 341.
   [INFO DRT-0199]   Number of violations = 88.
   [INFO DRT-0199]   Number of violations = 79.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:28:41, elapsed time = 00:39:46, memory = 15035.68 (MB), peak = 17165.49 (MB)

The whole session took 45 minutes on four threads, of which pin access took 4 and detailed
route 40, and memory peaked at 17.2 GB. Wire length is 234,090 um against the base's 234,091, with
411,151 vias against 411,149. The first two passes of the router walk the whole partition
however small the change, so about 35 of those minutes are the price of any detailed route here.
The patch is the same cell for cell in every session, so this run took the two nets from the
stopped session's errors and ran only the second session. ``make dwc_part-eco`` runs both, which
adds about 14 minutes.

Before and after
----------------

The whole sign-off run on the ECO layout (``signoff run signoff/dwc_part.toml -j 4``, 22
minutes on four processors) failed only where ``signoff/pending`` still listed a miss that now
passed:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 284 s
           fail pending/setup/func/SS: nothing fails under the pending row dwc_part:slack:setup/func/SS: remove the row
   FAIL  electrical   13 of 14 items passed, 280 s
           fail pending/slew/*: nothing fails under the pending row dwc_part:electrical:slew/*: remove the row
   PASS  drc          3 of 3 items passed, 1221 s
   SIGNOFF FAIL dwc_part (not signed off): 23 passed; failed: gatesim, power, ir, slack, electrical; open: record

Gatesim, power and ir failed the same way, and those five rows are removed. Every other check
passed, among them frozen, equiv, rtl, lvs, routing, drc and clocks.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base
     - ECO
   * - Setup, func, SS / TT / FF
     - -8.6 / +123.1 / +177.0 ps
     - +9.0 / +123.1 / +176.6 ps
   * - Setup misses
     - 2 endpoints, -13.8 ps in all
     - none
   * - Hold, FF
     - +6.9 ps
     - +6.9 ps
   * - Worst slew, FF (limit 320 ps)
     - 326.7 ps, 13 pins over
     - 290.3 ps
   * - Cells placed, cell area, utilization
     - 42,596, 5,508 um2, 57.8%
     - 42,598, 5,508 um2, 57.8%
   * - Wire length, vias
     - 234,091 um, 411,149
     - 234,091 um, 411,151
   * - Router violations, DRC markers beyond the stock ones
     - 0, 0
     - 0, 0
   * - Clock latency (SS), skew, slew
     - 276 ps, 43 ps, 24 ps
     - 276 ps, 43 ps, 24 ps

The flow's own final report reads +7.6 ps of setup and +5.2 ps of hold, the latter 1.7 ps under
sign-off's, since it reads one SPEF for both corners.

Views
-----

``write_timing_model`` counts a port's driving cell into every arc, which hides hold at the top.
The views now read ``constraints/dwc_part.sdc`` again with ``DWC_PART_TIMING_MODEL`` set, which
skips both ``set_driving_cell`` lines, through a stage ``6_views`` that links to the final layout
and its parasitics. Read that way, the SDC gave no ``set_driving_cell`` in ``write_sdc``, and
without the variable it gave all 169. The clock-to-output arc of ``res_valid`` fell from 453.1 to
437.9 ps in the slow view and from 274.0 to 269.0 ps in the fast one, and the hold arc of
``tok_valid`` from 173.2 to 164.1 ps and from 120.4 to 118.2 ps.

Not checked
-----------

The record check stays open: its figures go to ``runs/signoff.csv`` only from a run with
``--record``, which we have not made yet. The drc check ran its deck on 45 of the die's 225
windows, as it does by default. The views were written and their clock-to-output and hold arcs
compared with the base's, but the top has not been timed on them. The first session of the
stage, which stops on DRT-1231 and writes the list, has not run under ``make``: its two nets came
from the errors of the same-session attempt above. The sign-off run read the SDC while its view
variable was still called ``DWC_PART_VIEWS``, a name that the top's flow already uses for the
partition's folder. It was renamed to ``DWC_PART_TIMING_MODEL`` before the views above were
written, and neither name is set in a sign-off session.

Output port drivers
-------------------

The top's sign-off of its routed layout (``nylon_dwc_signoff.rst``) read up to 490 ps of slew at
the loads of the north copies' result outputs (limit 320), and ``u_part3``'s ``tok_ready`` missed
setup by 10.7 ps: those links cross the south copy on M7 for about 170 um, with no row under them,
and ``buffer_ports`` had left a BUFx2 on each output. The ECO now runs
``flow/dwc_part/eco_port_drivers.tcl`` after the incremental route starts, which makes the 30
buffered outputs (28 result bits, ``res_valid``, ``tok_ready``; the four zero bits have tie cells)
BUFx12f, and then repairs as before. ``make DWC_PART_VARIANT=eco dwc_part-eco-stages`` took 27
minutes at eight threads and needed no second session::

    ECO: 30 output port drivers are BUFx12f_ASAP7_75t_L
    [INFO RSZ-0094] Found 11 endpoints with setup violations.
    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    [INFO DRT-0199]   Number of violations = 0.

The views were written again, and ``signoff run signoff/dwc_part.toml --record`` on the new
layout gave::

    SIGNOFF PASS dwc_part: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Before
     - With BUFx12f port drivers
   * - Setup, hold (WNS)
     - +9.0 ps, +6.9 ps
     - +9.1 ps, +6.9 ps
   * - Cell area, power at the workload
     - 5,508.2 um2, 33.58 mW
     - 5,514.4 um2, 33.60 mW

Second round
------------

A second round on this layout (variant ``eco2``, ``make dwc_part-eco2``) adds one BUFx12f at the
clock pin for flat timing at the top; ``flat_closure.rst`` gives its cause, its lines and its
sign-off run (SIGNOFF PASS, setup +9.0 ps, hold +7.1 ps).
