Third clean sign-off run (commit 939a4fb)
==========================================

``make -j 2 signoff`` in a fresh clone of 939a4fb with ``build/`` linked to an empty folder,
started 06:55:56, ended 10:06:51 (3 h 11 min), exit 0. Steps (file times): partition flow to
07:34, its ECO and views to 08:14, partition sign-off to 08:35 beside the top flow to 08:48, top
ECO round 1 to about 09:12, round 2 to 09:29, top sign-off 09:32 to 09:56, own checks to 10:06.

Tool's closing lines::

    SIGNOFF PASS dwc_part: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nylon_dwc: 31 passed; not applicable: frozen, antenna, faults

Own checks: SLVT PASS, IR PASS (workload and sparse), LATENCY PASS (11 cycles), XPROP PASS at
both levels, SCAN PASS at both levels, FLAT PASS in func and shift at SS and FF (func SS worst
+15.5 ps inside the copies, +16.8 ps into u_part2, +19.3 ps in the top). Top: setup +17.2 ps,
hold +5.5 ps (FF), clock slew 43.3 ps, func port skew 17.4 ps, IR 1.14%, 167.73 mW. Partition:
setup +15.5 ps, hold +10.3 ps, 33.64 mW.

Then, same folder: ``make views-only`` passed; ``make check-views`` failed at SS (7 port checks
over 10 ps, largest 12.2 ps at ahb_hwdata[29]), passed at FF. ``signoff run --release``:
dwc_part SIGNOFF FAIL (faults 6 of 8: flat_parasitics_scaled and partition_drop_raised could not
run, since the fault copies lacked build/signoff/nylon_dwc files listed under needs); nylon_dwc
SIGNOFF FAIL (levels, from the partition's release report; faults 3 of 7: flat_parasitics_scaled,
copy_drop_over_limit and bump_map_thinned lacked build/signoff/nylon_dwc files listed under
needs; model_output_fast failed as check-views does). Record passed at both levels. No tag.
CI at 939a4fb was started after the run; its result was not read in this session.
