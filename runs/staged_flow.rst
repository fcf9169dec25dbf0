Staged flow: structure in the stages, one closing ECO a level
=============================================================

The signed-off layouts of ``flat_closure.rst`` came from a chain of five commits, and their last
ECO rounds added structure that a fresh build needs from the start: the partition's BUFx12f
output drivers and its clock entry buffer, and the top's buffers for far clock sinks. The top's
third round also named cells of that one layout. This record gives the staged flow that replaces
them and its first runs, from an empty build folder. It is not yet the clean ``make signoff`` of
one commit: the runs below were started by their targets while the flow changed, and are named
by the commit of their files.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Structure
     - Where a fresh build puts it now
   * - Partition's 34 output drivers (results, ``tok_ready``, scan outputs) as BUFx12f
     - Placement (``flow/dwc_part/post_place.tcl``), ahead of its setup repair
   * - Partition's clock entry buffer at its pin
     - Right after the tree (``flow/dwc_part/post_cts.tcl``), ahead of the tree's repair
   * - Top's buffers for clock sinks over 40 um from their leaf
     - After the tree's repair and legalization (``flow/nylon_dwc/post_cts.tcl``); the global
       route's repair then times them
   * - Closing ECO
     - One stage a level (variant ``eco``), repair only, from sign-off's parasitics; a stage that
       changes nothing keeps the routed layout without a detailed route
   * - Top placement
     - Without routability-driven inflation (below)

``flow/nylon_dwc/eco_flat_edits.tcl`` and ``eco_pre_repair.tcl`` are gone, and so are the
Makefile's extra rounds (``eco2``, ``eco5``). ``make -j 2 signoff`` runs the partition's sign-off
beside the top's flow.

Partition, first staged layout
------------------------------

Files of commit 97f30c5, fourteen threads. The placement stage swapped 34 port drivers and the
tree stage put in the entry buffer::

    Port drivers: 34 output port drivers are BUFx12f_ASAP7_75t_L
    Clock entry: clkbuf_entry_clk_core4591 (BUFx12f_ASAP7_75t_L) at (19.98, 1.08) drives delaybuf_22_clk_core/A and clkbuf_0_clk_core/A on clknet_entry_clk_core4586

The flow took 74 minutes to GDS, 41 of them in detailed route (``scripts/stage_times.py``). Its
final report read -8.9 ps of setup. The closing ECO read sign-off's parasitics (setup -8.89 ps,
hold +5.81 ps), sized 4 cells and added 4 buffers, left hold alone at its 5 ps margin, and needed
its second session for a pin that lost its access point. It took 52 minutes with the views.
``signoff run signoff/dwc_part.toml -j 4`` on cores 11 to 14 then gave::

    PASS  slack        36 of 36 items passed, 549 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dwc_part: 30 passed; not applicable: antenna, rebuilt, levels, faults

with setup +0.78 ps and hold +5.73 ps, power 33.63 mW and cell area 5,517.8 um2. The worst
setup path runs inside ``u_gather`` with its launch clock 58 ps after its capture clock. That
passes, but leaves nothing for the 4 to 6 ps that flat timing reads worse inside a copy. So the
tree and global route now repair to 10 ps past setup (``SETUP_SLACK_MARGIN``), and the ECO repairs
setup and hold to 10 ps (commit e34220a). That partition is being rebuilt from its tree at seven
threads, and has not been judged yet. The views of the first layout stay in the top's trial below.

Top: placement
--------------

On the first layout's views, with the RTL change of commit c44ba4c, the top's global placement
diverged 28 minutes in::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The routability loop had reverted to its snapshot nineteen times, and once the last region
(``token_bus``) had finished, the wire length of the remaining cells grew from 3.1e5 to 7.0e6 um
within 500 iterations. The signed-off top had seen the same jump (+30% at the end) and survived
it. Two trials from the same floorplan, seven threads each:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Trial
     - Global placement
     - Inflation
     - Setup after placement
   * - ``pa``: ``GPL_ROUTABILITY_DRIVEN = 0``
     - 2.1 min
     - none (+7.7% from timing)
     - -1.0 ps
   * - ``pb``: routability kept, ``PLACE_DENSITY = 0.50``
     - 12.7 min
     - +32.9%
     - +0.05 ps

The top is at 17% utilization, so ``pa`` went on to the tree and global route. The tree stage took
5.4 minutes, balanced the four copies' registers within 5 ps of each other at 498.6 to 503.9 ps
(placement estimate) and added 2,595 hold buffers, then 7 far-sink buffers::

    Clock sinks: clkbuf_leaf_149_clk_core_column (130.7 ps at SS, estimated), 1 sinks over 40 um away get clkbuf_far_111001 at (26.0, 108.7)
    Clock sinks: 7 far-sink buffers

Global route (7.7 minutes) ended with no overflow and repaired setup and hold to their margins::

    Total          4764051        632165           13.27%             0 /  0 /  0
        final |       0 |      68 |        3 |      1 |     1 |    +0.0% |   21.212 |    -1739.2 |        0.0 |      0 | u_parser.spare_data\[109\]$_DFFE_PP_/D
        final |       0 |     364 |            0 |    +0.0% |  15.004 |   0.000 | u_fifo.even_bank[0][37]$_DFFE_PP_/SI

The setting is in ``flow/nylon_dwc/config.mk``. ``pa`` is being routed at seven threads.

Not run
-------

Detailed routing of the top, its closing ECO and sign-off, flat timing and the own checks on the
staged layouts, and the clean ``make signoff`` of one commit. The partition rebuilt with the
repair margins is not finished.
