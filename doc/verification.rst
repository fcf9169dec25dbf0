Nylon-DWC verification
======================

The testbench ``tb/nylon_dwc_tb.sv`` drives ``nylon_dwc`` at its ports only. It was written from
``interface.rst`` and ``plan.rst`` without reference to the RTL, and carries its own model of the
token format, the window arithmetic and the canonical output encoding. Every beat on ``m_axis``
is compared, in order, with the token that the model expects, and every AHB response is compared
with the outcome that the specification gives. A bench run ends with ``BENCH PASS``, or with
``BENCH FAIL`` and the first errors above it.

A bit-exact reference model in Python (``model/dwc_model.py``) stands beside the bench. It
decodes a token stream, computes the 3x3 depthwise window with zero padding, bias, 32-bit
wrapping accumulation, ReLU and requantization, and encodes the result. ``model/make_cases.py``
writes five small cases from it into ``tests/cases/``, and one bench run checks the design and the
bench's own model against them.

Testbench
---------

Stimulus
~~~~~~~~

A frame is built as a plane of int8 values per channel, then encoded into tokens as a sender
would. The bench chooses how each channel is filled (all zero, one row, sparse, half, dense, or the
patterns of the runs below) and how the rows are sent:

* zero runs split into several tokens, and zero blocks sent as literals with an empty mask,
* extra mask bits set on zero bytes, which the format allows,
* junk in the ignored fields of zero-run tokens (``tdata[127:8]`` and ``tuser[15:0]``),
* the four quads of a row sent in block order, quad by quad, or randomly interleaved,
* idle cycles on ``s_axis`` between beats,
* ``s_axis`` driven half a cycle after the edge instead of at the edge, so that a ready that
  depends on the inputs of its own cycle would change between edges.

The next frame's tokens are often queued before its START, so that the parser holds them. Every
coefficient entry that a frame uses is loaded over AHB beforehand, and coefficients for the next
frame are loaded into the other store while a frame runs.

Scoreboard
~~~~~~~~~~

When START is issued, the bench decodes the frame's tokens as the engine must (masked-off bytes
taken as zero, runs cut at the row end, TLAST ignored in favour of the position), records whether
the frame is malformed, computes every output byte from the store that the START makes active,
and appends the expected tokens to one queue. The ``m_axis`` monitor pops that queue on each
handshake and reports the frame, group, row, block and quad of a mismatch.

AHB master and the other slave
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB master pipelines transfers as AHB-Lite allows, so a transfer's address phase can wait
behind the previous data phase. The bench also models a second slave on the same bus.
``ahb_hready`` is ``ahb_hreadyout`` during a data phase of ``nylon_dwc`` and the other slave's
ready otherwise, and the other slave inserts random wait states. An address phase for
``nylon_dwc`` is therefore sometimes held while ``ahb_hready`` is low, and the bench can place an
address phase on any chosen edge after ``rst_ahb_n`` rises.

Checks in every run
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Result stream
     - Every beat equals the next expected token, and no beat arrives unexpected.
       ``m_axis_tvalid`` stays high with a stable payload until the beat is taken.
   * - Activation stream
     - No beat is accepted while no frame runs, nor more than two beats beyond the tokens of the
       frames started so far. ``s_axis_tready`` never changes between two rising edges of
       ``clk_core`` while ``rst_core_n`` stays high, so it cannot depend on the inputs of its own
       cycle.
   * - Core domain in reset
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low at every ``clk_core`` edge from the
       assertion of ``rst_core_n`` to the second rising edge after its release.
   * - AHB domain in reset
     - ``ahb_hreadyout`` is high and ``irq`` low at every ``clk_ahb`` edge while ``rst_ahb_n`` is
       low.
   * - AHB responses
     - Outside a data phase of this slave, ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY. An
       ERROR takes two cycles, the first with ``ahb_hreadyout`` low. ``ahb_hrdata`` is zero
       except in the last cycle of a read. Each transfer gets the response that the bench expects.
   * - Registers
     - Reads of ``CTRL``, ``WIDTH``, ``HEIGHT`` and ``GROUPS`` return the written fields.
       ``STATUS.ACTIVE`` names the store of the last START, and ``STATUS.CORE_RESET`` is clear
       while the core runs.
   * - Frame end
     - ``STATUS.BUSY`` never reads clear while a result token of the frame is outstanding. At the
       end, ``IRQ.DONE`` is set, ``irq`` follows it when ``CTRL.IRQ_EN`` is set, and
       ``STATUS.FORMAT_ERR`` matches the decode of the frame's tokens.
   * - Interrupt
     - ``irq`` is never high while ``CTRL.IRQ_EN`` is clear, and never rises again after
       ``IRQ.DONE`` is cleared until another frame has sent its last token.
   * - Latency
     - The assertion inside ``dwc_part`` checks every pixel. The bench builds with
       ``--assert`` so that it runs.

