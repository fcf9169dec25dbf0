Runs
====

One row per run that decided something. WNS and TNS are setup at the slow corner (SS, 0.63 V,
100 C) in functional mode, hold at the fast corner, from the flow's own reports unless the row
says sign-off. Area is standard-cell area without the macros. The records beside this file give
the tool's lines, the diagnosis and the fix.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 10 10 9 9 8 10

   * - Run (record)
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - dwc_part, ABC speed script (``dwc_part_abc_script``)
     - 27547e3
     - placement
     - -262.3 ps
     - -60.31 ns
     - -0.4 ps
     - not run
     - not run
     - 4,856 um2
   * - dwc_part, ABC area script (``dwc_part_abc_script``)
     - 27547e3
     - placement
     - -56.8 ps
     - -3.93 ns
     - +0.8 ps
     - not run
     - not run
     - 4,948 um2
   * - dwc_part, 152.01 um core (``dwc_part_place``)
     - ee19433
     - placement
     - -0.5 ps
     - about 0
     - not read
     - not run
     - not run
     - 5,206 um2
   * - dwc_part, 147.69 um core (``dwc_part_place``)
     - ee19433
     - global route
     - +3.1 ps
     - 0
     - +2.1 ps
     - 0
     - not run
     - 5,221 um2
   * - dwc_part, stock tree (``dwc_part_cts``)
     - ee19433
     - clock tree
     - +1.0 ps
     - 0
     - -50.0 ps
     - not run
     - not run
     - not read
   * - dwc_part, balanced tree (``dwc_part_cts``)
     - ee19433
     - clock tree
     - +0.3 ps
     - 0
     - +14.9 ps
     - not run
     - not run
     - 5,531 um2
   * - nylon_dwc, stand-in partition views (``nylon_dwc_place``)
     - 80a7892
     - placement
     - -82.3 ps
     - -23.2 ns
     - -5.4 ps (ideal clocks)
     - not run
     - not run
     - see record
   * - nylon_dwc, macro clock pins on register leaves (``nylon_dwc_cts``)
     - 80a7892
     - clock tree
     - -163 ps
     - not read
     - +13.5 ps
     - 85,575 (global route stopped)
     - not run
     - see record
   * - dwc_part, routed, whole sign-off run (``dwc_part_route``)
     - 80a7892
     - GDS, sign-off
     - -8.6 ps (sign-off)
     - -13.8 ps
     - +6.9 ps
     - 0
     - 0
     - 5,508 um2
   * - nylon_dwc, partition's 3_place views (``nylon_dwc_real_views``)
     - 80a7892
     - placement
     - -179.7 ps
     - -1.84 ns
     - -404.5 ps (ideal clocks)
     - 618 (outside the flow)
     - not run
     - see record
   * - nylon_dwc, partition's routed views (``nylon_dwc_real_views``)
     - 80a7892
     - placement
     - +0.7 ps
     - 0
     - -7.5 ps (ideal clocks)
     - 1,364 (outside the flow)
     - not run
     - see record
   * - nylon_dwc, clock tree on the routed views (``nylon_dwc_real_views``)
     - 80a7892
     - clock tree, failed
     - -174 ps
     - not read
     - -199.8 ps (RSZ-0060)
     - not run
     - not run
     - see record
   * - dwc_part, closing ECO (``dwc_part_signoff``)
     - 80a7892
     - detailed route, not finished
     - not judged
     - not judged
     - not judged
     - 0
     - 1,873 after 3 passes
     - 5,508 um2 and 4 buffers
   * - dwc_part, closing ECO, reroute in the stopped session (``dwc_part_eco``)
     - 80a7892
     - detailed route, stuck
     - +7.4 ps (ECO session)
     - 0
     - +6.9 ps
     - not read
     - 88 after 64 passes
     - 5,508 um2 and 2 buffers
   * - dwc_part, closing ECO, whole sign-off run (``dwc_part_eco``)
     - 80a7892
     - GDS, sign-off
     - +9.0 ps (sign-off)
     - 0
     - +6.9 ps
     - not read
     - 0
     - 5,508 um2
   * - dwc_part, closing ECO, sign-off with figures recorded (``dwc_part_eco``)
     - 80a7892
     - SIGNOFF PASS
     - +9.0 ps (sign-off)
     - 0
     - +6.9 ps
     - not read
     - 0
     - 5,508 um2
   * - nylon_dwc, tree builder's macro tree on the partitions (``nylon_dwc_clock``)
     - 80a7892
     - clock tree, stopped
     - -180 ps
     - not read
     - -738 ps
     - not run
     - not run
     - see record
   * - nylon_dwc, two-arm tree, balanced partitions (``nylon_dwc_clock``)
     - 80a7892
     - global route
     - -74.4 ps
     - -1.80 ns
     - +15.0 ps
     - 0
     - not run
     - 3,021 um2
   * - nylon_dwc, routed, whole sign-off run (``nylon_dwc_signoff``)
     - 80a7892
     - GDS, sign-off
     - -53.3 ps (sign-off)
     - -0.49 ns
     - +5.9 ps
     - 0
     - 0
     - 2,927 um2
   * - nylon_dwc, closing ECO (``nylon_dwc_signoff``)
     - 80a7892
     - GDS, sign-off, not taken
     - -95.9 ps (sign-off)
     - -0.88 ns
     - +5.9 ps (ECO session)
     - 0
     - 0, 2 open nets
     - 2,927 um2 and 84 cells
   * - nylon_dwc, routed, sign-off with figures recorded (``nylon_dwc_signoff``)
     - 80a7892
     - GDS, SIGNOFF OPEN
     - -53.3 ps (sign-off)
     - -0.49 ns
     - +5.9 ps
     - 0
     - 0
     - 2,927 um2
   * - dwc_part, ECO with BUFx12f output drivers, whole sign-off run (``dwc_part_eco``)
     - 80a7892
     - GDS, SIGNOFF PASS
     - +9.1 ps (sign-off)
     - 0
     - +6.9 ps
     - 0
     - 0
     - 5,514 um2
   * - nylon_dwc, trial: drop-less leg buffers, register file straps (``nylon_dwc_closure``, ``v4``)
     - 80a7892
     - clock tree, stopped
     - -147.9 ps
     - not read
     - -19.2 ps
     - not run
     - not run
     - not read
   * - nylon_dwc, trial: register files at the south end of the column (``nylon_dwc_closure``, ``v4b``)
     - 80a7892
     - clock tree, stopped
     - -114.5 ps
     - not read
     - -21.7 ps
     - not run
     - not run
     - not read
   * - nylon_dwc, second pass, first global route (``nylon_dwc_closure``)
     - 80a7892
     - global route, DPL-0036
     - -53.7 ps (after the tree)
     - not read
     - -38.6 ps (after the tree)
     - 1
     - not run
     - not read
   * - nylon_dwc, second pass with the wide rule on the north links (``nylon_dwc_closure``, ``base_ndr``)
     - 80a7892
     - global route, stopped in its incremental route
     - -23.5 ps (after the tree)
     - not read
     - -38.4 ps (after the tree)
     - 0
     - not run
     - not read
   * - nylon_dwc, second pass without the wide rule, routed, whole sign-off run (``nylon_dwc_closure``)
     - 80a7892
     - GDS, SIGNOFF OPEN
     - -22.9 ps (sign-off)
     - -0.47 ns
     - -3.4 ps
     - 0
     - 0
     - 3,035 um2
   * - dwc_part, from a clean checkout with the scan-output drivers, whole sign-off run (``nylon_dwc_third_pass``)
     - ddda5d9
     - GDS, SIGNOFF PASS
     - +9.1 ps (sign-off)
     - 0
     - +6.9 ps
     - 0
     - 0
     - not read
   * - nylon_dwc, third layout after its closing ECO, whole sign-off run (``nylon_dwc_third_pass``)
     - ddda5d9
     - GDS, SIGNOFF FAIL
     - -65.0 ps (sign-off)
     - not read
     - +1.9 ps
     - not read
     - 0
     - not read
   * - nylon_dwc, fourth layout, channel cells moved straight left (``nylon_dwc_third_pass``)
     - ddda5d9
     - clock tree, stopped in global route
     - -340.4 ps (after the tree)
     - -92.5 ns
     - not read
     - not run
     - not run
     - not read
   * - nylon_dwc, fourth layout after its closing ECO, whole sign-off run (``nylon_dwc_third_pass``)
     - ddda5d9
     - GDS, SIGNOFF OPEN
     - +4.9 ps (sign-off)
     - 0
     - -4.6 ps
     - 0
     - 0
     - 2,969 um2
   * - nylon_dwc, fourth layout, second round of its closing ECO, whole sign-off run (``nylon_dwc_eco_rounds``)
     - ddda5d9
     - GDS, SIGNOFF PASS
     - +2.8 ps (sign-off)
     - 0
     - +5.4 ps
     - 0
     - 0
     - 2,969 um2
   * - nylon_dwc, trial round moving the north partitions' clock drivers under their pins (``nylon_dwc_eco_rounds``)
     - ddda5d9
     - GDS, slack, clocks and electrical pass; flat -1.5 ps
     - +8.1 ps (sign-off)
     - 0
     - +5.1 ps
     - 0
     - not run
     - not read
   * - nylon_dwc, trial rounds with u_part3's clock link on the wide rule (``nylon_dwc_eco_rounds``)
     - ddda5d9
     - GDS, slack, clocks and electrical pass; flat -1.7 ps
     - +7.9 ps (sign-off)
     - 0
     - +5.3 ps
     - 0
     - not run
     - not read
   * - dwc_part, second ECO round: clock entry buffer, whole sign-off run (``flat_closure``)
     - 80a7892
     - GDS, SIGNOFF PASS
     - +9.0 ps (sign-off)
     - 0
     - +7.1 ps
     - 0
     - 0
     - 5,515 um2
   * - nylon_dwc, second round's layout on the partition's new views, flat -2.6 ps (``flat_closure``)
     - ddda5d9
     - GDS, slack, clocks and electrical pass; flat -2.6 ps
     - +2.8 ps (sign-off)
     - 0
     - +5.4 ps
     - 0
     - not run
     - 2,969 um2
   * - nylon_dwc, third ECO round for flat timing, whole sign-off run (``flat_closure``)
     - ddda5d9
     - GDS, SIGNOFF PASS; flat passes
     - +3.3 ps (sign-off)
     - 0
     - +5.1 ps
     - 0
     - 0
     - 2,969 um2
   * - dwc_part, first staged-flow layout and its closing ECO, whole sign-off run (``staged_flow``)
     - c44ba4c
     - GDS, SIGNOFF PASS
     - +0.8 ps (sign-off)
     - 0
     - +5.7 ps
     - 0
     - 0
     - 5,518 um2
   * - nylon_dwc, staged flow without routability-driven placement, variant ``pa`` (``staged_flow``)
     - c44ba4c
     - global route
     - +21.2 ps
     - 0
     - +15.0 ps
     - 0
     - not run
     - not read
   * - dwc_part, clean run from an empty build folder, ECO in four sessions (``clean_signoff``)
     - c44ba4c
     - GDS, SIGNOFF PASS
     - +15.5 ps (sign-off)
     - 0
     - +10.3 ps
     - 0
     - 0
     - 5,519 um2
   * - nylon_dwc, clean run on the partition's final views, ECO in one session (``clean_signoff``)
     - c44ba4c
     - GDS, SIGNOFF FAIL on the record only; flat -16.8 ps setup, -3.6 ps hold
     - +10.8 ps (sign-off)
     - 0
     - +4.9 ps
     - 0
     - 0
     - 2,978 um2
   * - dwc_part, second clean run, models with the partition's own derate (``clean_signoff_2``)
     - c44ba4c
     - GDS, SIGNOFF PASS
     - +15.5 ps (sign-off)
     - 0
     - +10.3 ps
     - 0
     - 0
     - 5,519 um2
   * - nylon_dwc, second clean run, first ECO round (``clean_signoff_2``)
     - c44ba4c
     - GDS, SIGNOFF FAIL (setup, record)
     - -47.0 ps (sign-off)
     - -2.02 ns
     - +8.1 ps
     - 0
     - 0
     - 2,992 um2
   * - nylon_dwc, second clean run, second ECO round (``clean_signoff_2``)
     - c44ba4c
     - GDS, SIGNOFF FAIL (setup, record); flat -18.4 ps in the top, -11.5 ps into ``u_part2``
     - -18.4 ps (sign-off)
     - -0.50 ns
     - +8.1 ps
     - 0
     - 0
     - 2,992 um2
   * - nylon_dwc, third ECO round by hand with the ECO script of bf42b49 (``clean_signoff_2``)
     - c44ba4c
     - GDS, SIGNOFF PASS; flat -11.6 ps into ``u_part2``, -5.1 ps from it
     - +3.8 ps (sign-off)
     - 0
     - +8.1 ps
     - 0
     - 0
     - 2,992 um2
   * - nylon_dwc, third clean run, two ECO rounds (``clean_signoff_3``)
     - c44ba4c
     - GDS, SIGNOFF PASS; flat timing passes; check-views 12.2 ps at SS
     - +17.2 ps (sign-off)
     - 0
     - +5.5 ps
     - 0
     - 0
     - 2,971 um2
   * - nylon_dwc, port buffers at their pins, probe from placement (``port_buffers``)
     - c44ba4c
     - GDS (base, no ECO); check-views 2.9 ps at SS
     - -4.0 ps
     - not read
     - not read
     - not read
     - not read
     - not read
   * - nylon_dwc, fourth clean run, second round at 98e62ea (``clean_signoff_4``)
     - c44ba4c
     - GDS, SIGNOFF PASS; flat timing passes; check-views 2.9 ps at SS
     - +13.9 ps (sign-off)
     - 0
     - +7.7 ps
     - 0
     - 0
     - 2,973 um2
   * - dwc_part, release 1.0 (``release_1_0``)
     - c44ba4c
     - GDS, SIGNOFF PASS, release SIGNOFF PASS (faults 8 of 8)
     - +15.5 ps (sign-off)
     - 0
     - +10.3 ps
     - 0
     - 0
     - 5,519 um2
   * - nylon_dwc, release 1.0 (``release_1_0``)
     - c44ba4c
     - GDS, SIGNOFF PASS, release SIGNOFF PASS (faults 7 of 7); flat timing passes; check-views 2.9 ps at SS
     - +13.9 ps (sign-off)
     - 0
     - +7.7 ps
     - 0
     - 0
     - 2,973 um2
   * - dwc_part, release 1.1 (``release_1_1``)
     - c25c357
     - GDS, SIGNOFF PASS, release SIGNOFF PASS (faults 8 of 8)
     - +15.5 ps (sign-off)
     - 0
     - +10.3 ps
     - 0
     - 0
     - 5,519 um2
   * - nylon_dwc, release 1.1 (``release_1_1``)
     - c25c357
     - GDS, SIGNOFF PASS (record run), release SIGNOFF PASS (faults 8 of 8); flat timing passes; check-views 4.3 ps at SS
     - +12.7 ps (sign-off)
     - 0
     - +8.3 ps
     - 0
     - 0
     - 2,958 um2
   * - dwc_part, release 1.2 (``release_1_2``)
     - e8cbb63
     - layout of release 1.1; SIGNOFF PASS, release SIGNOFF PASS (faults 8 of 8)
     - +15.5 ps (sign-off)
     - 0
     - +10.3 ps
     - 0
     - 0
     - 5,519 um2
   * - nylon_dwc, release 1.2 (``release_1_2``)
     - e8cbb63
     - GDS, SIGNOFF PASS, release SIGNOFF PASS (faults 8 of 8); flat timing passes; check-views 4.2 ps at SS
     - +14.8 ps (sign-off)
     - 0
     - +2.8 ps
     - 0
     - 0
     - 2,976 um2
   * - dwc_part, release 1.3 (``release_1_3``)
     - e8cbb63
     - empty build folder; GDS, SIGNOFF PASS, release SIGNOFF PASS (faults 8 of 8)
     - +15.5 ps (sign-off)
     - 0
     - +10.3 ps
     - 0
     - 0
     - 5,519 um2
   * - nylon_dwc, release 1.3 (``release_1_3``)
     - e8cbb63
     - empty build folder; GDS, SIGNOFF PASS, release SIGNOFF PASS (faults 8 of 8); flat timing passes; check-views 4.2 ps at SS
     - +14.8 ps (sign-off)
     - 0
     - +2.8 ps
     - 0
     - 0
     - 2,976 um2
