// Hardened partition: computes one quad (four channels) of every plane.
// Tokens are decoded into a ring of five line-buffer banks, the gather reads the three window
// rows and forms each lane's 3x3 window, the mask loops issue the nonzero taps to the four lanes,
// and the results leave through a 12-entry FIFO whose head register is the result port.
module dwc_part #(
  parameter int unsigned MULTS_PER_LANE = 3
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains are stitched in the layout.
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic [7:0]   cfg_blocks_m1,
  input  logic [9:0]   cfg_rows_m1,

  input  logic         tok_valid,
  output logic         tok_ready,
  input  logic [1:0]   tok_kind,
  input  logic [127:0] tok_data,
  input  logic [7:0]   tok_count,
  input  logic [1:0]   tok_lane,
  input  logic         tok_row_last,
  /* verilator lint_off UNUSEDSIGNAL */
  // The row count from cfg_rows_m1 marks the plane ends.
  input  logic         tok_plane_last,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_data
);

  localparam int unsigned M = MULTS_PER_LANE;

  assign scan_out = 4'd0;

  // Registered reset and geometry
  logic       rst_n;
  logic [7:0] blocks_m1;
  logic [9:0] rows_m1;

  always_ff @(posedge clk_core) begin
    rst_n     <= rst_core_n;
    blocks_m1 <= cfg_blocks_m1;
    rows_m1   <= cfg_rows_m1;
  end

  // Input FIFO and dispatcher
  logic [1:0]   decoder_idle;
  logic [1:0]   decoder_ready;
  logic [1:0]   decoder_load;
  logic         row_start;
  logic         allocate;
  logic         bank_available;
  logic [3:0]   lane_free;
  logic [3:0]   coefficient_write;
  logic [124:0] coefficient;
  logic         head_literal;
  logic [7:0]   head_count;
  logic         head_row_last;
  logic [127:0] literal_data;

  dwc_part_input u_input (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .tok_valid         (tok_valid),
    .tok_ready         (tok_ready),
    .tok_kind          (tok_kind),
    .tok_data          (tok_data),
    .tok_count         (tok_count),
    .tok_lane          (tok_lane),
    .tok_row_last      (tok_row_last),
    .decoder_idle      (decoder_idle),
    .decoder_ready     (decoder_ready),
    .bank_available    (bank_available),
    .lane_free         (lane_free),
    .decoder_load      (decoder_load),
    .row_start         (row_start),
    .allocate          (allocate),
    .coefficient_write (coefficient_write),
    .coefficient       (coefficient),
    .head_literal      (head_literal),
    .head_count        (head_count),
    .head_row_last     (head_row_last),
    .literal_data      (literal_data)
  );

  // Row decoders
  logic [4:0]           allocate_bank;
  logic [1:0][4:0]      decoder_bank;
  logic [1:0][7:0]      decoder_address;
  logic [1:0][4:0]      decoder_literal;
  logic [1:0][4:0]      decoder_complete;

  for (genvar d = 0; d < 2; d++) begin : g_decoder
    dwc_row_decoder u_decoder (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .load           (decoder_load[d]),
      .row_start      (row_start),
      .bank           (allocate_bank),
      .token_literal  (head_literal),
      .token_count    (head_count),
      .token_row_last (head_row_last),
      .idle           (decoder_idle[d]),
      .ready          (decoder_ready[d]),
      .write_bank     (decoder_bank[d]),
      .write_address  (decoder_address[d]),
      .literal_bank   (decoder_literal[d]),
      .complete       (decoder_complete[d])
    );
  end

  // Bank ring
  logic       row_done;
  logic       row_ready;
  logic [4:0] centre;
  logic [4:0] window_banks;
  logic       top_valid;
  logic       bottom_valid;
  logic       plane_first_row;

  dwc_bank_ring u_ring (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .rows_m1         (rows_m1),
    .allocate        (allocate),
    .allocate_bank   (allocate_bank),
    .bank_available  (bank_available),
    .complete_set    (decoder_complete[0] | decoder_complete[1]),
    .row_done        (row_done),
    .row_ready       (row_ready),
    .centre          (centre),
    .window_banks    (window_banks),
    .top_valid       (top_valid),
    .bottom_valid    (bottom_valid),
    .plane_first_row (plane_first_row)
  );

  // Line-buffer banks
  logic [4:0]        bank_enable;
  logic [4:0]        bank_write;
  logic [4:0][7:0]   bank_address;
  logic [4:0][127:0] bank_write_data;
  logic [4:0][127:0] bank_read_data;

  for (genvar b = 0; b < 5; b++) begin : g_bank
    dwc_sram_256x128 u_bank (
      .clk        (clk_core),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // Gather
  logic [3:0][71:0] window_taps;
  logic [3:0][8:0]  window_mask;
  logic [3:0]       lane_more_than_one;
  logic [3:0]       lane_more_than_two;
  logic             credit_available;
  logic             issue;
  logic             issue_first;
  logic             issue_last;
  logic             plane_start;
  logic             capture_valid;
  logic             capture_parity;
  logic             newest_parity;

  dwc_gather u_gather (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .blocks_m1          (blocks_m1),
    .row_ready          (row_ready),
    .centre             (centre),
    .window_banks       (window_banks),
    .top_valid          (top_valid),
    .bottom_valid       (bottom_valid),
    .plane_first_row    (plane_first_row),
    .row_done           (row_done),
    .decoder_bank       (decoder_bank),
    .decoder_address    (decoder_address),
    .decoder_literal    (decoder_literal),
    .literal_data       (literal_data),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .bank_read_data     (bank_read_data),
    .window_taps        (window_taps),
    .window_mask        (window_mask),
    .lane_more_than_one (lane_more_than_one),
    .lane_more_than_two (lane_more_than_two),
    .credit_available   (credit_available),
    .issue              (issue),
    .issue_first        (issue_first),
    .issue_last         (issue_last),
    .plane_start        (plane_start),
    .capture_valid      (capture_valid),
    .capture_parity     (capture_parity),
    .newest_parity      (newest_parity)
  );

  // Mask loops and lanes
  logic [3:0]       result_valid;
  logic [3:0][7:0]  result;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [71:0]       weights;
    logic [M-1:0][7:0] operand_activation;
    logic [M-1:0][7:0] operand_weight;

    dwc_mask_loop #(
      .MULTS_PER_LANE (M)
    ) u_mask_loop (
      .clk                (clk_core),
      .rst_n              (rst_n),
      .first              (issue_first),
      .window_taps        (window_taps[l]),
      .window_mask        (window_mask[l]),
      .weights            (weights),
      .operand_activation (operand_activation),
      .operand_weight     (operand_weight),
      .more_than_one      (lane_more_than_one[l]),
      .more_than_two      (lane_more_than_two[l])
    );

    dwc_lane #(
      .MULTS_PER_LANE (M)
    ) u_lane (
      .clk                (clk_core),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .coefficient_write  (coefficient_write[l]),
      .coefficient        (coefficient),
      .free               (lane_free[l]),
      .issue              (issue),
      .first              (issue_first),
      .last               (issue_last),
      .plane_start        (plane_start),
      .weights            (weights),
      .operand_activation (operand_activation),
      .operand_weight     (operand_weight),
      .result_valid       (result_valid[l]),
      .result             (result[l])
    );
  end

  // Result FIFO
  dwc_result_fifo u_result (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .push             (result_valid[0]),
    .push_data        (result),
    .issue            (issue_first),
    .credit_available (credit_available),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data)
  );

  // Latency check. We stamp each cache capture with its read edge and every issued pixel with
  // the stamp of its newest block, then compare at the edge that writes its result into the
  // FIFO. Time that a result waits behind a stalled port is not counted.
  logic [31:0]       check_cycle;
  logic [1:0][31:0]  check_capture;
  logic [15:0][31:0] check_read;
  logic [15:0]       check_sparse;
  logic [3:0]        check_issue_pointer;
  logic [3:0]        check_result_pointer;
  logic [31:0]       check_latency;
  logic              check_window_sparse;
  logic              check_armed;

  function automatic logic at_most_three(input logic [8:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int k = 0; k < 9; k++) begin
      total = total + {3'd0, bits[k]};
    end
    return total <= 4'd3;
  endfunction

  always_comb begin
    check_window_sparse = 1'b0;
    for (int l = 0; l < 4; l++) begin
      check_window_sparse = check_window_sparse | at_most_three(window_mask[l]);
    end
  end

  assign check_latency = check_cycle + 32'd1 - check_read[check_result_pointer];

  // A simulation that starts from random values must not judge the check before a reset has
  // acted, so it arms once the reset port has been seen low.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      check_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      check_cycle          <= 32'd0;
      check_issue_pointer  <= 4'd0;
      check_result_pointer <= 4'd0;
    end else begin
      check_cycle <= check_cycle + 32'd1;
      if (capture_valid) begin
        check_capture[capture_parity] <= check_cycle;
      end
      if (issue_first) begin
        check_read[check_issue_pointer]   <= check_capture[newest_parity];
        check_sparse[check_issue_pointer] <= check_window_sparse;
        check_issue_pointer               <= check_issue_pointer + 4'd1;
      end
      if (result_valid[0]) begin
        check_result_pointer <= check_result_pointer + 4'd1;
      end
      if (result_valid[0] && check_armed && rst_core_n) begin
        assert (!check_sparse[check_result_pointer] || check_latency <= 32'd12);
        assert (result_valid == 4'b1111);
      end
    end
  end

endmodule
