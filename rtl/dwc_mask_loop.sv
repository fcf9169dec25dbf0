// Mask loop of one lane: issues the lowest set taps of the window, MULTS_PER_LANE per cycle.
// In a pixel's first cycle the nonzero mask comes from the window, and later from the mask
// register, which holds the taps not yet issued. The selection and clearing of the lowest set
// bits is a one-cycle loop on that register. The taps themselves are read from the cache in every
// cycle, because the gather never overwrites a window's words while its pixel is in the loop.
module dwc_mask_loop #(
  parameter int unsigned MULTS_PER_LANE = 3
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           first,
  input  logic [71:0]                    window_taps,
  input  logic [8:0]                     window_mask,
  input  logic [71:0]                    weights,
  output logic [MULTS_PER_LANE-1:0][7:0] operand_activation,
  output logic [MULTS_PER_LANE-1:0][7:0] operand_weight,
  output logic                           more_than_one,
  output logic                           more_than_two
);

  localparam int unsigned M = MULTS_PER_LANE;

  function automatic logic [3:0] ones(input logic [8:0] bits, input int unsigned width);
    logic [3:0] total;
    total = 4'd0;
    for (int unsigned k = 0; k < 9; k++) begin
      if (k < width) begin
        total = total + {3'd0, bits[k]};
      end
    end
    return total;
  endfunction

  logic [8:0] mask;
  logic [8:0] source;
  logic [8:0] issued;
  logic [M-1:0][8:0] pick;

  assign source = first ? window_mask : mask;

  // Rank of each set bit among the set bits below it
  for (genvar k = 0; k < 9; k++) begin : g_rank
    logic [3:0] rank;

    assign rank      = ones(source, k);
    assign issued[k] = source[k] & (rank < 4'(M));

    for (genvar j = 0; j < M; j++) begin : g_pick
      assign pick[j][k] = source[k] & (rank == 4'(j));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= 9'd0;
    end else begin
      mask <= source & ~issued;
    end
  end

  // Operand select
  for (genvar j = 0; j < M; j++) begin : g_operand
    logic [8:0][7:0] activation_term;
    logic [8:0][7:0] weight_term;

    for (genvar k = 0; k < 9; k++) begin : g_tap
      assign activation_term[k] = {8{pick[j][k]}} & window_taps[8 * k +: 8];
      assign weight_term[k]     = {8{pick[j][k]}} & weights[8 * k +: 8];
    end

    assign operand_activation[j] = activation_term[0] | activation_term[1] | activation_term[2]
                                   | activation_term[3] | activation_term[4] | activation_term[5]
                                   | activation_term[6] | activation_term[7] | activation_term[8];
    assign operand_weight[j] = weight_term[0] | weight_term[1] | weight_term[2] | weight_term[3]
                               | weight_term[4] | weight_term[5] | weight_term[6]
                               | weight_term[7] | weight_term[8];
  end

  // Cycles still needed after this one
  logic [3:0] count;

  assign count         = ones(source, 9);
  assign more_than_one = count > 4'(M);
  assign more_than_two = count > 4'(2 * M);

endmodule
