Release 1.0 (commit ba73f03)
============================

``make -j 2 signoff`` in a fresh clone of ba73f03 with ``build/`` linked to an empty folder,
started 21:14:25 at the beginning of a session. It ran through both levels' flows, closing ECO
stages, sign-off runs and own checks without a stop and exited 0 at 00:47:00, 3 hours 33 minutes
in all. ``make views-only``, ``make check-views`` and ``signoff run --release`` at both levels
followed in the same clone and folder with no change to the checkout. Every step is from one
commit, so this is release 1.0, tagged ``v1.0``.

Steps (file times; the partition's sign-off ran beside the top's flow, as the Makefile orders
them):

=====================================  ==========  ==========
Step                                   start       end
=====================================  ==========  ==========
Partition flow to GDS                  21:14       22:00
Partition ECO stage (four routes)      22:00       22:46
Partition views (three corners)        22:46       22:47
Partition sign-off                     22:47       23:14
Top flow to GDS                        22:47       23:31
Top round 1 (parasitics, ECO)          23:31       23:52
Top round 2 (parasitics, ECO)          23:52       00:13
Top sign-off                           00:13       00:36
Own checks                             00:36       00:47
``make views-only``                    00:47       00:48
``make check-views``                   00:48       00:49
Partition release run                  00:49       01:13
Top release run                        01:13       01:59
=====================================  ==========  ==========

The partition's ECO stage added six cells (four hold buffers, two long-wire buffers). Its router
stopped three times on a pin without an access point (DRT-1231, on ``SE`` and ``SI`` pins of scan
flops), and each time the stage listed the net and ran again; the fourth route was clean. The top's first round added 12 cells and resized 3.
Its second round found two pins left without a global route by the first (EST-0026), estimated
their nets from placement as 98e62ea provides, and resized one drop buffer.

Every figure of both sign-off runs equals that of the fourth clean run (``clean_signoff_4.rst``),
whose partition and top flow came from 562f4d6 and whose top's second round and later steps came
from 98e62ea. The only figure that differs is the RTL simulation's wall time. The layout picture
of the README is the same file.

Tool's closing lines::

    SIGNOFF PASS dwc_part: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nylon_dwc: 31 passed; not applicable: frozen, antenna, faults

and of the release runs (``signoff run signoff/NAME.toml --release``, reports under
``build/release/``)::

    PASS  faults       8 of 8 items passed, 612 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dwc_part: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  faults       7 of 7 items passed, 1441 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nylon_dwc: 32 passed; not applicable: frozen, antenna

Figures (sign-off, ``build/signoff/NAME/report.json``):

- ``dwc_part``: setup +15.5 ps (SS), hold +10.3 ps (FF), clock slew 25.0 ps, port skew 18.4 ps,
  IR 0.18%, 33.64 mW, cell area 5519.1 um2, 42,655 placed cells.
- ``nylon_dwc``: setup +13.9 ps (SS; TT +138.8, FF +188.3), hold +8.2 ps in func and +7.7 ps in
  shift (FF), shift setup +410.0 ps, clock slew 43.4 ps, func port skew 17.7 ps at FF (limit
  42.1), IR 1.13%, 167.74 mW, cell area 2973.2 um2, wire length 365,303 um, 21,856 placed cells.

Own checks (part of ``make signoff``, exit 0): SCAN PASS and SHIFT PASS at both levels, XPROP PASS
at both levels, SLVT PASS (top 6.4%, partition 2.8%, all levels 3.2%), LATENCY PASS (worst 11
cycles), IR PASS at 1.25 times the workload's power (worst 1.416% VSS in the top logic, 1.329% VDD
at ``u_part3``) and the sparse run's (142.99 mW against 167.74 mW), and FLAT PASS in func and
shift at SS and FF (func SS: top +13.9 ps, inside the copies +15.5 ps, into ``u_part2`` +16.2 ps,
out of it +17.7 ps).

``make check-views``: VIEWS PASS at SS and FF, 734 port checks each; largest input difference
2.9 ps at SS and 2.6 ps at FF. Output hold is printed and not judged (210.6 ps at
``ahb_hrdata[2]`` at SS).

Every release fault passed its check clean and failed it with the fault planted: the
partition's eight and the top's seven (``doc/verification.rst``, "Own checks on bad inputs").
The record check compared both levels with the committed ``runs/signoff.csv``, which came from
earlier layouts. Afterwards ``signoff run --record`` at each level, in a second clone of ba73f03
that shared the build folder, wrote this run's figures into it (SIGNOFF PASS at both levels, with
record not applicable in a recording run). The recorded setup moved from +9.0 to +15.5 ps in the
partition and from +10.8 to +13.9 ps in the top, and hold from +7.1 to +10.3 ps and from +4.9 to
+7.7 ps. The committed file now holds these figures.

After the release, ``make check-views-drivers`` was run on its views for the first time, and it
failed: the slow model written with the port drivers in read 8.0 to 8.7 ps from the routed top,
inside the 10 ps tolerance, so ``check-views`` passed it. The next commit sets the tolerance to 6
ps, between the clean views' 4.2 ps (output setup at SS) and the drivers' 8.0 ps, and the
``model_output_fast`` fault's expected message with it. In the same clone and folder, with that
change applied to the checkout::

    VIEWS PASS: 734 port checks at SS within 6 ps of the routed top
    VIEWS PASS: 734 port checks at FF within 6 ps of the routed top
    VIEWS FAIL: 120 port checks differ by more than 6 ps, first ahb_hsel setup: layout 1398.7 ps, model 1405.3 ps
    VIEWS FAIL: 1 port checks differ by more than 6 ps, first m_axis_tvalid setup: layout 270.0 ps, model 595.0 ps

The third line is the drivers' model, on which ``check-views-drivers`` now passes. The fourth is
the fault's damaged model, checked by hand; no release run has judged the fault at 6 ps.

Not run or estimated:

- sign-off's rule deck ran on a drawn sample of each die, 45 of 225 windows of the partition and
  245 of 1,224 of the top, in each sign-off and release run. The GDS's wires and cells were
  compared with the database whole, and the router reported no violation;
- CI is not part of this run; it passed at ba73f03 (945 s) before the run started;
- the kit's SRAMs have typical views only, so their timing and every power and IR figure are
  estimates;
- the cause of the partition's DRT-1231 stops is not known.