Runs
----

Each run is one plusargs entry. The bench runs from the repository root, with
``+period_ns=0.84175`` added last, which sets the ``clk_core`` period. ``clk_ahb`` runs at
3.367 ns. Both resets are applied for twelve ``clk_ahb`` cycles at the start of every run.

.. list-table::
   :header-rows: 1
   :widths: 20 50 14 16

   * - Plusargs
     - What it checks
     - Figures
     - Review cases
   * - ``+test=sparse``
     - W = 1,024, H = 6, G = 2. Nonzero values lie on every third row of each quad, in runs of
       blocks, so every window of every lane holds at most three nonzero taps and a row needs
       about one input token per five pixels. Then W = 1,024, H = 3 with results nonzero only in
       columns 16j to 16j+2, eight tokens for each such block.
     - ``sparse_pixels_per_cycle``, ``sparse_ideal_pixels_per_cycle``,
       ``column_pattern_cycles_per_pixel``
     - R2, R5, R13
   * - ``+test=workload``
     - The peak workload. W = 1,024, H = 6, G = 2, every activation nonzero, while AHB loads all
       256 entries of the other store. A frame of W = 4, H = 1, G = 16 then reads every entry
       just loaded.
     - ``dense_cycles_per_pixel``, ``dense_ideal_cycles_per_pixel``
     - R3, R11
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Nine frames each: all-zero rows and lanes beside nonzero ones with positive and negative
       biases, a dense lane beside sparse ones in every partition, W = 4 at H = 1 and 2, H = 3 at
       three groups, then random geometry (W up to 64, H up to 6, G up to 3) and random densities.
       Every sender option is on, ``s_axis`` is driven half a cycle late with idle cycles, and
       ``m_axis_tready`` is high three cycles in four.
     - none
     - R1, R4, R15
   * - ``+test=backpressure``
     - ``m_axis_tready`` low for 3,000 cycles three tokens into a frame, then high 40% of the
       time, low again for 1,500 cycles, and toggling every cycle in a second frame.
     - none
     -
   * - ``+test=coeff``
     - Frames of four groups at H = 1, 2 and 3 and of three groups at H = 8, each channel with its
       own coefficients, then W = 1,024, H = 3, G = 3 with dense data.
     - ``three_group_dense_cycles_per_pixel``
     - R3, R14
   * - ``+test=groups``
     - Frames of 16 groups at H = 1, 2, 3 and 8, using all 256 entries of each store, then
       W = 4, H = 1,024.
     - none
     - R8
   * - ``+test=reset_core``
     - ``rst_core_n`` alone, a third of the way through a frame, with a store write waiting for
       the core. During the reset: ``STATUS``, a store write and a START (both ERROR), register
       writes, and the next frame's tokens presented. A store write as the core leaves reset,
       then the next frame from the kept store, which shows whether the entry was written, then
       a frame from the other store without the refused entry. Finally a START that meets a core
       reset. For the waiting store write and this START, ``rst_core_n`` falls 0.3 ns after the
       address phase (A0) and stays low until the write has ended. CORE_RESET sets on the second
       ``clk_ahb`` edge after the fall, and the slave gives ERROR after four cycles of it, so both
       must end their data phase with ERROR on edge A0 + 8. The run then sweeps a short core reset
       (one to three core cycles) and a long one (3.5 to 6) over 36 offsets from 0.1 to 13.05 ns
       after the address phase of a START and of a store write. A write that gets ERROR must have
       had no effect. One that gets OKAY after a reset that began after its address phase must
       have been carried out before that reset, so no frame runs after it, and the entry is found
       in the store that was the load store at the address phase (each point writes a marker entry
       and reads both stores through two frames). Every point moves ``clk_core`` by 0.382 of a
       cycle, since at the default 4:1 ratio the two clocks would keep one phase. Then 32 points
       with two or three short resets after the address phase, half of them with ``clk_ahb`` at a
       third of its frequency. Then 16 points hold the core in reset for twelve AHB cycles, before
       the core can take the request. The reset falls 0.125 to 1.875 AHB cycles after A0 for eight
       STARTs and 0.06 to 1.25 cycles after it for eight store writes. By the same count, each
       write must end with ERROR on the eighth edge after the last ``clk_ahb`` edge before the
       fall, and leave no frame and no entry. The run ends with 60 points, half with a START
       and half with a store write. Each holds the core in
       reset for 8 to 20 AHB cycles from just after the address phase of a store write, which must
       get ERROR and leave no entry. It then reads ``STATUS`` on one of the first five ``clk_ahb``
       edges after ``rst_core_n`` rises, and issues the START or store write on the first address
       phase after the read's data (at every seventh point on the next one). After a read that
       shows CORE_RESET clear, that write must get OKAY and its frame or entry must show in the
       output. A read on the fifth edge must show it clear, and after a read that still shows it
       set, ERROR must mean that nothing was carried out. These points also run alone with
       ``+test=reset_core_release``.
     - none
     - R6, R7
   * - ``+test=reset_ahb``
     - ``rst_ahb_n`` alone, four times during a frame. Address phases on the first and second
       edge after ``rst_ahb_n`` rises (ERROR, no effect) and on the third (OKAY), register reset
       values, cleared holding registers, and a reset that meets a waiting store write (the bench
       writes that entry again before it is used, and every other entry must be intact). The frame
       carries on, sets DONE, and the next frame reads the store loaded across the resets. The
       run then places resets at a frame end, as described below, and finally sweeps an AHB reset
       over 62 points from 1 to 4 AHB cycles after the address phase of a START, with
       ``m_axis_tready`` low. After the reset, BUSY must read 1 exactly when the frame runs, until
       its end.
     - none
     - R6, R7, R16
   * - ``+test=ahb``
     - Register fields and reserved bits, every ERROR case (size and alignment on registers,
       holding registers, the entry write and START, addresses outside the map, START with W, H or
       G out of range, START while BUSY), IDLE and BUSY transfers, address phases held by the
       other slave, and each row of requests that meet.
     - none
     -
   * - ``+test=malformed``
     - One frame per row of the malformed table, a clean frame between them (FORMAT_ERR must
       clear at START), and next-frame tokens held in the input register.
     - none
     -
   * - ``+test=vectors``
     - The five cases of ``tests/cases/``. The bench's model must give the reference model's
       tokens and FORMAT_ERR, and the design must give them too.
     - none
     -

