// Window gather: read policy, bank control, rotation mux, cache and window extraction.
// Every loop cycle of a row the three window banks are read at the block that holds column
// t + 1 of the target window t = n + 3 - r, where n is the pixel in the loop and r its remaining
// loop cycles (taken as 1 in its first cycle). The words land one edge later, behind the 5:3
// rotation mux, in a cache of two words per window row chosen by block parity, and the pixel
// issued two cycles after the read takes its 3x3 window from there. A row starts, and every
// stall for result credit ends, with two priming reads before the first issue.
module dwc_gather (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [7:0]            blocks_m1,

  // Bank ring
  input  logic                  row_ready,
  input  logic [4:0]            centre,
  input  logic [4:0]            window_banks,
  input  logic                  top_valid,
  input  logic                  bottom_valid,
  input  logic                  plane_first_row,
  output logic                  row_done,

  // Row decoders
  input  logic [1:0][4:0]       decoder_bank,
  input  logic [1:0][7:0]       decoder_address,
  input  logic [1:0][4:0]       decoder_literal,
  input  logic [127:0]          literal_data,

  // Banks
  output logic [4:0]            bank_enable,
  output logic [4:0]            bank_write,
  output logic [4:0][7:0]       bank_address,
  output logic [4:0][127:0]     bank_write_data,
  input  logic [4:0][127:0]     bank_read_data,

  // Mask loops
  output logic [3:0][71:0]      window_taps,
  output logic [3:0][8:0]       window_mask,
  input  logic [3:0]            lane_more_than_one,
  input  logic [3:0]            lane_more_than_two,
  input  logic                  credit_available,
  output logic                  issue,
  output logic                  issue_first,
  output logic                  issue_last,
  output logic                  plane_start,

  // Latency check
  output logic                  capture_valid,
  output logic                  capture_parity,
  output logic                  newest_parity
);

  typedef enum logic [2:0] {
    Idle,
    Prime1,
    Prime2,
    Loop,
    Wait
  } state_t;

  state_t          state;
  logic            first;
  logic [9:0]      column;
  logic            column_first;
  logic            column_last;
  logic [2:0][7:0] phase;
  logic [7:0]      target_one;
  logic [7:0]      target_two;
  logic [7:0]      target_three;
  logic [2:0]      read_select;

  logic            lanes_done;
  logic            lanes_two_more;
  logic            stall;
  logic            advance;
  logic            row_end;
  logic [7:0]      target_next;

  assign lanes_done     = ~|lane_more_than_one;
  assign lanes_two_more = |lane_more_than_two;

  assign stall       = (state == Loop) & first & ~credit_available;
  assign issue       = (state == Loop) & ~stall;
  assign issue_first = issue & first;
  assign advance     = issue & lanes_done;
  assign issue_last  = advance;
  assign row_end     = advance & column_last;
  assign plane_start = issue_first & plane_first_row & column_first;

  // Read targets for r = 1, 2, 3, with the block of column n + 4 - r clamped to the row's last
  // block. Reading the last block again past the row end keeps the last windows' newest block
  // fresh for the latency bound.
  assign target_next = (column[9:2] == blocks_m1) ? blocks_m1 : column[9:2] + 8'd1;

  // Loop state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= Idle;
      first        <= 1'b0;
      column       <= 10'd0;
      target_one   <= 8'd0;
      target_two   <= 8'd0;
      target_three <= 8'd0;
      read_select  <= 3'b000;
      column_first <= 1'b1;
      column_last  <= 1'b0;
      phase        <= {3{8'b00000001}};
    end else begin
      case (state)
        Idle: begin
          if (row_ready & ~row_done) begin
            state        <= Prime1;
            column       <= 10'd0;
            target_one   <= 8'd0;
            target_two   <= 8'd0;
            target_three <= 8'd0;
            read_select  <= 3'b100;
            column_first <= 1'b1;
            column_last  <= 1'b0;
            phase        <= {3{8'b00000001}};
          end else begin
            read_select  <= 3'b000;
          end
        end
        Prime1: begin
          state       <= Prime2;
          read_select <= 3'b010;
        end
        Prime2: begin
          state       <= Loop;
          first       <= 1'b1;
          read_select <= 3'b001;
        end
        Loop: begin
          if (stall) begin
            state       <= Wait;
            read_select <= 3'b000;
          end else if (row_end) begin
            state       <= Idle;
            read_select <= 3'b000;
          end else if (advance) begin
            first        <= 1'b1;
            column       <= column + 10'd1;
            target_one   <= target_next;
            target_two   <= target_one;
            target_three <= target_two;
            read_select  <= 3'b001;
            column_first <= 1'b0;
            column_last  <= column == {blocks_m1, 2'b10};
            phase        <= {phase[2][6:0], phase[2][7], phase[1][6:0], phase[1][7],
                             phase[0][6:0], phase[0][7]};
          end else begin
            first       <= 1'b0;
            read_select <= lanes_two_more ? 3'b010 : 3'b001;
          end
        end
        Wait: begin
          if (credit_available) begin
            state       <= Prime1;
            read_select <= 3'b100;
          end
        end
        default: begin
          state       <= Idle;
          read_select <= 3'b000;
        end
      endcase
    end
  end

  // The ring sees the row end one cycle late, which keeps the loop's issue decision off its
  // counters. The idle cycle that follows waits for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_done <= 1'b0;
    end else begin
      row_done <= row_end;
    end
  end

  // Bank control
  logic       reading;
  logic [7:0] read_address;

  assign reading      = |read_select;
  assign read_address = ({8{read_select[0]}} & target_one)
                        | ({8{read_select[1]}} & target_two)
                        | ({8{read_select[2]}} & target_three);

  for (genvar b = 0; b < 5; b++) begin : g_bank
    assign bank_write[b]      = decoder_bank[0][b] | decoder_bank[1][b];
    assign bank_enable[b]     = bank_write[b] | (reading & window_banks[b]);
    assign bank_address[b]    = decoder_bank[0][b] ? decoder_address[0]
                                : decoder_bank[1][b] ? decoder_address[1] : read_address;
    assign bank_write_data[b] = {128{decoder_literal[0][b] | decoder_literal[1][b]}}
                                & literal_data;
  end

  // Capture one edge after the read, with the rotation of the read cycle
  logic [2:0][4:0] capture_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid  <= 1'b0;
      capture_parity <= 1'b0;
      capture_select <= '0;
    end else begin
      capture_valid  <= reading;
      capture_parity <= read_address[0];
      capture_select <= {{centre[3:0], centre[4]}, centre, {centre[0], centre[4:1]}};
    end
  end

  // A bank is never read and written in one cycle, and the decoders never share a bank.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((bank_write & window_banks & {5{reading}}) == 5'd0);
      assert ((decoder_bank[0] & decoder_bank[1]) == 5'd0);
    end
  end

  // Two words per window row, by block parity. Each byte's nonzero flag is stored beside it, so
  // that the mask loop's first cycle starts from a flag instead of an 8-input OR.
  logic [2:0][127:0]      rotated;
  logic [2:0][15:0]       rotated_nonzero;
  logic [2:0][1:0][127:0] cache;
  logic [2:0][1:0][15:0]  cache_nonzero;

  for (genvar i = 0; i < 3; i++) begin : g_cache_row
    assign rotated[i] = ({128{capture_select[i][0]}} & bank_read_data[0])
                        | ({128{capture_select[i][1]}} & bank_read_data[1])
                        | ({128{capture_select[i][2]}} & bank_read_data[2])
                        | ({128{capture_select[i][3]}} & bank_read_data[3])
                        | ({128{capture_select[i][4]}} & bank_read_data[4]);

    for (genvar k = 0; k < 16; k++) begin : g_byte
      assign rotated_nonzero[i][k] = |rotated[i][8 * k +: 8];
    end

    for (genvar p = 0; p < 2; p++) begin : g_word
      always_ff @(posedge clk) begin
        if (capture_valid && (capture_parity == p)) begin
          cache[i][p]         <= rotated[i];
          cache_nonzero[i][p] <= rotated_nonzero[i];
        end
      end
    end
  end

  // Window extraction: column c sits in slot c[2:0] of a row's two cache words. The slot of
  // column n is kept one-hot, one copy per window row, to keep its fanout low.
  logic [2:0][2:0][7:0]  slot_select;
  logic [2:0][2:0][31:0] window_column;
  logic [2:0][2:0][3:0]  window_nonzero;
  logic [2:0]            row_valid;
  logic [2:0]            column_valid;

  assign row_valid    = {bottom_valid, 1'b1, top_valid};
  assign column_valid = {~column_last, 1'b1, ~column_first};

  for (genvar i = 0; i < 3; i++) begin : g_window_row
    assign slot_select[i][0] = {phase[i][0], phase[i][7:1]};
    assign slot_select[i][1] = phase[i];
    assign slot_select[i][2] = {phase[i][6:0], phase[i][7]};

    for (genvar j = 0; j < 3; j++) begin : g_window_column
      logic [7:0][31:0] slot_column;
      logic [7:0][3:0]  slot_nonzero;

      for (genvar s = 0; s < 8; s++) begin : g_slot
        assign slot_column[s]  = {32{slot_select[i][j][s]}}
                                 & cache[i][s / 4][32 * (s % 4) +: 32];
        assign slot_nonzero[s] = {4{slot_select[i][j][s]}}
                                 & cache_nonzero[i][s / 4][4 * (s % 4) +: 4];
      end

      assign window_column[i][j] = slot_column[0] | slot_column[1] | slot_column[2]
                                   | slot_column[3] | slot_column[4] | slot_column[5]
                                   | slot_column[6] | slot_column[7];
      assign window_nonzero[i][j] = slot_nonzero[0] | slot_nonzero[1] | slot_nonzero[2]
                                    | slot_nonzero[3] | slot_nonzero[4] | slot_nonzero[5]
                                    | slot_nonzero[6] | slot_nonzero[7];

      for (genvar l = 0; l < 4; l++) begin : g_lane
        assign window_taps[l][8 * (3 * i + j) +: 8] = window_column[i][j][8 * l +: 8];
        assign window_mask[l][3 * i + j] = window_nonzero[i][j][l] & row_valid[i]
                                           & column_valid[j];
      end
    end
  end

  // Newest block of the window: column n + 1, or n at the row end
  assign newest_parity = column_last ? column[2] : column[2] ^ (&column[1:0]);

endmodule
