Integration notes
=================

``nylon_dwc`` is delivered as a hardened block for the NPU. These notes say what the chip
integration needs to know beyond the ports and registers of ``interface.rst``.

Views
-----

``make views`` runs the sign-off of both levels and then writes the hand-off views under
``build/views/`` from the layouts after each level's closing ECO (variant ``eco`` of each level,
``DWC_PART_FINAL`` and ``NYLON_DWC_FINAL`` in the Makefile) and from those sign-off runs. Every
view is checked to exist, so a view that cannot be built stops ``make``. ``make views-only``
writes the same views without running sign-off first, from the folders named by
``DWC_PART_FINAL``, ``NYLON_DWC_FINAL``, ``PART_SIGNOFF`` and ``TOP_SIGNOFF``.

The views that the figures below describe are those of release 1.3 (``runs/release_1_3.rst``),
built in an empty build folder: the partition's flow, ECO stage and views at 1a22694, then both
sign-off runs, the top's flow and ECO rounds at 93fc353, where ``make views-only`` wrote the views
after both levels had given SIGNOFF PASS. The layouts and every figure below equal release 1.2's.
The views are not committed, and ``make views`` rebuilds them.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - View
     - Contents
   * - ``nylon_dwc.gds``
     - Layout of the top, with the partition's layout merged in by the flow.
   * - ``nylon_dwc.lef``
     - Abstract of the top, with every layer obstructed over the outline. Its ``VDD`` and ``VSS``
       pins carry the whole grid, the M9 straps under the bumps included.
   * - ``nylon_dwc_slow.lib``, ``nylon_dwc_typical.lib``, ``nylon_dwc_fast.lib``
     - Timing models of the top at SS, TT and FF in the functional mode, each written in an
       OpenROAD session with one corner loaded. The session reads the partition's models and the
       memories' Liberty of that corner and sign-off's parasitics of the top.
   * - ``dwc_part.gds``, ``dwc_part.lef``
     - Layout and abstract of the partition.
   * - ``dwc_part_slow.lib``, ``dwc_part_typical.lib``, ``dwc_part_fast.lib``
     - Timing models of the partition, written by ``dwc_part-views`` one corner a session. The
       OCV derate of the partition's own data and clock paths is added to each input's setup and
       hold arcs (below).
   * - ``nylon_dwc.v``, ``dwc_part.v``
     - Final netlists.
   * - ``nylon_dwc_SS.spef``, ``nylon_dwc_FF.spef``, ``dwc_part_SS.spef``, ``dwc_part_FF.spef``
     - Sign-off's parasitics at both extraction corners. ASAP7 has one set of extraction rules, so
       the two files of a level are equal.
   * - ``LEVEL_MODE_CORNER.sdc``, for ``nylon_dwc`` and ``dwc_part``, modes ``func`` and
       ``shift``, corners ``SS`` and ``FF``
     - The constraints as sign-off read them in that mode and corner, as plain SDC in ps and fF,
       the units of the kit's Liberty. Sign-off writes them in ns
       (``timing/MODE/CORNER/effective.sdc`` of each level's sign-off run), so ``make views``
       reads each into OpenSTA in ns and writes it again. Port delays, their reference pins and
       the crossing bounds appear as numbers and object names, so a view holds for the
       signed-off layout of its level only. The committed ``constraints/*.sdc`` stay the source,
       and they need sign-off's procedures and a loaded design.
   * - ``bumps.csv``
     - The bump map as rebuilt (committed as ``signoff/nylon_dwc_bumps.csv``): one row per bump
       with its net, centre and pad size.
   * - ``reports/ir_peak.txt``, ``reports/ir_nylon_dwc.png``, ``reports/ir_dwc_part.png``
     - The peak workload's static IR drop per rail and copy, and drop maps of both levels.
   * - ``reports/*_signoff.json``, ``reports/*_sparse.json``, ``reports/*_power_*.tsv``,
       ``reports/power_sparse.txt``
     - Sign-off's reports and per-instance power of the peak workload, the same for the sparse run
       of ``make check-power``, and the comparison of the two.

The timing models are written from the SDC with ``NYLON_DWC_TIMING_MODEL`` set, which leaves out
the port drivers, because ``write_timing_model`` would count them into every arc. The top's models
carry no OCV derate, since ``write_timing_model`` leaves the SDC's derates out, so the chip applies
its own. Its derate then reaches the models' clock-to-output arcs, which are cell delays, but not
their setup and hold arcs: a check at an input of ``nylon_dwc`` holds the block's own data path and
clock insertion without derate. The partition's models, which the top's own closure reads, are
remade by ``scripts/model_arcs.tcl``: it times each input of the layout as the model does, with the
SDC's derates, at clock transitions of 10 to 80 ps and input transitions of 10 to 320 ps, and writes
each setup and hold arc as a table over the two transitions and each clock-to-output arc as a table
over the clock's transition and the load. On the eco3 top, the top's own timing on these models and
flat timing agreed within 1.3 ps on paths into a copy; paths out of a copy read up to 6 ps better on
the models where a copy drives a long link, since the model drives it as a lumped load
(``runs/model_arcs.rst``). Each output has one clock-to-output arc, from its longest path. Hold at the block's
outputs must therefore be checked against the shortest paths, which only the routed top gives.

``make views`` ends with ``make check-sdc-views``, which reads every SDC view into OpenSTA on the
views' netlist and the Liberty of its corner. It fails on a command that is not SDC, a variable,
an object query other than ``list``, ``get_*`` and ``all_*``, any warning while the view is read,
or a clock period outside 500 to 100,000 ps (a view left in ns).

``make check-views`` reads each model back into OpenSTA as a black box in a wrapper with the
top's ports. The wrapper gets the SDC's clocks, drivers, loads and port delays, with each delay
moved by the clock arrival at its reference register. The routed top is timed in OpenROAD with
sign-off's parasitics and the same constraints, also without derates, and the worst slack of every
constrained port is compared at SS and FF. Input setup and hold and output setup must agree
within 6 ps. Output hold is printed only. ``make check-views-drivers`` writes a slow model with
the port drivers in and passes only if ``check-views`` rejects it.

The tolerance of 6 ps lies between the largest difference of the clean views and that of the
drivers' model, which read 8.0 to 8.7 ps off the routed top on the views of release 1.0. On the
views of release 1.3, ``check-views`` passes at SS and FF. ``check-views-drivers`` passes because
the drivers' model is refused, with 120 port checks over 6 ps (the first is ``ahb_hsel`` setup, at
1328.3 ps on the layout and 1335.7 ps on the model).

On the signed-off layouts of release 1.3 the check gave:

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Corner
     - Check
     - Worst slack, layout (ps)
     - Worst slack, model (ps)
     - Largest difference (ps)
     - Ports
   * - SS
     - input setup
     - 114.1
     - 113.4
     - 3.4
     - 203
   * - SS
     - input hold
     - 60.6
     - 58.7
     - -2.9
     - 203
   * - SS
     - output setup
     - 275.7
     - 279.7
     - 4.2
     - 164
   * - SS
     - output hold
     - 82.0
     - 103.4
     - 192.4 (not judged)
     - 164
   * - FF
     - input setup
     - 243.8
     - 243.7
     - 2.6
     - 203
   * - FF
     - input hold
     - 27.7
     - 25.5
     - -2.4
     - 203
   * - FF
     - output setup
     - 350.8
     - 352.6
     - 2.0
     - 164
   * - FF
     - output hold
     - 32.8
     - 43.3
     - 101.1 (not judged)
     - 164

The largest input differences fell from 12.2 ps to 2.9 ps at SS once each port's buffer stood at
its pin (``runs/port_buffers.rst``). The largest output hold difference is on ``ahb_hrdata``,
whose read data mux has paths of very different length. The slow model written with the drivers
in differed by up to 47 ps on ``ahb_hwdata`` on the layouts of f33ee0c and failed.

IR drop at the peak workload
----------------------------

A cell in a partition copy sees the top's drop at the copy's supply pins plus the copy's own drop.
``make check-ir`` (``scripts/ir_total.py``) takes both from the sign-off runs of the peak workload.
The top's drop at a copy is the solver's voltage at the copy's supply terminal in
``build/signed/nylon_dwc/ir/NET.voltage.csv`` (the top's sign-off files as ``make signoff`` keeps
them), which joins every pin shape of the copy. The
copy's own drop is the partition run's worst drop, scaled to the power that the top's power check
gives each copy. Every figure is taken at 1.25 times, and must stay under 3%. A missing report,
rail, copy or figure fails the check, and ``make check-ir-fails`` shows it failing on a case in
``tests/cases/ir_copy_over_limit`` with one copy over the limit.

On the layouts of release 1.3, with the runs ``test=workload`` at both levels (167.81 mW in all,
33.64 mW for each copy) and a supply of 0.7 V, the figures in percent of the supply were:

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 18 18 18

   * - Rail
     - Where
     - Top at the pins (%)
     - Copy's own (%)
     - Sum (%)
     - At 1.25 times (%)
   * - VDD
     - top logic
     - 0.957
     -
     - 0.957
     - 1.197
   * - VDD
     - ``u_part0``
     - 0.801
     - 0.169
     - 0.971
     - 1.213
   * - VDD
     - ``u_part1``
     - 0.760
     - 0.169
     - 0.929
     - 1.161
   * - VDD
     - ``u_part2``
     - 0.706
     - 0.169
     - 0.875
     - 1.094
   * - VDD
     - ``u_part3``
     - 0.894
     - 0.169
     - 1.063
     - 1.329
   * - VSS
     - top logic
     - 1.064
     -
     - 1.064
     - 1.330
   * - VSS
     - ``u_part0``
     - 0.674
     - 0.176
     - 0.850
     - 1.063
   * - VSS
     - ``u_part1``
     - 0.834
     - 0.176
     - 1.010
     - 1.263
   * - VSS
     - ``u_part2``
     - 0.758
     - 0.176
     - 0.933
     - 1.167
   * - VSS
     - ``u_part3``
     - 0.757
     - 0.176
     - 0.933
     - 1.167

The drop maps show each supply terminal's drop, so a copy appears as one point at its centre. The
power of the memories is an estimate, because the kit's macros state only a flat energy per edge.

Outline and pins
----------------

The outline is 353.54 by 333.72 um (``nylon_dwc.lef``). The four partition copies fill its
north-east in a 2x2 array with channels of at most 8 um, and the top's own logic and its SRAMs lie
in an L along the west and south edges. Signal pins are on M4 (west edge) and M5 (south edge);
the north and east edges have none.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Pins
   * - West, south half
     - ``s_axis_*``, beside the parser and the coefficient stores
   * - West, north half
     - ``m_axis_*``, beside the encoder
   * - South, west of the array
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``, scan chains 16 to 18
   * - South, under the west column of the array
     - ``ahb_*``, ``irq``, ``clk_ahb``, ``rst_ahb_n``, scan chain 19 and the west copies' chains
       (0 to 3, 8 to 11)
   * - South, under the east column
     - the east copies' chains (4 to 7, 12 to 15)

Each signal port drives or is driven by one buffer placed at its pin, so its pin capacitance is
that buffer's own and the timing models hold the port's whole path. The scan ports, which scan
stitching adds after port buffering, and ``clk_ahb``, whose first cell is the clock tree's root,
are the exceptions (see "Known weaknesses").

Clocks and resets
-----------------

``clk_core`` runs at 1.188 GHz and ``clk_ahb`` at 297 MHz, asynchronous to each other. Both must
run while their reset is asserted. The resets are asynchronous inputs, released through
synchronizers inside the block, and can be asserted independently (``interface.rst``, "Reset of
one domain"). The block has no clock output and no generated clock.

Each clock enters at its pin on the south edge and drives one tree inside the block. The mean
clock arrival at the port registers, from the pin, in the sign-off run of release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS (ns)
     - TT (ns)
     - FF (ns)
   * - ``clk_core``
     - 0.483
     - 0.375
     - 0.313
   * - ``clk_ahb``
     - 0.117
     - 0.090
     - 0.076

The port budgets count from these arrivals (``constraints/nylon_dwc.sdc``), and the timing models
hold them in their arcs, so the chip's clock tree balances to the pin.

Port timing
-----------

The stream ports are budgeted for an abutting NPU activation fabric: inputs arrive 340 ps after
the clock and outputs must be valid 380 ps before it, both counted from the mean clock arrival at
the block's port registers. The AHB ports have 1.6 ns each way, since the bridge sits across the
NPU. The stream ports are on the west edge and AHB on the south edge.

Scan
----

Scan is full, with twenty chains (``interface.rst``, "Test ports"). Chains 0 to 15 are the
partitions', 16 to 18 the top's core domain and 19 its AHB domain. In shift mode both clocks run
at 100 MHz with ``scan_en`` and ``test_mode`` at 1. ASAP7's scan flops have only an inverting
output, so a chain may invert; the scan report of each run gives every chain's length and
inversion.

Power
-----

The block has one supply, VDD and VSS, fed from a bump array at 50 um pitch over the whole
outline, with VDD and VSS alternating in a checkerboard. M8 and M9 carry power only. The static
drop budget is 3% per rail at 1.25 times the peak workload's power, shared equally between the
top and the partitions.

Known weaknesses
----------------

- The SRAM macros have a typical view only. Their timing at SS and FF is that view under the
  SDC's derate, and their power a flat energy per edge, so the memories' timing and every power
  and IR figure are estimates.
- The top's timing models carry no OCV derate on their setup and hold arcs, and each output has
  one clock-to-output arc from its longest path: hold at the block's outputs reads up to
  192 ps optimistic at SS in ``make check-views`` (``ahb_hrdata``, whose read data mux
  has paths of very different length). Check output hold on the routed top's netlist and SPEF.
- ASAP7 has one set of extraction rules, so each level's SS and FF parasitics are equal.
- The scan ports have no buffer at the pin: ``scan_in[18]`` reaches its first cell over about
  78 um and ``scan_out[18]`` is driven from about 230 um, so their pin capacitance includes that
  wire. They are timed in shift mode at 100 MHz only.
- Inside the top, the partition's timing models drive a copy's long output links as lumped loads,
  and read up to 6 ps better than flat timing on paths out of a copy; the top's closing ECO
  repairs setup to 10 ps for them (``runs/model_arcs.rst``), and flat timing of both levels
  (``make check-flat``) is the reference.