Every run also prints ``FIGURE cycles``, the ``clk_core`` cycles of the whole run.

Rows of requests that meet are covered in ``+test=ahb`` as follows. Store writes while a frame
runs go to the load store, and the next frame reads them. A store write and a START are issued
back to back, and the frame must read the new entry. The first word of an entry is written twice,
and the later value must reach the store. ``WIDTH``, ``HEIGHT`` and ``GROUPS`` are rewritten while
BUSY. A stream of forty back-to-back writes of 1 to ``IRQ.DONE`` covers a frame end (the bench
holds the last result token until the stream runs), and ``irq`` must be seen high during the
stream. A stream of forty ``STATUS`` reads covers another frame end. Two STARTs are issued back
to back, and the second must get ERROR without changing ``CTRL.IRQ_EN``.

AHB reset at a frame end
~~~~~~~~~~~~~~~~~~~~~~~~

The AHB side sets ``IRQ.DONE`` at the ``clk_ahb`` edge at which it acknowledges the core's frame
done request. If an AHB reset cleared that acknowledge while the core still held its request,
DONE would be set a second time when the domain leaves reset, and software could not tell such a
set from a real one. The bench expects exactly one set per frame wherever the reset falls.

These frames run at the end of ``+test=reset_ahb``, and alone with ``+test=reset_ahb_done``. Each
is W = 4, H = 1, G = 1, the smallest geometry. Both stores hold the same coefficients and neither
stream has gaps, so every frame ends with the same timing. A first frame without a reset finds
the acknowledge as the ``clk_ahb`` edge at which ``irq`` rises, counted from the first
``clk_ahb`` edge after the last result token. The bench checks that this first edge follows the
last token by the same time in every later frame. Seven frames then pulse ``rst_ahb_n`` low for
half a ``clk_core`` cycle. The pulse starts 0.1 ns after the acknowledge edge moved by -2 to +4
``clk_core`` cycles, so it never meets an edge of either clock. A pulse that holds no
``clk_ahb`` edge is the shortest reset, and the domain leaves it soonest. After the reset, the
bench writes ``CTRL.IRQ_EN`` and the geometry again, as software would, and waits 20 ``clk_ahb``
cycles.

DONE sets are counted as rising edges of ``irq``, sampled 0.05 ns after every ``clk_ahb`` edge,
from the START to the end of that wait. ``CTRL.IRQ_EN`` is set except during the reset, and DONE
is cleared only after the count. A set before the reset is therefore seen before the reset pulls
``irq`` low, and a set after it is seen once IRQ_EN is written again. A frame fails when the count
is not one. Each frame must also end with ``IRQ.DONE`` equal to ``irq`` and BUSY clear.

.. list-table::
   :header-rows: 1
   :widths: 24 36 18 22

   * - Offset (``clk_core`` cycles)
     - ``rst_ahb_n`` falls, from the acknowledge edge
     - DONE sets
     - Result
   * - -2
     - -1.58 ns
     - 1
     - pass
   * - -1
     - -0.74 ns
     - 1
     - pass
   * - 0
     - +0.10 ns
     - 1
     - pass
   * - +1
     - +0.94 ns
     - 1
     - pass
   * - +2
     - +1.78 ns
     - 1
     - pass
   * - +3
     - +2.63 ns
     - 1
     - pass
   * - +4
     - +3.47 ns
     - 1
     - pass

