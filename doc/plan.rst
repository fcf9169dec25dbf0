Nylon-DWC plan
==============

Nylon-DWC is the depthwise convolution engine of the camera SoC's NPU. It takes a compressed
activation stream, computes a 3x3 depthwise convolution with bias, ReLU and per-channel int8
requantization, and sends the result out in the same compressed format. It runs on a 1.188 GHz
core clock (841.75 ps, eight times the 148.5 MHz pixel clock of 1080p60) and retires one output
pixel of 16 channels per cycle while every window holds at most three nonzero taps. A dense window
takes three cycles. The design is built in ASAP7 with OpenROAD-flow-scripts as one top level,
``nylon_dwc``, holding four placed copies of one hardened partition, ``dwc_part``.

What is seen at the ports and registers is in ``interface.rst``. This document explains how the
engine works inside, and derives its sizes and margins.

Data flow
---------

A frame is G groups of 16 channels. Each group is a plane of H rows by W columns, and each
partition computes one quad (four channels) of it. The data take this path:

#. The **parser** takes ``s_axis`` beats into a two-entry skid buffer. For each token it counts
   the position of its quad (block, row, group), cuts a zero run at the end of its row, zeroes
   bytes whose mask bit is clear, and puts the token on the **token bus** with the tags
   ``row_last`` and ``plane_last``. Before the first token of each plane of quad *q*, it inserts
   the four coefficient tokens of partition *q*, read from the active coefficient store.
#. In each partition, the **dispatcher** gives whole rows alternately to two **row decoders**, and
   coefficient tokens to the lanes. A decoder writes a literal as one bank word and a zero run as
   one zero word per cycle, so one decoder can write a long run while the other takes the next
   row.
#. The five **line-buffer banks** form a ring. Three hold rows y-1, y and y+1 of the output row y
   being computed, and two fill with the following rows.
#. The **window gather** reads the three window banks every cycle of a row and forms the 3x3
   window of each lane. The **mask loop** issues up to three nonzero taps per lane and cycle.
#. Each of the four **lanes** multiplies, accumulates, adds the bias, applies ReLU and
   requantizes. The partition returns one 32-bit result (four lanes) per pixel.
#. The **skew buffer** at the top aligns the four partitions, which may run up to 128 pixels
   apart, and gives one 16-channel pixel per cycle to the **encoder**, which re-encodes it into
   tokens through an eight-entry FIFO onto ``m_axis``.
#. The **AHB slave** holds the geometry and status, packs coefficient words, and hands store
   writes and the start to the core domain over a four-phase handshake.

Parser and token bus
--------------------

The parser keeps, for each quad, the block index within the row (0 to W/4-1), the row (0 to H-1)
and the group (0 to G-1), and a flag that the quad still needs its coefficients. A literal advances
the block by one. A zero run advances it by ``count + 1``, cut to the blocks left in the row, in
which case the token goes on with the cut count and FORMAT_ERR is set. The token that reaches the
end of the row gets ``row_last``, and the one that ends the last row gets ``plane_last``. TLAST is
compared with ``plane_last``.

At the start of a frame every quad needs coefficients. When the head token belongs to a quad that
needs them, the parser first reads entries ``16g + 4q + l`` (l = 0 to 3) of the active store, one
per cycle, and sends them as coefficient tokens with lane *l*. Coefficients therefore travel in
band, in order with the activations that use them.

The bus is one registered set of wires to all four partitions (kind, data, count, lane and tags)
with a valid for each partition. It moves one token per cycle, and a partition that cannot take
its token stalls the bus. The frame order of ``interface.rst`` keeps every partition within one
row of the others at the input, so a stalled partition always waits for its own window to advance,
never for input that is stuck behind it.

Partition
---------

Dispatcher and row decoders
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition takes tokens into a two-entry input FIFO, whose ready comes from its fill level. The
head token goes:

* if it is a coefficient entry, to the idle set of lane ``tok_lane``, once that set is free (see
  `Coefficient sets`_);
* if it starts a row, to the decoder of that row's parity (row *r* of the frame's count to decoder
  *r* mod 2), once that decoder is idle and a bank is free. The next bank of the ring is then
  allocated to the row;
* otherwise to the decoder that holds the row, once it can take another token.

