// Four-state run of nylon_dwc through both resets and idle cycles, watching the control outputs
`timescale 1ns/1ps

module nylon_dwc_xprop_tb;

  localparam integer RESET_AHB_CYCLES = 16;
  localparam integer SETTLE_AHB_CYCLES = 8;
  localparam integer IDLE_CORE_CYCLES = 600;

  reg clk_core = 1'b0;
  reg clk_ahb = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_ahb_n = 1'b0;

  wire         s_axis_tready;
  wire         m_axis_tvalid;
  wire [127:0] m_axis_tdata;
  wire [16:0]  m_axis_tuser;
  wire [1:0]   m_axis_tdest;
  wire         m_axis_tlast;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;
  wire         irq;
  wire [19:0]  scan_out;

  nylon_dwc dut (
    .clk_core      (clk_core),
    .clk_ahb       (clk_ahb),
    .rst_core_n    (rst_core_n),
    .rst_ahb_n     (rst_ahb_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (128'd0),
    .s_axis_tuser  (17'd0),
    .s_axis_tdest  (2'd0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (14'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // 1.188 GHz and 297 MHz
  always #0.420875 clk_core = ~clk_core;
  always #1.6835 clk_ahb = ~clk_ahb;

  localparam integer OUTPUTS = 6;
  wire [OUTPUTS-1:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, ahb_hreadyout, ahb_hresp, irq};
  reg  [8*16-1:0]    names [0:OUTPUTS-1];
  integer            unknown [0:OUTPUTS-1];
  integer            first_unknown [0:OUTPUTS-1];
  integer            checked;
  integer            index;
  integer            failures;
  reg                checking = 1'b0;

  initial begin
    names[5] = "s_axis_tready";
    names[4] = "m_axis_tvalid";
    names[3] = "m_axis_tlast";
    names[2] = "ahb_hreadyout";
    names[1] = "ahb_hresp";
    names[0] = "irq";
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
    end
    checked = 0;
  end

  // Sampled midway between core edges, from the settled reset on
  always @(negedge clk_core) begin
    if (checking) begin
      checked = checked + 1;
      for (index = 0; index < OUTPUTS; index = index + 1) begin
        if (control[index] === 1'bx || control[index] === 1'bz) begin
          unknown[index] = unknown[index] + 1;
          if (first_unknown[index] < 0)
            first_unknown[index] = checked;
        end
      end
    end
  end

  initial begin
    repeat (SETTLE_AHB_CYCLES) @(posedge clk_ahb);
    checking = 1'b1;
    repeat (RESET_AHB_CYCLES - SETTLE_AHB_CYCLES) @(posedge clk_ahb);
    #0.1;
    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
    $display("resets released at %0t ps, after %0d checked core cycles", $time, checked);
    repeat (IDLE_CORE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    #0.1;

    failures = 0;
    for (index = OUTPUTS - 1; index >= 0; index = index - 1) begin
      if (unknown[index] == 0) begin
        $display("%0s: known in all %0d cycles", names[index], checked);
      end else begin
        failures = failures + 1;
        $display("%0s: unknown in %0d of %0d cycles, first in cycle %0d", names[index], unknown[index], checked,
                 first_unknown[index]);
      end
    end
    if (failures == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL %0d outputs", failures);
    $finish;
  end

endmodule
