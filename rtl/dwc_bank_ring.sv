// Bank ring: allocation, completion and freeing of the five line-buffer banks.
// Rows take banks in ring order across rows, planes and frames, so the window of output row y is
// always the banks before, at and after the centre bank that holds row y. Output row y may start
// once its centre bank and, unless y is the plane's last row, the next bank are complete. When a
// row ends, the bank of row y-1 is freed, and at the end of a plane every bank it still holds.
module dwc_bank_ring (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [9:0] rows_m1,

  input  logic       allocate,
  output logic [4:0] allocate_bank,
  output logic       bank_available,
  input  logic [4:0] complete_set,

  input  logic       row_done,
  output logic       row_ready,
  output logic [4:0] centre,
  output logic [4:0] window_banks,
  output logic       top_valid,
  output logic       bottom_valid,
  output logic       plane_first_row
);

  logic [4:0] free;
  logic [4:0] complete;
  logic [9:0] row;
  logic       last_row;
  logic [4:0] previous_bank;
  logic [4:0] next_bank;
  logic [4:0] released;

  assign previous_bank = {centre[0], centre[4:1]};
  assign next_bank     = {centre[3:0], centre[4]};

  assign last_row        = row == rows_m1;
  assign plane_first_row = row == 10'd0;

  assign bank_available = |(free & allocate_bank);
  assign row_ready      = |(complete & centre) & (last_row | |(complete & next_bank));

  // Banks given back when a row ends
  always_comb begin
    released = 5'd0;
    if (row_done) begin
      if (!plane_first_row) begin
        released = previous_bank;
      end
      if (last_row) begin
        released = released | centre;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free          <= 5'b11111;
      complete      <= 5'd0;
      allocate_bank <= 5'b00001;
      centre        <= 5'b00001;
      row           <= 10'd0;
    end else begin
      free     <= (free & ~(allocate ? allocate_bank : 5'd0)) | released;
      complete <= (complete | complete_set) & ~released;
      if (allocate) begin
        allocate_bank <= {allocate_bank[3:0], allocate_bank[4]};
      end
      if (row_done) begin
        centre <= next_bank;
        row    <= last_row ? 10'd0 : row + 10'd1;
      end
    end
  end

  // Window read enables and row validity are registered for the bank pins. They trail the
  // centre by one cycle, which the idle cycles after each row cover.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_banks <= 5'd0;
      top_valid    <= 1'b0;
      bottom_valid <= 1'b0;
    end else begin
      window_banks <= centre | (plane_first_row ? 5'd0 : previous_bank)
                      | (last_row ? 5'd0 : next_bank);
      top_valid    <= ~plane_first_row;
      bottom_valid <= ~last_row;
    end
  end

endmodule
