Both levels: the partition's clock entry buffer and the top's third ECO round
=============================================================================

The signed-off top (second round of its closing ECO, ``nylon_dwc_eco_rounds.rst``) left flat
timing open: func setup -1.6 ps at SS on two endpoints inside ``u_part3``, where the partition
alone read +9.1 ps. This record gives the cause, the partition's second ECO round that removes
it, the two paths that flat timing then read at the top, and the top's third ECO round for them.

Cause
-----

The partition's tree builder left the clock port with two loads, the root buffer
``clkbuf_0_clk_core`` at (79.2, 82.6) and the first of three delay buffers of a balancing chain,
``delaybuf_22_clk_core`` at (31.0, 12.2), with the pin at (20.0, 0.0) on the south edge (odb
read of the routed partition). The two branches part at the pin itself. In the partition alone
the port is the last point that launch and capture share, so its own wires to both loads carry
the derate with no reconvergence credit, which its +9.1 ps already includes. Read flat, the
top's wire to the pin joins the same net, so the last shared point moves back to the top's
driver, and the top's 164 um link from the strip to ``u_part3`` is derated late on one branch
and early on the other. The south copies' links are a few micrometres long, which is why only
the north-east copy missed.

Partition: second ECO round
---------------------------

``make dwc_part-eco2`` (variant ``eco2``, from ``eco``, ``flow/dwc_part/eco_clock_entry.tcl``)
puts one BUFx12f on the core's first row at the pin, driving both branches, and gives the new
net the tree's wire rule. The round repairs nothing (``ECO_REPAIR = 0`` in
``flow/common/eco.tcl``), since the new net has no extracted wires in its own timing:

.. code-block:: text

   worst slack max 7.34
   worst slack min 6.90
   Clock entry: clkbuf_entry_clk_core7837 (BUFx12f_ASAP7_75t_L) at (19.98, 1.08) drives delaybuf_22_clk_core/A and clkbuf_0_clk_core/A on clknet_entry_clk_core7832
   ECO: no repair in this round (ECO_REPAIR = 0)
   ECO: wires of 1 nets removed for rerouting
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:44:23, elapsed time = 00:34:28, memory = 15354.20 (MB), peak = 18811.02 (MB)

The round took 40 minutes on eight threads, 34 of them in the router's passes over the whole
partition. ``signoff run signoff/dwc_part.toml -j 8``::

    PASS  slack        36 of 36 items passed, 204 s
    PASS  frozen       3 of 3 items passed, 325 s
    PASS  drc          3 of 3 items passed, 1342 s
    figures: ... cell_area_um2=5515.4 wire_length_um=2.3415e+05 power_mw=33.618 period_ns=0.84175 setup_slack_ns=0.00898 hold_slack_ns=0.007098 ...
    SIGNOFF PASS dwc_part: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults

The views, written again one corner a session, keep the LEF byte for byte. At SS the clock pin's
capacitance falls from 21.74 to 2.36 fF and the clock tree paths grow by 20 ps (216.4 to 236.2 ps
minimum rise, 295.9 to 315.9 ps maximum rise).

Top on the new views
--------------------

