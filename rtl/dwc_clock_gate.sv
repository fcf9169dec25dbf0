// Integrated clock gate of the kit, with the enable forced on during reset
module dwc_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Gated flops must see the synchronous reset, so reset opens the gate.
  logic open_gate;
  assign open_gate = enable | ~rst_n;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
