// Requantization of one lane: ReLU, scale, round and shift, saturated to 0..127.
module dwc_requant (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic            in_set,
  input  logic [31:0]     accumulator,
  input  logic [1:0][15:0] scale,
  input  logic [1:0][4:0] shift,
  output logic            result_valid,
  output logic [7:0]      result,
  output logic            any_valid,
  output logic [1:0]      set_busy
);

  // R1: ReLU and the two partial products by the scale bytes
  logic [30:0] magnitude;
  logic [15:0] r1_scale;
  logic        r1_valid;
  logic        r1_set;
  logic [38:0] r1_low;
  logic [38:0] r1_high;

  assign magnitude = accumulator[31] ? 31'd0 : accumulator[30:0];
  assign r1_scale  = scale[in_set];

  always_ff @(posedge clk) begin
    r1_low  <= {8'd0, magnitude} * {31'd0, r1_scale[7:0]};
    r1_high <= {8'd0, magnitude} * {31'd0, r1_scale[15:8]};
  end

  // R2: sum with the rounding constant 2^(shift-1)
  logic [4:0]  r2_shift;
  logic [47:0] rounding;
  logic        r2_valid;
  logic        r2_set;
  logic [47:0] r2_sum;

  assign r2_shift = shift[r1_set];
  assign rounding = (r2_shift == 5'd0) ? 48'd0 : 48'd1 << (r2_shift - 5'd1);

  always_ff @(posedge clk) begin
    r2_sum <= {9'd0, r1_low} + {1'd0, r1_high, 8'd0} + rounding;
  end

  // R3: shift and saturation
  logic [47:0] shifted;
  logic        r3_valid;
  logic [6:0]  r3_result;

  assign shifted = r2_sum >> shift[r2_set];

  always_ff @(posedge clk) begin
    r3_result <= (|shifted[47:7]) ? 7'd127 : shifted[6:0];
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
