// Token input FIFO and dispatcher of the partition.
// Tokens from the bus land in a two-entry FIFO whose ready is registered from its fill level, so
// tok_ready never depends on this cycle's inputs. The head token goes to a lane's idle coefficient
// set, to the decoder of its row's parity when it opens a row, or to the decoder that holds the
// open row. A row may open only on an idle decoder and a free bank, which is then allocated.
// Every token taken by a decoder also loads the literal register, which the banks write from.
module dwc_part_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tok_valid,
  output logic         tok_ready,
  input  logic [1:0]   tok_kind,
  input  logic [127:0] tok_data,
  input  logic [7:0]   tok_count,
  input  logic [1:0]   tok_lane,
  input  logic         tok_row_last,

  input  logic [1:0]   decoder_idle,
  input  logic [1:0]   decoder_ready,
  input  logic         bank_available,
  input  logic [3:0]   lane_free,

  output logic [1:0]   decoder_load,
  output logic         row_start,
  output logic         allocate,
  output logic [3:0]   coefficient_write,

  output logic [124:0] coefficient,
  output logic         head_literal,
  output logic [7:0]   head_count,
  output logic         head_row_last,
  output logic [127:0] literal_data
);

  localparam int unsigned Width = 141;

  // FIFO storage, no reset on the payload
  logic [Width-1:0] entry [2];
  logic [Width-1:0] head;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       fill;

  logic push;
  logic pop;
  logic [1:0] fill_next;

  assign push = tok_valid & tok_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {tok_kind, tok_lane, tok_row_last, tok_count, tok_data};
    end
  end

  assign fill_next = fill + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      fill          <= 2'd0;
      tok_ready     <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      fill          <= fill_next;
      tok_ready     <= fill_next != 2'd2;
    end
  end

  // Head fields
  logic       head_valid;
  logic [1:0] head_kind;
  logic [1:0] head_lane;
  logic [127:0] head_data;
  logic       head_coefficient;

  assign head          = entry[read_pointer];
  assign head_valid    = fill != 2'd0;
  assign head_kind     = head[140:139];
  assign head_lane     = head[138:137];
  assign head_row_last = head[136];
  assign head_count    = head[135:128];
  assign head_data     = head[127:0];
  assign coefficient   = head_data[124:0];

  assign head_coefficient = head_kind[1];
  assign head_literal     = head_kind == 2'd0;

  // Dispatch
  logic row_open;
  logic row_owner;
  logic row_parity;
  logic coefficient_go;
  logic open_go;
  logic continue_go;

  assign coefficient_go = head_valid & head_coefficient & lane_free[head_lane];
  assign open_go        = head_valid & ~head_coefficient & ~row_open & decoder_idle[row_parity]
                          & bank_available;
  assign continue_go    = head_valid & ~head_coefficient & row_open & decoder_ready[row_owner];

  assign pop       = coefficient_go | open_go | continue_go;
  assign allocate  = open_go;
  assign row_start = open_go;

  assign decoder_load[0] = (open_go & ~row_parity) | (continue_go & ~row_owner);
  assign decoder_load[1] = (open_go & row_parity) | (continue_go & row_owner);

  always_comb begin
    coefficient_write = 4'd0;
    coefficient_write[head_lane] = coefficient_go;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_open   <= 1'b0;
      row_owner  <= 1'b0;
      row_parity <= 1'b0;
    end else begin
      if (open_go) begin
        row_owner  <= row_parity;
        row_parity <= ~row_parity;
      end
      if (open_go | continue_go) begin
        row_open <= ~head_row_last;
      end
    end
  end

  // Literal register
  logic literal_clk;

  dwc_clock_gate u_literal_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (|decoder_load),
    .scan_en   (scan_en),
    .gated_clk (literal_clk)
  );

  always_ff @(posedge literal_clk) begin
    literal_data <= head_data;
  end

endmodule
