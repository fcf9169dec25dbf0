nylon_dwc clock tree
====================

The clock tree was built on the placed database of ``nylon_dwc_place.rst`` (budget stand-in of the
partition, WNS -82 ps before the tree), so these figures are estimates too.

The core clock reaches 2,946 registers, in the west column, the south strip and (for the north
partitions' packing registers) the channel between the partition rows, and ten macro pins: the
four partitions, the two stores and both clocks of the two register files. The stock tree gave the macros a tree of their own, which
arrived far earlier than the registers'::

    Clock clk_core
     821.86 source latency u_core_reset.stage2$_DFF_PN0_/CLK ^
    -483.42 target latency u_part2/clk_core ^

Before repair that was -320 ps of setup and -646 ps of hold, and the repair had not closed 736
setup endpoints when it was stopped. The macro pins are now taken off the clocks before the tree
(``pre_cts.tcl``) and joined to the nearest leaf of the register tree after it (``post_cts.tcl``),
5 to 66 um away. The tree itself follows the partition's settings: levels balanced, BUFx12f only,
clock wires estimated on M5.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Tree
     - Setup before repair
     - Hold before repair
     - Setup after
     - Hold after
   * - stock, separate macro tree
     - -320 ps
     - -646 ps
     - not finished
     - not finished
   * - macros on register leaves, balanced
     - -147 ps
     - -342 ps
     - -163 ps
     - +13.5 ps

Slacks are the repair session's own (slow setup, fast hold, placement parasitics, flow mode).

The repair closed hold with 4,415 hold buffers on 2,422 endpoints, most of them scan inputs,
and the worst setup is still the north result path of the placement record, now with clock skew
on top: ``u_part2``'s leaf arrives 568 ps after the edge and its packing registers' 409 ps. The
register arrivals spread from 314 to 543 ps at the slow corner (M5 estimate), against 290 to 426 ps
in the partition. The tree builder spans one H-tree over an L of 650 um and the sinks in the channel.
A trunk along the L, with the channel's sinks fed through the channel between the columns, is the
next step, and the partition's real clock latency decides where its pins should join the tree.

Run time of the stage: 3 min 38 s, of which the repair took 2 min 33 s.