Rows alternate between the decoders across planes and frames, since the partition does not see
frame boundaries, and the plane's end comes from ``cfg_rows_m1`` (``tok_plane_last`` is not
needed). One literal register, shared by both decoders, holds the data of the token just taken,
since a literal is written in the cycle after it is taken and only one token is taken a cycle.
A decoder holds one token and writes one 128-bit word per cycle at block address 0 to W/4-1 of its
bank: the literal's data, or ``count + 1`` zero words. When the token with ``row_last`` has been
written, the bank is marked complete. The two decoders write different banks, and a bank is never
written while it is in the window, so each single-port bank sees at most one access a cycle. Each
decoder has its own clock gate, enabled while it holds a token.

Bank ring
~~~~~~~~~

Rows take banks in ring order (0, 1, 2, 3, 4, 0, ...) across rows, planes and frames, so the rows
of the window are always three consecutive banks. A bank is free, allocated, or complete. Output
row y can start when row y is complete and row y+1 is complete or lies past the plane (y = H-1).
Rows -1 and H are padding and are never stored.

Banks are freed in ring order:

* when output row y ends and y is not the plane's last row, the bank of row y-1 (if y >= 1);
* when the plane's last output row ends, every bank still held by the plane (rows H-2 and H-1, or
  row 0 alone when H = 1). The first bank of the next plane is the next one in the ring.

Example with H = 8: while output row 5 is computed, rows 4, 5 and 6 are in the window and rows 7
and 0 (of the next plane) fill the other two banks. When row 7 ends, the banks of rows 6 and 7 are
freed, and the next plane starts with its rows 0 and 1 already written.

Window gather
~~~~~~~~~~~~~

Within a row, pixels are taken in column order x = 0 to W-1. The loop state is the column *n* of
the pixel being issued and the number *r* of loop cycles that it still needs, this cycle included.

**Read policy.** Every cycle of a row the gather reads the three window banks at the block that
holds column *t* + 1 of the target window *t* = n + 3 - r. In the first cycle of a pixel, *r* is
taken as 1, because the pixel's own tap count is not yet in a register. Reads of padding rows are
disabled. A target past column W-1 reads the row's last block again, which keeps the end of a row
at the same latency as its middle (11 rather than 12 cycles). The address and enables therefore come only from registers
(the column counters and the mask registers).

The data are registered one edge after the read, behind the 5:3 rotation mux, in a cache of two
words per window row, selected by block parity. A new pixel is issued from the cache two cycles
after the read of its newest block. A pixel's window (columns x-1 to x+1, zero outside the plane)
spans at most two blocks, and the read target is never more than three columns ahead of the
oldest column that a waiting pixel needs, so two words per row suffice.

At the start of a row, and after a stall, the gather spends two cycles priming the cache with the
reads for the next two pixels to be issued, so the first pixel's newest block is always read
again after a stall. The bank ring sees the end of a row one cycle late, which keeps its counters
out of the loop's timing paths, and the gather waits that one cycle at each row start.

The cache also holds a nonzero flag for each of its bytes, so the loop's first cycle does not
compare bytes. No register holds a pixel's taps while it is in the loop. The loop reads them from
the cache in every cycle, since the gather never overwrites a pixel's two blocks before the pixel
leaves the loop.

**Mask loop.** In a pixel's first cycle each lane takes its nine taps (byte *l* of column x-1+j of
window row i, tap 3i+j) and their nonzero mask from the cache. Every cycle, each lane picks its
lowest M = ``MULTS_PER_LANE`` set mask bits, registers their activations and weights as operands,
and clears them from the mask. The pixel advances when every lane's mask is empty after the
cycle's issue, so the four lanes move in step, and every pixel spends at least one cycle in the
loop even with no nonzero tap. The selection of the next three set bits and their clearing is a
one-cycle loop on the mask register, as the architecture fixes it.

**Stall.** A pixel is issued only when the result FIFO has room for it and for every pixel already
in the lanes. Otherwise the loop waits, and primes again before the next issue. Nothing after the
operand registers ever stalls.

Lanes
~~~~~

