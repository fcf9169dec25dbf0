// Result FIFO of 12 pixels, whose head register drives the result port.
// A result that meets an empty FIFO goes straight into the head register, so the FIFO adds no
// cycle while the top keeps up. The credit count is the room left for pixels admitted to the
// loop: it falls when a pixel is issued and rises when the port hands one over, so a pixel in
// the lanes always finds a place and nothing behind the operand registers ever stalls.
module dwc_result_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        issue,
  output logic        credit_available,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data
);

  localparam int unsigned Depth = 12;
  localparam int unsigned Stored = Depth - 1;

  logic [31:0] storage [Stored];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  stored;
  logic [3:0]  credit;

  logic pop;
  logic take;
  logic from_storage;
  logic bypass;
  logic into_storage;

  assign pop          = res_valid & res_ready;
  assign take         = ~res_valid | res_ready;
  assign from_storage = take & (stored != 4'd0);
  assign bypass       = take & (stored == 4'd0) & push;
  assign into_storage = push & ~bypass;

  // Head register
  always_ff @(posedge clk) begin
    if (from_storage) begin
      res_data <= storage[read_pointer];
    end else if (bypass) begin
      res_data <= push_data;
    end
  end

  // Every result is written at the write pointer, even one that goes straight to the head,
  // because the pointer then stays and the slot is written again. This keeps res_ready off the
  // storage enables.
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  // Pointers, fill and credit
  logic [3:0] credit_next;

  assign credit_next = credit - {3'd0, issue} + {3'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid        <= 1'b0;
      write_pointer    <= 4'd0;
      read_pointer     <= 4'd0;
      stored           <= 4'd0;
      credit           <= 4'(Depth);
      credit_available <= 1'b0;
    end else begin
      if (take) begin
        res_valid <= from_storage | bypass;
      end
      if (into_storage) begin
        write_pointer <= (write_pointer == 4'(Stored - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (from_storage) begin
        read_pointer <= (read_pointer == 4'(Stored - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      stored           <= stored + {3'd0, into_storage} - {3'd0, from_storage};
      credit           <= credit_next;
      credit_available <= credit_next != 4'd0;
    end
  end

  // Credits keep the storage from overflowing.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(into_storage && !from_storage && (stored == 4'(Stored))));
    end
  end

endmodule
