Clean sign-off run
==================

This is the first ``make -j 2 signoff`` of the staged flow from a fresh clone with ``build/``
linked to an empty folder. It started at commit bb1220f at the beginning of a session. The
partition's closing ECO stopped twice on a pin without an access point, which the stage's single
retry could not handle. Commit e8ba6ef lets the stage run again while new pins are named, and the
run was started again in the same clone and build folder at that commit. The commit changes only
the ECO's script and the Makefile, which no earlier stage reads, so make reran nothing before the
ECO and the partition's base layout is the one that bb1220f built. The run is therefore one
``make signoff`` of one commit's scripts, but not one uninterrupted run from an empty folder.

Machine: 15 cores. The partition's flow and ECO and the top's flow ran at fourteen threads on
cores 0 to 13, the partition's sign-off at four jobs on cores 11 to 14 beside the top's flow.
CI ran once at low priority beside the partition's placement and global route (17:55 to 18:25),
which lengthened those steps by about a third.

Wall times
----------

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Step
     - Started
     - Wall time
     - Result
   * - Partition flow to GDS (``base``), bb1220f
     - 17:27
     - 88 min
     - route 46 min, global route 13.5 min, placement 15 min
   * - Partition ECO, first start, bb1220f
     - 18:56
     - 17 min
     - stopped (DRT-1231 in both sessions)
   * - Partition ECO, e8ba6ef (parasitics, four sessions, report, GDS)
     - 19:26
     - 69 min
     - 4 cells added, routed clean in the fourth session
   * - Partition views (three corners)
     - 20:35
     - 2 min
     -
   * - Partition sign-off (``-j 4``, beside the top's flow)
     - 20:36
     - 46 min
     - SIGNOFF PASS
   * - Top flow to GDS (``base``), on the partition's ``eco`` views
     - 20:36
     - 76 min
     - route 43 min, tree 7 min, global route 8 min
   * - Top ECO (parasitics, one session, report, GDS)
     - 21:53
     - 42 min
     - 7 buffers added, routed clean in one session

Partition
---------

The flow repeated the staged partition exactly at fourteen threads: the same 34 port drivers, the
same clock entry buffer and the same tree-stage figures as the rebuild of commit e34220a. The
tree stage repaired setup to +10.6 ps and hold to +14.9 ps, and the flow's final report read
+13.1 ps setup and +6.4 ps hold.

The closing ECO read sign-off's parasitics of the routed layout (setup +13.08 ps, hold +9.23 ps),
added one slew buffer and three hold buffers for the 10 ps hold margin, and removed the wires of
their four nets. Each of the first three sessions then stopped on a scan pin of an untouched net,
far from the new cells::

    [ERROR DRT-1231] Pin g_lane\[1\].u_lane.u_requant.r1_sum\[11\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin g_lane\[3\].u_lane.u_requant.r1_set$_SDFF_PN0_/SE does not have access point
    [ERROR DRT-1231] Pin g_lane\[0\].u_lane.p_product\[0\]\[47\]$_DFF_P_/SI does not have access point

The new cells lie between (81, 49) and (99, 105) um, and the first two flops at (20, 11) and
(72, 17) um, so the new cells did not block those pins. The router computed pin access for the
whole block in every session (356 instance patterns, as in the base route), and the cause was not
found. The first start of the run had only one retry and stopped. With the three nets' wires
removed, the fourth session routed clean (0 violations after its fourth iteration). The third
session took 19 minutes before it stopped, so a stage that needs the last fallback of
``flow/common/eco_sessions.sh`` (every signal wire routed again on its guides) would take over an
hour more. This is listed as a weakness of the ECO stage.

Sign-off, ``signoff run signoff/dwc_part.toml -j 4`` on cores 11 to 14::

    PASS  slack        36 of 36 items passed, 551 s
    PASS  drc          3 of 3 items passed, 2643 s
    PASS  mutants      2 of 2 items passed, 2781 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... cell_area_um2=5518.6 wire_length_um=2.3435e+05 power_mw=33.638 period_ns=0.84175 setup_slack_ns=0.015479 hold_slack_ns=0.010255 ...
    SIGNOFF PASS dwc_part: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +15.5 ps and hold +10.3 ps, against +0.8 ps and +5.7 ps on the first staged layout, which
was repaired without the 10 ps margins.

Top
---

The top was built on the partition's final views (variant ``eco``, written one corner a session
without port drivers). Placement without routability-driven inflation took 9 minutes in all. The
tree stage balanced the four copies' registers at 498.7 to 516.3 ps (placement estimate), added
2,185 hold buffers and five far-sink buffers::

    u_part3/clk_core: buffer at (222.6, 19.1), 0 delay buffers, registers at 503.2 ps
    u_part2/clk_core: buffer at (24.9, 178.8), 6 delay buffers, registers at 516.3 ps
    u_part1/clk_core: buffer at (222.6, 19.1), 3 delay buffers, registers at 498.7 ps
    u_part0/clk_core: buffer at (64.9, 19.1), 6 delay buffers, registers at 502.7 ps
    Clock sinks: 5 far-sink buffers

Global route ended with no overflow (13.3% usage), setup repaired to +20.4 ps and hold to
+15.0 ps. Detailed route took 43 minutes and ended clean after its sixth stubborn-tiles
iteration. The flow's final report read +10.6 ps setup.

The closing ECO read sign-off's parasitics (setup +10.60 ps, hold +7.89 ps, above the top's 5 ps
hold margin), and its slew repair added seven buffers on seven nets. One session routed them
clean in about 30 minutes.

Not finished
------------

The top's sign-off and the own checks were still running when this record was written. Every
check of the top that had ended by then passed (placement to LVS); DRC had not ended.