Each lane has M = 3 signed 8x8 multipliers. Its pipeline, counted from the edge that registers a
pixel's first operands (stage O):

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Operation
   * - O
     - Operands of one issue: up to three activation and weight pairs, with the pixel's first and
       last flags and its coefficient set.
   * - P
     - Three 16-bit products.
   * - A
     - ``acc = (first ? bias : acc) + p0 + p1 + p2``, 32 bits, wrapping.
   * - R1
     - After the pixel's last issue: the product of the accumulator by ``scale``, reduced to a sum
       word and a carry word.
   * - R2
     - The sum of the two words (48 bits), and ReLU (zero when the accumulator is negative).
   * - R3
     - Rounding shift ``((({P, 0} >> shift) + 1) >> 1)``, which equals
       ``(P + round) >> shift`` without a 48-bit rounding add, and saturation to 127.
   * - Port
     - Result register at the partition port (the head of the result FIFO).

The pixel's bias is registered with its products (P), and its scale and shift with the
accumulator (A), so later stages need no set select. The lane's clock gate is enabled while any
stage holds a valid pixel. The partition has 15 clock gates: one per lane pipeline, one per
coefficient set (eight), one per row decoder and one for the shared literal register.

Coefficient sets
~~~~~~~~~~~~~~~~

Each lane holds two coefficient sets (weights, bias, scale, shift), with one set active and a
pending flag per set. A coefficient token writes the set that is not active and sets its pending
flag. When a plane's first pixel is issued, every lane makes its pending set the active one. Each
pixel carries its set's index down the lane, and each stage reads its coefficients by that index.

The idle set is free for a new token only when it is not pending and no pixel in the lane carries
its index. This matters when a plane has three rows or fewer: the next plane's rows can then all
arrive before the current plane ends, and the coefficients of the plane after that must wait, or
they would overwrite the pending set.

Result FIFO
~~~~~~~~~~~

The result FIFO has 12 entries of 32 bits. Its head register drives ``res_data``. A result written
into the empty FIFO appears at the port one edge after stage R3, so the FIFO adds no cycle when
the top keeps up.

Latency
~~~~~~~

The requirement is at most 12 cycles from the read of a window's last row to the lane result at
the partition port, for a window of at most three nonzero taps.

We count from the read edge of the window's newest block, in the last read of that block before
the pixel is issued, to the edge at which the result is written into the result FIFO, which is
the port register when the FIFO is empty. Time that a result waits in the FIFO behind a stalled
port is not counted. With the read two
cycles ahead of the issue and a pixel that spends d cycles in the loop, the stages give:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Event
   * - 0
     - Bank read of the window's newest block (address and enable at the edge).
   * - 1
     - Word in the gather cache.
   * - 2
     - First operands registered (O).
   * - 1 + d
     - Last operands registered.
   * - 2 + d
     - Last products (P).
   * - 3 + d
     - Final accumulator (A).
   * - 4 + d to 6 + d
     - R1, R2, R3.
   * - 7 + d
     - Result in the port register.

So the latency is d + 7. The read policy reads one cycle early only when the previous pixel took
exactly two cycles, which adds one, so the worst case is d + 8. A window of at most three nonzero
taps takes one cycle on its own, but its lane waits with the others while another lane holds a
dense window (d = 3). Its worst case is therefore 11, one under the limit. Cycles in which the
loop waits for room in the result FIFO come before the read that the pixel uses, so they are not
counted. An assertion in ``dwc_part`` measures every pixel and fails a run if a window of at most
three nonzero taps takes more than 12 cycles.

Top units
---------

Coefficient stores
~~~~~~~~~~~~~~~~~~

Two 256x128 single-port SRAMs hold one entry per channel. The active store is a core register,
reset only by ``rst_core_n``, that the start toggles. The parser reads the active store, and the
core side of the AHB handshake writes the other one, so neither store ever sees a read and a write
in one cycle.

Skew buffer
~~~~~~~~~~~

Two 128x64 register files hold pairs of result pixels. Macro 0 serves partitions 0 and 2, macro 1
partitions 1 and 3. A packing register per partition joins two consecutive pixels into one 64-bit
word (the even pixel in the low half), written at address {pair index[5:0], partition bit}.
Partitions 0 and 1 write in one cycle and partitions 2 and 3 in the next, so each macro takes one
write a cycle and each partition can write one pixel per cycle on average. A partition may be 64
pairs (128 pixels) ahead of the slowest one before its ``res_ready`` falls.

