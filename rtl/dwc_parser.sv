// Stream parser, which splits the activation stream into the four partitions' token streams.
// Beats enter a two-entry skid buffer whose ready is registered. For the head token we keep
// each quad's position (blocks left in the row, rows left, group), cut runs at the row end,
// zero unmasked bytes and tag row and plane ends. Before a quad's first token of each plane
// the four coefficient entries of that partition are read from the active store and sent
// ahead of it. Tokens leave through a registered bus stage with a skid entry, so that the
// partitions' tok_ready only reaches the bus registers.
module dwc_parser (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         rst_port_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [16:0]  s_axis_tuser,
  input  logic [1:0]   s_axis_tdest,
  input  logic         s_axis_tlast,

  input  logic         frame_start,
  input  logic [7:0]   cfg_blocks_m1,
  input  logic [9:0]   cfg_rows_m1,
  input  logic [3:0]   cfg_groups_m1,

  output logic         coef_read,
  output logic [7:0]   coef_address,
  input  logic [127:0] coef_data,

  output logic [3:0]   tok_valid,
  input  logic [3:0]   tok_ready,
  output logic [1:0]   tok_kind,
  output logic [127:0] tok_data,
  output logic [7:0]   tok_count,
  output logic [1:0]   tok_lane,
  output logic         tok_row_last,
  output logic         tok_plane_last,

  output logic         format_error
);

  localparam logic [1:0] KIND_LITERAL = 2'd0;
  localparam logic [1:0] KIND_RUN     = 2'd1;
  localparam logic [1:0] KIND_COEF    = 2'd2;

  // Input skid buffer
  logic         head_valid;
  logic [127:0] head_data;
  logic [16:0]  head_user;
  logic [1:0]   head_dest;
  logic         head_last;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic [16:0]  spare_user;
  logic [1:0]   spare_dest;
  logic         spare_last;
  logic         ready_q;

  logic accept;
  logic head_pop;
  logic head_free;

  assign accept    = s_axis_tvalid & ready_q;
  assign head_free = ~head_valid | head_pop;

  always_ff @(posedge clk_core) begin
    if (head_free) begin
      if (spare_valid) begin
        head_data <= spare_data;
        head_user <= spare_user;
        head_dest <= spare_dest;
        head_last <= spare_last;
      end else begin
        head_data <= s_axis_tdata;
        head_user <= s_axis_tuser;
        head_dest <= s_axis_tdest;
        head_last <= s_axis_tlast;
      end
    end
    if (accept && !(head_free && !spare_valid)) begin
      spare_data <= s_axis_tdata;
      spare_user <= s_axis_tuser;
      spare_dest <= s_axis_tdest;
      spare_last <= s_axis_tlast;
    end
  end

  // Per-quad position
  logic [7:0] blocks_left [4];
  logic [9:0] rows_left   [4];
  logic [3:0] group       [4];
  logic [3:0] need_coef;
  logic [3:0] quad_done;

  // Head token
  logic       is_run;
  logic [7:0] run_count;
  logic [7:0] left;
  logic       head_quad_done;
  logic       head_needs_coef;
  logic       run_reaches_end;
  logic       row_last;
  logic       last_row;
  logic       last_group;
  logic       plane_last;
  logic [7:0] out_count;
  logic       run_cut;
  logic       tlast_error;
  logic       mask_error;
  logic [15:0] byte_nonzero;
  logic [127:0] masked_data;

  assign is_run          = head_user[16];
  assign run_count       = head_data[7:0];
  assign left            = blocks_left[head_dest];
  assign head_quad_done  = quad_done[head_dest];
  assign head_needs_coef = need_coef[head_dest];
  assign run_reaches_end = (run_count >= left);
  assign row_last        = is_run ? run_reaches_end : (left == 8'd0);
  assign last_row        = (rows_left[head_dest] == 10'd0);
  assign last_group      = (group[head_dest] == cfg_groups_m1);
  assign plane_last      = row_last & last_row;
  assign out_count       = ~is_run ? 8'd0 : (run_reaches_end ? left : run_count);
  assign run_cut         = is_run & (run_count > left);
  assign tlast_error     = (head_last != plane_last);

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      byte_nonzero[k]          = (head_data[8*k +: 8] != 8'd0);
      masked_data[8*k +: 8]    = (head_user[k] & ~is_run) ? head_data[8*k +: 8] : 8'd0;
    end
  end

  assign mask_error = ~is_run & ((byte_nonzero & ~head_user[15:0]) != 16'd0);

  // Bus stage room, registered
  logic bus_room;

  // Coefficient sequence for the head's quad
  logic       sequence_on;
  logic [2:0] issued;
  logic [1:0] pushed;
  logic       read_q;
  logic [7:0] address_q;
  logic       store_valid;
  logic       coef_valid;
  logic [127:0] coef_q;

  logic coef_push;
  logic coef_load;
  logic store_valid_next;
  logic coef_valid_next;
  logic read_next;
  logic sequence_end;

  assign sequence_on      = head_valid & ~head_quad_done & head_needs_coef;
  assign coef_push        = coef_valid & bus_room;
  assign coef_load        = store_valid & (~coef_valid | coef_push);
  assign store_valid_next = read_q | (store_valid & ~coef_load);
  assign coef_valid_next  = coef_load | (coef_valid & ~coef_push);
  assign sequence_end     = coef_push & (pushed == 2'd3);

  // A read is issued only when the store output and coef_q can hold its result, because the
  // store output is overwritten by the next read.
  assign read_next = sequence_on & ~issued[2] & ~(store_valid_next & coef_valid_next);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      issued      <= 3'd0;
      pushed      <= 2'd0;
      read_q      <= 1'b0;
      store_valid <= 1'b0;
      coef_valid  <= 1'b0;
    end else begin
      read_q      <= read_next;
      store_valid <= store_valid_next;
      coef_valid  <= coef_valid_next;
      if (sequence_end) begin
        issued <= 3'd0;
        pushed <= 2'd0;
      end else begin
        if (read_next) begin
          issued <= issued + 3'd1;
        end
        if (coef_push) begin
          pushed <= pushed + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_next) begin
      address_q <= {group[head_dest], head_dest, issued[1:0]};
    end
    if (coef_load) begin
      coef_q <= coef_data;
    end
  end

  assign coef_read    = read_q;
  assign coef_address = address_q;

  // Token to the bus
  logic token_go;
  assign token_go = head_valid & ~head_quad_done & ~head_needs_coef & bus_room;
  assign head_pop = token_go;

  logic         push;
  logic [3:0]   push_dest;
  logic [1:0]   push_kind;
  logic [127:0] push_data;
  logic [7:0]   push_count;
  logic [1:0]   push_lane;
  logic         push_row_last;
  logic         push_plane_last;

  assign push            = coef_push | token_go;
  assign push_dest       = 4'd1 << head_dest;
  assign push_kind       = coef_valid ? KIND_COEF : (is_run ? KIND_RUN : KIND_LITERAL);
  assign push_data       = coef_valid ? coef_q : masked_data;
  assign push_count      = coef_valid ? 8'd0 : out_count;
  assign push_lane       = coef_valid ? pushed : 2'd0;
  assign push_row_last   = ~coef_valid & row_last;
  assign push_plane_last = ~coef_valid & plane_last;

  // Position update
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      need_coef <= 4'd0;
      quad_done <= 4'hF;
    end else if (frame_start) begin
      need_coef <= 4'hF;
      quad_done <= 4'd0;
    end else begin
      if (sequence_end) begin
        need_coef[head_dest] <= 1'b0;
      end
      if (token_go && plane_last) begin
        if (last_group) begin
          quad_done[head_dest] <= 1'b1;
        end else begin
          need_coef[head_dest] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (frame_start) begin
      for (int q = 0; q < 4; q++) begin
        blocks_left[q] <= cfg_blocks_m1;
        rows_left[q]   <= cfg_rows_m1;
        group[q]       <= 4'd0;
      end
    end else if (token_go) begin
      if (row_last) begin
        blocks_left[head_dest] <= cfg_blocks_m1;
        if (last_row) begin
          rows_left[head_dest] <= cfg_rows_m1;
          group[head_dest]     <= group[head_dest] + 4'd1;
        end else begin
          rows_left[head_dest] <= rows_left[head_dest] - 10'd1;
        end
      end else if (is_run) begin
        blocks_left[head_dest] <= left + ~run_count;
      end else begin
        blocks_left[head_dest] <= left - 8'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      format_error <= 1'b0;
    end else begin
      format_error <= token_go & (run_cut | tlast_error | mask_error);
    end
  end

  // Skid buffer control and s_axis_tready
  // Ready drops once the head holds a token of a finished quad, or when every quad has
  // finished, so such a token waits in the input register for the next frame.
  logic spare_valid_next;
  logic head_held;

  assign spare_valid_next = head_free ? (spare_valid & accept) : (spare_valid | accept);
  assign head_held        = head_valid & head_quad_done;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid | accept;
      end
      spare_valid <= spare_valid_next;
      ready_q     <= ~spare_valid_next & ~head_held & (quad_done != 4'hF);
    end
  end

  assign s_axis_tready = ready_q & rst_port_n;

  // Bus stage with one skid entry behind the tok_* registers
  logic [3:0]   bus_valid;
  logic         bus_spare_valid;
  logic [3:0]   spare_bus_dest;
  logic [1:0]   spare_kind;
  logic [127:0] spare_tok_data;
  logic [7:0]   spare_count;
  logic [1:0]   spare_lane;
  logic         spare_row_last;
  logic         spare_plane_last;

  logic bus_taken;
  logic bus_free;
  logic bus_spare_next;

  assign bus_taken      = ((bus_valid & tok_ready) != 4'd0);
  assign bus_free       = (bus_valid == 4'd0) | bus_taken;
  assign bus_spare_next = bus_free ? (bus_spare_valid & push) : (bus_spare_valid | push);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bus_valid       <= 4'd0;
      bus_spare_valid <= 1'b0;
      bus_room        <= 1'b0;
    end else begin
      if (bus_free) begin
        bus_valid <= bus_spare_valid ? spare_bus_dest : (push ? push_dest : 4'd0);
      end
      bus_spare_valid <= bus_spare_next;
      bus_room        <= ~bus_spare_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (bus_free) begin
      if (bus_spare_valid) begin
        tok_kind       <= spare_kind;
        tok_data       <= spare_tok_data;
        tok_count      <= spare_count;
        tok_lane       <= spare_lane;
        tok_row_last   <= spare_row_last;
        tok_plane_last <= spare_plane_last;
      end else begin
        tok_kind       <= push_kind;
        tok_data       <= push_data;
        tok_count      <= push_count;
        tok_lane       <= push_lane;
        tok_row_last   <= push_row_last;
        tok_plane_last <= push_plane_last;
      end
    end
    if (push && !(bus_free && !bus_spare_valid)) begin
      spare_bus_dest   <= push_dest;
      spare_kind       <= push_kind;
      spare_tok_data   <= push_data;
      spare_count      <= push_count;
      spare_lane       <= push_lane;
      spare_row_last   <= push_row_last;
      spare_plane_last <= push_plane_last;
    end
  end

  assign tok_valid = bus_valid;

endmodule
