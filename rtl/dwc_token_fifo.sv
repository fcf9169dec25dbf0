// Eight-entry token FIFO, written up to two tokens a cycle, and the m_axis output register.
// Even and odd entries sit in two banks, so the two tokens of a cycle always land in different
// banks and each bank needs one input mux. The mask of a literal is rebuilt from its bytes
// when it enters the output register. The frame ends when its last token is taken.
module dwc_token_fifo (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         rst_port_n,

  input  logic         write_a,
  input  logic         run_a,
  input  logic [127:0] data_a,
  input  logic [1:0]   quad_a,
  input  logic         last_a,
  input  logic         frame_last_a,
  input  logic         write_b,
  input  logic         run_b,
  input  logic [127:0] data_b,
  input  logic [1:0]   quad_b,
  input  logic         last_b,
  input  logic         frame_last_b,
  output logic [3:0]   count,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [16:0]  m_axis_tuser,
  output logic [1:0]   m_axis_tdest,
  output logic         m_axis_tlast,

  output logic         frame_end
);

  localparam int unsigned WIDTH = 133;

  // Entry fields {frame_last, last, quad, run, data}
  logic [WIDTH-1:0] token_a;
  logic [WIDTH-1:0] token_b;

  assign token_a = {frame_last_a, last_a, quad_a, run_a, data_a};
  assign token_b = {frame_last_b, last_b, quad_b, run_b, data_b};

  logic [WIDTH-1:0] even_bank [4];
  logic [WIDTH-1:0] odd_bank  [4];
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       count_q;

  // Token a goes to the write pointer and token b to the entry after it.
  logic [WIDTH-1:0] even_in;
  logic [WIDTH-1:0] odd_in;
  logic             even_write;
  logic             odd_write;
  logic [1:0]       even_slot;
  logic [1:0]       odd_slot;

  assign even_in    = write_pointer[0] ? token_b : token_a;
  assign odd_in     = write_pointer[0] ? token_a : token_b;
  assign even_write = write_pointer[0] ? write_b : write_a;
  assign odd_write  = write_pointer[0] ? write_a : write_b;
  assign even_slot  = write_pointer[2:1] + {1'b0, write_pointer[0]};
  assign odd_slot   = write_pointer[2:1];

  always_ff @(posedge clk_core) begin
    if (even_write) begin
      even_bank[even_slot] <= even_in;
    end
    if (odd_write) begin
      odd_bank[odd_slot] <= odd_in;
    end
  end

  // Head and output register
  logic [WIDTH-1:0] head;
  logic             load;
  logic             out_valid;
  logic             out_frame_last;
  logic [15:0]      head_mask;

  assign head = read_pointer[0] ? odd_bank[read_pointer[2:1]] : even_bank[read_pointer[2:1]];
  assign load = (count_q != 4'd0) & (~out_valid | m_axis_tready);

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      head_mask[k] = (head[8*k +: 8] != 8'd0);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count_q       <= 4'd0;
      out_valid     <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'd0, write_a} + {2'd0, write_b};
      if (load) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count_q <= count_q + {3'd0, write_a} + {3'd0, write_b} - {3'd0, load};
      if (load) begin
        m_axis_tlast <= head[131];
        out_valid    <= 1'b1;
      end else if (m_axis_tready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (load) begin
      m_axis_tdata   <= head[127:0];
      m_axis_tuser   <= head[128] ? {1'b1, 16'd0} : {1'b0, head_mask};
      m_axis_tdest   <= head[130:129];
      out_frame_last <= head[132];
    end
  end

  assign m_axis_tvalid = out_valid & rst_port_n;
  assign frame_end     = out_valid & m_axis_tready & out_frame_last;
  assign count         = count_q;

endmodule
