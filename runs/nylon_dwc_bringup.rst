nylon_dwc flow bring-up
=======================

The first runs took the top RTL through synthesis, floorplan and global placement with a stand-in
partition abstract (``write_timing_model`` and ``write_abstract_lef`` of a small netlist with the
partition's ports, 141.48 um square, pins on the south edge and M6 supply pins). They found five
faults in the flow and the constraints, each fixed before the placement runs that are recorded in
``nylon_dwc_place.rst``. All runs used four threads.

Exceptions lost in the scan swap
--------------------------------

The crossing bounds in the SDC name registers (the first stages of the ``dwc_sync`` instances and
the held payload). The scan swap replaces every flop by a new instance of the same name, because
``swapMaster`` refuses a master with more pins::

    [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L

The timer then kept the exceptions without their registers, and ``write_sdc`` gave the next step
a bound from a whole clock::

    set_max_delay -ignore_clock_latency\
        -from [get_clocks {clk_core}] 841.7500

The macro step stopped on the payload bounds, whose ``-from`` list had become empty
(``STA-0562``), but the first one would have been read without complaint. The swap now clears the
timer's constraints and reads the SDC again on the new flops, and ``2_1_floorplan.sdc`` lists the
scan flops by name.

Black-box partition in synthesis
--------------------------------

With ``rtl/dwc_part.sv`` among the sources, slang kept the partition's parameter on the four
instances while its Liberty made the module a black box without one::

    ERROR: Module `dwc_part' referenced in module `nylon_dwc' in cell `u_part3' does not have a parameter named 'l'.

The top reads every RTL file except ``dwc_part.sv``. The partition's other modules are parsed and
not used.

Reset paths into outputs
------------------------

The raw resets gate ``s_axis_tready``, ``m_axis_tvalid`` and three AHB outputs. A
``set_max_delay`` of one core period from the reset ports counts the output delay too, which the
AHB one (1.6 ns) exceeds::

    ahb_hresp (output)                   -758.25  152.43 -910.68 (VIOLATED)

A bound to the pins that drive the ports stopped every path at those pins, clocked ones included,
and left five outputs unconstrained. Timing the resets as inputs of their clocks at the edge met
every path, but sign-off's early check refused the delay, since the limits give the resets no
port budget and take an input with a delay as synchronous::

    fail input_delay/func: rst_ahb_n, rst_core_n: no [[timing.port]] gives input_ns

The resets now have no input delay outside shift mode. One ``set_max_delay`` of a core period
covers their paths into registers and macros, and another the paths from ``rst_core_n`` to
``s_axis_tready`` and ``m_axis_tvalid``, which leave 461 ps after the 380 ps output delay. The
paths from ``rst_ahb_n`` to the three AHB outputs are left untimed, as the SDC says: AHB-Lite wants
those levels while the whole bus is in reset. In shift mode the resets are plain inputs at 2 ns.

Test controls in the flow
-------------------------

The flow runs with ``scan_en`` and ``test_mode`` free, for hold repair on the shift paths. Timed
for setup at the functional period, ``test_mode`` reached the AHB outputs from ``clk_core``::

    ahb_hresp (output)                   1742.00 2915.46 -1173.46 (VIOLATED)

In the flow mode only, paths from the test controls and the scan ports are false for setup.
Sign-off's ``func`` holds both controls low, and its ``shift`` mode times them at 100 MHz.

Chains of 66 flops
------------------

The stitch script looked up the timer's register names in the database, where brackets are
escaped, so only names without a bus index were found::

    Scan chain 16 (clk_core): 16 flops

It now converts each register with ``sta::sta_to_db_inst``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Before
     - After
   * - Crossing bounds in ``2_1_floorplan.sdc``
     - 2 from a whole clock, 2 with no start
     - all by register
   * - Worst reset path (slow, placed)
     - -911 ps
     - +43 ps
   * - Chains 16, 17, 18, 19
     - 16, 14, 14, 22 flops
     - 982, 981, 981, 297 flops

Sign-off's early check (``signoff run --early`` on the synthesized netlist, with the stand-in's
views named for ``dwc_part``) passed ``constrained`` (19 items) and ``exceptions`` (3). Its ``sdc``
check failed only on the partitions' derate, since it took the stand-in's Liberty for a
typical-only view, which the real abstract's slow and fast views may not be. The stand-in views
are not in the sign-off configuration, and the whole run was not made.
