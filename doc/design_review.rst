Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan.
Each finding below is a case worked through the plan that fails, with the fix that the
specification (``plan.rst`` and ``interface.rst``) now carries and the test or run that covers
it. Run names are those of the testbench (``verification.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A word read once for its first user: a sparse window behind dense ones in the same word
       retires 13 to 17 cycles after the read.
     - high
     - The window banks are read every cycle of a row, two cycles ahead of the issue, into a
       two-word cache per row. Latency is d + 7, at most d + 8.
     - The latency assertion in ``dwc_part`` on every pixel of every run, and the
       dense-beside-sparse frame.
   * - R2
     - A read enable built from "mask clears next cycle" loses a cycle at every word boundary
       (0.80 pixel per cycle).
     - high
     - Removed with R1. Reads depend on the column counters and mask registers only.
     - ``test=sparse`` (``sparse_pixels_per_cycle`` at least 0.98).
   * - R3
     - The next group's coefficients arrive while the last rows of the current group are still
       computed, and either corrupt them or stall the bus for about 2,048 cycles.
     - high
     - Two coefficient sets per lane. A token writes the idle set, and the lane switches at the
       plane's first pixel.
     - Multi-group frames with different coefficients per group at H = 1, 2, 3 and 8.
   * - R4
     - A window with no nonzero tap gets no issue, so no result, and the skew buffer hangs.
     - high
     - Every pixel spends at least one cycle in the loop, and the bias is loaded in that cycle.
     - Frames with all-zero rows and lanes, with positive and negative biases.
   * - R5
     - Output nonzero only in columns 16j to 16j+2 needs eight tokens for one block, more than a
       plain register slice can send.
     - high
     - An eight-entry token FIFO after the encoder, written up to two tokens a cycle.
     - The eight-token pattern run, which prints its cycles per pixel.
   * - R6
     - A closed clock gate hides the synchronous reset; one beat is accepted in the reset edge;
       an AHB write just after reset is lost with OKAY.
     - high
     - The clock gate opens in reset. Ready and valid are gated by the raw reset. A transfer
       that meets a reset gets its specified response.
     - Each reset alone in mid-traffic, and an access in the first cycle after each reset ends.
   * - R7
     - An AHB reset alone returns the active store to 0, and a toggle handshake flipped by a
       reset writes a cleared word.
     - high
     - The active store is core state. Crossings are four-phase handshakes that return to idle
       after a reset of either side.
     - A frame running while ``rst_ahb_n`` is pulsed, and the same with ``rst_core_n``.
   * - R8
     - The bank of a group's last row is never freed, so the ring deadlocks after a few groups.
     - high
     - When a plane's last output row ends, every bank of the plane is freed.
     - Frames of 16 groups at H = 1, 2, 3 and 8.
   * - R9
     - With utilization counted without the macros, the partition outline is 78% utilized, not
       56%.
     - high
     - Utilization counts cells, taps and macros over the core. The outline is sized from the
       first synthesis.
     - The first placement of the partition, and the floorplan check in CI.
   * - R10
     - The macros' Liberty already charges 3.3 and 6.5 mW per instance, so adding the
       requirements' 2.0 and 1.0 mW counts them twice.
     - medium
     - No power is added. The kit's figures exceed the required ones, and the grid is sized
       from them.
     - The power report per macro instance, and IR at both levels.
   * - R11
     - Choosing ``MULTS_PER_LANE`` by cell count alone can pick 2, which breaks throughput and
       latency.
     - medium
     - Only 3 and 4 are candidates.
     - The first synthesis cell count, with the throughput runs and the latency assertion.
   * - R12
     - The ``cells`` limits are twice the estimates, so the size check would pass a partition of
       75,000 cells.
     - medium
     - No change. The limit is a ceiling. The planned sizes are tracked at each synthesis.
     - Cell counts at each synthesis, reported against 25,000 and 12,000.
   * - R13
     - A sparse three-tap stream keeps the requantizers, bus, skew buffer and encoder busier than
       the dense peak workload, so its power can be higher.
     - medium
     - The peak workload stays as required. The sparse stream's power is measured too, and IR is
       also run on it if it is higher.
     - Power of the sparse run beside the peak workload's.
   * - R14
     - With H = 3 and dense data, the next plane arrives whole before the current one ends, and
       the coefficients of the plane after it overwrite the pending set.
     - high
     - A coefficient token waits until the idle set is neither pending nor in use by a pixel in
       the lane.
     - H = 3, W = 1,024, dense, three groups.
   * - R15
     - With the plan's read three windows ahead, a sparse lane beside a dense lane in three
       consecutive pixels takes 14 cycles.
     - high
     - The read target follows the loop's remaining cycles (window n + 3 - r), so a fresh pixel
       is read two cycles before its issue. The worst case is 11.
     - The latency assertion and the dense-beside-sparse frame.
   * - R16
     - An AHB address phase in the cycles after ``rst_ahb_n`` rises completes, since another
       slave drives HREADY, and is then lost with OKAY.
     - high
     - A flop outside reset records the address phase. Its data phase waits until reset ends and
       then gets ERROR.
     - The AHB reset run, with ``ahb_hready`` driven apart from ``ahb_hreadyout``.
   * - R17
     - An AHB reset just after the AHB side acknowledges a frame end clears the acknowledge while
       the core still holds its request. With a synchronizer that resolves a cycle late, the
       domain leaves reset with the request still seen, and DONE is set a second time.
     - medium
     - The frame-done acknowledge is kept through an AHB reset and falls only with the request.
       It is never raised in reset, so a frame end that meets the reset sets DONE once afterwards.
     - ``test=reset_ahb``, which resets the AHB domain at every ``clk_core`` offset from -2 to +4
       around the acknowledge and counts the DONE sets of each frame.
