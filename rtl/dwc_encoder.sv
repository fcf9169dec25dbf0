// Output encoder, which turns the quad blocks from the skew buffer back into canonical tokens.
// Each step brings one quad's block, quads 0 to 3 in turn. An all-zero block extends that
// quad's pending run, and a nonzero one emits the pending run and then the literal, so a step
// writes up to two tokens. After the last block of a row the pending runs are flushed in quad
// order, two per cycle.
module dwc_encoder (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         frame_start,
  input  logic [7:0]   cfg_blocks_m1,
  input  logic [9:0]   cfg_rows_m1,
  input  logic [3:0]   cfg_groups_m1,

  input  logic         step,
  input  logic         item_valid,
  input  logic [1:0]   item_quad,
  input  logic [127:0] item_data,
  output logic         accept_next,

  input  logic [3:0]   fifo_count,
  output logic         write_a,
  output logic         run_a,
  output logic [127:0] data_a,
  output logic [1:0]   quad_a,
  output logic         last_a,
  output logic         frame_last_a,
  output logic         write_b,
  output logic         run_b,
  output logic [127:0] data_b,
  output logic [1:0]   quad_b,
  output logic         last_b,
  output logic         frame_last_b
);

  // Output position
  logic [7:0] blocks_left;
  logic [9:0] rows_left;
  logic [3:0] groups_left;
  logic       last_block;
  logic       last_row;
  logic       last_group;

  assign last_block = (blocks_left == 8'd0);
  assign last_row   = (rows_left == 10'd0);
  assign last_group = (groups_left == 4'd0);

  // Pending runs, one per quad
  logic [3:0] pending;
  logic [7:0] run_m1 [4];
  logic       flushing;

  // Block step
  logic [15:0] byte_nonzero;
  logic        nonzero;
  logic        consume;
  logic        quad_pending;
  logic        row_end;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      byte_nonzero[k] = (item_data[8*k +: 8] != 8'd0);
    end
  end

  assign nonzero      = (byte_nonzero != 16'd0);
  assign consume      = step & item_valid;
  assign quad_pending = pending[item_quad];
  assign row_end      = consume & (item_quad == 2'd3) & last_block;

  // The literal ends its quad's plane on the last block of the last row. It ends the frame if
  // it belongs to quad 3 and no run is left to flush.
  logic literal_last;
  logic literal_frame_last;

  assign literal_last       = last_row & last_block;
  assign literal_frame_last = literal_last & last_group & (item_quad == 2'd3) & (pending[2:0] == 3'd0);

  // Flush of the two lowest pending quads
  logic [3:0] first;
  logic [3:0] rest;
  logic [3:0] second;
  logic [3:0] remaining;
  logic [1:0] first_quad;
  logic [1:0] second_quad;
  logic       flush_step;
  logic       flush_done;

  assign first     = pending & (~pending + 4'd1);
  assign rest      = pending & ~first;
  assign second    = rest & (~rest + 4'd1);
  assign remaining = rest & ~second;

  assign first_quad  = {first[3] | first[2], first[3] | first[1]};
  assign second_quad = {second[3] | second[2], second[3] | second[1]};

  assign flush_step = flushing & ((fifo_count <= 4'd6) | (pending == 4'd0));
  assign flush_done = flush_step & (remaining == 4'd0);

  // Tokens
  always_comb begin
    if (flushing) begin
      write_a      = flush_step & (first != 4'd0);
      run_a        = 1'b1;
      data_a       = {120'd0, run_m1[first_quad]};
      quad_a       = first_quad;
      last_a       = last_row;
      frame_last_a = last_row & last_group & (rest == 4'd0);
      write_b      = flush_step & (second != 4'd0);
      run_b        = 1'b1;
      data_b       = {120'd0, run_m1[second_quad]};
      quad_b       = second_quad;
      last_b       = last_row;
      frame_last_b = last_row & last_group & (remaining == 4'd0);
    end else begin
      write_a      = consume & nonzero;
      run_a        = quad_pending;
      data_a       = quad_pending ? {120'd0, run_m1[item_quad]} : item_data;
      quad_a       = item_quad;
      last_a       = ~quad_pending & literal_last;
      frame_last_a = ~quad_pending & literal_frame_last;
      write_b      = consume & nonzero & quad_pending;
      run_b        = 1'b0;
      data_b       = item_data;
      quad_b       = item_quad;
      last_b       = literal_last;
      frame_last_b = literal_frame_last;
    end
  end

  // The flush comes right after the step of the row's last block, so no step is asked for then.
  // A step may write two tokens, so the FIFO must hold at most six after this cycle's writes.
  // The pop of this cycle is left out to keep m_axis_tready off the read-enable path.
  logic flush_next;
  logic [3:0] count_after;

  assign flush_next  = row_end | (flushing & ~flush_done);
  assign count_after = fifo_count + {3'd0, write_a} + {3'd0, write_b};
  assign accept_next = ~flush_next & (count_after <= 4'd6);

  // State
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pending  <= 4'd0;
      flushing <= 1'b0;
    end else if (frame_start) begin
      pending  <= 4'd0;
      flushing <= 1'b0;
    end else begin
      flushing <= flush_next;
      if (flush_step) begin
        pending <= remaining;
      end else if (consume) begin
        pending[item_quad] <= ~nonzero;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (consume && !nonzero) begin
      run_m1[item_quad] <= quad_pending ? run_m1[item_quad] + 8'd1 : 8'd0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (frame_start) begin
      blocks_left <= cfg_blocks_m1;
      rows_left   <= cfg_rows_m1;
      groups_left <= cfg_groups_m1;
    end else if (flush_done) begin
      blocks_left <= cfg_blocks_m1;
      if (last_row) begin
        rows_left   <= cfg_rows_m1;
        groups_left <= groups_left - 4'd1;
      end else begin
        rows_left <= rows_left - 10'd1;
      end
    end else if (consume && (item_quad == 2'd3) && !last_block) begin
      blocks_left <= blocks_left - 8'd1;
    end
  end

endmodule
