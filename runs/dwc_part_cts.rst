dwc_part: clock tree
====================

The partition's clock has one free branch (the gather, the input registers, the ring and the
result FIFO) and 15 gated ones: a pipeline gate and two coefficient-set gates in each lane, the
literal register and the two row decoders. The tree builder also puts the five banks and the 15
clock gates on a separate macro tree.

The first tree was the stock one, built from BUFx24 alone, with the clock wires estimated at the
platform's 51 ohm/um. Repair after the tree (``POST_CTS_TCL``, constraints read again with the
tree built) closed setup but not hold:

.. code-block:: text

   [INFO RSZ-0046] Found 3101 endpoints with hold violations.
       final |       0 |     257 |            0 |    +3.2% | -50.050 | -1252.828 | g_lane[0].u_lane.u_requant.result_valid$_SDFF_PN0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The endpoint is a scan input, stitched from a flop of another branch, and the slack stayed at
-70 ps through 250 iterations before the last ones.

We then built the tree with ``-balance_levels``, which keeps the gated branches at the depth of the
free one, with BUFx12f as the only buffer and clock wires estimated on M5 (``PRE_CTS_TCL``). The
same repair then closed both:

.. code-block:: text

   [INFO RSZ-0046] Found 2012 endpoints with hold violations.
       final |       0 |    2003 |            0 |    +1.9% |  15.000 |   0.000 | g_decoder[1].u_decoder.write_address[3]$_SDFFE_PP0P_/SI
   worst slack max 0.30
   worst slack min 14.89

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup before repair
     - Hold before repair
     - Setup after
     - Hold after
     - Hold buffers
     - Arrival spread
   * - stock, BUFx24
     - -116.0 ps
     - -82.0 ps
     - +1.0 ps
     - -50.0 ps
     - 257
     - 330 to 479 ps
   * - balanced, BUFx12f, M5 estimate
     - -104.6 ps
     - -49.7 ps
     - +0.3 ps
     - +14.9 ps
     - 2,003
     - 290 to 426 ps

Slacks are the repair session's own, with placement parasitics, setup at the slow corner and hold
at the fast one. The arrival spread is measured afterwards in one session for both trees, at the
slow corner with the platform's wire estimate, so it is comparable between the rows but not with
the session's figures.

The worst setup endpoints before repair are the lanes' pipeline gates: the enable leaves a flop
at the bottom of the tree (about 340 ps) and must reach the gate, which sits about 150 ps into
the tree. Repair closes them by sizing, but they stay the tightest gating checks of the block.

Of the 2,012 hold endpoints that the balanced tree's repair fixed, 1,538 are scan inputs and 474
data inputs. The flow times the chains at the functional clock, since ``scan_en`` is free there,
which is stricter than shift mode needs at 10 ns. After the tree the block has 42,827 cells
besides its 2,946 taps (5,531 um2), against 38,849 (5,135 um2) at placement.