The encoder wants a block (four pixels) of one quad at a time, in quad order. Once all four
partitions have written both pairs of a block, each macro reads the block's two pairs of its
first partition and then of its second, with macro 1 one step behind macro 0. The quad blocks
then complete in the order 0, 1, 2, 3, one per step, and no 512-bit block register is needed. The
read enables are decided a cycle ahead, so they come from registers.

Encoder
~~~~~~~

The encoder counts the output position (column, row, group) from the frame's geometry and takes
one quad block per step, quads 0 to 3 in turn. An all-zero block extends that quad's pending run,
and a nonzero one emits the pending run and then the literal, so a step writes up to two tokens
into an eight-entry token FIFO. After the last block of a row the pending runs are flushed in
quad order, two per cycle. A block of four quads can close four runs and open four literals
(eight tokens), which the FIFO absorbs while the next block arrives. The FIFO drives the
``m_axis`` output register. The frame ends when the token that completes the last plane has been
taken on ``m_axis``.

AHB slave and core control
~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB side decodes the address phase, answers register accesses with no wait state (a ``CTRL``
write takes one, since START is known only from the write data), and turns a
store write to offset 12 or a START into a request with a held payload: kind, channel, 128-bit
entry, and W, H, G for a start. One request is open at a time. The core side writes the entry
into the load store, or checks that no frame runs and then swaps the stores, copies the geometry
and starts. It answers with an acknowledge and a refused flag, which the AHB side turns into OKAY
or ERROR. The end of a frame is sent back on a second four-phase handshake, which sets
``IRQ.DONE`` and clears BUSY.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 841.75 ps
     - Partitions, parser, stores, skew buffer, encoder, core side of the handshakes.
   * - ``clk_ahb``
     - 3,367 ps
     - AHB slave, registers, holding registers, AHB side of the handshakes.

Each reset asserts asynchronously and is released through ``dwc_reset_sync``, which
``test_mode`` bypasses. Every other flip-flop resets synchronously, because ASAP7's scan flops have
no asynchronous reset. The partitions take the synchronized core reset as a synchronous input.
``dwc_clock_gate`` opens while reset is asserted, so gated flops see it. ``s_axis_tready`` and
``m_axis_tvalid`` are also gated by the raw reset port, so neither stream moves a beat in the
cycles between the assertion of ``rst_core_n`` and its synchronous effect.

The AHB slave keeps one flop outside reset, which records an address phase that selects the slave
while the AHB domain is in reset. Its data phase then waits, and gets ERROR once the domain leaves
reset. The frame-done acknowledge is also kept through an AHB reset (see below).

Crossings:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Signal
     - Direction
     - Scheme
   * - Request and its payload
     - AHB to core
     - Four-phase handshake. The request and its pending flag each pass a ``dwc_sync``, and the
       payload is held from before the request rises until the acknowledge is seen.
   * - Acknowledge, refused flag
     - core to AHB
     - ``dwc_sync`` on the acknowledge. The refused flag is held while the acknowledge is high.
   * - Frame done request and its acknowledge
     - both
     - Four-phase handshake, each side through a ``dwc_sync``.
   * - Core busy, active store, format error, core in reset
     - core to AHB
     - ``dwc_sync`` each. Status levels, read by software.

Each side returns to idle after a reset of the other. The synchronizers of the crossings have no
reset, so each side always sees the other's true level. The acknowledge and refused flags keep
their value through a core reset. After a core reset the core side refuses a request that it
finds raised, until the request falls, so a request is never carried out twice. A request that
finds CORE_RESET set when it would be raised gets ERROR at once, without a request to the core.
Once raised, the request stays up until the core answers, and the AHB side answers ERROR by
itself after four AHB cycles of CORE_RESET. Four AHB cycles (13.5 ns) are more than the request's
round trip through the synchronizers, so an ERROR always means that the entry was not written or
the frame did not start. A reset of the AHB side drops its command request, and the core side
sees it fall as in a normal handshake.

