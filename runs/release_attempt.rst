Release attempt on the second clean run
=======================================

After the top's second ECO round and its sign-off (``clean_signoff_2.rst``), in the same clone
and build folder:

``make views-only`` (04:42, 1 minute) wrote every view from the layouts of the run (partition
``eco``, top ``eco`` after its second round).

``make check-views`` (04:43, 1 minute)::

    corner SS, model nylon_dwc_slow.lib, tolerance 10 ps
    input setup       203         51.3         50.9           10.4  ahb_hwdata[25]
    VIEWS FAIL: 1 port checks differ by more than 10 ps, first ahb_hwdata[25] setup: layout 1545.8 ps, model 1556.2 ps
    corner FF, model nylon_dwc_fast.lib, tolerance 10 ps
    VIEWS PASS: 734 port checks at FF within 10 ps of the routed top

``signoff run signoff/dwc_part.toml --release -j 8 --out build/release/dwc_part`` (04:44,
21 minutes)::

    ERROR faults       6 of 8 items passed, 562 s
            error flat_parasitics_scaled: the command fails without the fault: make: *** [tests/checks.mk:65: check-flat] Error 1
            error partition_drop_raised: the command fails without the fault: make: *** [tests/checks.mk:94: check-ir] Error 1
            note: the project is over 3 GB, so its copies lack 108 built files of over 1 MB; a fault's needs = [paths] adds some
    SIGNOFF FAIL dwc_part (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

Six planted faults failed their checks as they should (``scan_link_cut``, ``reset_input_open``,
``sdc_port_misnamed``, ``lane_result_late``, ``bank_turned``, ``slvt_swapped``). Two could not be
judged, since their checks already fail without the fault:

* ``flat_parasitics_scaled``: ``make check-flat`` fails on the layouts themselves (func SS, the
  open flat timing item).
* ``partition_drop_raised``: ``make check-ir`` in the release's copy could not read
  ``build/signoff/nylon_dwc/power/instances.tsv`` (5.9 MB), although the fault names it under
  ``needs``; the same check passed on the build folder itself. The cause was not found in this
  session.

``signoff run signoff/nylon_dwc.toml --release -j 12 --out build/release/nylon_dwc`` (05:05,
47 minutes, on the second round's layout, beside the third round and its sign-off)::

    SIGNOFF FAIL nylon_dwc (not signed off): 28 passed; failed: slack, levels, faults, record; not applicable: frozen, antenna

Slack and record fail on the second round's setup (-18.4 ps), and levels on the partition's
release report. Of the faults, ``scan_link_cut``, ``reset_input_open`` and ``slvt_swapped``
failed their checks as planted; four could not be judged, since their checks fail without the
fault in the release's copy:

* ``flat_parasitics_scaled``: flat timing fails on the layouts themselves.
* ``model_output_fast``: ``make check-views`` fails at SS on the layouts themselves (10.4 ps).
* ``copy_drop_over_limit`` and ``bump_map_thinned``: ``make check-ir`` and ``make check-power``
  could not read ``build/signoff/nylon_dwc/power/instances.tsv`` in the copy. The first names no
  ``needs``, the second names other files; the copy leaves out built files over 1 MB unless a
  fault needs them, so both faults need that file (and ``partition_drop_raised`` lists it but
  still missed it, as above).

The release runs read the clone's checkout, which was brought to later commits during them (the
pending list of fac2acf, with the top's setup rows removed, for the top's run). No release passed,
so no tag was made.

After this run, both levels' ``power/instances.tsv`` were added to the ``needs`` of the three
IR and power faults. That the copy then holds them has not been seen in a release run.
