Release 1.2: the pending window of the core control laid out
=============================================================

Release 1.1's core control released its refusal after a core reset only once the request and the
pending flag had both been low for three core cycles. After a core reset that met a waiting store
write, the core refused the old request in its first cycle out of reset, and the AHB side dropped
that request in the same AHB cycle in which the next write's address phase raised the pending
flag. The core then never saw three quiet cycles, so a START or store write issued right after a
``STATUS`` read that showed CORE_RESET clear got ERROR. e8cbb63 counts a pending flag only if the
core sees it in its first three cycles out of reset (``doc/plan.rst``, "Clocks, resets and
crossings"). The bench's ``reset_core`` run gained 60 points that read ``STATUS`` on the first five
``clk_ahb`` edges after the reset and write on the next address phase (36282fb). It fails with 8
errors on the RTL before e8cbb63 and passes on it::

    release point 0: rst_core_n low at A0 + 4.191 ns for 45.034 ns, STATUS at A0 + 16 (edge 2 after the rise) 00000000, START at A0 + 18 ERROR
    ERROR release point 0: START got ERROR after a STATUS read that showed CORE_RESET clear
    release sweep: 60 points, CORE_RESET clear in 47 reads, 21 follow-up writes refused
    BENCH FAIL 8 errors, first reported above

``dwc_core_ctrl`` is in the top only. The partition's flow, ECO stage and views are release 1.1's,
kept in the build folder: none of their inputs changed, so ``make`` did not run them again. The
partition's sign-off, which simulates the top's RTL around the partition, ran again on the new RTL.

=====================================  ==========  ==========  ==========
Step                                   commit      start       end
=====================================  ==========  ==========  ==========
Partition sign-off                     e8cbb63     14:26       14:50
Top flow to GDS                        e8cbb63     14:26       15:00
Top round 1 (parasitics, ECO)          e8cbb63     15:00       15:19
Top round 2 (no change)                e8cbb63     15:19       15:26
Top sign-off, own checks               df598b3     15:29       15:58
``make views-only``, view checks       df598b3     15:58       16:03
Partition release run                  df598b3     15:52       16:12
Top release run                        df598b3     16:12       16:54
=====================================  ==========  ==========  ==========

Between e8cbb63 and df598b3 only the bench and documents changed, so the top's sign-off at df598b3
judges the layout built at e8cbb63 with the new bench. The partition's sign-off ran the bench of
e8cbb63; its release run at df598b3 ran the new one.

The first ECO round added 22 cells and resized 4. The second round found nothing to repair and kept
the layout. Sign-off passed at both levels, the top's record check included, since no recorded
figure moved by more than 2%::

    SIGNOFF PASS dwc_part: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       3 of 3 items passed, 74 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nylon_dwc: 32 passed; not applicable: antenna, faults

``runs/signoff.csv`` therefore stays as recorded for release 1.1. Every figure of the partition's
sign-off equals release 1.1's.

Figures (sign-off, ``build/signed/NAME/report.json``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1
     - This run
     - Limit
   * - Top setup, func SS
     - +12.7 ps
     - +14.8 ps
     - 0
   * - Top hold, func and shift FF
     - +8.3, +8.3 ps
     - +2.8, +2.8 ps
     - 0
   * - Top shift setup (100 MHz)
     - +404.3 ps
     - +372.8 ps
     - 0
   * - Clock slew at flops (TT)
     - 57.2 ps
     - 55.9 ps
     - 60 ps
   * - Port skew, func clk_core
     - 24.2 ps (SS), 21.7 ps (FF)
     - 21.3 ps (SS), 22.5 ps (FF)
     - 42.1 ps
   * - Top IR, VDD and VSS
     - 1.00%, 1.12%
     - 0.96%, 1.06%
     - 1.2%
   * - Top power, workload
     - 167.79 mW
     - 167.81 mW
     - reported
   * - Top cells after synthesis, placed
     - 16,625, 21,861
     - 16,645, 22,047
     - none
   * - Top mutants, all and control
     - 93.3% (28 of 30), 100%
     - 93.3% (28 of 30), 100%
     - 85%, 70%
   * - Top lines and branches covered
     - 99.4% (873 of 878), 99.3% (404 of 407)
     - 99.4% (875 of 880), 99.3% (404 of 407)
     - 90%

The top's worst setup path runs from ``u_skew.w_valid[1]`` to the result FIFO
(``u_fifo.even_bank[3][42]``). The clock slew's worst pin is now ``u_skew.pixels[0][8]``. One of
the 30 mutants lies in the new window counter (bit 1 of ``window_q`` stuck at 0) and is caught by
``+test=ahb``. The survivors are release 1.1's two.

Hold is thinner than in release 1.1. The worst hold path at FF comes in at ``s_axis_tdata[71]`` and
ends at ``u_parser.spare_data[71]``, with +2.8 ps in sign-off. The closing ECO repairs hold to 8
ps, but it loads both corners, and the port budgets of ``constraints/nylon_dwc.sdc`` count from a
register chosen by ``at_mean_arrival``, which then picks one pin for both corners. Sign-off loads
one corner and picks the pin nearest that corner's mean. Timed as the ECO times it (both corners,
sign-off's parasitics), the same path has an input delay of 298.9 ps and +10.2 ps of slack. In
sign-off the input delay is 291.5 ps, so the ECO reads hold at the stream inputs about 7 ps
optimistic and left these paths alone. Nothing fails.

Own checks (``make -j 4 own-checks``, exit 0): SCAN PASS and SHIFT PASS at both levels, XPROP
PASS at both levels, SLVT PASS (top 8.3%, partition 2.8%, all levels 3.5%), LATENCY PASS (worst 11
cycles over 185,760 sparse pixels), IR PASS at 1.25 times the workload's power (worst 1.330% VSS in
the top logic, 1.329% VDD at ``u_part3``) and the sparse run's (143.07 mW against 167.81 mW), and
FLAT PASS in func and shift at SS and FF. Flat timing, func SS::

      region                  endpoints    failing   worst (ps)
      top                          6485          0         14.8
      top -> u_part2                352          0         35.0
      u_part2                      8873          0         15.5
      u_part2 -> top                269          0          5.8

The +5.8 ps path runs, as in release 1.1 (+3.3 ps), from ``u_part2``'s ``tok_ready`` into the
parser (``u_parser.spare_tok_data[43]``). Hold is +2.8 ps at
FF in both modes, on the stream inputs above.

``make views-only`` wrote every view, and ``make check-sdc-views`` read the eight SDC views
(SDC VIEW PASS for each). ``make check-views``: VIEWS PASS at SS and FF, 734 port checks each;
largest difference 4.2 ps at SS (output setup, ``m_axis_tdata[105]``) and 2.6 ps at FF. Output
hold is printed and not judged (192.4 ps at ``ahb_hrdata[10]`` at SS). ``make check-views-drivers``
passed, as the slow model written with the port drivers in was refused: ``VIEWS FAIL: 120 port
checks differ by more than 6 ps, first ahb_hsel setup: layout 1328.3 ps, model 1335.7 ps``.

Release runs (``signoff run signoff/NAME.toml --release``, reports under ``build/release/``), both
at df598b3::

    PASS  faults       8 of 8 items passed, 491 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dwc_part: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  frozen       3 of 3 items passed, 92 s
    PASS  faults       8 of 8 items passed, 1314 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nylon_dwc: 33 passed; not applicable: antenna

Every release fault passed its check clean and failed it with the fault planted. The record check
compared both levels with ``runs/signoff.csv`` as committed for release 1.1. This is release 1.2,
tagged ``v1.2``. Later commits change only documents, run records and the layout picture.

Not run or estimated:

- sign-off's rule deck ran on a drawn sample of each die, 45 of 225 windows of the partition and
  245 of 1,224 of the top. The GDS's wires and cells were compared with the database whole, and
  the router reported no violation;
- the kit's SRAMs have typical views only, so their timing and every power and IR figure are
  estimates;
- this run did not start from an empty build folder: the partition's layout and views are release
  1.1's, from a build folder that was empty when that release began.