A core reset can be too short for CORE_RESET to show it, and the request rises one or two AHB
cycles after its address phase, so the AHB side also raises a pending flag (``cmd_pending``) at the
address phase of a store write to offset 12 or a write to CTRL, and drops it when the write is
answered. After a reset the core refuses a request that it finds raised, and it also refuses
requests while a pending flag that it saw in its first three cycles out of reset stays high. The
three samples cover an address phase taken up to the last edge of the reset, since the flag
passes two synchronizer stages, and the flag stays high through any number of later resets until
the write is answered. A core reset that falls between a write's address phase and the core's
answer therefore always makes the core refuse it. A pending flag that first rises after those
three cycles belongs to a write issued after the reset, so it does not hold the core back, even
when it rises in the same AHB cycle as the old request falls.

The AHB side's BUSY flag is also set on a rise of the core's busy as seen in the AHB domain, so
that a START which the core takes while an AHB reset cuts the write still shows as BUSY.

The AHB side's frame-done acknowledge is kept through an AHB reset and falls only with the core's
request. It is never raised during the reset. A frame end acknowledged before the reset therefore
does not set DONE again after it, however late the synchronizers resolve, and a frame end that
meets the reset sets DONE once when the domain leaves reset.

In the SDC each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one core period,
with ``set_false_path -hold``, and the reset ports likewise.

Modes and scan
--------------

``func`` has ``scan_en`` and ``test_mode`` at 0. ``shift`` has both at 1 and runs both clocks at
100 MHz. Scan is full: every flip-flop except the reset synchronizers' is a scan flop, placed by
the flow on the database, and chains are stitched by location within one clock domain. Each
partition has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``. The top has three core chains
and one AHB chain of its own, and brings all twenty chains to its ports. Every lane's pipeline, the
coefficient registers and each row decoder have their own clock gate, whose test enable is
``scan_en``.

Floorplan
---------

Utilization is counted as OpenROAD and the sign-off placement figure count it: standard cells
(logic, flops, buffers, taps and the clock tree, without fill or decap) plus macros, over the core
area.

Partition
~~~~~~~~~

The five banks (16.72 x 84 um each, 7,022 um2 in all) stand in a row along the north edge. Their
pins are all on one edge, on M4, so they stand in mirrored pairs whose pin edges face a shared
channel: B0 (MY), channel, B1 (R0), B2 (MY), channel, B3 (R0), B4 (MY), channel. The gather, which
registers all 640 read bits behind the rotation mux, sits under the centre of the row. The four
lanes fill the region between the gather and the south edge, and the row decoders sit near the
channels, which carry the write data up to the bank pins. Every partition pin is on the south
edge, facing the top's south strip.

The clock enters through one BUFx12f at the clock pin, which drives the tree's two first branches,
the root buffer about 140 um into the core and a balancing chain near the pin. With the branches
parting at the pin itself, the top's wire to the pin lay past the last point that launch and
capture share, so on-chip variation on it got no reconvergence credit, and flat timing read
func setup -1.6 ps inside ``u_part3``, whose link is the longest. The buffer is added right after
the tree is built, ahead of its repair (``flow/dwc_part/clock_entry.tcl``).

The core follows from the first synthesis: (cell area after placement + 7,022 um2) / 0.56, as a
rectangle with aspect at most 1:1.4. The derivation with the measured cell area is in
`Sizes`_.

Top
~~~

The top is a 2x2 array of partitions with plain 8 um channels, all copies in R0 with their pins
facing south: ``u_part0`` south-west, ``u_part1`` south-east, ``u_part2`` north-west and
``u_part3`` north-east. A region of top logic wraps the array on the west and south. The west
column holds the stream ports, the parser, the encoder, the skew buffer and both coefficient
stores. The south strip holds the AHB slave at the south edge and carries the token bus and the
result links east. The south partitions connect to the strip directly. The north partitions
connect over the south ones on M7, which no partition uses, and drop to their pins in the
channel between the rows.

Both streams enter on the west edge and AHB on the south edge.

The channels hold no cells: rows stop 4 um from every macro, which leaves none in a 7.83 um
channel. The token bus stage and every partition's packing registers stand in small regions at
the top of the strip, under the partition column that they serve, and the north partitions'
links cross the south partitions on M7. The counts of written pairs stay free: they count the
column's writes, and their one reader, the read sequencer's block-ready compare, lies in the
column.