At -2 and -1 the reset comes before the acknowledge, and DONE is set once after the reset. From
0 on, DONE is set before the reset and not again. The table holds for the RTL before and after the
acknowledge was made to survive the reset (Nylon-DWC plan, *RTL freeze*). Before, the
acknowledge was cleared at the first ``clk_ahb`` edge in reset, and the request was seen low at
the second edge after the acknowledge, one edge before the domain left reset. A synchronizer that
resolves a cycle late takes that edge, and RTL simulation does not model it, so this run can pass
on a design that has the fault. To check that the count sees a second set, we ran a copy of the
old RTL in which the core drops its request only after seeing the acknowledge for eight cycles.
Offsets 0 to +4 then counted two sets each, and the run failed.

Figures
-------

Throughput is measured in ``clk_core`` cycles between the ``m_axis`` handshakes of a frame's
first and last result tokens, with the first counted as cycle 0. A frame has W x H x G pixels
(one pixel is 16 channels).

* ``sparse_pixels_per_cycle`` is pixels divided by that count. The goal is at least 0.98.
* ``dense_cycles_per_pixel`` and the other cycles-per-pixel figures are the count divided by
  pixels. The goal for the dense figure is at most 3.06.

The ideal figures give what the mask loop alone allows. A pixel needs ceil(n / 3) loop cycles for
the lane with the most nonzero taps n in its partition, and at least one. The slowest partition's
sum over the frame is the ideal cycle count. For dense data the top and bottom rows have six taps
and take two cycles, so a six-row plane needs (4 x 3 + 2 x 2) / 6 = 2.67 cycles per pixel, a
little less at the left and right columns.

Results on the RTL
~~~~~~~~~~~~~~~~~~

Built with Verilator 5.046 (``--binary --timing --assert``), all twelve runs pass on the RTL. In
the top's sign-off of release 1.3 (``runs/release_1_3.rst``) they simulated for 12.5 s together.

.. list-table::
   :header-rows: 1
   :widths: 42 18 20 20

   * - Figure
     - Run
     - Measured
     - Goal or ideal
   * - ``sparse_pixels_per_cycle``
     - sparse
     - 0.9965
     - at least 0.98 (ideal 1.0)
   * - ``column_pattern_cycles_per_pixel``
     - sparse
     - 1.0042
     - ideal 1.0
   * - ``dense_cycles_per_pixel``
     - workload
     - 2.6685
     - at most 3.06 (ideal 2.6654)
   * - ``three_group_dense_cycles_per_pixel``
     - coeff
     - 2.3356
     - ideal 2.33
   * - ``cycles``
     - workload
     - 37,426
     - under 50,000

Over all twelve runs, 521 of the 526 line and branch points that Verilator counts in the RTL are
reached.

Reading of the specification
----------------------------

Where the specification leaves a detail open, the bench takes the reading below.

* A ``STATUS`` read that meets a frame end is checked in a form that holds whether read data are
  taken in the address or the data phase: a read that shows BUSY clear must end after DONE is
  set, and one that shows BUSY set must start before DONE is set.
* ``irq`` is taken as a combinational function of ``IRQ.DONE`` and ``CTRL.IRQ_EN``, with one
  cycle of slack after a write to ``CTRL``.
* ``ahb_hrdata`` in the last cycle of a read that gets ERROR is not checked.

Each check above has been seen to fail once, by running a copy of the bench with one fault put in
(a flipped result bit, rounding left out of the model, ``s_axis_tready`` seen high in reset, an
ERROR's first cycle hidden, ``ahb_hreadyout`` seen low in reset, the expected response inverted,
a second interrupt, a beat outside a frame, a corrupted reference token, FORMAT_ERR inverted, a
payload changed under a stall, a ready that follows ``s_axis_tvalid``). ``python3 model/dwc_model.py`` checks the model against the
examples of ``interface.rst`` and fails when the rounding constant is left out.

Building
--------

The bench builds with Verilator from the RTL files listed in ``design.json``, the macro models in
``tb/macros/`` and the bench itself, with ``--binary --timing``. The RTL instantiates the kit's
clock gate cell, so a standalone build also needs a behavioural model of ``ICGx1_ASAP7_75t_L``
(a latch of ``ENA | SE`` while ``CLK`` is low, and ``GCLK = CLK & latch``), which is kept with the
build outputs and not in the repository. The bench's model runs in two service processes and its
loop bounds are variables, because Verilator otherwise inlines and unrolls the model at every
call site and the generated code grows a hundredfold.

