// Nylon-DWC top level with the parser, four partitions, skew buffer, encoder and AHB slave.
// The parser feeds the partitions over one registered token bus, partition p computing quad p.
// Results are aligned in the skew buffer, re-encoded and sent out on m_axis. Coefficients are
// loaded over AHB into the idle store and carried to the partitions in band.
module nylon_dwc (
  input  logic         clk_core,
  input  logic         clk_ahb,
  input  logic         rst_core_n,
  /* verilator lint_off SYNCASYNCNET */
  // The AHB slave's early address flop samples the raw port on purpose.
  input  logic         rst_ahb_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [16:0]  s_axis_tuser,
  input  logic [1:0]   s_axis_tdest,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [16:0]  m_axis_tuser,
  output logic [1:0]   m_axis_tdest,
  output logic         m_axis_tlast,

  input  logic         ahb_hsel,
  input  logic [13:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // The top's own chains (16 to 19) are stitched in the layout.
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic ahb_rst_n;

  dwc_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  dwc_reset_sync u_ahb_reset (
    .clk       (clk_ahb),
    .rst_in_n  (rst_ahb_n),
    .test_mode (test_mode),
    .rst_out_n (ahb_rst_n)
  );

  // AHB slave and core control
  logic         cmd_req;
  logic         cmd_pending;
  logic         cmd_start;
  logic [7:0]   cmd_channel;
  logic [124:0] cmd_data;
  logic         cmd_ack;
  logic         cmd_refused;
  logic         done_req;
  logic         done_ack;
  logic         core_busy;
  logic         core_format_err;
  logic         active;

  dwc_ahb_slave u_ahb (
    .clk_ahb         (clk_ahb),
    .rst_ahb_n       (rst_ahb_n),
    .rst_n           (ahb_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .cmd_req         (cmd_req),
    .cmd_pending     (cmd_pending),
    .cmd_start       (cmd_start),
    .cmd_channel     (cmd_channel),
    .cmd_data        (cmd_data),
    .cmd_ack         (cmd_ack),
    .cmd_refused     (cmd_refused),
    .done_req        (done_req),
    .done_ack        (done_ack),
    .core_busy       (core_busy),
    .core_active     (active),
    .core_format_err (core_format_err),
    .core_rst_n      (core_rst_n)
  );

  logic       store_write;
  logic [7:0] store_address;
  logic       swap;
  logic       frame_start;
  logic       frame_end;
  logic       format_error;
  logic [7:0] cfg_blocks_m1;
  logic [9:0] cfg_rows_m1;
  logic [3:0] cfg_groups_m1;

  dwc_core_ctrl u_ctrl (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .cmd_req       (cmd_req),
    .cmd_pending   (cmd_pending),
    .cmd_start     (cmd_start),
    .cmd_channel   (cmd_channel),
    .cmd_geometry  (cmd_data[21:0]),
    .cmd_ack       (cmd_ack),
    .cmd_refused   (cmd_refused),
    .done_req      (done_req),
    .done_ack      (done_ack),
    .store_write   (store_write),
    .store_address (store_address),
    .swap          (swap),
    .frame_start   (frame_start),
    .frame_end     (frame_end),
    .format_error  (format_error),
    .cfg_blocks_m1 (cfg_blocks_m1),
    .cfg_rows_m1   (cfg_rows_m1),
    .cfg_groups_m1 (cfg_groups_m1),
    .busy          (core_busy),
    .format_err    (core_format_err)
  );

  // Coefficient stores
  logic         coef_read;
  logic [7:0]   coef_address;
  logic [127:0] coef_data;

  dwc_coef_store u_store (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .swap          (swap),
    .active        (active),
    .read          (coef_read),
    .read_address  (coef_address),
    .read_data     (coef_data),
    .write         (store_write),
    .write_address (store_address),
    .write_data    (cmd_data)
  );

  // Parser and token bus
  logic [3:0]   tok_valid;
  logic [3:0]   tok_ready;
  logic [1:0]   tok_kind;
  logic [127:0] tok_data;
  logic [7:0]   tok_count;
  logic [1:0]   tok_lane;
  logic         tok_row_last;
  logic         tok_plane_last;

  dwc_parser u_parser (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .rst_port_n     (rst_core_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tlast   (s_axis_tlast),
    .frame_start    (frame_start),
    .cfg_blocks_m1  (cfg_blocks_m1),
    .cfg_rows_m1    (cfg_rows_m1),
    .cfg_groups_m1  (cfg_groups_m1),
    .coef_read      (coef_read),
    .coef_address   (coef_address),
    .coef_data      (coef_data),
    .tok_valid      (tok_valid),
    .tok_ready      (tok_ready),
    .tok_kind       (tok_kind),
    .tok_data       (tok_data),
    .tok_count      (tok_count),
    .tok_lane       (tok_lane),
    .tok_row_last   (tok_row_last),
    .tok_plane_last (tok_plane_last),
    .format_error   (format_error)
  );

  // Partitions
  logic [3:0]   res_valid;
  logic [3:0]   res_ready;
  logic [127:0] res_data;
  // Bit 7 of every result byte is zero: the requantizer's result is seven bits, and the partition
  // drives bit 7 from a tie cell. The top takes it as zero here, so that no constant crosses the
  // partition array on a 160 um link (the top's sign-off read 388 ps of slew at the far end).
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] part_res_data;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar b = 0; b < 16; b++) begin : g_result_byte
    assign res_data[8*b+7]   = 1'b0;
    assign res_data[8*b +: 7] = part_res_data[8*b +: 7];
  end

  dwc_part u_part0 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .cfg_blocks_m1  (cfg_blocks_m1),
    .cfg_rows_m1    (cfg_rows_m1),
    .tok_valid      (tok_valid[0]),
    .tok_ready      (tok_ready[0]),
    .tok_kind       (tok_kind),
    .tok_data       (tok_data),
    .tok_count      (tok_count),
    .tok_lane       (tok_lane),
    .tok_row_last   (tok_row_last),
    .tok_plane_last (tok_plane_last),
    .res_valid      (res_valid[0]),
    .res_ready      (res_ready[0]),
    .res_data       (part_res_data[31:0])
  );

  dwc_part u_part1 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .cfg_blocks_m1  (cfg_blocks_m1),
    .cfg_rows_m1    (cfg_rows_m1),
    .tok_valid      (tok_valid[1]),
    .tok_ready      (tok_ready[1]),
    .tok_kind       (tok_kind),
    .tok_data       (tok_data),
    .tok_count      (tok_count),
    .tok_lane       (tok_lane),
    .tok_row_last   (tok_row_last),
    .tok_plane_last (tok_plane_last),
    .res_valid      (res_valid[1]),
    .res_ready      (res_ready[1]),
    .res_data       (part_res_data[63:32])
  );

  dwc_part u_part2 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .cfg_blocks_m1  (cfg_blocks_m1),
    .cfg_rows_m1    (cfg_rows_m1),
    .tok_valid      (tok_valid[2]),
    .tok_ready      (tok_ready[2]),
    .tok_kind       (tok_kind),
    .tok_data       (tok_data),
    .tok_count      (tok_count),
    .tok_lane       (tok_lane),
    .tok_row_last   (tok_row_last),
    .tok_plane_last (tok_plane_last),
    .res_valid      (res_valid[2]),
    .res_ready      (res_ready[2]),
    .res_data       (part_res_data[95:64])
  );

  dwc_part u_part3 (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .cfg_blocks_m1  (cfg_blocks_m1),
    .cfg_rows_m1    (cfg_rows_m1),
    .tok_valid      (tok_valid[3]),
    .tok_ready      (tok_ready[3]),
    .tok_kind       (tok_kind),
    .tok_data       (tok_data),
    .tok_count      (tok_count),
    .tok_lane       (tok_lane),
    .tok_row_last   (tok_row_last),
    .tok_plane_last (tok_plane_last),
    .res_valid      (res_valid[3]),
    .res_ready      (res_ready[3]),
    .res_data       (part_res_data[127:96])
  );

  assign scan_out[19:16] = 4'd0;

  // Skew buffer, encoder and output
  logic         step;
  logic         item_valid;
  logic [1:0]   item_quad;
  logic [127:0] item_data;
  logic         accept_next;

  dwc_skew_buffer u_skew (
    .clk_core    (clk_core),
    .rst_n       (core_rst_n),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .step        (step),
    .item_valid  (item_valid),
    .item_quad   (item_quad),
    .item_data   (item_data),
    .accept_next (accept_next)
  );

  logic [3:0]   fifo_count;
  logic         write_a;
  logic         run_a;
  logic [127:0] data_a;
  logic [1:0]   quad_a;
  logic         last_a;
  logic         frame_last_a;
  logic         write_b;
  logic         run_b;
  logic [127:0] data_b;
  logic [1:0]   quad_b;
  logic         last_b;
  logic         frame_last_b;

  dwc_encoder u_encoder (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .frame_start   (frame_start),
    .cfg_blocks_m1 (cfg_blocks_m1),
    .cfg_rows_m1   (cfg_rows_m1),
    .cfg_groups_m1 (cfg_groups_m1),
    .step          (step),
    .item_valid    (item_valid),
    .item_quad     (item_quad),
    .item_data     (item_data),
    .accept_next   (accept_next),
    .fifo_count    (fifo_count),
    .write_a       (write_a),
    .run_a         (run_a),
    .data_a        (data_a),
    .quad_a        (quad_a),
    .last_a        (last_a),
    .frame_last_a  (frame_last_a),
    .write_b       (write_b),
    .run_b         (run_b),
    .data_b        (data_b),
    .quad_b        (quad_b),
    .last_b        (last_b),
    .frame_last_b  (frame_last_b)
  );

  dwc_token_fifo u_fifo (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .rst_port_n    (rst_core_n),
    .write_a       (write_a),
    .run_a         (run_a),
    .data_a        (data_a),
    .quad_a        (quad_a),
    .last_a        (last_a),
    .frame_last_a  (frame_last_a),
    .write_b       (write_b),
    .run_b         (run_b),
    .data_b        (data_b),
    .quad_b        (quad_b),
    .last_b        (last_b),
    .frame_last_b  (frame_last_b),
    .count         (fifo_count),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tlast  (m_axis_tlast),
    .frame_end     (frame_end)
  );

endmodule
