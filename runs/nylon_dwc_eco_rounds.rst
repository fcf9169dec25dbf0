nylon_dwc: further rounds of the closing ECO
============================================

The fourth routed layout after its closing ECO (``nylon_dwc_third_pass.rst``) left one hold miss
of 4.6 ps at FF, from ``u_skew.pixels[1][5]`` to the scan input of ``u_skew.pixels[1][3]``, and
flat timing open. This record gives the second round of the ECO, which signed the top off, the
change to the flat-timing script's port budgets, and two trial rounds for the flat miss
inside ``u_part3``.

Second round
------------

The capturing register of the hold miss is clocked from ``clkbuf_far_211539``, one of the three
far-sink buffers that the first round had added. That round timed the new buffer's nets with no
extracted parasitics and read +7.3 ps there, so its hold repair (only under 5 ps) did not run.
The sign-off path::

    clkbuf_leaf_79_clk_core_strip/Y (BUFx12f_ASAP7_75t_L)       0.3195
    clkbuf_far_211539/Y (BUFx12f_ASAP7_75t_L)                    0.3419
    u_skew.pixels[1][3]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)   0.3542
                                                        -0.0046   slack (VIOLATED)

A margin of 15 ps in the first round had inserted 144 hold buffers and was stopped in its
detailed route (``nylon_dwc_third_pass.rst``). The ECO now runs a second round
(``make nylon_dwc-eco2``, variant ``eco2``) on the first one's layout, from that layout's own
sign-off parasitics, with the first round's 5 ps margin. Its timing then read what sign-off had::

    worst slack max 4.90
    worst slack min -4.56
        0 |       0 |       0 |            0 |    +0.0% |  -4.562 |  -4.562 | u_skew.pixels[1][3]$_SDFFCE_PN0P_/SI
    final |       0 |       2 |            0 |    +0.0% |   6.821 |   0.000 | u_fifo.m_axis_tdata[15]$_DFFE_PP_/SI

It added two hold buffers, one slew buffer and one pin swap. The router's first pass left 44
violations and its fifth stubborn-tiles iteration none; the round took about 25 minutes with
fourteen threads.

``signoff run signoff/nylon_dwc.toml -j 10 --record`` on it (47 minutes, DRC 46 of them)::

    PASS  slack        39 of 39 items passed, 134 s
    PASS  clocks       16 of 16 items passed, 549 s
    PASS  drc          3 of 3 items passed, 2779 s
    figures: ... cell_area_um2=2968.9 wire_length_um=3.8457e+05 power_mw=167.76 period_ns=0.84175 setup_slack_ns=0.002766 hold_slack_ns=0.005416 ...
    SIGNOFF PASS nylon_dwc: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First round
     - Second round
   * - Setup, func SS
     - +4.9 ps
     - +2.8 ps
   * - Hold, FF (func, shift)
     - -4.6 ps, -4.6 ps
     - +6.6 ps, +5.4 ps
   * - Clock slew (TT), port skew (FF)
     - 44.8 ps, 41.4 ps
     - 44.8 ps, 41.5 ps
   * - Worst slew (FF)
     - 292.8 ps
     - 292.8 ps
   * - Top level's static IR, VDD and VSS
     - 0.94%, 0.94%
     - 0.94%, 0.94%
   * - Sign-off
     - SIGNOFF OPEN (slack)
     - SIGNOFF PASS

The pending rows of the hold miss were removed. The project's checks on this layout
(``make -k check-scan check-xprop check-slvt check-ir check-latency check-power``) pass: scan
shift through all twenty chains, the four-state reset run at both levels, the SLVT share (4.4% top,
2.7% partition, 2.9% in all), the summed IR (1.38% VDD, 1.40% VSS against 3%) and the worst latency
(11 cycles against 12). The sparse run draws 143.0 mW against the peak workload's 167.76 mW (the
top's logic 32.77 against 33.36 mW), and its summed drop is 1.45% VDD and 1.35% VSS at 1.25 times
its power.

Flat timing and the port budgets
--------------------------------

On the second round's layout flat timing read the same setup miss as on the first, -7.9 ps at SS
from ``s_axis_tvalid`` to ``u_parser.spare_dest[1]``, where sign-off reads +115.6 ps at TT and
passes at SS. The path's launch was counted from 558.8 ps of clock latency. The SDC takes its
port budgets from ``at_mean_arrival``, whose mean leaves out blocks: in sign-off the partitions
are blocks and the mean is that of the top's 3,201 own registers, while flat their 17,076
registers are counted too. Sign-off's mean at SS was 493.1 ps (its port-skew item), so flat
timing gave the stream inputs about 30 ps less than the specification's budget.

``scripts/flat_timing.tcl`` now counts the budgets from the register that sign-off chose at the
same mode and corner, which it reads from sign-off's effective SDC (``timing/MODE/CORNER``)::

    port budgets count from u_ahb.cmd_data[105]$_SDFFCE_PN0P_/CLK (clk_ahb), u_parser.spare_user[3]$_DFFE_PP_/CLK (clk_core)

