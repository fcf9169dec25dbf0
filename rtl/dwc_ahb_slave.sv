// AHB-Lite register slave with the AHB side of the command and frame-done handshakes.
// Register accesses finish without wait states, except a CTRL write, which waits one cycle
// because START is only known from the write data. A store write to offset 12 or a START
// becomes one held request to the core, and the data phase waits for its acknowledge.
// If the core enters reset, we give ERROR after four cycles of CORE_RESET (or wait for the
// core's own answer after a shorter reset) and keep the request raised until the core refuses
// it, so the handshake always closes. A pending flag, raised at the address phase of a write that
// may become a request, tells the core that a request is on its way, so that the core refuses it
// if a core reset comes first.
module dwc_ahb_slave (
  input  logic         clk_ahb,
  input  logic         rst_ahb_n,
  input  logic         rst_n,

  input  logic         ahb_hsel,
  input  logic [13:0]  ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  // NONSEQ and SEQ are handled alike, so only bit 1 is decoded.
  input  logic [1:0]   ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,

  output logic         cmd_req,
  output logic         cmd_pending,
  output logic         cmd_start,
  output logic [7:0]   cmd_channel,
  output logic [124:0] cmd_data,
  input  logic         cmd_ack,
  input  logic         cmd_refused,

  input  logic         done_req,
  output logic         done_ack,

  input  logic         core_busy,
  input  logic         core_active,
  input  logic         core_format_err,
  input  logic         core_rst_n
);

  localparam logic [2:0] IDLE       = 3'd0;
  localparam logic [2:0] ERROR1     = 3'd1;
  localparam logic [2:0] ERROR2     = 3'd2;
  localparam logic [2:0] CTRL_WRITE = 3'd3;
  localparam logic [2:0] LAUNCH     = 3'd4;
  localparam logic [2:0] WAIT_ACK   = 3'd5;

  localparam logic [2:0] REG_CTRL   = 3'd0;
  localparam logic [2:0] REG_STATUS = 3'd1;
  localparam logic [2:0] REG_IRQ    = 3'd2;
  localparam logic [2:0] REG_WIDTH  = 3'd3;
  localparam logic [2:0] REG_HEIGHT = 3'd4;
  localparam logic [2:0] REG_GROUPS = 3'd5;

  // Core status and acknowledges
  // These synchronizers have no reset, so that each side sees the other's true level
  // right after its own reset.
  logic ack_seen;
  logic done_seen;
  logic busy_seen;
  logic active_seen;
  logic format_err_seen;
  logic core_rst_seen_n;

  dwc_sync u_sync_ack        (.clk(clk_ahb), .rst_n(1'b1), .async_in(cmd_ack),         .sync_out(ack_seen));
  dwc_sync u_sync_done       (.clk(clk_ahb), .rst_n(1'b1), .async_in(done_req),        .sync_out(done_seen));
  dwc_sync u_sync_busy       (.clk(clk_ahb), .rst_n(1'b1), .async_in(core_busy),       .sync_out(busy_seen));
  dwc_sync u_sync_active     (.clk(clk_ahb), .rst_n(1'b1), .async_in(core_active),     .sync_out(active_seen));
  dwc_sync u_sync_format_err (.clk(clk_ahb), .rst_n(1'b1), .async_in(core_format_err), .sync_out(format_err_seen));
  dwc_sync u_sync_core_rst   (.clk(clk_ahb), .rst_n(1'b1), .async_in(core_rst_n),      .sync_out(core_rst_seen_n));

  logic core_in_reset;
  assign core_in_reset = ~core_rst_seen_n;

  // Address phase decode
  logic address_phase;
  logic register_space;
  logic store_space;
  logic bad_access;
  logic store_offset12;

  assign address_phase  = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign register_space = (ahb_haddr[13:5] == 9'd0) & (ahb_haddr[4:2] <= REG_GROUPS);
  assign store_space    = (ahb_haddr[13:12] == 2'b01);
  assign bad_access     = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | ~(register_space | store_space);
  assign store_offset12 = store_space & (ahb_haddr[3:2] == 2'd3);

  // Early address phase, captured while the domain is still in reset
  // This flop is cleared by the raw reset port rather than by the synchronized reset, because it
  // must record an address phase taken in the cycles after the port is released.
  logic early_q;

  always_ff @(posedge clk_ahb) begin
    if (!rst_n) begin
      early_q <= rst_ahb_n & (early_q | address_phase);
    end else begin
      early_q <= 1'b0;
    end
  end

  // Registers
  logic [2:0]  state;
  logic        irq_en;
  logic        done_flag;
  logic [10:0] width;
  logic [10:0] height;
  logic [4:0]  groups;
  logic [31:0] hold0;
  logic [31:0] hold4;
  logic [31:0] hold8;
  logic        busy_q;
  logic        done_ack_q;
  logic        req_q;
  logic        pending_q;

  // Data phase of a zero-wait access
  logic       data_write;
  logic       data_read;
  logic       data_store;
  logic [2:0] data_index;
  logic [7:0] data_channel;

  logic take;
  assign take = address_phase & ~early_q & ((state == IDLE) | (state == ERROR2));

  // Geometry check and the start payload
  logic        geometry_ok;
  logic [7:0]  blocks_m1;
  logic [9:0]  rows_m1;
  logic [3:0]  groups_m1;

  assign geometry_ok = (width[1:0] == 2'd0) & (width != 11'd0) & (~width[10] | (width[9:0] == 10'd0))
                     & (height != 11'd0) & (~height[10] | (height[9:0] == 10'd0))
                     & (groups != 5'd0) & (~groups[4] | (groups[3:0] == 4'd0));
  assign blocks_m1   = width[9:2] - 8'd1;
  assign rows_m1     = height[9:0] - 10'd1;
  assign groups_m1   = groups[3:0] - 4'd1;

  // Request outcome
  logic answered;
  logic start_ok;
  logic done_set;

  assign answered = (state == WAIT_ACK) & ack_seen;
  assign start_ok = answered & cmd_start & ~cmd_refused;
  assign done_set = done_seen & ~done_ack_q;

  // Bus state and request
  logic [1:0] reset_cycles;

  always_ff @(posedge clk_ahb) begin
    if (!rst_n) begin
      reset_cycles <= 2'd0;
    end else if ((state == WAIT_ACK) && core_in_reset) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      reset_cycles <= 2'd0;
    end
  end

  always_ff @(posedge clk_ahb) begin
    if (!rst_n) begin
      state <= IDLE;
      req_q <= 1'b0;
      pending_q <= 1'b0;
    end else if (early_q) begin
      state <= ERROR2;
      pending_q <= 1'b0;
    end else begin
      if (ack_seen) begin
        req_q <= 1'b0;
      end

      case (state)
        IDLE, ERROR2: begin
          if (take & bad_access) begin
            state <= ERROR1;
          end else if (take & ahb_hwrite & register_space & (ahb_haddr[4:2] == REG_CTRL)) begin
            state <= CTRL_WRITE;
            pending_q <= 1'b1;
          end else if (take & ahb_hwrite & store_offset12) begin
            state <= LAUNCH;
            pending_q <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end

        ERROR1: begin
          state <= ERROR2;
        end

        CTRL_WRITE: begin
          if (!ahb_hwdata[0]) begin
            state <= IDLE;
            pending_q <= 1'b0;
          end else if (busy_q | ~geometry_ok) begin
            state <= ERROR1;
            pending_q <= 1'b0;
          end else begin
            state <= LAUNCH;
          end
        end

        LAUNCH: begin
          if (core_in_reset) begin
            state <= ERROR1;
            pending_q <= 1'b0;
          end else if (!req_q && !ack_seen) begin
            req_q <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        // Four cycles of CORE_RESET mean that the core was still in reset when the request
        // reached it, so it will refuse the request and ERROR is safe to give now.
        WAIT_ACK: begin
          if (ack_seen) begin
            state <= cmd_refused ? ERROR1 : IDLE;
            pending_q <= 1'b0;
          end else if (core_in_reset && (reset_cycles == 2'd3)) begin
            state <= ERROR1;
            pending_q <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request payload, held from before the request rises until it is acknowledged
  always_ff @(posedge clk_ahb) begin
    if ((state == LAUNCH) && !req_q && !ack_seen) begin
      cmd_start <= ~data_store;
      cmd_channel <= data_channel;
      if (data_store) begin
        cmd_data <= {ahb_hwdata[28:0], hold8, hold4, hold0};
      end else begin
        cmd_data <= {103'd0, groups_m1, rows_m1, blocks_m1};
      end
    end
  end

  // Data phase capture
  always_ff @(posedge clk_ahb) begin
    if (!rst_n || early_q) begin
      data_write <= 1'b0;
      data_read  <= 1'b0;
      data_store <= 1'b0;
    end else begin
      data_write <= take & ~bad_access & ahb_hwrite & ~store_offset12
                  & ~(register_space & (ahb_haddr[4:2] == REG_CTRL));
      data_read  <= take & ~bad_access & ~ahb_hwrite & register_space;
      if (take) begin
        data_store <= store_space;
      end
    end
  end

  always_ff @(posedge clk_ahb) begin
    if (take) begin
      data_index   <= store_space ? {1'b0, ahb_haddr[3:2]} : ahb_haddr[4:2];
      data_channel <= ahb_haddr[11:4];
    end
  end

  // Register writes
  always_ff @(posedge clk_ahb) begin
    if (!rst_n) begin
      irq_en    <= 1'b0;
      width     <= 11'd1024;
      height    <= 11'd1;
      groups    <= 5'd1;
      hold0     <= 32'd0;
      hold4     <= 32'd0;
      hold8     <= 32'd0;
      done_flag <= 1'b0;
    end else begin
      if ((state == CTRL_WRITE) && !ahb_hwdata[0]) begin
        irq_en <= ahb_hwdata[1];
      end
      if (start_ok) begin
        irq_en <= ahb_hwdata[1];
      end

      if (data_write && data_store) begin
        case (data_index[1:0])
          2'd0:    hold0 <= ahb_hwdata;
          2'd1:    hold4 <= ahb_hwdata;
          default: hold8 <= ahb_hwdata;
        endcase
      end

      if (data_write && !data_store) begin
        case (data_index)
          REG_WIDTH:  width  <= ahb_hwdata[10:0];
          REG_HEIGHT: height <= ahb_hwdata[10:0];
          REG_GROUPS: groups <= ahb_hwdata[4:0];
          default:    ;
        endcase
      end

      // A frame end in the same cycle as the clear wins.
      if (done_set) begin
        done_flag <= 1'b1;
      end else if (data_write && !data_store && (data_index == REG_IRQ) && ahb_hwdata[0]) begin
        done_flag <= 1'b0;
      end
    end
  end

  // Frame done handshake
  // The acknowledge survives an AHB reset and falls only with the request. Cleared by the reset,
  // it let a request that the core still held set DONE again after the reset, for a frame that
  // had already set it. During reset it is never raised, so a frame end that meets the reset
  // sets DONE once afterwards.
  always_ff @(posedge clk_ahb) begin
    done_ack_q <= done_seen & (done_ack_q | rst_n);
  end

  // Busy view
  // During reset it follows the core, so that it shows the core's state afterwards. Out of reset
  // it is set by the START completion or by a rise of the core's busy, and cleared by the frame
  // end or by the core dropping busy (core reset). The core raises busy a cycle before the start
  // acknowledge, so busy_seen is already high when start_ok sets the flag. The rise sets it for a
  // START that the core took while an AHB reset cut the write, which then never completes.
  logic busy_seen_q;

  always_ff @(posedge clk_ahb) begin
    busy_seen_q <= busy_seen;
  end

  always_ff @(posedge clk_ahb) begin
    if (!rst_n) begin
      busy_q <= busy_seen;
    end else if (start_ok || (busy_seen && !busy_seen_q)) begin
      busy_q <= 1'b1;
    end else if (done_set || !busy_seen) begin
      busy_q <= 1'b0;
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (data_index)
      REG_CTRL:   read_value = {30'd0, irq_en, 1'b0};
      REG_STATUS: read_value = {28'd0, core_in_reset, format_err_seen, active_seen, busy_q};
      REG_IRQ:    read_value = {31'd0, done_flag};
      REG_WIDTH:  read_value = {21'd0, width};
      REG_HEIGHT: read_value = {21'd0, height};
      REG_GROUPS: read_value = {27'd0, groups};
      default:    read_value = 32'd0;
    endcase
  end

  assign ahb_hrdata = data_read ? read_value : 32'd0;

  // Response
  // The raw reset port forces HREADYOUT high and HRESP low while it is asserted.
  logic state_ready;
  logic state_error;

  assign state_ready   = (state == IDLE) | (state == ERROR2);
  assign state_error   = (state == ERROR1) | (state == ERROR2);
  assign ahb_hreadyout = ~rst_ahb_n | (~early_q & state_ready);
  assign ahb_hresp     = rst_ahb_n & ((early_q & rst_n) | state_error);

  assign cmd_req     = req_q;
  assign cmd_pending = pending_q;
  assign done_ack = done_ack_q;
  assign irq      = rst_ahb_n & irq_en & done_flag;

endmodule
