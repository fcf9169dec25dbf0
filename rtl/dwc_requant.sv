// Requantization of one lane: ReLU, scale, round and shift, saturated to 0..127.
// R1 reduces the 16 partial products of the accumulator's low 31 bits by the scale to a sum
// word and a carry word, and R2 adds the two and applies the ReLU, which keeps the sign off the
// multiplier's inputs and the carry chain out of R1. R3 shifts the product left by one and right
// by the shift, so that adding one and halving gives the round-half-up result without a wide
// rounding adder: for shift s >= 1, floor((P + 2^(s-1)) / 2^s) = (floor(P / 2^(s-1)) + 1) / 2,
// and for s = 0 the result is P.
module dwc_requant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_set,
  input  logic [31:0] accumulator,
  input  logic [15:0] scale,
  input  logic [4:0]  shift,
  output logic        result_valid,
  output logic [7:0]  result,
  output logic        any_valid,
  output logic [1:0]  set_busy
);

  // R1: carry-save product, six levels of 3:2 compressors from 16 rows to 2
  localparam int unsigned Levels = 6;

  // Rows left after a level: 16, 11, 8, 6, 4, 3, 2
  function automatic int unsigned row_count(input int unsigned level);
    int unsigned count;
    count = 16;
    for (int unsigned l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic [46:0] row [Levels + 1][16];
  logic        r1_valid;
  logic        r1_set;
  logic        r1_negative;
  logic [4:0]  r1_shift;
  logic [46:0] r1_sum;
  logic [46:0] r1_carry;

  always_comb begin
    for (int unsigned l = 0; l <= Levels; l++) begin
      for (int unsigned k = 0; k < 16; k++) begin
        row[l][k] = 47'd0;
      end
    end
    for (int unsigned k = 0; k < 16; k++) begin
      row[0][k] = {16'd0, accumulator[30:0] & {31{scale[k]}}} << k;
    end
    for (int unsigned l = 0; l < Levels; l++) begin
      for (int unsigned g = 0; g < row_count(l) / 3; g++) begin
        row[l + 1][2 * g] = row[l][3 * g] ^ row[l][3 * g + 1] ^ row[l][3 * g + 2];
        row[l + 1][2 * g + 1] = ((row[l][3 * g] & row[l][3 * g + 1])
                                 | (row[l][3 * g] & row[l][3 * g + 2])
                                 | (row[l][3 * g + 1] & row[l][3 * g + 2])) << 1;
      end
      for (int unsigned r = 0; r < row_count(l) % 3; r++) begin
        row[l + 1][2 * (row_count(l) / 3) + r] = row[l][3 * (row_count(l) / 3) + r];
      end
    end
  end

  always_ff @(posedge clk) begin
    r1_sum      <= row[Levels][0];
    r1_carry    <= row[Levels][1];
    r1_negative <= accumulator[31];
    r1_shift    <= shift;
  end

  // R2: full product and ReLU
  logic        r2_valid;
  logic        r2_set;
  logic [4:0]  r2_shift;
  logic [46:0] r2_product;

  always_ff @(posedge clk) begin
    r2_product <= r1_negative ? 47'd0 : r1_sum + r1_carry;
    r2_shift   <= r1_shift;
  end

  // R3: shift, round and saturate
  logic [47:0] doubled;
  logic        r3_valid;
  logic [6:0]  r3_result;
  logic        saturate;

  assign doubled  = {r2_product, 1'b0} >> r2_shift;
  assign saturate = (|doubled[47:8]) | (&doubled[7:0]);

  always_ff @(posedge clk) begin
    r3_result <= saturate ? 7'd127 : doubled[7:1] + {6'd0, doubled[0]};
  end

  // Stage control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r1_set   <= 1'b0;
      r2_set   <= 1'b0;
    end else begin
      r1_valid <= in_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r1_set   <= in_set;
      r2_set   <= r1_set;
    end
  end

  assign result_valid = r3_valid;
  assign result       = {1'b0, r3_result};
  assign any_valid    = r1_valid | r2_valid | r3_valid;
  assign set_busy[0]  = (r1_valid & ~r1_set) | (r2_valid & ~r2_set);
  assign set_busy[1]  = (r1_valid & r1_set) | (r2_valid & r2_set);

endmodule