The top's layout does not change: the partition's pins and outline are the same. Its second round's
database, taken through the flow's final report and GDS merge with the new views (variant ``asm``,
by a target since replaced by the third round), read the same as before (``signoff --only
parasitics,slack,clocks,electrical``): setup +2.8 ps, hold +5.4 ps. Its interface paths with the
partitions kept 30 ps or more of setup at SS and 31 ps or more of hold at FF in the top's own timing
(a probe of paths through the partitions' pins).

Flat timing (``make check-flat`` with the top's quick sign-off netlist, parasitics and reference)
then passed inside every copy, at SS +8.6 ps in ``u_part3`` and +9.0 ps in the others, and at FF
+7.1 ps of hold in each. Two paths between the top and a copy moved the other way:

.. code-block:: text

   func SS, top -> u_part3: u_core_reset.stage2 to u_part3/rst_n        -2.64 ps (was +10.52)
   shift FF, top -> u_part1: scan_in[7] to u_part1/u_result.res_data[13]/SI, hold +0.38 ps (was +6.41)

``u_part3``'s registers are now clocked 13 ps earlier in flat timing (clock network delay 461.5
against 474.7 ps at ``u_part3/rst_n``): the top's link drives one BUFx12f input instead of the
partition's 140 um root wire and two buffers, and the entry buffer drives that wire. The south
copies' short links gain nothing from it, so their registers are clocked about 6 ps later, as the
views say. The top's own timing reads the partitions through views computed from an ideal clock
edge at the pin, so it sees neither change.

Top: third ECO round
--------------------

The reset leaves the strip through four buffers in a row to ``u_part3``'s pin, the last of them
under the pin's link. A probe on the flat timing (``replace_cell`` on those buffers) read:

.. code-block:: text

   place5899 BUFx3 -> BUFx6f                                               +2.57 ps
   and drop_buffer_2497609, wire7999 BUFx10 -> BUFx16f, wire8000 BUFx10 -> BUFx12f   +14.33 ps

``make nylon_dwc-eco5`` (variant ``eco5``, from ``eco2``, on the partition's final views,
``flow/nylon_dwc/eco_flat_edits.tcl``) makes those four sizes, and puts one BUFx2 between
``input400``, the chain input buffer in the strip, and ``u_part1/scan_in[3]``, with no repair
(``ECO_REPAIR = 0``). Each edit first checks that the database still has the cells that the flat
timing read:

.. code-block:: text

   Flat edits: drop_buffer_2497609 BUFx10_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL
   Flat edits: wire7999 BUFx10_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL
   Flat edits: wire8000 BUFx10_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL
   Flat edits: place5899 BUFx3_ASAP7_75t_SL -> BUFx6f_ASAP7_75t_SL
   Flat edits: flat_hold_scan_in_711553 (BUFx2_ASAP7_75t_L) between input400 and u_part1/scan_in[3]
   ECO: no repair in this round (ECO_REPAIR = 0)
   max displacement            2.2 u
   ECO: wires of 6 nets removed for rerouting
   [INFO DRT-0199]   Number of violations = 92.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:53:34, elapsed time = 00:29:31, memory = 16018.39 (MB), peak = 19490.19 (MB)

The round took about 40 minutes with fourteen threads, 30 of them in detailed route.
``signoff run signoff/nylon_dwc.toml -j 10 --record`` on it (42 minutes, DRC 40 of them)::

    PASS  slack        39 of 39 items passed, 125 s
    PASS  clocks       16 of 16 items passed, 564 s
    PASS  lvs          7 of 7 items passed, 953 s
    PASS  drc          3 of 3 items passed, 2418 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=2969.3 wire_length_um=3.8454e+05 power_mw=167.79 period_ns=0.84175 setup_slack_ns=0.003264 hold_slack_ns=0.005057 ...
    SIGNOFF PASS nylon_dwc: 30 passed; not applicable: frozen, antenna, faults, record

The partition's run under it is the second round's with its figures recorded
(``signoff run signoff/dwc_part.toml -j 4 --record``, SIGNOFF PASS, the same figures as above).

Before and after
----------------

Flat timing is ``make check-flat`` on each layout's sign-off netlists and parasitics; the middle
column is the second round's top on the partition's new views, read from the top's quick sign-off
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second round, partition ``eco``
     - Second round, partition ``eco2``
     - Third round, partition ``eco2``
   * - Top sign-off setup (func SS), hold (FF, shift)
     - +2.8 ps, +5.4 ps
     - +2.8 ps, +5.4 ps
     - +3.3 ps, +5.1 ps
   * - Flat setup inside the copies (func SS)
     - -1.6 ps (``u_part3``), +6.6 ps and more
     - +8.6 ps (``u_part3``), +9.0 ps
     - +8.6 ps (``u_part3``), +9.0 ps
   * - Flat setup, top to ``u_part3`` (func SS)
     - +10.5 ps
     - -2.6 ps
     - +64.7 ps
   * - Flat hold inside the copies (func FF)
     - +0.03 ps (``u_part3``), +6.8 ps and more
     - +7.1 ps
     - +7.1 ps
   * - Flat hold, top to ``u_part1`` (shift FF)
     - +6.4 ps
     - +0.4 ps
     - +10.6 ps
   * - Flat worst over both modes, SS and FF
     - -1.6 ps setup
     - -2.6 ps setup
     - +3.3 ps setup, +5.1 ps hold, all pass
   * - Copies' mean clock insertion, flat (SS)
     - 545.8 to 578.1 ps
     - not read
     - 532.5 to 587.7 ps

The partition's skew in flat timing stays 75.7 ps at SS and 34.4 ps at FF in every copy. The
copies' mean insertion now spreads 55 ps, ``u_part3`` earliest, against 32 ps before: the top's
tree was balanced on views that time the partition from an ideal clock edge at its pin, which
the entry buffer changed. Every path between the top and a copy passes flat with 8.2 ps of setup
(``u_part2`` to the top) and 10.6 ps of hold or more; the top's tree was not rebuilt for it.

The project's own checks on the final netlists passed: scan shift through all 20 chains (4,264
flops in the partition, 20,249 in the top with its copies), the four-state reset run at both
levels, the SLVT share (2.7% partition, 4.4% top, 2.9% in all), the worst latency (11 cycles),
the summed static IR at 1.25 times peak power (1.38% VDD, 1.40% VSS) and, from the steps of
``make check-power`` run one by one, the sparse run's power (143.03 against 167.79 mW; partition
27.58 against 33.62 mW, top logic 32.72 against 33.32 mW) with its summed IR (1.45% VDD, 1.35%
VSS at 1.25 times).

Not done
--------

The hand-off views of the final layouts were copied by ``make -o signoff-nylon_dwc views``, which
skips the rebuild that ``views`` otherwise runs first, and ``make signoff`` was not run whole from a
clean build folder on this commit: the partition's first round and the top's layout up to its second
round are those of the commits named in the README, and the new rounds ran from them by their own
targets (``make dwc_part-eco2``, ``make DWC_PART_VARIANT=eco2 dwc_part-views``, ``make
nylon_dwc-eco5 DWC_PART_VIEWS=`` the partition's ``eco2`` folder). The top's clock tree was not
rebuilt on the new views. The picture in ``runs/nylon_dwc_route.png`` is the third round's layout.