For the gate-level runs the bench gives every variable an initial value, loads every coefficient
entry that a frame uses, and judges the outputs only after the resets have been asserted for
three ``clk_ahb`` cycles. We ran the RTL from random starts in the same way (Verilator's
``--x-initial unique`` with ``+verilator+rand+reset+2``, three seeds): every run passes with
assertions off. With them on, the latency assertion in ``dwc_part`` failed at the first
``clk_core`` edge of two of the seeds, before the reset had acted. The check now arms only once
``rst_core_n`` has been seen low.

Coverage and mutants
--------------------

The figures below are from the sign-off runs of release 1.3 (``runs/release_1_3.rst``, both at
93fc353), which ran the twelve runs above with no exclusion. The mutants are a fixed draw of 30
for each level, so they change only when the RTL does.

.. list-table::
   :header-rows: 1
   :widths: 34 16 30 20

   * - Figure
     - Level
     - Result
     - Bar
   * - Lines
     - ``nylon_dwc``
     - 99.43% (875 of 880)
     - at least 90%
   * - Branches
     - ``nylon_dwc``
     - 99.26% (404 of 407)
     - at least 90%
   * - Lines
     - ``dwc_part``
     - 99.17% (360 of 363)
     - at least 90%
   * - Branches
     - ``dwc_part``
     - 99.26% (134 of 135)
     - at least 90%
   * - Mutants, all modules
     - ``nylon_dwc``
     - 93.3% (28 of 30)
     - at least 85%
   * - Mutants, control logic
     - ``nylon_dwc``
     - 100% (20 of 20)
     - at least 70%
   * - Mutants, all modules
     - ``dwc_part``
     - 96.7% (29 of 30)
     - at least 85%
   * - Mutants, control logic
     - ``dwc_part``
     - 100% (20 of 20)
     - at least 70%

The fixed draw holds no mutant of the AHB slave's ERROR count in ``WAIT_ACK``. We ran one by
hand (``reset_cycles != 2'd3`` in place of ``== 2'd3``, ERROR on the first cycle of CORE_RESET
instead of the fourth). At the specified clocks the core's acknowledge of a request that it has
carried out reaches the AHB side no later than CORE_RESET does, so this ERROR always matches the
outcome and only the length of the data phase shows it. The timed points of ``+test=reset_core``
fail it with 10 errors (``store write waiting for the core: ERROR ends at A0 + 5, want ERROR at
A0 + 8``), and the same run without them passed it. After a reset that shows CORE_RESET for fewer
than four cycles, the bench checks the outcome only, not when the ERROR comes.

The points not reached are the ``default`` arms of the AHB slave's and the gather's state
machines, which no reachable state takes, and the bypass of ``dwc_reset_sync`` (``test_mode`` is
0 in functional mode). The core-reset sweep of ``+test=reset_core`` reaches the ERROR that the AHB
slave gives when the core refuses a request.

Three survivors remain, and we know of no test at the ports that can catch any of them:

* ``'~rst_n'`` stuck at 1 in ``dwc_clock_gate`` (top, the gate of ``u_part1``'s second row
  decoder) keeps that gate open in every cycle. While neither ``load`` nor ``busy`` is set,
  ``remaining`` is zero, and the only branch taken writes 0 to ``busy`` and ``write_bank``, which
  already hold 0, so the extra edges change no register. This one is argued from the RTL only. It
  was not run with and without the mutant as the gather's survivor below was.
* ``u_store.u_store0.enable`` stuck at 1 (top) only reads the idle coefficient store in cycles
  whose read data nobody uses. It changes the macro's power, not its outputs.
* ``u_gather.lane_more_than_two[3]`` inverted (partition, in ``lanes_two_more``). This bit only
  chooses which block the gather reads in a loop cycle that does not advance, ``target_one`` or
  ``target_two``. Both blocks have been read before in the row, and a bank in the window is never
  written, so the read only writes a word into the cache slot that already holds it, or is about
  to. When a pixel is issued and when it advances do not depend on the read address, so the data
  and the timing at every port stay the same.

We checked the last one directly. The bench was built with the partition as the mutants check
writes it, plus a monitor that records every output of ``nylon_dwc`` and of each ``dwc_part``
copy whenever it changes at a ``clk_core`` edge. Every one of the twelve runs was run with and
without the mutant, and again with the dense lane of every partition moved to lane 3, so that
``u_part0`` sees sparse windows right behind dense pixels in lane 3. The port records were
identical in all 24 pairs of runs, while over the twelve runs the mutant changed the address of
22,019 of the 293,399 bank reads in ``u_part0``. A caught mutant (``u_result.credit[1]``
inverted) changed the records of ``+test=random +seed=1``, so the comparison does see a
difference when there is one.

