// Requantization of one lane: ReLU, scale, round and shift, saturated to 0..127.
// R1 forms the products of the ReLU output by the two scale bytes and R2 adds them. R3 shifts
// the product left by one and right by the shift, so that adding one and halving gives the
// round-half-up result without a wide rounding adder: for shift s >= 1,
// floor((P + 2^(s-1)) / 2^s) = (floor(P / 2^(s-1)) + 1) / 2, and for s = 0 the result is P.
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

  // R1: ReLU and the partial products by the scale bytes
  logic [30:0] magnitude;
  logic        r1_valid;
  logic        r1_set;
  logic [4:0]  r1_shift;
  logic [38:0] r1_low;
  logic [38:0] r1_high;

  assign magnitude = accumulator[31] ? 31'd0 : accumulator[30:0];

  always_ff @(posedge clk) begin
    r1_low   <= {8'd0, magnitude} * {31'd0, scale[7:0]};
    r1_high  <= {8'd0, magnitude} * {31'd0, scale[15:8]};
    r1_shift <= shift;
  end

  // R2: full product
  logic        r2_valid;
  logic        r2_set;
  logic [4:0]  r2_shift;
  logic [46:0] r2_product;

  always_ff @(posedge clk) begin
    r2_product <= {8'd0, r1_low} + {r1_high, 8'd0};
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
