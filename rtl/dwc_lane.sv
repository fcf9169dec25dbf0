// Lane of one channel: coefficient sets, multipliers, accumulator and requantization.
// Each issue carries up to MULTS_PER_LANE activation and weight pairs. Their products are summed
// into the accumulator, which takes the bias on a pixel's first issue and hands its final value
// to the requantizer after the last. The lane keeps two coefficient sets, so the next plane's set
// can load while pixels of the current plane still use the active one.
module dwc_lane #(
  parameter int unsigned MULTS_PER_LANE = 3
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           coefficient_write,
  input  logic [124:0]                   coefficient,
  output logic                           free,

  input  logic                           issue,
  input  logic                           first,
  input  logic                           last,
  input  logic                           plane_start,
  output logic [71:0]                    weights,
  input  logic [MULTS_PER_LANE-1:0][7:0] operand_activation,
  input  logic [MULTS_PER_LANE-1:0][7:0] operand_weight,

  output logic                           result_valid,
  output logic [7:0]                     result
);

  localparam int unsigned M = MULTS_PER_LANE;

  // Coefficient sets
  logic             active;
  logic [1:0]       pending;
  logic             idle;
  logic             switch_set;
  logic             issue_set;
  logic [1:0]       set_clk;
  logic [124:0]     set0;
  logic [124:0]     set1;
  logic [1:0][71:0] set_weights;
  logic [1:0][31:0] set_bias;
  logic [1:0][15:0] set_scale;
  logic [1:0][4:0]  set_shift;

  assign idle       = ~active;
  assign switch_set = plane_start & pending[idle];
  assign issue_set  = switch_set ? idle : active;
  assign weights    = set_weights[issue_set];

  for (genvar s = 0; s < 2; s++) begin : g_set_gate
    dwc_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (coefficient_write & (idle == s[0])),
      .scan_en   (scan_en),
      .gated_clk (set_clk[s])
    );
  end

  always_ff @(posedge set_clk[0]) begin
    set0 <= coefficient;
  end

  always_ff @(posedge set_clk[1]) begin
    set1 <= coefficient;
  end

  assign set_weights = {set1[71:0], set0[71:0]};
  assign set_bias    = {set1[103:72], set0[103:72]};
  assign set_scale   = {set1[119:104], set0[119:104]};
  assign set_shift   = {set1[124:120], set0[124:120]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      pending <= 2'b00;
    end else begin
      if (coefficient_write) begin
        pending[idle] <= 1'b1;
      end
      if (switch_set) begin
        active        <= idle;
        pending[idle] <= 1'b0;
      end
    end
  end

  // Pipeline clock
  logic pipe_clk;
  logic o_valid;
  logic p_valid;
  logic a_valid;
  logic requant_valid;

  dwc_clock_gate u_pipe_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (issue | o_valid | p_valid | a_valid | requant_valid),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // O: operands
  logic              o_first;
  logic              o_last;
  logic              o_set;
  logic [M-1:0][7:0] o_activation;
  logic [M-1:0][7:0] o_weight;

  always_ff @(posedge pipe_clk) begin
    o_activation <= operand_activation;
    o_weight     <= operand_weight;
  end

  // P: products, and the bias of the pixel's set
  logic               p_first;
  logic               p_last;
  logic               p_set;
  logic signed [15:0] p_product [M];
  logic [31:0]        p_bias;

  always_ff @(posedge pipe_clk) begin
    for (int unsigned j = 0; j < M; j++) begin
      p_product[j] <= $signed(o_activation[j]) * $signed(o_weight[j]);
    end
    p_bias <= set_bias[o_set];
  end

  // A: accumulate, wrapping in 32 bits
  logic        a_last;
  logic        a_set;
  logic [31:0] a_accumulator;
  logic [31:0] a_sum;
  logic [15:0] a_scale;
  logic [4:0]  a_shift;

  logic [M-1:0][31:0] p_extended;

  for (genvar j = 0; j < M; j++) begin : g_extend
    assign p_extended[j] = {{16{p_product[j][15]}}, p_product[j]};
  end

  always_comb begin
    a_sum = p_first ? p_bias : a_accumulator;
    for (int unsigned j = 0; j < M; j++) begin
      a_sum = a_sum + p_extended[j];
    end
  end

  // The accumulator loads on every edge, because a pixel's issues are consecutive and the
  // first one reloads the bias.
  always_ff @(posedge pipe_clk) begin
    a_accumulator <= a_sum;
    a_scale       <= set_scale[p_set];
    a_shift       <= set_shift[p_set];
  end

  // Stage control
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      o_valid <= 1'b0;
      o_first <= 1'b0;
      o_last  <= 1'b0;
      o_set   <= 1'b0;
      p_valid <= 1'b0;
      p_first <= 1'b0;
      p_last  <= 1'b0;
      p_set   <= 1'b0;
      a_valid <= 1'b0;
      a_last  <= 1'b0;
      a_set   <= 1'b0;
    end else begin
      o_valid <= issue;
      o_first <= first;
      o_last  <= last;
      o_set   <= issue_set;
      p_valid <= o_valid;
      p_first <= o_first;
      p_last  <= o_last;
      p_set   <= o_set;
      a_valid <= p_valid;
      a_last  <= p_last;
      a_set   <= p_set;
    end
  end

  // R1 to R3
  logic [1:0] requant_busy;

  dwc_requant u_requant (
    .clk          (pipe_clk),
    .rst_n        (rst_n),
    .in_valid     (a_valid & a_last),
    .in_set       (a_set),
    .accumulator  (a_accumulator),
    .scale        (a_scale),
    .shift        (a_shift),
    .result_valid (result_valid),
    .result       (result),
    .any_valid    (requant_valid),
    .set_busy     (requant_busy)
  );

  // Idle set free: not pending, and no pixel in the lane carries it
  logic [1:0] set_busy;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      set_busy[s] = requant_busy[s]
                    | (o_valid & (o_set == s[0]))
                    | (p_valid & (p_set == s[0]))
                    | (a_valid & (a_set == s[0]));
    end
  end

  assign free = ~pending[idle] & ~set_busy[idle];

endmodule