What the mutant does change is the latency as the specification counts it, from the last read of
a window's newest block, because some reads move by one cycle. That read is inside the
partition. The latency assertion in ``dwc_part`` measures it, but mutants are simulated without
assertions, so neither the bench nor a test at the ports can catch this mutant.

Scan shift
----------

``make -f tests/checks.mk check-scan`` checks the scan chains of the final netlists, first the
partition's and then the top's with the partition netlist beside it. ``tests/scan/scan_chains.py``
traces each chain from ``scan_in`` through buffers, inverters and partition copies to
``scan_out``. It fails when a chain breaks, forks, ends on the wrong output or shares a flop with
another, when a scan flop is on no chain or a flop has no scan input, when a scan or clock gate
enable is not driven by ``scan_en``, and when a chain holds flops of more than one clock or a flop
whose clock comes from no clock port. ``tests/scan/scan_tb.v`` then shifts a pseudo-random pattern
through all chains at once in Icarus with the kit's cell models, at 100 MHz on both clocks, with
``scan_en`` and ``test_mode`` at 1, and fails unless the 64 bits that follow the chain's length
come out in order. A database (``.odb``) is written out as Verilog in the work folder first.

The top had no final netlist yet, so we gave it its placed database, which already holds the
chains (``TOP_FINAL=build/nylon_dwc/results/asap7/nylon_dwc/base/3_place.odb``). Both levels
passed at commit af606be:

.. list-table::
   :header-rows: 1
   :widths: 34 36 14 16

   * - Netlist
     - Chains
     - Scan flops
     - Result
   * - ``dwc_part``, routed (``6_final.v``)
     - four of 1,066 flops
     - 4,264
     - SCAN PASS
   * - ``nylon_dwc``, placed, with the routed ``dwc_part``
     - sixteen of 1,066 flops (four per copy), core chains of 980, 983 and 981 flops, AHB chain of
       297 flops
     - 20,297
     - SCAN PASS

On the final layouts (the partition after its closing ECO, the top as routed, at commit
99410f9) the check passed again: all twenty chains shifted the pattern through, with the same
lengths.

The partition takes about a minute and the top about eight. Every chain of the top has flops of
one clock only (``clk_ahb`` on chain 19, ``clk_core`` on the others), and the four reset
synchronizer flops are the only ones off the chains. For the top's final run, ``TOP_FINAL`` is
left at its ``6_final.v`` and ``PART_FINAL`` names the partition netlist of the layout whose
views the top was built on.

Each kind of fault was put into a copy of a netlist once, and each copy failed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - What the check printed
   * - ``dwc_part``, one flop's ``SI`` moved to a new net
     - ``chain 0 ends after 437 flops in dwc_part at net _03775_, which reaches no scan input or
       output port``, and SCAN FAIL
   * - ``dwc_part``, one flop's ``CLK`` tied to 0
     - The shift alone: ``chain 0: 1066 flops, 0 of 64 bits arrived``. With the clock trace also
       ``chain 0 has 1 flops clocked from #0, not from a clock port``.
   * - ``nylon_dwc``, ``scan_out[3]`` of ``u_part1`` left open
     - ``chain 7 ends after 1066 flops in nylon_dwc at net verif_open``
   * - ``nylon_dwc``, one core chain flop clocked by ``clk_ahb``
     - ``chain 16 mixes clocks: clk_ahb (1 flops), clk_core (979 flops)``

The check shifts only. Capture, and the timing of shift mode, are left to sign-off.

Flat timing, clock trees and IR
-------------------------------

``make check-flat`` reads both levels' sign-off netlists and parasitics in OpenSTA, with every
partition copy by its path, and times them flat in both modes at SS and FF with the committed SDC.
Its port budgets count from the register that sign-off chose as the reference of each clock at
that mode and corner, read from sign-off's effective SDC. Flat, the partitions' registers would
otherwise join the mean clock arrival that the budgets count from, while sign-off takes the
partitions as blocks and leaves them out of it. The check fails on any negative slack and prints,
for each level and clock, the insertion delay (the rising clock arrival at the register clock
pins) and its spread, which is the skew. It fails on a missing file, a netlist that does not
link, an effective SDC that names no reference register or two for one clock, or a register
with no clock arrival.

``make check-ir`` adds the two levels' worst static drops from their sign-off runs and scales the
sum to 1.25 times the power of the run that gave it, against the specification's 3% per rail.
``make check-power`` runs the power and IR checks again on the sparse throughput run and compares
its power with the peak workload's. ``make check-slvt`` counts the SLVT cells of each level's final
netlist, and ``make check-latency`` runs the bench's runs with the latency monitor bound in and
reports the worst sparse-window latency.

