// Skew buffer, which aligns the four result streams and hands the encoder one quad block
// (four pixels of one partition, 128 bits) per step, in quad order.
// Each partition packs two pixels into a 64-bit pair at {pair[5:0], partition bit}. Macro 0
// holds partitions 0 and 2 and macro 1 partitions 1 and 3, so that with macro 1 reading one
// step behind macro 0 the quads of a block complete in the order 0, 1, 2, 3. The read
// pipeline moves only in steps, which are decided a cycle ahead so that the read enables come
// from registers.
module dwc_skew_buffer (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic [3:0]   res_valid,
  output logic [3:0]   res_ready,
  input  logic [127:0] res_data,

  output logic         step,
  output logic         item_valid,
  output logic [1:0]   item_quad,
  output logic [127:0] item_data,
  input  logic         accept_next
);

  // Write side
  logic [7:0]  pixels       [4];
  logic [31:0] even_pixel   [4];
  logic [63:0] pair         [4];
  logic [5:0]  pair_index   [4];
  logic [3:0]  pair_valid;
  logic [6:0]  pairs_written [4];
  logic [3:0]  ready_q;
  logic [7:0]  freed;
  logic        phase;

  logic [3:0]  take;
  logic [3:0]  written;

  assign take    = res_valid & ready_q;
  assign written = pair_valid & (phase ? 4'b1100 : 4'b0011);

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      if (take[p] && !pixels[p][0]) begin
        even_pixel[p] <= res_data[32*p +: 32];
      end
      if (take[p] && pixels[p][0]) begin
        pair[p]       <= {res_data[32*p +: 32], even_pixel[p]};
        pair_index[p] <= pixels[p][6:1];
      end
    end
  end

  // A partition may run 128 pixels ahead of the last freed block. The ready for the next cycle
  // allows for a pixel taken in this one, so it does not depend on res_valid.
  logic [7:0] held [4];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      phase      <= 1'b0;
      pair_valid <= 4'd0;
      ready_q    <= 4'd0;
      for (int p = 0; p < 4; p++) begin
        pixels[p]        <= 8'd0;
        pairs_written[p] <= 7'd0;
      end
    end else begin
      phase <= ~phase;
      for (int p = 0; p < 4; p++) begin
        if (take[p]) begin
          pixels[p] <= pixels[p] + 8'd1;
        end
        pair_valid[p] <= (take[p] & pixels[p][0]) | (pair_valid[p] & ~written[p]);
        if (written[p]) begin
          pairs_written[p] <= pairs_written[p] + 7'd1;
        end
        ready_q[p] <= (held[p] <= 8'd126);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      held[p] = pixels[p] - freed;
    end
  end

  // Macro m writes partition m in the even phase and partition m + 2 in the odd one
  logic        write0;
  logic        write1;
  logic [6:0]  write_address0;
  logic [6:0]  write_address1;
  logic [63:0] write_data0;
  logic [63:0] write_data1;

  assign write0         = phase ? pair_valid[2] : pair_valid[0];
  assign write1         = phase ? pair_valid[3] : pair_valid[1];
  assign write_address0 = {phase ? pair_index[2] : pair_index[0], phase};
  assign write_address1 = {phase ? pair_index[3] : pair_index[1], phase};
  assign write_data0    = phase ? pair[2] : pair[0];
  assign write_data1    = phase ? pair[3] : pair[1];

  // Read sequencing
  // (block, word) is the next word macro 0 will read. Word j of block b is pair 2b + j[0] of
  // partition bit j[1], at address {b[4:0], j[0], j[1]}. Macro 1 reads the word that macro 0
  // read in the previous step (lag set), or idles when it has caught up.
  logic [5:0]  block;
  logic [1:0]  word;
  logic        lag;
  logic [6:0]  last_address;
  logic        step_q;
  logic        read0_q;
  logic        read1_q;
  logic [6:0]  read_address0;
  logic [6:0]  read_address1;
  logic [63:0] read_data0;
  logic [63:0] read_data1;

  logic [3:0]  written_enough;
  logic        block_ready;
  logic        can_read0;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      written_enough[p] = ((pairs_written[p] - {block, 1'b0}) >= 7'd2);
    end
  end

  assign block_ready = (written_enough == 4'hF);
  assign can_read0   = (word != 2'd0) | block_ready;

  // Read pipeline of macro output (m), newest word (w) and the word before it (p)
  logic [1:0]  m_valid;
  logic [1:0]  m_tag    [2];
  logic [1:0]  w_valid;
  logic [1:0]  w_tag    [2];
  logic [63:0] w_word   [2];
  logic [63:0] p_word   [2];

  logic [1:0]  m_valid_next;
  logic [1:0]  w_valid_next;
  logic        step_next;
  logic        read0_next;
  logic        read1_next;

  assign m_valid_next = step_q ? {read1_q, read0_q} : m_valid;
  assign w_valid_next = step_q ? m_valid : w_valid;
  assign step_next    = accept_next & (can_read0 | lag | (m_valid_next != 2'd0) | (w_valid_next != 2'd0));
  assign read0_next   = step_next & can_read0;
  assign read1_next   = step_next & lag;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      block   <= 6'd0;
      word    <= 2'd0;
      lag     <= 1'b0;
      step_q  <= 1'b0;
      read0_q <= 1'b0;
      read1_q <= 1'b0;
      m_valid <= 2'd0;
      w_valid <= 2'd0;
      freed   <= 8'd0;
    end else begin
      step_q  <= step_next;
      read0_q <= read0_next;
      read1_q <= read1_next;
      m_valid <= m_valid_next;
      w_valid <= w_valid_next;
      if (read0_next) begin
        word <= word + 2'd1;
        if (word == 2'd3) begin
          block <= block + 6'd1;
        end
      end
      if (step_next) begin
        lag <= read0_next;
      end
      // Macro 1 reading word 3 finishes the block for all four partitions.
      if (step_q && read1_q && (read_address1[1:0] == 2'b11)) begin
        freed <= freed + 8'd4;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (read0_next) begin
      read_address0 <= {block[4:0], word[0], word[1]};
      last_address  <= {block[4:0], word[0], word[1]};
    end
    if (read1_next) begin
      read_address1 <= last_address;
    end
  end

  always_ff @(posedge clk_core) begin
    if (step_q) begin
      for (int lane = 0; lane < 2; lane++) begin
        p_word[lane] <= w_word[lane];
        w_tag[lane]  <= m_tag[lane];
      end
      w_word[0] <= read_data0;
      w_word[1] <= read_data1;
      m_tag[0]  <= {read_address0[0], read_address0[1]};
      m_tag[1]  <= {read_address1[0], read_address1[1]};
    end
  end

  // Register files
  dwc_regfile_128x64 u_skew0 (
    .clk           (clk_core),
    .write         (write0),
    .write_address (write_address0),
    .write_data    (write_data0),
    .read          (read0_q),
    .read_address  (read_address0),
    .read_data     (read_data0)
  );

  dwc_regfile_128x64 u_skew1 (
    .clk           (clk_core),
    .write         (write1),
    .write_address (write_address1),
    .write_data    (write_data1),
    .read          (read1_q),
    .read_address  (read_address1),
    .read_data     (read_data1)
  );

  // Encoder item from the lane whose w holds the second word of a quad block
  // Tag bit 1 is the partition bit, bit 0 marks the second word of the block.
  logic [1:0] complete;

  assign complete[0] = w_valid[0] & w_tag[0][0];
  assign complete[1] = w_valid[1] & w_tag[1][0];

  assign step       = step_q;
  assign item_valid = complete != 2'd0;
  assign item_quad  = complete[1] ? {w_tag[1][1], 1'b1} : {w_tag[0][1], 1'b0};
  assign item_data  = complete[1] ? {w_word[1], p_word[1]} : {w_word[0], p_word[0]};
  assign res_ready  = ready_q;

endmodule