No buffer can stand over a partition, so two kinds of buffer are placed by script after global
placement, before the resizer sees the nets. Every signal pin of a north partition gets one in
the strip right under it, which drives the pin's loads or the pin, so that each link is one
vertical M7 wire over the south partition. Every net between the column and the strip gets one
where its path turns, in the corner of the L, so that the resizer buffers two straight legs
along rows rather than a Steiner tree over ``u_part0``. The north partitions' links stay at the
minimum width: a 160 nm rule on their clock and output links made global routing crawl, and the
partition's BUFx12f output drivers drive them instead (its result, token-ready and scan outputs).
The drop buffers and their links are kept from the resizer from global placement on, since a
repair that was free to rebuffer them once led a link through the column and back. Bit 7 of each
result byte is zero (the requantizer's result has seven bits, and the partition drives that bit
from a tie cell), so the top takes it as zero and leaves those four outputs of each partition
open: a tie cell's constant on a 160 um link read 388 ps of slew at its far end.

The core clock enters at the corner of the column and the strip. A root buffer there drives one
arm for each leg of the L, each with an H-tree of its own, and one driver beside each
partition's clock pin. A partition's own tree delays its registers by the mean of the clock tree
paths in its Liberty (277 ps at SS in the views of the staged flow's first partition layout). So
the arms get delay buffers
until the top's registers are no earlier than the latest partition's registers, and every
earlier partition gets buffers ahead of its driver until it matches them. ``u_part3``'s pin lies 160 um
from the nearest row, so the last link to it crosses ``u_part1`` unbuffered, and the partition's
entry buffer makes that link common to every path inside the copy. The register files'
write clocks get delay buffers to 50 ps after the registers'
mean arrival, since their write data come from the strip, 200 um and more away, and their read
data leave with over 400 ps to spare. The delay stages are BUFx4f, a third of a BUFx12f's
current for about the same delay into one buffer, each 1.08 um beyond the last: twelve BUFx12f
stacked beside the column's arm buffer made the top's worst drop.

Power grid and bumps
--------------------

In the partition, M1 and M2 carry the rails, and M5 and M6 carry straps, with the M6 straps as
the partition's supply pins. The M5 straps cross the banks' M4 supply pins. At the top, M7 straps
over each partition land on its M6 pins, at a pitch that leaves the M7 tracks that the north
partitions' links need. Each register file of the skew buffer (6.5 mW on 8.4 by 33.6 um) gets
straps of its own: M5 pairs at 1.08 um across its M4 rails, M6 and M7 pairs at 2.16 um, joined to
the top's M8. Above them are M8 and M9 meshes of 1.9 um straps in 6.0 um pairs (63% of each
layer; the deck allows 2.0 um), and a bump array at 50 um pitch
over the whole outline, with VDD and VSS alternating in a checkerboard. The bump map is written
by a script and handed over, and each bump is an IR source on the M9 straps under its pad.

The limit is 3% static drop per rail at 1.25 times peak-workload power. Static drop is
proportional to current, so this is 2.4% at the peak workload's own power. The drops of the two
levels add, so each level gets 1.2%. The macros count at their Liberty power, which is above the
requirements' figures (3.3 mW per 256x128 bank and 6.5 mW per 128x64 register file at 1.188 GHz),
so no power is added to them.

Sizes
-----

``MULTS_PER_LANE`` is 3. Two would break the latency and the throughput (a sparse window behind
two dense ones would take 6 + 5 + 5 cycles), and four adds a fourth multiplier to each of 16
lanes with no gain at the stated throughput, so only three and four were candidates, and three
comes nearer the planned size.

The first synthesis of the partition at full size gave about 39,000 cells (39,022 at commit
80a7892, with the delay-mapping ABC script), against the 25,000 of the first estimate. Nothing
is padded: by a generic count the four lanes with their requantizers are about 60% of the
partition, the gather (cache, 5:3 mux and window selection) 26% and the mask loops 8%. The cells
are small, so the area is nearer the estimate than the count: 4,655 um2 of standard cells after
synthesis, against the 3,800 um2 planned. The planned size is corrected to 39,000 cells, which
the ``cells`` limit of 50,000 still covers (the size check allows 1.5 times the limit).