``make check-sdc-views`` reads every SDC view that ``make views`` wrote into OpenSTA, on the
views' netlist and the Liberty of the view's corner, after checking that every command is SDC,
that no variable is read and that every object query is ``list``, ``get_*`` or ``all_*``. It
fails on any warning while the view is read, since a name that the netlist lacks is only a
warning there, and on a clock period outside 500 to 100,000 ps, which catches a view left in
sign-off's ns. On the partition's effective SDC of its routed base layout, before the first run
of ``make views``, the four rewritten views passed, sign-off's own ns file failed (``clk_core has
a period of 0.841750 ps``), the former view failed (``line 1: set is not an SDC command``), and a
view with a ``set_false_path`` to a missing port failed on its two warnings.

The figures of these checks on the final layouts stand in the README, and their misses in
``signoff/pending``.

Own checks on bad inputs
------------------------

Each of the checks above must be seen to fail on a bad input. Both sign-off configurations list
one fault (``[[fault]]``, ``release = true``) for each check that judges their level, so the release
run (``signoff run signoff/LEVEL.toml --release``) plants every fault in a copy of the project and
its build folder, runs the check as the Makefile gives it, and expects it to pass without the fault
and to fail with it. The bad inputs, or the scripts that make them from the built files, are in
``tests/faults/``. Most damage one built file in the copy, and three change a committed file.

The release runs of release 1.3 (``runs/release_1_3.rst``) ran every fault: each check passed
without its fault and failed with it, 8 of 8 for the partition and 8 of 8 for the top. Before
that, we ran each fault by hand on an earlier complete build, the partition after the second
round of its closing ECO and the top after the third, in a copy of the repository whose build
folder held copies of those layouts under the variant name ``eco`` that the Makefile uses. Each
command was also run on the undamaged copy.

.. list-table::
   :header-rows: 1
   :widths: 20 11 34 35

   * - Check
     - Level
     - Bad input
     - Seen by hand
   * - ``make check-scan``
     - ``dwc_part``
     - The first scan flop of the partition netlist takes ``SI`` from a new, undriven net
       (``scan_link_cut.sh``).
     - Fails: ``chain 3 ends after 838 flops in dwc_part at net _00343_, which reaches no scan
       input or output port``, then SHIFT FAIL and SCAN FAIL. Clean: SCAN PASS at both levels.
   * - ``make check-scan``
     - ``nylon_dwc``
     - The same cut in the top netlist.
     - Fails after the partition's run passed: ``chain 17 ends after 335 flops in nylon_dwc at net
       _02071_, which reaches no scan input or output port``, 966 flops on no chain, and SCAN FAIL.
   * - ``make check-xprop``
     - ``dwc_part``
     - Every cell pin on ``rst_core_n`` moves to an undriven net (``reset_input_open.sh``).
     - Fails: ``tok_ready`` and ``res_valid`` unknown in all 613 cycles, XPROP FAIL. Clean: XPROP
       PASS at both levels.
   * - ``make check-xprop``
     - ``nylon_dwc``
     - The same in the top netlist.
     - Fails: ``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast`` unknown in all 633
       cycles, XPROP FAIL, after the partition's run passed.
   * - ``make check-flat``, func at SS
     - ``dwc_part``
     - The partition's SS parasitics read ``*C_UNIT 10 PF``, so every wire load inside the copies
       is ten times too large (``spef_cap_unit.sh``).
     - Fails: setup WNS -1,888 ps, with 4,474 failing endpoints inside each copy and the top's own
       paths unchanged at +3.3 ps. Clean: FLAT PASS (setup +3.3 ps, hold +20.9 ps).
   * - ``make check-flat``, func at SS
     - ``nylon_dwc``
     - The same in the top's SS parasitics.
     - Fails: setup WNS -3,719 ps on 2,933 of the top's own endpoints and on every path into a
       copy, with the paths inside the copies unchanged.
   * - ``make check-slvt``
     - ``dwc_part``
     - Two LVT cells in five of the partition netlist become SLVT (``slvt_swap.sh``).
     - Fails: ``dwc_part is 41.6% SLVT; nylon_dwc with its blocks is 37.4% SLVT, over 35%``.
       Clean: SLVT PASS (2.7% in the partition, 4.4% in the top, 2.9% in all).
   * - ``make check-slvt``
     - ``nylon_dwc``
     - The same in the top netlist.
     - Fails: ``nylon_dwc is 42.6% SLVT, over 35%``.
   * - ``make check-ir``
     - ``dwc_part``
     - The partition's sign-off report gives twenty times its measured drop
       (``partition_drop_raised.py``).
     - Fails: every copy on both rails, 5.1% to 5.5%. Clean: IR PASS, worst 1.33% (VDD at
       ``u_part3``).
   * - ``make check-ir``
     - ``nylon_dwc``
     - The top's report, drops and instance list replaced by the committed case
       ``tests/cases/ir_copy_over_limit``.
     - Fails: ``IR FAIL: VDD u_part2 3.16%``.
   * - ``make check-latency``, sparse run
     - ``dwc_part``
     - Five more register stages between the lanes and the result FIFO, with the RTL's latency
       assertion widened to match (``lane_result_late.patch``).
     - Fails: every one of the 15,360 sparse windows of each copy takes 13 cycles, LATENCY FAIL.
       Clean: LATENCY PASS, worst 8 cycles in the sparse run.
   * - ``make check-power``
     - ``nylon_dwc``
     - The top's bump map keeps one pad on each rail (``bump_map_thinned.py``).
     - Fails: the sparse run's summed drop at 1.25 times reaches 48.6% on VDD and 38.8% on VSS,
       IR FAIL. Clean: the last two steps give POWER NOTE and IR PASS on the sparse runs of the
       previous whole ``make check-power``. The two sparse sign-off runs were not repeated clean,
       since they took 50 minutes here.
   * - ``make dwc_part-checks``
     - ``dwc_part``
     - The SDC names ``tok_frame_last`` for ``tok_plane_last`` (``sdc_port_misnamed.patch``).
     - Fails in every mode: ``FAIL constraints: 1 names match nothing``, and in the flow's own
       mode also ``FAIL check_setup``, ``tok_plane_last`` missing ``set_input_delay``. Clean:
       every item of the three constraint runs and of the floorplan check passes.
   * - ``make dwc_part-checks``
     - ``dwc_part``
     - The first mirrored bank of the placed partition is turned to R0 (``bank_turned.tcl``).
     - Fails: ``FAIL orientation: B0 to B4 are R0 R0 MY R0 MY (plan MY R0 MY R0 MY)``, and the
       turned bank also breaks cell legality and its keep-out.
   * - ``make check-views``, SS
     - ``nylon_dwc``
     - The slow model gives ``m_axis_tvalid`` half of its clock-to-output delay
       (``model_output_fast.py``).
     - Fails: ``1 port checks differ by more than 10 ps, first m_axis_tvalid setup: layout 266.1
       ps, model 604.0 ps``. Clean: VIEWS PASS, 734 port checks within 10 ps. At the tolerance of
       6 ps, on release 1.0's views: ``1 port checks differ by more than 6 ps, first
       m_axis_tvalid setup: layout 270.0 ps, model 595.0 ps``; clean, VIEWS PASS within 6 ps.

   * - ``make check-sdc-views``
     - ``nylon_dwc``
     - The top's func SS view is put back in its former form, the committed SDC behind a line
       that sets ``SIGNOFF_MODE`` (``sdc_view_sourced.sh``).
     - Fails: ``SDC VIEW FAIL: build/views/nylon_dwc_func_SS.sdc line 1: set is not an SDC
       command``, while the other seven views pass. Clean: SDC VIEW PASS for the eight views. Run
       by hand on a copy of release 1.1's views.

