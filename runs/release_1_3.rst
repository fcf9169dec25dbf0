Release 1.3: the timed ERROR check, both levels rebuilt from an empty build folder
==================================================================================

A store write or START whose request is raised when a core reset begins is answered ERROR by the
AHB slave itself, after four ``clk_ahb`` cycles of CORE_RESET (``doc/plan.rst``, "Clocks, resets
and crossings"). The bench checked that such a write gets ERROR and has no effect, but not when
the ERROR comes. At the specified clocks the core's acknowledge of a request that it carried out
reaches the AHB side no later than CORE_RESET does, so an ERROR given on the first cycle of
CORE_RESET still matches the outcome, and a slave that counted wrong passed every run. 93fc353
adds the count to ``+test=reset_core``: CORE_RESET sets on the second ``clk_ahb`` edge after
``rst_core_n`` falls, so a write refused by a long reset must end its data phase on the eighth
edge after the last ``clk_ahb`` edge before the fall. The two waiting writes of the run and 16
new points (eight STARTs, eight store writes, falls across the first two AHB cycles after the
address phase) check it. With the slave's count changed to answer on the first cycle
(``reset_cycles != 2'd3``), the run fails::

    store write waiting for the core: rst_core_n falls at A0 + 0.300 ns, ERROR ends at A0 + 5, want ERROR at A0 + 8
    ERROR store write waiting for the core: ERROR ends at A0 + 5, want ERROR at A0 + 8 after four cycles of CORE_RESET
    BENCH FAIL 10 errors, first reported above

On the RTL every run passes, and the new points all end on their edge::

    timed ERROR sweep: 16 points, 16 ended on the edge of four CORE_RESET cycles

The RTL is release 1.2's. Both levels were built again with ``make`` in a fresh clone whose build
folder was empty. The partition's flow, ECO and views ran at 1a22694, and every later step at
93fc353, whose only change is the bench and its documentation.

=====================================  ==========  ==========  ==========
Step                                   commit      start       end
=====================================  ==========  ==========  ==========
Partition flow to GDS                  1a22694     11:06       11:50
Partition ECO stage and views          1a22694     11:50       12:36
Partition sign-off                     93fc353     12:36       13:07
Top flow to GDS                        93fc353     12:36       13:23
Top rounds 1 and 2                     93fc353     13:23       13:48
Top sign-off, own checks               93fc353     13:48       14:23
``make views-only``, view checks       93fc353     14:23       14:30
Partition release run                  93fc353     14:30       15:00
Top release run                        93fc353     15:00       15:49
=====================================  ==========  ==========  ==========

The build repeated release 1.2 exactly. The partition's ECO again lost access points on untouched
nets (three ``DRT-1231`` stops) and routed again. The top's first round added 22 cells and resized
4, and the second found nothing. Every sign-off figure of both levels equals release 1.2's, and
``scripts/layout_picture.py`` drew the routed top to the same bytes, so ``runs/nylon_dwc_route.png``
stands. The record check passed, so ``runs/signoff.csv`` stays as recorded for release 1.1::

    SIGNOFF PASS dwc_part: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       3 of 3 items passed, 87 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nylon_dwc: 32 passed; not applicable: antenna, faults

Figures (sign-off, ``build/signed/NAME/report.json``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - This run
     - Limit
   * - Partition setup, hold (FF)
     - +15.5 ps, +10.3 ps
     - 0
   * - Top setup, func SS
     - +14.8 ps
     - 0
   * - Top hold, func and shift FF
     - +2.8, +2.8 ps
     - 0
   * - Top shift setup (100 MHz)
     - +372.8 ps
     - 0
   * - Clock slew at flops (TT)
     - 55.9 ps
     - 60 ps
   * - Top IR, VDD and VSS
     - 0.96%, 1.06%
     - 1.2%
   * - Power, workload, top and one partition
     - 167.81 mW, 33.64 mW
     - reported
   * - Mutants, all and control, top and partition
     - 93.3% and 100%, 96.7% and 100%
     - 85%, 70%
   * - Lines and branches, top
     - 99.4% (875 of 880), 99.3% (404 of 407)
     - 90%
   * - Bench simulation, twelve runs together
     - 12.5 s (top's sign-off), 13.2 s (partition's)
     - 40 s

The fixed draw of 30 mutants holds none at the ERROR count, so the mutant figures do not move.

Own checks (``make -j 4 own-checks``, exit 0): SCAN PASS and SHIFT PASS at both levels, XPROP
PASS at both levels, SLVT PASS (top 8.3%, partition 2.8%, all levels 3.5%), LATENCY PASS (worst
11 cycles), IR PASS at 1.25 times the workload's and the sparse run's power (worst 1.37% VSS in
the top logic, sparse), and FLAT PASS in func and shift at SS and FF (func SS worst +5.8 ps out of
``u_part2``, hold +2.8 ps at FF).

``make views-only`` wrote every view, and ``make check-sdc-views`` read the eight SDC views
(SDC VIEW PASS for each). ``make check-views``: VIEWS PASS at SS and FF, 734 port checks each;
largest difference 4.2 ps at SS (output setup, ``m_axis_tdata[105]``) and 2.6 ps at FF. Output
hold is printed and not judged (192.4 ps at ``ahb_hrdata[10]`` at SS). ``make check-views-drivers``
passed, as the slow model written with the port drivers in was refused: ``VIEWS FAIL: 120 port
checks differ by more than 6 ps, first ahb_hsel setup: layout 1328.3 ps, model 1335.7 ps``.

Release runs (``signoff run signoff/NAME.toml --release``, reports under ``build/release/``), both
at 93fc353::

    PASS  faults       8 of 8 items passed, 885 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dwc_part: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  frozen       3 of 3 items passed, 104 s
    PASS  faults       8 of 8 items passed, 1486 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nylon_dwc: 33 passed; not applicable: antenna

Every release fault passed its check clean and failed it with the fault planted. This is release
1.3, tagged ``v1.3`` on 93fc353. Later commits change only documents and run records.

Not run or estimated:

- the bench checks when the ERROR comes only after a long core reset. After a reset that shows
  CORE_RESET for fewer than four cycles, the slave waits for the core's refusal, and the bench
  checks only that the write gets ERROR and has no effect;
- sign-off's rule deck ran on a drawn sample of each die, as in release 1.2;
- the kit's SRAMs have typical views only, so their timing and every power and IR figure are
  estimates.
