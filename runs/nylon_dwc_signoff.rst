nylon_dwc: routed, first whole sign-off run, and flat timing
============================================================

The top of ``nylon_dwc_clock.rst`` was routed and finished on the partition's ECO views (RTL
80a7892, eight threads), and ``signoff run signoff/nylon_dwc.toml`` ran whole on it, with the
layout of the variant ``base``. The partition's own run on its ECO layout gives SIGNOFF PASS
(``dwc_part_eco.rst``).

Routing
-------

Detailed routing took 26 min at eight threads (14.5 GB at its peak) and ended with no violation::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 370200 um.
    Total number of vias = 228529.

The clock buffers that ``pre_cts.tcl`` and ``post_cts.tcl`` create had been given nets of their
own names, and a netlist cannot hold a cell and a wire of one name::

    ERROR: Cannot add cell `\clkbuf_column_clk_core' because a signal with the same name was
    already created

so every check that reads the netlist stopped. The scripts now name the nets apart
(``clk_core_root``, ``clk_core_column``, ``clk_core_u_part0`` and so on), and the seven nets of
this run's database were renamed to the same names in a scratch session before its final report
and GDS were written again. Nothing else changed.

Sign-off of the routed layout
-----------------------------

The run took 26 minutes at eight jobs, most of it in DRC (245 of the die's 1,224 windows, the
check's default draw). Equivalence with the synthesized netlist, comparison with the RTL,
crossings, LVS, DRC, routing, grid, placement, constraints, exceptions, gate-level simulation,
power, bench, coverage and mutants passed. Many of them are printed as FAIL only because their
rows in ``signoff/pending`` were still there. What failed on its own:

.. code-block:: text

   fail setup/func/SS: -0.053328 ns (at least 0), u_skew.block[5]$_SDFFE_PN0P_/QN to
        u_skew.read_address0[5]$_DFFE_PP_/D; 21 of 7558 endpoints miss, by 0.4901 ns in all
   fail removal/shift/SS: -0.054685 ns (at least 0), rst_core_n to u_core_reset.stage2$_DFF_PN0_/RESETN
   fail slew/func/SS: 102 pins over; worst wire10755/A 0.6232 ns (at most 0.32)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[16], scan_out[17], scan_out[19]
   fail slew/func/TT: 88.028 ps (at most 60), u_fifo.even_bank[1][99]$_DFFE_PP_/CLK; 57 of 3245 pins over
   fail drop/VDD: 2.5903 % (at most 1.2), 18.1 mV at u_skew.u_skew1.u_macro (38.578, 250.176)
   fail drop/VSS: 2.7659 % (at most 1.2), 19.4 mV at u_skew.u_skew0.u_macro (38.578, 214.032)
   fail constant_output: 21 constant outputs not listed under [[allow]]: ahb_hrdata[11] ...
   fail unread_input: 1 unread inputs not listed under [[allow]]: ahb_htrans[0]

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (sign-off, variant ``base``)
     - Value
   * - Setup, func, SS / TT / FF
     - -53.3 / +106.7 / +179.0 ps
   * - Hold, func, SS / TT / FF
     - +16.5 / +15.9 / +5.9 ps
   * - Setup and hold, shift, SS
     - +335.4 ps, -54.7 ps (removal at the core reset synchronizer)
   * - Clock latency (SS), skew, port skew, clock slew (TT)
     - 507 ps, 108 ps, 44 ps, 88 ps
   * - Cells placed, cell area, utilization
     - 21,481, 2,927 um2, 82.6%
   * - Wire length, vias, router violations, DRC beyond the stock markers
     - 370,200 um, 228,529, 0, 0
   * - Power at the peak workload (partitions at their own runs' 33.58 mW)
     - 166.6 mW
   * - Static IR, 1.25 times the workload's power, per rail
     - 2.59% VDD, 2.77% VSS

Causes and fixes:

* The setup misses run from the strip's packing registers and block counters to the register
  files' address and write data at the north end of the column, 250 to 300 um away, where the
  repair buffered over the partitions and the legalizer moved the buffers off again. The slew
  misses are the same long nets. The closing ECO (``flow/common/eco.tcl`` with the top's hooks,
  ``make nylon_dwc-eco``) was run on them, and made them worse (see below).
* The stitching joins three chain ends straight to their ``scan_out`` ports, which the ECO
  buffers.
* The removal check from ``rst_core_n`` to the synchronizer's flops in shift mode does not apply,
  since ``test_mode`` passes the port straight through ``dwc_reset_sync``'s output mux. The SDC
  now gives it a false path in shift mode, with that reason.
* The constant read data bits and the unread ``HTRANS[0]`` follow from the register map and from
  AHB-Lite; both are listed under ``[[allow]]`` with their reasons.
* The drop peaks at the register files of the skew buffer, at the north end of the column, where
  the top's grid reaches the macros' M4 pins through few vias. It needs a grid change (straps
  over the register files), which this run did not make.
* The clock slew at 57 flops in the column (88 ps at TT against 60) comes from leaf nets that the
  tree builder left long in the narrow band. It needs smaller clusters there, which this run did
  not try.

With the read data bits and ``HTRANS[0]`` allowed, the shift-mode exception in the SDC and
``signoff/pending`` rewritten to the misses above, the run was repeated on the same layout with
``--record``::

    SIGNOFF OPEN nylon_dwc (not signed off): 26 passed; open: ir, slack, clocks, electrical;
    not applicable: frozen, antenna, faults, record

Shift mode now passes (+335.4 ps setup, +16.5 ps hold at SS), and the levels check finds the
partition's passing run on the same GDS.

Flat timing
-----------

``make check-flat`` read both levels' sign-off netlists and parasitics, each partition copy by
its path:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Verdict
   * - func, SS
     - -70.2 ps
     - +13.9 ps
     - fail
   * - func, FF
     - +153.8 ps
     - -3.2 ps
     - fail
   * - shift, SS
     - +335.4 ps
     - +16.5 ps
     - pass
   * - shift, FF
     - +570.3 ps
     - +5.3 ps
     - pass

.. code-block:: text

     region                  endpoints    failing   worst (ps)
     top -> u_part1                352          1        -70.2
     u_part3                      8873          3         -5.5
     u_part3 -> top                395        109        -47.9

Flat timing is worse than sign-off's view-based timing at ``u_part3``. Its clock pin lies 160 um
from the nearest row, and the link over ``u_part1`` reaches it with a slew of about 430 ps, which
the partition's Liberty view does not see but its own clock tree does. The hold misses at FF (5
endpoints, -3.2 ps) are inside ``u_part3`` for the same reason. A wider wire for that link
(a non-default rule) is the next step.

Closing ECO
-----------

The closing ECO of the partition (``flow/common/eco.tcl``) ran on the routed top with the top's
own steps (``make nylon_dwc-eco``): the global router's M8 range, a buffer at each chain output
that leaves a flop straight for its port, off-row cells moved onto rows before legalization, and
no placement padding, since the legalizer crashed with it (``dpl::PlacementDRC::checkPadding``,
signal 11). From sign-off's parasitics it buffered 79 slew nets, sized up 4 cells for setup, added
2 hold buffers and the 3 port buffers (84 cells added, 9 resized), and its own timing then read
+8.0 ps of setup. Detailed routing of the 102 changed nets took 40 minutes at four threads (21 GB
at its peak) and ended with no violation.

Sign-off of that layout (variant ``eco``) was worse than the routed one:

.. code-block:: text

   fail setup/func/SS: -0.095871 ns (at least 0), u_skew.phase$_SDFF_PN0_/QN to
        u_skew.u_skew1.u_macro/wdata_in[35]; 22 of 7558 endpoints miss, by 0.8806 ns in all
   fail slew/func/SS: 25 pins over; worst wire11113/A 0.8733 ns (at most 0.32)
   fail opens: 2 of 22220 signal nets open: scan_out_driver_1711085 ..., scan_out_driver_1611084 ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Routed (``base``)
     - After the ECO (``eco``)
   * - Setup, func, SS
     - -53.3 ps, 21 endpoints
     - -95.9 ps, 22 endpoints
   * - Pins over the slew limit, SS
     - 102, worst 623 ps
     - 25, worst 873 ps
   * - Chain outputs without a buffer
     - 3
     - 0, two of their new nets open

The repair buffered nets that cross the partitions, where no row lies. The buffers were then
moved to the nearest row, which left the longest spans longer than the repair had assumed. The
two open nets are the new nets of the port buffers: the buffers were inserted before the
incremental global route started, so the router had no guides for them. The stage now inserts
them after it starts (not run again yet). Sign-off, the views and the figures above therefore
take the routed layout, and the misses stay in ``signoff/pending``. A repair of these nets
needs repeaters placed along the column and the strip rather than over the partitions, which
the next run of the placement can give.