The flat timing and view faults run one corner, and the latency fault the sparse run only, to keep
the release run short. The damage is made where that run reads it.

``make check-power`` prints the power of the sparse run beside the peak workload's, but
``scripts/power_sparse.py`` judges nothing there and fails only on a report that it cannot read.
What the target does judge is the sparse run's summed IR drop, through ``scripts/ir_total.py``
against 3%, so that is what its fault breaks. The partition's term of that sum comes from the same
script as in ``make check-ir``, whose partition fault covers it. A partition fault of its own
would mean a second partition power and IR run of about twenty minutes, and is not listed.

The constraint check first missed the unmatched name itself. OpenROAD reports such a name as
``[WARNING STA-0366] port 'tok_frame_last' not found.``, and the script looked only for lines
that begin with ``Warning:``, so it printed ``PASS constraints: every name matches`` and the run
failed only at ``check_setup``, in the flow's mode. The pattern now takes both forms, and the
func run on the misnamed SDC gives ``FAIL constraints: 1 names match nothing``.

The faults of ``check-flat``, ``check-ir``, ``check-power`` and ``check-views`` read sign-off's
outputs of both levels, and the view fault also reads the top's models under ``build/views/``.
These commands pass clean only if those files exist when the release run plants the faults. A run
empties its own output folder when it starts, and ``make views`` writes the models only after the
top's sign-off. So ``make release`` runs after ``make views`` and writes its reports under
``build/release/``. In the release runs of 939a4fb the fault copies lacked the files over 1 MB
under ``build/signoff/`` (netlists, parasitics, the power report) although each fault listed them
under ``needs``, while files listed there from the flows' folders were copied; a release run of
the same build with signoff 1.6d left them out again. So ``make signoff`` now keeps, once a level
passes, the parts of its run that the own checks and the views read (``report.json``, ``layout``,
``parasitics``, ``timing``, ``power``, ``ir``) in ``build/signed/NAME``, and the checks, the views and
the faults' ``needs`` read them there.
