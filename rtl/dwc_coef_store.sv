// Coefficient stores, the active one read by the parser and the other loaded by the core
module dwc_coef_store (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         swap,
  output logic         active,

  input  logic         read,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,

  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [124:0] write_data
);

  // Active store, reset only by the core reset
  logic active_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (swap) begin
      active_q <= ~active_q;
    end
  end

  // Store 0 is read while active_q is 0, and store 1 is loaded.
  logic [127:0] data0;
  logic [127:0] data1;

  dwc_sram_256x128 u_store0 (
    .clk        (clk_core),
    .enable     (active_q ? write : read),
    .write      (active_q & write),
    .address    (active_q ? write_address : read_address),
    .write_data ({3'b000, write_data}),
    .read_data  (data0)
  );

  dwc_sram_256x128 u_store1 (
    .clk        (clk_core),
    .enable     (active_q ? read : write),
    .write      (~active_q & write),
    .address    (active_q ? read_address : write_address),
    .write_data ({3'b000, write_data}),
    .read_data  (data1)
  );

  assign read_data = active_q ? data1 : data0;
  assign active    = active_q;

endmodule
