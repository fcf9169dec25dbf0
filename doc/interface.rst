Nylon-DWC interface
===================

This document specifies what can be seen at the ports and registers of ``nylon_dwc`` and at the
ports of its partition ``dwc_part``. A testbench can be written from it alone. Sizes and timing
budgets are derived in the plan (``plan.rst``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 1.188 GHz (841.75 ps). Clocks the streams, the partitions and all data path logic.
   * - ``clk_ahb``
     - in
     - AHB fabric clock, 297 MHz (3,367 ps), asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - in
     - Core domain reset, active low. Asserts asynchronously and is released through a two-flop
       synchronizer on ``clk_core``.
   * - ``rst_ahb_n``
     - in
     - AHB domain reset, active low, handled in the same way on ``clk_ahb``.

``clk_ahb`` may run at any frequency up to 297 MHz, in any phase to ``clk_core``. Both clocks must
run while their reset is asserted. A domain is *in reset* from the assertion of its reset port up
to and including the second rising edge of its clock after the port is released. The two resets
are independent, and each may be asserted at any time while the other domain runs (see
`Reset of one domain`_).

Activation stream (``s_axis``)
------------------------------

AXI4-Stream slave on ``clk_core``. Every beat is one token for one quad, the four channels that
``s_axis_tdest`` selects.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Port
     - Direction
     - Description
   * - ``s_axis_tvalid``
     - in
     - Beat valid.
   * - ``s_axis_tready``
     - out
     - Beat accepted at a rising edge where both are high. Low while the core domain is in reset.
   * - ``s_axis_tdata[127:0]``
     - in
     - Literal block, or the run count of a zero-run token.
   * - ``s_axis_tuser[16:0]``
     - in
     - ``[15:0]`` nonzero mask of a literal block. ``[16]`` set for a zero-run token.
   * - ``s_axis_tdest[1:0]``
     - in
     - Quad *q*, channels 4q to 4q+3 of the current group. Quad *q* is computed by partition *q*.
   * - ``s_axis_tlast``
     - in
     - Last token of the quad's plane (see `Frame order`_).

Token format
~~~~~~~~~~~~

A plane is one 16-channel group of H rows by W columns, with W a multiple of 4. Each row of a quad
is a sequence of *blocks* of four columns. Block *b* holds columns 4b to 4b+3, so a row has W/4
blocks. A quad's row is described by tokens, in column order, that together cover exactly W/4
blocks.

A **literal token** (``tuser[16]`` = 0) carries one block of four columns by four channels, 16
signed int8 bytes, column by column. Byte *k* (``tdata[8k+7:8k]``) is column 4b + k/4 (integer
division) of channel 4q + k%4. Bit *k* of ``tuser[15:0]`` is the nonzero mask of byte *k*.

A **zero-run token** (``tuser[16]`` = 1) stands for ``tdata[7:0]`` + 1 consecutive blocks (1 to
256) in which every byte is zero. ``tdata[127:8]`` and ``tuser[15:0]`` are ignored.

Example: a quad row of W = 16 whose only nonzero value is 5 in column 6, channel 2, is sent as a
zero-run token with count field 0 (one block), a literal token with ``tdata`` byte 10 = 0x05,
mask 0x0400, and a zero-run token with count field 1 (two blocks).

A sender should send a zero run as one token and mark every nonzero byte in the mask, but the
engine accepts any division of a row into tokens. Malformed tokens have these outcomes:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A byte is nonzero and its mask bit is clear.
     - The byte is taken as zero. ``STATUS.FORMAT_ERR`` is set.
   * - A mask bit is set and its byte is zero.
     - The byte is zero, as sent. No error.
   * - A zero run reaches past the end of the row.
     - The run is cut at the end of the row. The blocks past it are dropped, not carried into the
       next row. ``STATUS.FORMAT_ERR`` is set.
   * - ``s_axis_tlast`` differs from the position (high on a token that does not end the plane, or
       low on one that does).
     - The position counted from W and H decides. ``STATUS.FORMAT_ERR`` is set.
   * - A token for a quad that has received all G planes of the frame.
     - The parser's two-entry input buffer takes up to two such tokens, and ``s_axis_tready``
       stays low until the next frame starts. They then count as the first tokens of that frame.

Frame order
~~~~~~~~~~~

A frame is G planes (groups 0 to G-1, channels 16g to 16g+15), in order. Within a plane the rows
come in order. Every token of row *r* of a plane, for all four quads, must come before any token of
row *r* + 1 (or of the next plane), while tokens of different quads may interleave freely within
a row. This rule is what lets four partitions share one bus without deadlock. A stream that breaks
it may stall forever, and only ``rst_core_n`` recovers.

``s_axis_tlast`` is set on the last token of each quad's plane, so a plane carries four beats with
TLAST.

A frame runs from the cycle in which the core takes its START, before the START write
completes, until its last result token is taken. Tokens are accepted only while a frame runs.
``s_axis_tready`` comes from a register and never depends on the stream inputs of the same cycle.
The one exception is ``rst_core_n``, whose assertion forces it low at once, between clock edges
(``m_axis_tvalid`` likewise). After the START write completes, a sender may present the frame's
first token at once.

Result stream (``m_axis``)
--------------------------

AXI4-Stream master on ``clk_core``, with the same ports and token format as ``s_axis``
(``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata[127:0]``, ``m_axis_tuser[16:0]``,
``m_axis_tdest[1:0]``, ``m_axis_tlast``). ``m_axis_tvalid`` is low while the core domain is in
reset. Once high it holds, with stable payload, until accepted.

The output plane has the input's geometry (3x3 window with zero padding, stride 1), and quad *q*
of output group *g* is channels 16g + 4q to 16g + 4q + 3. The encoding is canonical, so the output
stream is fully determined by the input values and coefficients:

* Blocks are taken in row order, and within a block quad 0 to 3.
* A block of a quad whose 16 bytes are all zero extends that quad's current zero run.
* A block with a nonzero byte emits, for its quad, first the pending zero run (if any) and then the
  literal token. The literal's mask has exactly the nonzero bytes set.
* At the end of each row, the pending zero run of each quad is emitted, in quad order, after all
  tokens of the row's last block.
* A zero run is always one token, since a row has at most 256 blocks.
* ``m_axis_tlast`` is set on the last token of each quad in each plane.
* Bits ``tdata[127:8]`` of a zero-run token and ``tuser[15:0]`` are zero.

Example: with W = 8, row outputs of quad 0 that are all zero in block 0 and nonzero in block 1, and
of quad 1 nonzero in block 0 and zero in block 1, the row is sent as: literal q1 (block 0), run q0
count 0, literal q0 (block 1), run q1 count 0, run q2 count 1, run q3 count 1. Quads 2 and 3 are
all zero, so their only tokens are the runs at the end of the row.

Arithmetic
~~~~~~~~~~

For output channel *c* at row *y*, column *x*:

* ``acc = bias[c] + sum over i, j in 0..2 of a[c][y-1+i][x-1+j] * w[c][3i+j]``, where activations
  outside the plane are zero, activations and weights are signed int8, and ``acc`` wraps as a
  32-bit two's complement value.
* ``y = min(127, (max(acc, 0) * scale[c] + round) >> shift[c])`` with ``round = 2^(shift-1)``, or 0
  when ``shift`` is 0. ``scale`` is unsigned 16-bit and ``shift`` is 0 to 31. The result is an
  int8 from 0 to 127.

The window follows the streaming 3x3 line-buffer filter of the FPGA CNN line-buffer thesis
(section 2.3, pipeline processing and line-buffer structure), applied per channel as the
depthwise convolution of the super-resolution and segmentation CNN thesis (section 4.3.2). The
rounding is the round-to-nearest conversion of a fixed-point value to an integer of the same
thesis (section 3.4), with halves rounded up.

AHB-Lite slave
--------------

32-bit AHB-Lite slave on ``clk_ahb``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``
     - in
     - Slave select.
   * - ``ahb_haddr[13:0]``
     - in
     - Byte address.
   * - ``ahb_htrans[1:0]``
     - in
     - IDLE (0) and BUSY (1) are answered OKAY with no action. NONSEQ (2) and SEQ (3) transfer.
   * - ``ahb_hwrite``
     - in
     - Write when high.
   * - ``ahb_hsize[2:0]``
     - in
     - Only word transfers (2) are supported.
   * - ``ahb_hwdata[31:0]``
     - in
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - Previous transfer on the bus complete. An address phase is taken when ``ahb_hsel``,
       ``ahb_htrans[1]`` and ``ahb_hready`` are high.
   * - ``ahb_hreadyout``
     - out
     - Low to insert wait states in this slave's data phase.
   * - ``ahb_hrdata[31:0]``
     - out
     - Read data, valid in the last cycle of a read data phase. Zero otherwise, from the first
       rising edge of ``clk_ahb`` after ``rst_ahb_n`` is asserted.
   * - ``ahb_hresp``
     - out
     - ERROR (1) or OKAY (0). ERROR takes the usual two cycles, the first with ``ahb_hreadyout``
       low.
   * - ``irq``
     - out
     - Interrupt, high while ``IRQ.DONE`` and ``CTRL.IRQ_EN`` are both set.

Transfers that get ERROR and change nothing: a transfer with ``ahb_hsize`` other than 2, a
misaligned address, and an address outside the map below.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 64

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``CTRL``
     - RW
     - ``[0]`` START, write 1 to start a frame, reads 0. ``[1]`` IRQ_EN, reset 0.
   * - 0x0004
     - ``STATUS``
     - RO
     - ``[0]`` BUSY. ``[1]`` ACTIVE, the store that the running or last frame reads. ``[2]``
       FORMAT_ERR, a malformed token was seen since the frame started. ``[3]`` CORE_RESET, the
       core domain is in reset.
   * - 0x0008
     - ``IRQ``
     - W1C
     - ``[0]`` DONE, set when a frame has sent its last token. Writing 1 clears it.
   * - 0x000C
     - ``WIDTH``
     - RW
     - ``[10:0]`` W, 4 to 1,024, a multiple of 4. Reset 1,024.
   * - 0x0010
     - ``HEIGHT``
     - RW
     - ``[10:0]`` H, 1 to 1,024. Reset 1.
   * - 0x0014
     - ``GROUPS``
     - RW
     - ``[4:0]`` G, 1 to 16. Reset 1.
   * - 0x1000 to 0x1FFF
     - ``STORE``
     - WO
     - The load store (the one that ``STATUS.ACTIVE`` does not name). Channel *c* (0 to 255) is the
       128-bit entry at 0x1000 + 16c, and the word at offset 4k holds entry bits [32k+31:32k].
       Reads return 0.

Bits not listed read 0 and are ignored on writes. Writes to ``STATUS`` are ignored, with OKAY.

A coefficient entry holds the nine weights in ``[71:0]`` (tap 3i+j, for window row *i* and
column *j*, in bits [8(3i+j)+7 : 8(3i+j)]), the bias in ``[103:72]`` (signed), the scale in
``[119:104]`` and the shift in ``[124:120]``. Bits ``[127:125]`` are ignored.

Coefficient loading
~~~~~~~~~~~~~~~~~~~

Writes to offsets 0, 4 and 8 of a store entry go to three holding registers, one per offset, shared
by all entries. A write to offset 12 of channel *c* sends ``{hwdata, hold8, hold4, hold0}`` to
entry *c* of the load store. Software therefore writes the four words of an entry in the order 0,
4, 8, 12. The offset-12 write holds ``ahb_hreadyout`` low until the core domain has written the
entry, then completes with OKAY. It completes with ERROR, and the entry is not written, if the
core domain is in reset at its address phase or a core reset begins after its address phase and
before the entry is written, however short that reset is. The cycles around a core reset in which
either answer can come are given in `Reset of one domain`_.

Starting a frame
~~~~~~~~~~~~~~~~

Writing 1 to ``CTRL.START``:

* If ``STATUS.BUSY`` is set, or W, H or G is out of range, the write gets ERROR and nothing starts.
* Otherwise the write holds ``ahb_hreadyout`` low until the core domain has taken the start. The
  core swaps the stores (the load store becomes active, and ``STATUS.ACTIVE`` follows), copies W,
  H and G, clears FORMAT_ERR and sets BUSY. The write then completes with OKAY.
* As for a store write, it gets ERROR and nothing starts if the core domain is in reset at its
  address phase or a core reset begins before the core takes the start, however short the reset.

Every START write that gets ERROR leaves ``CTRL.IRQ_EN`` unchanged.

``STATUS.BUSY`` is set from the completion of the START write until the core has sent the frame's
last token and the AHB side has seen it. ``IRQ.DONE`` is set in the same cycle in which BUSY
clears. Apart from a core reset at the end of a frame (see `Reset of one domain`_), every frame
that ends sets DONE exactly once, also when the AHB domain is reset around its end, and the order
between a frame's end and an AHB access is the order of the AHB cycles in which they are seen.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Store writes while a frame runs.
     - Allowed. They go to the load store, which the frame does not read.
   * - Store write and START in consecutive transfers.
     - In order. The AHB slave sends one request at a time to the core, so the entry is written
       before the stores swap.
   * - Two writes to the same holding register before offset 12.
     - The later one wins.
   * - Writes to ``WIDTH``, ``HEIGHT`` or ``GROUPS`` while BUSY.
     - Allowed. The running frame uses the copy taken at its start.
   * - A frame ends in the same AHB cycle as a write of 1 to ``IRQ.DONE``.
     - DONE is set. The end of the frame wins over the clear.
   * - A frame ends in the same cycle as a read of ``STATUS``.
     - The read returns the state before that cycle (BUSY still set).
   * - A START write while another START is being taken.
     - Not possible. The first holds the bus until the core has taken it, and the second then
       sees BUSY and gets ERROR.

Reset of one domain
-------------------

**Core domain alone** (``rst_core_n``). Every frame in progress is abandoned. Partitions, parser,
skew buffer, encoder and the active store selection (ACTIVE back to 0) are reset. Store contents
are kept. ``s_axis_tready`` and ``m_axis_tvalid`` are low from the assertion of ``rst_core_n``
until the domain leaves reset. On the AHB side, ``STATUS.CORE_RESET`` is set and BUSY is cleared
without setting DONE. A core reset that comes after a frame's last result token has been taken,
but before BUSY has cleared, may therefore leave DONE unset. AHB registers keep their values.

A store write or START gets ERROR, and is not carried out, if the core domain is in reset at its
address phase or a core reset begins after its address phase and before the core carries it out.
This holds for any number of resets of any length, also one too short for CORE_RESET to show.
CORE_RESET reaches the AHB side through a synchronizer and clears at the second or third
``clk_ahb`` edge after the domain leaves reset. A request whose address phase comes after the
domain has left reset but before CORE_RESET has cleared may get either answer, and ERROR then
means that it was not carried out. A request whose address phase follows a ``STATUS`` read that
shows CORE_RESET clear works normally, provided that no core reset has begun since three
``clk_ahb`` cycles before that read.

**AHB domain alone** (``rst_ahb_n``). Registers return to their reset values, and the holding
registers are cleared. ``irq`` is low. A running frame carries on with the geometry and store that
it started with, and its end sets ``IRQ.DONE`` as usual. A frame end that the AHB side had
acknowledged before the reset does not set DONE again after it, and one that meets the reset sets
DONE once afterwards. ``STATUS.BUSY``, ACTIVE, FORMAT_ERR and CORE_RESET show the core's state.
A store write or START whose data phase ``rst_ahb_n`` cuts may or may not be carried out. A
``STATUS`` read whose address phase comes three ``clk_ahb`` cycles or more after the domain
leaves reset shows in BUSY whether a frame runs. During the assertion of ``rst_ahb_n``,
``ahb_hreadyout`` is high, as the AHB-Lite protocol requires. An address phase that selects this
slave while the domain is still in reset (in the cycles after ``rst_ahb_n`` rises) is held with
``ahb_hreadyout`` low until the domain leaves reset, and then gets ERROR. It has no other effect.

Test ports
----------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable, and the test enable of every clock gate. Held at 0 in functional mode.
   * - ``test_mode``
     - in
     - Bypasses the reset synchronizers, so that the reset ports drive the resets directly. Held at 0
       in functional mode.
   * - ``scan_in[19:0]``
     - in
     - Scan chain inputs. Chains 0 to 15 are the partitions' (chain 4p + k is chain *k* of
       partition *p*), 16 to 18 the top's core chains and 19 the top's AHB chain.
   * - ``scan_out[19:0]``
     - out
     - Scan chain outputs, in the same order. Zero in the RTL, since the chains are stitched in the
       layout.

