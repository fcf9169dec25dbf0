// Core side of the command and frame-done handshakes, and the frame state of the core domain.
// A store request writes its entry into the load store, and a start request swaps the stores,
// copies the geometry and starts the frame. The acknowledge rises in the cycle in which the
// entry is written or the start is taken, and it survives a core reset, so that the AHB side
// never answers ERROR for a request that the core has carried out. A request that a core reset
// meets between its address phase and the cycle in which it is carried out is refused.
module dwc_core_ctrl (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         cmd_req,
  input  logic         cmd_pending,
  input  logic         cmd_start,
  input  logic [7:0]   cmd_channel,
  input  logic [21:0]  cmd_geometry,
  output logic         cmd_ack,
  output logic         cmd_refused,

  output logic         done_req,
  input  logic         done_ack,

  output logic         store_write,
  output logic [7:0]   store_address,
  output logic         swap,

  output logic         frame_start,
  input  logic         frame_end,
  input  logic         format_error,

  output logic [7:0]   cfg_blocks_m1,
  output logic [9:0]   cfg_rows_m1,
  output logic [3:0]   cfg_groups_m1,

  output logic         busy,
  output logic         format_err
);

  // Handshake inputs
  // These synchronizers have no reset, because after a core reset the core must see the
  // request as it really is and not a cleared copy.
  logic req_seen;
  logic pending_seen;
  logic done_ack_seen;

  dwc_sync u_sync_req      (.clk(clk_core), .rst_n(1'b1), .async_in(cmd_req),     .sync_out(req_seen));
  dwc_sync u_sync_pending  (.clk(clk_core), .rst_n(1'b1), .async_in(cmd_pending), .sync_out(pending_seen));
  dwc_sync u_sync_done_ack (.clk(clk_core), .rst_n(1'b1), .async_in(done_ack), .sync_out(done_ack_seen));

  // A request that is raised when the core leaves reset was answered by the AHB side or met the
  // reset, so it is refused. So is a request whose pending flag the core sees in its first three
  // cycles out of reset: its address phase came before the reset ended. The flag rises at the
  // address phase and passes two synchronizer stages, so those three samples cover an address
  // phase taken up to the last edge of the reset, and the flag stays high through any number of
  // later resets until the write is answered. A flag that first rises later belongs to a write
  // whose address phase came after the reset, and does not hold the core back. The core takes
  // requests again once the window has passed and neither the request nor a pending flag seen in
  // the window is high.
  logic       stale;
  logic [1:0] window_q;
  logic       window;
  logic       held_q;
  logic       old_pending;

  assign window      = (window_q != 2'd3);
  assign old_pending = pending_seen & (window | held_q);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stale    <= 1'b1;
      window_q <= 2'd0;
      held_q   <= 1'b0;
    end else begin
      window_q <= window_q + {1'b0, window};
      held_q   <= old_pending;
      if (!window && !req_seen && !old_pending) begin
        stale <= 1'b0;
      end
    end
  end

  // Frame state
  logic frame_busy;
  logic done_req_q;
  logic busy_q;
  logic format_err_q;
  logic cmd_done_q;
  logic refuse_q;
  logic ack_q;
  logic refused_q;
  logic store_write_q;
  logic frame_start_q;

  logic waiting;
  logic refuse;
  logic take_start;
  logic take_store;

  assign waiting    = req_seen & ~ack_q & ~cmd_done_q;
  assign refuse     = waiting & (stale | (cmd_start & frame_busy));
  assign take_start = waiting & ~stale & cmd_start & ~frame_busy & ~done_req_q & ~done_ack_seen;
  assign take_store = waiting & ~stale & ~cmd_start;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      frame_busy    <= 1'b0;
      done_req_q    <= 1'b0;
      busy_q        <= 1'b0;
      format_err_q  <= 1'b0;
      cmd_done_q    <= 1'b0;
      refuse_q      <= 1'b0;
      store_write_q <= 1'b0;
      frame_start_q <= 1'b0;
    end else begin
      cmd_done_q    <= take_start | take_store | refuse;
      refuse_q      <= refuse;
      store_write_q <= take_store;
      frame_start_q <= take_start;

      if (take_start) begin
        frame_busy <= 1'b1;
      end else if (frame_end) begin
        frame_busy <= 1'b0;
      end

      if (frame_end) begin
        done_req_q <= 1'b1;
      end else if (done_ack_seen) begin
        done_req_q <= 1'b0;
      end

      // Busy covers the frame and its done handshake without a gap.
      busy_q <= take_start | (frame_busy & ~frame_end) | frame_end | (done_req_q & ~done_ack_seen);

      if (take_start) begin
        format_err_q <= 1'b0;
      end else if (format_error) begin
        format_err_q <= 1'b1;
      end
    end
  end

  // Acknowledge and refused flag, kept through a core reset
  always_ff @(posedge clk_core) begin
    ack_q <= cmd_done_q | (ack_q & req_seen);
    if (cmd_done_q) begin
      refused_q <= refuse_q;
    end
  end

  // Store write address and geometry, taken from the held payload
  always_ff @(posedge clk_core) begin
    if (take_store) begin
      store_address <= cmd_channel;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cfg_blocks_m1 <= 8'd0;
      cfg_rows_m1   <= 10'd0;
      cfg_groups_m1 <= 4'd0;
    end else if (take_start) begin
      cfg_blocks_m1 <= cmd_geometry[7:0];
      cfg_rows_m1   <= cmd_geometry[17:8];
      cfg_groups_m1 <= cmd_geometry[21:18];
    end
  end

  assign cmd_ack     = ack_q;
  assign cmd_refused = refused_q;
  assign done_req    = done_req_q;
  assign store_write = store_write_q;
  assign swap        = take_start;
  assign frame_start = frame_start_q;
  assign busy        = busy_q;
  assign format_err  = format_err_q;

endmodule
