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

Sign-off, ``signoff run signoff/nylon_dwc.toml -j 12`` (38 minutes, DRC 40 of them at its
slowest)::

    PASS  slack        39 of 39 items passed, 105 s
    PASS  clocks       16 of 16 items passed, 529 s
    PASS  drc          3 of 3 items passed, 2373 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       21 of 22 items passed, 0 s
            fail wire_length_um: 3.6532e+05, recorded as 3.8454e+05 (within 7.69e+03)
    SIGNOFF FAIL nylon_dwc (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults

Every check of the layout passed. The one miss is the record: the top's wires are 5% shorter
than on the last signed-off top, whose placement used routability-driven inflation, and
``runs/signoff.csv`` still held that top's figures. make stopped there, so the own checks did not
run inside ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top figure (sign-off)
     - Last signed-off top (f33ee0c)
     - This run
   * - Setup, func, SS
     - +3.3 ps
     - +10.8 ps
   * - Hold, FF
     - +5.1 ps (shift)
     - +4.9 ps (shift, ``scan_in[4]`` to ``u_part1/scan_in[0]``), +7.8 ps (func)
   * - Port skew of ``clk_core``, FF (at most 42.1 ps)
     - 41.6 ps
     - 23.1 ps (18.8 ps at SS)
   * - Clock slew at flops, TT (at most 60 ps)
     - 44.8 ps
     - 53.6 ps
   * - Static IR of the top level (at most 1.2%)
     - 0.94% VDD, 0.94% VSS
     - 1.08% VDD, 1.02% VSS
   * - Power, workload, TT
     - 167.79 mW
     - 167.71 mW
   * - Wire length
     - 384,537 um
     - 365,320 um

Port skew now has margin from the balanced tree, not from an ECO. Shift hold at the scan inputs
is still about 5 ps: the ECO's own timing read +7.9 ps there and so left hold alone at its 5 ps
margin, while sign-off, with one corner loaded, reads 3 ps less.

Own checks
----------

Since make stopped at the top's sign-off, the own checks were started by hand on the same
layouts, with the command that ``make signoff`` runs next (``make -j 4 --output-sync=target
own-checks``, from 23:11).

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Check
     - Verdict
     - Figures
   * - ``check-scan``
     - pass
     - partition 4 chains, top 20 chains with its copies (20,249 scan flops), shifted through
   * - ``check-xprop``
     - pass
     - both levels
   * - ``check-slvt``
     - pass
     - 6.4% of the top's cells, 2.8% of the partition's, 3.2% in all
   * - ``check-ir``
     - pass
     - at 1.25 times the workload's power: top logic 1.35% VDD, 1.28% VSS; copies at most
       1.33% VDD (``u_part3``) and 1.26% VSS (``u_part1``)
   * - ``check-latency``
     - pass
     - worst 11 cycles over 138,568 sparse pixels (at most 12)
   * - ``check-flat``
     - **fail**
     - func SS setup -16.8 ps, shift FF hold -3.6 ps; func FF and shift SS pass
   * - ``check-power``
     - pass
     - sparse run 142.97 mW against 167.71 mW at the peak workload (one copy 27.59 against
       33.64 mW); the sparse run's IR through both levels passes

Flat timing, setup at SS in func mode and hold at FF in shift mode, by region::

    top -> u_part2                352          2        -16.8
    u_part2                      8873          0         15.5
    top -> u_part1                 63          1         -3.6
    u_part1                      3261          0         10.5

The setup miss runs from ``u_ctrl.cfg_blocks_m1[0]`` through 300 ps of the top's buffers to
``u_part2/blocks_m1[0]``, and the hold miss from ``scan_in[7]`` through three hold buffers at the
top and eight buffers inside ``u_part1`` to a scan input. The top's own timing reads these paths through
the partition's views at +10.8 ps or better and +4.9 ps. Those views leave out the 5% OCV derate
of the copy's own data and clock paths, which flat timing applies, and that is the likely cause.
It has not been measured path by path. Inside the copies the 10 ps margins held (+15.5 ps setup,
+10.3 ps hold at FF in func mode, +10.5 ps in shift mode).

Record and views
----------------

``signoff run signoff/nylon_dwc.toml --record -j 7 --out build/signoff-record/nylon_dwc`` on the
same layouts, beside the own checks (from 23:11, 66 minutes)::

    SIGNOFF PASS nylon_dwc: 30 passed; not applicable: frozen, antenna, faults, record

It renewed the top's figures in ``runs/signoff.csv``. The partition's row was not renewed: its
record check passed within the bars.

``make views-only`` then wrote every view from these layouts, and ``make check-views`` gave::

    corner SS, model nylon_dwc_slow.lib, tolerance 10 ps
    input setup       203         85.1         85.5           10.7  ahb_hwdata[14]
    VIEWS FAIL: 2 port checks differ by more than 10 ps, first ahb_hwdata[29] setup: layout 1578.9 ps, model 1589.1 ps
    corner FF, model nylon_dwc_fast.lib, tolerance 10 ps
    VIEWS PASS: 734 port checks at FF within 10 ps of the routed top

The 10.7 ps lies on the long ``ahb_hwdata`` nets, as on the last signed-off top (9.8 ps there).
It is listed in ``signoff/pending``.

Not run
-------

``make release`` and the tag. The clean run was not one uninterrupted run from an empty folder
(above), and the own checks, the recording run and the views were started by hand after make
stopped at the top's record.
