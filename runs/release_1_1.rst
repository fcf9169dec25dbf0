Release 1.1: the AHB handshake mends laid out
==============================================

Release 1.0's RTL let a START or store write whose data phase met a core reset shorter than an AHB
cycle be carried out after the reset with OKAY, and left STATUS.BUSY clear while a frame ran after
an AHB reset had cut its START. c25c357 mends both in ``dwc_ahb_slave`` and ``dwc_core_ctrl``
(the pending flag and the busy view, ``doc/plan.rst``, "Clocks, resets and crossings"). Both
modules are in the top only, so this run lays out the top again on the partition of release 1.0.
The bench's ``reset_core`` and ``reset_ahb`` runs gained the sweeps that caught the two faults
(0335bad, c543a2c). They fail on the RTL before c25c357 and pass on it.

The run used one build folder, empty at its start:

=====================================  ==========  ==========  ==========
Step                                   commit      start       end
=====================================  ==========  ==========  ==========
Partition flow to GDS                  b4c2d3e     08:36       09:16
Partition ECO stage (four routes)      b4c2d3e     09:16       09:53
Partition views (three corners)        b4c2d3e     09:53       09:56
Partition sign-off                     19c1d19     09:56       10:22
Top flow to GDS                        19c1d19     09:56       10:42
Top round 1 (parasitics, ECO)          19c1d19     10:42       10:58
Top round 2, stopped (RSZ-0074)        19c1d19     10:58       11:04
Top round 2                            152457f     11:06       11:28
Top sign-off (record failed)           152457f     11:28       11:51
Top sign-off with ``--record``         152457f     11:52       12:19
Own checks, ``make views-only``        204f3ac     12:21       12:37
``make check-views``, drivers' check   204f3ac     12:37       12:39
Partition release run                  204f3ac     12:21       12:44
Top release run                        204f3ac     12:45       13:25
=====================================  ==========  ==========  ==========

The partition ran first, at b4c2d3e, while the mends were written. Every file that its flow,
ECO stage, views and sign-off read is the same at 152457f, and every figure of its sign-off equals
release 1.0's, so it stands for the partition of this release. ``make -j 2 signoff`` at 204f3ac in
an empty folder would run the same stages with the same inputs.

The top's first round added 7 cells and resized 13. Its second round stopped in ``repair_design``
(RSZ-0074): the global route that the database held for ``_00928_``, a net that the first round
had changed, reached two of its three pins, and ``estimate_parasitics`` had printed no EST-0026,
so the placement fallback was not taken. 152457f makes the second round estimate every net from
placement, as release 1.0's second round had done through the fallback, and the round then
resized one buffer.

The first top sign-off passed every check but record::

    FAIL  record       21 of 22 items passed, 0 s
            fail excepted_endpoints: 1260, recorded as 1256 (within 0.02)

The pending flag's synchronizer and the busy view's flop add four endpoints to the crossing
bounds. ``signoff run --record`` on the same layout wrote this run's figures into
``runs/signoff.csv`` (204f3ac)::

    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nylon_dwc: 31 passed; not applicable: antenna, faults, record

Its files are the ones that the own checks and views read (``build/signed/nylon_dwc``).

Tool's closing lines of the partition's sign-off::

    SIGNOFF PASS dwc_part: 30 passed; not applicable: antenna, rebuilt, levels, faults

The top's frozen table, restored at 87c7371, holds the closing ECO to the routed base layout::

    PASS  frozen       3 of 3 items passed
          logic: 0 changes; pins: 0 changes; outline: 0 changes

