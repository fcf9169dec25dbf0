// Row decoder: writes one bank word per cycle from a literal or zero-run token.
// The decoder holds one token and writes its words at consecutive block addresses of the bank
// allocated to its row, a literal as one word and a zero run as count + 1 zero words. It can take
// the next token of its row in the cycle of its last word, so literals stream at one per cycle.
// A literal's data stays in the dispatcher's literal register, because a literal is always
// written in the cycle after its token is taken. The bank is reported complete in the cycle that
// writes the last word of the row.
module dwc_row_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load,
  input  logic         row_start,
  input  logic [4:0]   bank,
  input  logic         token_literal,
  input  logic [7:0]   token_count,
  input  logic         token_row_last,

  output logic         idle,
  output logic         ready,
  output logic [4:0]   write_bank,
  output logic [7:0]   write_address,
  output logic [4:0]   literal_bank,
  output logic [4:0]   complete
);

  logic         busy;
  logic         literal;
  logic         row_last;
  logic [7:0]   remaining;
  logic [4:0]   row_bank;
  logic         last_word;
  logic         gated_clk;

  dwc_clock_gate u_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (load | busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign last_word = remaining == 8'd0;

  // Control
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      literal       <= 1'b0;
      row_last      <= 1'b0;
      remaining     <= 8'd0;
      row_bank      <= 5'd0;
      write_bank    <= 5'd0;
      write_address <= 8'd0;
    end else begin
      if (load) begin
        busy      <= 1'b1;
        literal   <= token_literal;
        row_last  <= token_row_last;
        remaining <= token_literal ? 8'd0 : token_count;
      end else if (last_word) begin
        busy <= 1'b0;
      end else begin
        remaining <= remaining - 8'd1;
      end

      if (load & row_start) begin
        row_bank <= bank;
      end

      if (load & row_start) begin
        write_bank <= bank;
      end else if (load) begin
        write_bank <= row_bank;
      end else if (last_word) begin
        write_bank <= 5'd0;
      end

      if (load & row_start) begin
        write_address <= 8'd0;
      end else if (busy) begin
        write_address <= write_address + 8'd1;
      end
    end
  end

  assign idle       = ~busy;
  assign ready      = ~busy | last_word;
  assign literal_bank = literal ? write_bank : 5'd0;
  assign complete   = (busy & last_word & row_last) ? write_bank : 5'd0;

endmodule
