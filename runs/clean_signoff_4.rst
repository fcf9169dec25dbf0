Fourth clean sign-off run (commit 562f4d6, top's second ECO round at 98e62ea)
============================================================================

``make -j 2 signoff`` in a fresh clone of 562f4d6 with ``build/`` linked to an empty folder,
started 15:12:31. It stopped at 17:50:23 (exit 2) in the top's second ECO round: the round read
the global routes that the first round left in the database, found none to two pins of cells that
the first round had resized (EST-0026 at ``_18947_/C`` and ``place7189/Y``), and
``repair_design`` stopped on them (RSZ-0074). Commit 98e62ea changes only ``flow/common/eco.tcl``:
where a pin has no global route, the round estimates nets from placement under sign-off's SPEF. The
rest was run by hand in the same clone and folder at 98e62ea: the second round
(``make nylon_dwc-eco-round`` with the Makefile's arguments), the top's sign-off, the copy of its
checked files to ``build/signed``, the own checks, the views, their check and the release runs.
The partition, the top's flow and its first round are from 562f4d6, so this is not one run at
one commit.

Steps (file times; a scratch probe of the top's flow shared the processors until about 16:00):

=====================================  ==========  ==========
Step                                   start       end
=====================================  ==========  ==========
Partition flow to GDS                  15:12       16:00
Partition ECO round                    16:00       16:41
Partition views (three corners)        16:41       16:46
Partition sign-off                     16:46       17:10
Top flow to GDS                        16:46       17:24
Top round 1 (parasitics, ECO)          17:24       17:50
Top round 2, stopped (RSZ-0074)        17:50       17:50
Top round 2 at 98e62ea                 18:08       18:25
Top sign-off                           18:27       18:48
Own checks                             18:48       18:59
``make views-only``                    18:59       19:01
``make check-views``                   19:01       19:02
=====================================  ==========  ==========

The partition's ECO added 6 cells (4 hold, 2 long-wire buffers), placed again in each of its
four route sessions. The top's first round added 12 (3 hold, 4 slew, 4 long-wire
buffers, 1 setup buffer) and resized 3; the second read setup -5.7 ps on the first round's
extracted layout and resized one drop buffer.

Tool's closing lines::

    SIGNOFF PASS dwc_part: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nylon_dwc: 31 passed; not applicable: frozen, antenna, faults

Figures (sign-off, ``build/signoff/NAME/report.json``):

- ``dwc_part``: setup +15.5 ps (SS), hold +10.3 ps (FF), clock slew 25.0 ps, port skew 18.4 ps,
  IR 0.18%, 33.64 mW, cell area 5519.1 um2, 42,655 placed cells.
- ``nylon_dwc``: setup +13.9 ps (SS; TT +138.8, FF +188.3), hold +8.2 ps in func and +7.7 ps in
  shift (FF), shift setup +410.0 ps, clock slew 43.4 ps, func port skew 17.7 ps (limit 42.1), IR
  1.13%, 167.74 mW, cell area 2973.2 um2, wire length 365,303 um, 21,856 placed cells.

Own checks (``make own-checks``, exit 0): SCAN PASS and SHIFT PASS at both levels, XPROP PASS at
both levels, SLVT PASS (top 6.4%, partition 2.8%, all levels 3.2%), LATENCY PASS (worst 11
cycles), IR PASS at 1.25 times the workload's power (worst 1.416% VSS in the top logic, 1.329% VDD
at ``u_part3``) and the sparse run's (142.99 mW against 167.74 mW), and FLAT PASS in func and
shift at SS and FF. Flat func SS: top +13.9 ps, inside the copies +15.5 ps, into ``u_part2``
+16.2 ps, out of it +17.7 ps; func FF hold +8.2 ps (top), +10.3 ps inside the copies; shift FF hold
+7.7 ps.

``make check-views``: VIEWS PASS at SS and FF, 734 port checks each; largest input difference
2.9 ps at SS (12.2 ps in the run of 939a4fb, before the port buffers stood at their pins).

Release runs, same clone and folder at 98e62ea (``signoff run --release``, reports under
``build/release/``)::

    SIGNOFF PASS dwc_part: 31 passed; not applicable: antenna, rebuilt, levels        19:02 to 19:27
    SIGNOFF FAIL nylon_dwc (not signed off): 31 passed; failed: faults; not applicable: frozen, antenna
                                                                                      19:27 to 20:12

The partition's faults passed 8 of 8, those four included that could not run on 939a4fb, since
the own checks and the faults' ``needs`` now name ``build/signed``. The top's passed 6 of 7:
``copy_drop_over_limit`` could not run, because its ``needs`` listed the power reports but not the
top's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, which its check reads (``IR FAIL: cannot
read .../build/signed/nylon_dwc/ir/VDD.voltage.csv`` in the clean copy). Both files were added to
its ``needs`` afterwards; by hand, ``scripts/ir_total.py`` on a copy of the run's ``build/signed``
gave IR PASS, and with the fault's case copied over it ``IR FAIL: VDD u_part2 3.16% at 1.25 times
the power of test=workload``. Record passed at both levels against the committed
``runs/signoff.csv``; it was not recorded again. No tag: the run was not one commit.

The top's release run was then repeated in the same clone and folder at 12e264c, whose only
functional change is that ``needs`` (20:12 to 20:57, ``-j 14``)::

    PASS  faults       7 of 7 items passed, 1457 s
    SIGNOFF PASS nylon_dwc: 32 passed; not applicable: frozen, antenna

So both levels pass their release bars on this build folder: the partition at 98e62ea, the top at
12e264c. This is still not release 1.0, which needs one commit from an empty folder.

Not run: CI at these commits (CI passed at 61f7359 in 733 s).