Figures (sign-off, ``build/signed/NAME/report.json``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0
     - This run
     - Limit
   * - Top setup, func SS
     - +13.9 ps
     - +12.7 ps
     - 0
   * - Top hold, func and shift FF
     - +8.2, +7.7 ps
     - +8.3, +8.3 ps
     - 0
   * - Top shift setup (100 MHz)
     - +410.0 ps
     - +404.3 ps
     - 0
   * - Clock slew at flops (TT)
     - 43.4 ps
     - 57.2 ps
     - 60 ps
   * - Port skew, func clk_core
     - 17.7 ps (FF)
     - 24.2 ps (SS), 21.7 ps (FF)
     - 42.1 ps
   * - Top IR, VDD and VSS
     - 0.96%, 1.13%
     - 1.00%, 1.12%
     - 1.2%
   * - Top power, workload
     - 167.74 mW
     - 167.79 mW
     - reported
   * - Top cells after synthesis, placed
     - 16,477, 21,856
     - 16,625, 21,861
     - none
   * - Top mutants, all and control
     - 90.0%, 100%
     - 93.3% (28 of 30), 100%
     - 85%, 70%
   * - Top lines and branches covered
     - 99.4%, 99.0%
     - 99.4% (873 of 878), 99.3% (404 of 407)
     - 90%

The clock slew's worst pin is ``u_ctrl.cfg_groups_m1[1]``, 2.8 ps under the limit, where release
1.0 had 16.6 ps of room. The top's worst setup path runs from the core reset's synchronizer to
``u_part3``.

Own checks (``make -j 4 own-checks``, exit 0): SCAN PASS and SHIFT PASS at both levels, XPROP
PASS at both levels, SLVT PASS (top 8.1%, partition 2.8%, all levels 3.4%), LATENCY PASS (worst 11
cycles over 178,096 sparse pixels), IR PASS at 1.25 times the workload's power (worst 1.402% VSS
in the top logic, 1.329% VDD at ``u_part3``) and the sparse run's (143.06 mW against 167.79 mW),
and FLAT PASS in func and shift at SS and FF. Flat timing, func SS::

      region                  endpoints    failing   worst (ps)
      top                          6359          0         16.6
      top -> u_part3                352          0         11.4
      u_part2                      8873          0         15.5
      u_part2 -> top                370          0          3.3

The +3.3 ps path runs from ``u_part2/u_input.tok_ready`` through its port buffer and drop buffer
into the parser (``u_parser.spare_tok_data[2]``). The top's own sign-off times the copy by its
model and reads no path under +12.7 ps, so flat timing is at least 9.4 ps worse here, beyond the
6 ps that ``runs/model_arcs.rst`` measured for paths out of a copy on an earlier layout. Release
1.0 read +17.7 ps out of ``u_part2``. Hold is +8.3 ps at FF in both modes.

``make views-only`` wrote every view. Its last step, ``make check-sdc-views``, read the eight SDC
views::

    SDC VIEW PASS: dwc_part FF dwc_part_func_FF.sdc, 1 clocks
    SDC VIEW PASS: nylon_dwc SS nylon_dwc_func_SS.sdc, 2 clocks
    (and six more)

On a copy of these views with the top's func SS view put back in its former form
(``tests/faults/sdc_view_sourced.sh``), it failed on that view alone: ``SDC VIEW FAIL:
/tmp/fv/nylon_dwc_func_SS.sdc line 1: set is not an SDC command``.

``make check-views``: VIEWS PASS at SS and FF, 734 port checks each; largest difference 4.3 ps at
SS (output setup, ``m_axis_tdata[80]``) and 2.5 ps at FF. Output hold is printed and not judged
(196.3 ps at ``ahb_hrdata[6]`` at SS). ``make check-views-drivers`` passed, as the slow model
written with the port drivers in was refused: ``VIEWS FAIL: 120 port checks differ by more than 6
ps, first ahb_hsel setup: layout 1350.9 ps, model 1358.1 ps``.

The partition's release run had first been started at 11:52, beside the top's recording run, and
failed: the clean runs of its ``flat_parasitics_scaled`` and ``partition_drop_raised`` faults
read the top's signed files, which the failed top sign-off had not kept yet (``the command fails
without the fault``). It ran again once they were kept.

Release runs (``signoff run signoff/NAME.toml --release``, reports under ``build/release/``), both
at 204f3ac::

    PASS  faults       8 of 8 items passed, 548 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dwc_part: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  frozen       3 of 3 items passed, 94 s
    PASS  faults       8 of 8 items passed, 1160 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nylon_dwc: 33 passed; not applicable: antenna

Every release fault passed its check clean and failed it with the fault planted, among them the
top's ``sdc_view_sourced`` (the SDC views' check) and ``model_output_fast``, whose view check now
runs at 6 ps. The record check compared both levels with ``runs/signoff.csv`` as committed at
204f3ac. This is release 1.1, tagged ``v1.1`` on 204f3ac. Later commits change only documents and
run records.

Not run or estimated:

- sign-off's rule deck ran on a drawn sample of each die, 45 of 225 windows of the partition and
  245 of 1,224 of the top. The GDS's wires and cells were compared with the database whole, and
  the router reported no violation;
- the kit's SRAMs have typical views only, so their timing and every power and IR figure are
  estimates;
- the cause of the partition's DRT-1231 stops is not known.