In shift mode both clocks run at 100 MHz, ``scan_en`` and ``test_mode`` are 1, and every flip-flop
except the reset synchronizers is on exactly one chain. A chain holds flops of one clock domain
only. Chain lengths are in the scan report of each layout run.

Partition ``dwc_part``
----------------------

The partition computes quad *q* of each group. All its ports are on ``clk_core``, and all outputs
come straight from flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock.
   * - ``rst_core_n``
     - in
     - Synchronous reset, active low, from the top's synchronizer.
   * - ``scan_en``
     - in
     - Scan enable and clock gate test enable.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - The partition's four scan chains. ``scan_out`` is zero in the RTL.
   * - ``cfg_blocks_m1[7:0]``
     - in
     - W/4 - 1. Static while a frame runs.
   * - ``cfg_rows_m1[9:0]``
     - in
     - H - 1. Static while a frame runs.
   * - ``tok_valid``
     - in
     - A token for this partition is on the bus.
   * - ``tok_ready``
     - out
     - The token is taken at an edge where both are high.
   * - ``tok_kind[1:0]``
     - in
     - 0 literal, 1 zero run, 2 coefficient entry.
   * - ``tok_data[127:0]``
     - in
     - Literal block with masked-off bytes already zero, or a coefficient entry.
   * - ``tok_count[7:0]``
     - in
     - Zero run length minus 1, already cut at the end of the row.
   * - ``tok_lane[1:0]``
     - in
     - Lane of a coefficient entry (channel 4q + lane).
   * - ``tok_row_last``
     - in
     - The token completes its row.
   * - ``tok_plane_last``
     - in
     - The token completes its plane (set together with ``tok_row_last``).
   * - ``res_valid``
     - out
     - A result pixel is at the port.
   * - ``res_ready``
     - in
     - The top takes the result at an edge where both are high.
   * - ``res_data[31:0]``
     - out
     - Lane *l* (channel 4q + l) in ``[8l+7:8l]``.

The partition receives, per plane, four coefficient tokens (one per lane, in any order) before the
plane's first activation token, and returns the plane's pixels in row order, one result per pixel.
A coefficient token for the next plane may arrive while the current one is still being computed.
The partition takes it into the lane's idle coefficient set when that set is free, and holds
``tok_ready`` low until then. A set is free once the lane has switched away from it and the last
pixel that used it has left the lane.