The partition core follows from the placed cell area. With 5,214 um2 of cells and taps after
placement and 7,022 um2 of banks, 56% gives (5,214 + 7,022) / 0.56 = 21,850 um2, a square of
147.69 um (aspect 1:1). The placed utilization is 56.1%.

The top's own logic was planned at 12,000 cells. With four partitions of 39,000, the whole design
holds about 170,000 cells rather than the 112,000 of the estimate, with 24 macros.

RTL freeze
----------

The RTL is frozen at commit 80a7892. From there on CI runs coverage with the bench, and an RTL
change needs a reason from a report, a review or a failing test. Changes since:

* ddda5d9, ``nylon_dwc``: bit 7 of each result byte is taken as zero at the top rather than from
  the partition, which drives it from a tie cell. Reason: the top's sign-off of its second routed
  layout read 388 ps of slew (limit 320) at the far end of two such constant links from
  ``u_part2``, which have no timing arc in the partition's views. The bench, coverage and
  mutants passed on it (both runs of ``signoff run --only design,bench`` and
  ``--only coverage,mutants``).
* ``dwc_ahb_slave``: the frame-done acknowledge (``done_ack_q``) is kept through an AHB reset
  and falls only with the core's request (design review R17). Reason: an AHB reset just after the
  acknowledge cleared it while the core still held its request, and a synchronizer that resolves
  a cycle late then let DONE be set a second time after the reset, for a frame that had already
  set it. The bench's AHB reset run now resets the domain at every ``clk_core`` offset from -2 to
  +4 around the acknowledge and counts one DONE set per frame. It passed before the change as
  well, since RTL simulation does not model the late resolution, so the reason is the review's.
  The bench, coverage and mutants passed on the change.
* c25c357, ``dwc_ahb_slave`` and ``dwc_core_ctrl``: the pending flag of a store write or START,
  and the busy view set on a rise of the core's busy (`Clocks, resets and crossings`_). Reason:
  two failing tests. A core reset shorter than an AHB cycle, after the address phase of a START
  or a store write, let the write be carried out after the reset with OKAY (``+test=reset_core``
  failed with STATUS 00000003 and ``s_axis`` beats taken after the reset). An AHB reset two AHB
  cycles after a START's address phase left BUSY clear while the frame ran
  (``+test=reset_ahb`` failed with STATUS 00000000). Both runs pass on the change, and so do
  coverage and mutants (top 93.3%, 28 of 30, in the sign-off of ``runs/release_1_1.rst``).
* e8cbb63, ``dwc_core_ctrl``: a pending flag keeps the core refusing requests only if the core
  sees it in its first three cycles out of reset (`Clocks, resets and crossings`_). Reason: a
  failing test. After a core reset that met a waiting store write, a START or store write issued
  right after a ``STATUS`` read that showed CORE_RESET clear got ERROR, because the old request
  fell in the same AHB cycle as the new write raised its pending flag, and the core never saw
  three cycles with both low (``+test=reset_core`` failed with 8 errors, each after a read on the
  second ``clk_ahb`` edge after the reset). The run passes on the change, and so do coverage
  and mutants (top 93.3%, 28 of 30, in the sign-off of ``runs/release_1_2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - After synthesis
     - In the layout
     - Outline
   * - ``dwc_part``
     - 39,017 cells, 4,655 um2
     - 42,596 cells, 5,508 um2 (routed), and five banks of 7,022 um2
     - core 147.69 um square, die 149.85 um square
   * - ``nylon_dwc``, own logic
     - 16,776 cells
     - 3,021 um2 after global routing, with the clock tree and hold buffers, and two stores and two
       register files of 3,371 um2
     - die 353.54 by 333.72 um

The partition's outline follows from its placed area. With 5,214 um2 of cells and taps and
7,022 um2 of banks, 56% gives (5,214 + 7,022) / 0.56 = 21,850 um2, a square of 147.69 um (aspect
1:1), and 1.08 um of margin on each side gives the 149.85 um of its abstract. The top's outline
follows from the partition's: two partitions and one channel of 7.83 um in each direction, a
west column of 43.85 um (the 22.68 um logic band, the stores with their halos) and a south strip
of 24.03 um, inside a margin of 1.08 um. The partitions stand at (44.928, 25.110),
(202.608, 25.110), (44.928, 182.790) and (202.608, 182.790).
