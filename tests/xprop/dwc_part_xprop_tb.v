// Four-state run of dwc_part through reset and idle cycles, watching the control outputs
`timescale 1ns/1ps

module dwc_part_xprop_tb;

  localparam integer RESET_CYCLES = 16;
  localparam integer SETTLE_CYCLES = 4;
  localparam integer IDLE_CYCLES = 600;

  reg clk_core = 1'b0;
  reg rst_core_n = 1'b0;

  wire        tok_ready;
  wire        res_valid;
  wire [31:0] res_data;
  wire [3:0]  scan_out;

  dwc_part dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .cfg_blocks_m1  (8'd255),
    .cfg_rows_m1    (10'd7),
    .tok_valid      (1'b0),
    .tok_ready      (tok_ready),
    .tok_kind       (2'd0),
    .tok_data       (128'd0),
    .tok_count      (8'd0),
    .tok_lane       (2'd0),
    .tok_row_last   (1'b0),
    .tok_plane_last (1'b0),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .res_data       (res_data)
  );

  // 1.188 GHz
  always #0.420875 clk_core = ~clk_core;

  localparam integer OUTPUTS = 2;
  wire [OUTPUTS-1:0] control = {tok_ready, res_valid};
  reg  [8*16-1:0]    names [0:OUTPUTS-1];
  integer            unknown [0:OUTPUTS-1];
  integer            first_unknown [0:OUTPUTS-1];
  integer            checked;
  integer            index;
  integer            failures;
  reg                checking = 1'b0;

  initial begin
    names[1] = "tok_ready";
    names[0] = "res_valid";
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
    end
    checked = 0;
  end

  // The reset is synchronous and registered once inside, so checks start a few edges into it.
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
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    $display("reset released at %0t ps, after %0d checked cycles", $time, checked);
    repeat (IDLE_CYCLES) @(posedge clk_core);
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
