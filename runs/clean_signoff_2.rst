Second clean sign-off run
=========================

``make -j 2 signoff`` from a fresh clone of commit 87a080e with ``build/`` linked to an empty
folder, started at the beginning of a session (01:08). 87a080e adds the OCV derate of the
partition's own paths to its timing models (``model_derate.rst``) and repairs the top's hold to
8 ps in its closing ECO. The run stopped at the top's sign-off, whose setup missed. Commit 4c40eb9
then added a second round to the top's closing ECO stage, and that round was run by hand in the
same clone and build folder (``make nylon_dwc-eco-round`` with the round's variables, as the stage
now runs it), followed by the top's sign-off, the own checks, the views and the release runs. So
the partition and the top's first round come from 87a080e and the top's second round from
4c40eb9, whose change no earlier stage reads; the run is not one uninterrupted ``make signoff``.

Machine: 15 cores. Flows and ECO rounds at fourteen threads on cores 0 to 13, the partition's
sign-off at four jobs on cores 11 to 14 beside the top's flow, the top's sign-off at twelve jobs.

Wall times
----------

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Step
     - Started
     - Wall time
     - Result
   * - Partition flow to GDS (``base``)
     - 01:08
     - 37 min
     - detailed route 20 min, global route 5.5 min
   * - Partition ECO (parasitics, four sessions, report, GDS)
     - 01:45
     - 32 min
     - 4 cells added (3 hold, 1 slew); sessions 1 to 3 each stopped on one scan pin without an
       access point (DRT-1231), the fourth routed clean
   * - Partition views (three corners, with the derate added)
     - 02:17
     - 2 min
     - setup arcs up to +30.1 ps at SS, hold arcs up to +23.7 ps at SS and +14.4 ps at FF
   * - Partition sign-off (``-j 4``, beside the top's flow)
     - 02:19
     - 21 min
     - SIGNOFF PASS
   * - Top flow to GDS (``base``)
     - 02:19
     - 34 min
     - detailed route 16 min; global route no overflow, setup +19.5 ps
   * - Top ECO, first round (parasitics, two sessions, report, GDS)
     - 02:53
     - 31 min
     - 241 hold and 9 slew buffers, 2 cells resized; the first session stopped on one scan pin
       without an access point
   * - Top sign-off
     - 03:25
     - 18 min
     - SIGNOFF FAIL: setup -47.0 ps (100 endpoints), record
   * - Own checks on that layout
     - 03:43
     - 14 min
     - flat timing fails (func SS), the rest pass
   * - Top ECO, second round, 4c40eb9 (parasitics, one session, report, GDS)
     - 03:53
     - 20 min
     - 2 cells resized, 15 pins swapped; routed clean
   * - Top sign-off
     - 04:13
     - 18 min
     - SIGNOFF FAIL: setup -18.4 ps (78 endpoints), record
   * - Own checks
     - 04:32
     - see below
     - flat timing fails (func SS), the rest pass

Partition
---------

``signoff run signoff/dwc_part.toml -j 4``::

    SIGNOFF PASS dwc_part: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +15.5 ps (SS), hold +10.3 ps (FF), 33.64 mW, cell area 5,518.6 um2, wire length
234,353 um: the same layout and figures as the clean run of e8ba6ef, since no stage's input
changed.

Top
---

First round's sign-off::

    FAIL  slack        38 of 39 items passed, 50 s
            fail setup/func/SS: -0.047043 ns (at least 0), u_parser.head_dest[1]$_DFFE_PP_/QN to u_parser.spare_tok_data[29]$_DFFE_PP_/D; 100 of 7446 endpoints miss, by 2.021 ns in all
    SIGNOFF FAIL nylon_dwc (not signed off): 29 passed; failed: slack, record; not applicable: frozen, antenna, faults

The routed base read -11.1 ps on that path with sign-off's parasitics. The first round's repair
read +5.2 ps after it, but its 241 hold buffers changed the pins of many nets, which the router
laid anew on new guides. One of them, the 105-load net of ``place5750`` in ``u_parser``, put
38 ps more on the branch to ``_18218_`` (160.4 ps to 198.2 ps at that cell's output, same load).

Second round's sign-off::

    FAIL  slack        38 of 39 items passed, 56 s
            fail setup/func/SS: -0.018358 ns (at least 0), u_parser.head_dest[1]$_DFFE_PP_/QN to u_parser.spare_tok_data[5]$_DFFE_PP_/D; 78 of 7446 endpoints miss, by 0.5007 ns in all
    FAIL  record       21 of 22 items passed, 0 s
            fail setup_slack_ns: -0.018358, recorded as 0.010825 (within 0.0168)
    SIGNOFF FAIL nylon_dwc (not signed off): 29 passed; failed: slack, record; not applicable: frozen, antenna, faults

The second round read -47.0 ps before its repair and +6.3 ps after it (two cells upsized, fifteen
pins swapped), but sign-off read -18.4 ps. Each net whose cells the repair changes loses the
parasitics read from sign-off's SPEF, and the resizer then times it without wires (EST-0027, "no
estimated parasitics. Using wire load models"), so a round's own reading after repair is
optimistic on exactly the nets it changed. Every other check passes: hold +8.1 ps (FF), TT setup
+104.3 ps, FF setup +166.2 ps, shift setup +363.7 ps at SS, clock slew 46.8 ps (limit 60), port
skew 30.2 ps at FF (limit 42.1), IR 1.09% VDD and 1.11% VSS (limit 1.2%), 167.77 mW, cell area
2,991.7 um2, wire length 365,435 um (the record's wire length passes now).

Own checks
----------

``make -k -j 4 --output-sync=target own-checks`` on the second round's layouts:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Check
     - Verdict
     - Figures
   * - ``check-scan``
     - pass
     - every chain shifted at both levels
   * - ``check-xprop``
     - pass
     - both levels
   * - ``check-slvt``
     - pass
     - every level at most 35%
   * - ``check-ir``
     - pass
     - at 1.25 times the workload's power: top logic 1.36% VDD, 1.38% VSS; copies at most
       1.33% VDD (``u_part3``)
   * - ``check-latency``
     - pass
     - worst 11 cycles (at most 12)
   * - ``check-flat``
     - **fail**
     - func SS setup -18.4 ps in the top (the sign-off miss) and -11.5 ps on 3 endpoints into
       ``u_part2``; func FF, shift SS and shift FF pass
   * - ``check-power``
     - pass
     - sparse run's IR through both levels under 3%

Flat timing, by region (func, SS, setup)::

    top                          6487         78        -18.4
    top -> u_part2                352          3        -11.5
    u_part2                      8873          0         15.5
    u_part3 -> top                237          0         15.6

and (shift, FF, hold)::

    top -> u_part1                 84          0         16.6
    u_part1                      3240          0         10.5

The shift hold into ``u_part1`` that failed in the clean run of e8ba6ef (-3.6 ps) passes at
+16.6 ps: the derate in the models made the top repair it. The path into ``u_part2`` still
misses: from ``u_ctrl.cfg_blocks_m1[3]`` through the top's buffers to ``u_part2/blocks_m1[3]``,
where flat timing read -12.0 ps and the top's own timing +12.7 ps at the driving pin
(``drop_buffer_37391/Y``) on the first round's layout.

The edges of the copies, compared
---------------------------------

``scripts/flat_timing.tcl`` of 6b503d4, given ``model:FOLDER`` for the partition and
``FLAT_BOUNDARY``, timed the first round's top once on the partition's models (as sign-off
does) and once flat, and wrote the worst slack at each of the top's 1,283 pins on a net to or
from a copy (clock pins left out below):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Flat minus model, ps
     - Pins
     - Mean
     - Least
     - Most
   * - func SS, setup
     - 1,218
     - -17.1
     - -39.4
     - +51.8
   * - func SS, hold
     - 1,218
     - +54.3
     - -88.0
     - +104.8
   * - shift FF, setup
     - 1,226
     - -13.8
     - -31.3
     - +0.1
   * - shift FF, hold
     - 1,226
     - +33.1
     - -11.3
     - +61.9

The two analyses do not agree within a few ps. Flat timing reads setup into the copies worse and
hold better, by up to 39 ps, which is what data arriving later inside the copy gives. The
models' setup and hold arcs are scalars, written with an ideal transition at the input, while
the top's long links from the strip reach a copy's pins with a slow transition that the copy's
first cell (an input or hold buffer) then passes on. The ``ahb_hwdata`` miss of ``check-views``
has the same form at the top's own inputs. This is a reasoned cause, not yet measured pin by
pin. The likely fix is to write the models' input arcs at the transition that the top
guarantees at a copy's pins, with that transition set as a limit on those nets at the top.

Not run or not done
-------------------

The run is not one uninterrupted ``make signoff``: make stopped at the top's first sign-off, and
the second ECO round, the second sign-off, the own checks, the views and the release runs were
started by hand in the same folder. The views, ``check-views`` and the release runs are recorded
in ``release_attempt.rst``. No tag was made.

Third round, on the fixed ECO (experiment)
------------------------------------------

The second round's optimism came from its repair, not from the router. Resizing a cell keeps its
nets' parasitics from the SPEF (a trial upsizing of ``place7314`` read the same -12.1 ps with and
without the step below), but a pin swap or a new buffer connects or disconnects pins, which
drops the net's parasitics, and the resizer then times that net without wires. Commit bf42b49
estimates every net from its global route and reads the SPEF again over it, so that changed nets
keep an estimate, and leaves pin swaps out of the setup repair. Its closing ECO was run once more
by hand on the second round's layout, into a variant of its own (``make nylon_dwc-eco-round
NYLON_DWC_VARIANT=eco3 NYLON_DWC_ECO_FROM=eco NYLON_DWC_ECO_OUT=build/nylon_dwc/eco3_signoff``,
21 minutes, one session): four cells upsized and three buffers added, all in ``u_parser``. It read
+6.0 ps after its repair, and sign-off's parasitics and slack read +3.8 ps setup and +8.1 ps hold::

    FAIL  slack        39 of 40 items passed, 79 s
            fail pending/setup/func/SS: nothing fails under the pending row nylon_dwc:slack:setup/func/SS: remove the row
    figures: period_ns=0.84175 setup_slack_ns=0.003784 hold_slack_ns=0.008088

The row was then removed (fac2acf). Flat timing on this layout (``make check-flat`` with
``TOP_RESULTS``, ``TOP_SIGNOFF`` and ``CHECKS_WORK`` pointed at it), func SS::

    top                          6358          0          3.8
    top -> u_part2                352          3        -11.6
    u_part2 -> top                201          4         -5.1

func FF, shift SS and shift FF pass. The top's own miss is gone; the path into ``u_part2`` is as
before, and four paths from ``u_part2`` into the changed ``u_parser`` logic now miss flat by
5.1 ps, which the top's own timing through the models passes: the same disagreement at the
copies' edges. ``check-scan``, ``check-xprop`` and ``check-slvt`` pass on it. Its whole sign-off
(``signoff run signoff/nylon_dwc.toml -D variant=eco3 -j 8 --out build/signoff-eco3/nylon_dwc`` at
fac2acf, 05:16 to 05:47, beside the top's release run)::

    SIGNOFF PASS nylon_dwc: 31 passed; not applicable: frozen, antenna, faults

``check-ir`` (top logic and every copy under 3% at 1.25 times the workload's power) and
``check-latency`` (11 cycles) pass on it too. ``check-power`` passed, but its sparse runs read
the configuration's default variant, so their layout was the second round's, not ``eco3``.

Setup +3.8 ps (SS), TT +120.0 ps, FF +175.6 ps; hold +8.1 ps (FF); shift setup +363.7 ps; clock
slew 46.8 ps; port skew 30.4 ps at FF; IR 1.09% VDD, 1.11% VSS; 167.77 mW; cell area 2,992.3 um2;
wire length 365,435 um; the record passes.

This layout is not what the committed flow builds: the flow runs two rounds from ``base``, and a
clean run at bf42b49 or later would build both with the fixed script.
