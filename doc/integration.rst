Integration notes
=================

``nylon_dwc`` is delivered as a hardened block for the NPU. These notes say what the chip
integration needs to know beyond the ports and registers of ``interface.rst``.

Views
-----

``make views`` writes the hand-off views under ``build/views/`` from one layout run, after the
sign-off runs of both levels:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - View
     - Contents
   * - ``nylon_dwc.gds``, ``dwc_part.gds``
     - Layouts of the top and of the partition.
   * - ``dwc_part.lef``
     - Abstract of the partition.
   * - ``dwc_part_slow.lib``, ``dwc_part_typical.lib``, ``dwc_part_fast.lib``
     - Timing models of the partition at SS (0.63 V, 100 C), TT and FF, each written in a session
       with one corner loaded.
   * - ``nylon_dwc.v``, ``dwc_part.v``
     - Final netlists.
   * - ``nylon_dwc.spef``, ``dwc_part.spef``
     - Extracted parasitics of the flow.
   * - ``nylon_dwc.sdc``, ``dwc_part.sdc``
     - Constraints of both modes, selected by ``SIGNOFF_MODE`` (``func`` or ``shift``).
   * - ``bumps.csv``
     - The bump map (also committed as ``signoff/nylon_dwc_bumps.csv``, with its IR sources in
       ``signoff/nylon_dwc_bumps.toml``): one row per bump with its net, centre and pad size.

The layouts are those after each level's closing ECO: variant ``eco2`` of the partition, whose
second round adds the clock entry buffer at its clock pin, and variant ``eco5`` of the top, whose
third round reads the partition's final views and makes the edits that flat timing asked for.
The partition's pins and outline are those of the views on which the top was laid out. The peak
workload's IR result is the ``ir`` check of each level's sign-off run (``build/signoff/NAME/ir/``), summed by
``make check-ir``. The top's own abstract and timing models are not written, since the block is
integrated as its GDS.

Figures that rest on the SRAM macros are estimates, because the kit's macros have a typical
timing view only and their power is the Liberty's flat per-edge energy.

Clocks and resets
-----------------

``clk_core`` runs at 1.188 GHz and ``clk_ahb`` at 297 MHz, asynchronous to each other. Both must
run while their reset is asserted. The resets are asynchronous inputs, released through
synchronizers inside the block, and can be asserted independently (``interface.rst``, "Reset of
one domain"). The block has no clock output and no generated clock.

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