Given a copy of that SDC with the reference pins taken out, it failed as it should::

    FLAT FAIL: /tmp/flatbad/func/SS/effective.sdc names no reference register

On the second round's layout, ``make check-flat``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - **-1.6 ps**, 2 endpoints in ``u_part3`` (top +2.8, ``u_part2`` +6.6)
     - +17.7 ps
   * - func FF
     - +159.9 ps
     - +0.03 ps, inside ``u_part3``
   * - shift SS
     - +296.0 ps
     - +19.6 ps
   * - shift FF
     - +527.5 ps
     - +5.4 ps

The miss inside ``u_part3``
---------------------------

The path is ``u_gather.phase[0]`` to ``g_lane[0].u_lane.o_activation[0]``, at +9.1 ps in the
partition's own sign-off and +8.4 ps in ``u_part0``. The copies differ only ahead of their tree's
first stages, where the partition's clock pin feeds two branches (the delay chain of the
registers' tree, and the gated lanes' tree)::

    u_part0  clkbuf_u_part0/Y (BUFx12f, in the strip under the pin)
               launch  u_part0/delaybuf_22_clk_core/Y   45.3   capture  u_part0/clkbuf_0_clk_core/Y   63.0
               clock reconvergence pessimism 34.7
    u_part3  wire8310/Y (BUFx16f, in the strip, 164 um below the pin)
               launch  u_part3/delaybuf_22_clk_core/Y   99.9   capture  u_part3/clkbuf_0_clk_core/Y  108.2
               clock reconvergence pessimism 23.6

Flat, the 164 um link from ``wire8310`` to ``u_part3``'s pin lies past the last common point of
the two branches, so it is derated late on the launch and early on the capture with no credit,
which costs about 10 ps. ``u_part2``'s driver at the column's end of the row channel, 48 um from
its pin, costs it about 2.5 ps the same way. In the partition's own sign-off the pin is an ideal
port, and the top's sign-off times the copies by their views.

Trial rounds
------------

A trial script moved each partition clock driver that stood over 20 um from its pin to the row
under the pin, so that the long link would come ahead of it, and ``eco.tcl`` now counts a moved
cell as changed, so that it is legalized and its nets routed again. The round (variant ``eco3``,
from ``eco2``) read::

    Partition clock: clkbuf_u_part2 moved 48.3 um, under u_part2/clk_core
    Partition clock: wire8310 moved 162.3 um, under u_part3/clk_core
    final |       0 |       1 |        0 |      0 |     0 |    +0.0% |    7.573 |    -1736.4 |        0.0 |      0 | u_skew.u_skew1.u_macro/wdata_in[57]

Sign-off's slack, clocks and electrical checks passed on it (setup +8.1 ps, hold +5.1 ps), but
flat timing still read -1.5 ps inside ``u_part3`` with the same 99.5 ps first stage. The row
channels between the partitions have no rows, and the ECO's pre-placement hook
(``flow/nylon_dwc/pre_detail_place.tcl``) takes any cell off the rows to the nearest row, which
put ``wire8310`` back in the strip at (222.0, 20.8) and ``clkbuf_u_part2`` 1.6 um from where it
stood. The trial script and its make target were removed, and the signed-off layout stays the
second round's.

A second trial put ``u_part3``'s link (``net8308``, from ``wire8310``) on the database's
``north_links`` rule (160 nm on M7, a fifth of the resistance), with two BUFx4f delay stages ahead
of ``wire8310`` to keep the copy's clock arrival, in a round with no repair (variant ``eco3``), and
a repair round after it from its own parasitics (``eco4``)::

    Clock link of u_part3: 162 um, 54.1 ps routed, 16.2 ps estimated on the wide rule, 2 delay buffers of 18.0 ps

Sign-off's slack, clocks and electrical checks passed on ``eco4`` (setup +7.9 ps, hold +5.3 ps),
but the routed net, which carried the rule, read the same 40.5 fF and the same 100.0 ps first
stage in flat timing, so the two delay stages only made the copy's clock 38 ps later: flat setup
read -1.6 ps inside ``u_part3`` and -1.7 ps from it to the top. Why the rule did not change the
extracted wire was not read. The trial's script and targets were removed as well.

The fix needs a layout change: a single clock entry buffer at the partition's pin, so that its two
branches part inside the copy after a common stage, or rows under the north partitions' pins.

The entry buffer was then added by a second ECO round of the partition, and a third round of the
top closed the two paths that flat timing read after it (``flat_closure.rst``).

Not done
--------

The hand-off views of the signed-off layouts were copied by ``make -o signoff-nylon_dwc views``,
which skips the rebuild that ``views`` otherwise runs first; ``make views`` itself was not run
whole. The picture in ``runs/nylon_dwc_route.png`` was then the second round's layout; it is now
the third round's.
