// Pixel latency in one partition, counted as the partition's latency assertion counts it
module dwc_latency_monitor (
  input logic            clk_core,
  input logic            rst_n,
  input logic            capture_valid,
  input logic            capture_parity,
  input logic            newest_parity,
  input logic            issue_first,
  input logic [3:0][8:0] window_mask,
  input logic [3:0]      result_valid
);

  localparam int LIMIT = 12;
  localparam int BINS = 32;

  int unsigned cycle;
  int unsigned capture [2];
  int unsigned pending_read [$];
  bit          pending_sparse [$];
  int unsigned sparse_pixels;
  int unsigned dense_pixels;
  int unsigned worst_sparse;
  int unsigned worst_dense;
  int unsigned over_limit;
  int unsigned unmatched;
  int unsigned histogram [BINS];

  // A window counts as sparse when some lane holds at most three nonzero taps.
  function automatic bit sparse_window(input logic [3:0][8:0] mask);
    bit sparse;
    sparse = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if ($countones(mask[lane]) <= 3) begin
        sparse = 1'b1;
      end
    end
    return sparse;
  endfunction

  initial begin
    cycle = 0;
    sparse_pixels = 0;
    dense_pixels = 0;
    worst_sparse = 0;
    worst_dense = 0;
    over_limit = 0;
    unmatched = 0;
    for (int bin = 0; bin < BINS; bin++) begin
      histogram[bin] = 0;
    end
  end

  // The steps run in this order so that each reads the values from before the edge, as the
  // assertion's nonblocking registers do.
  always @(posedge clk_core) begin
    if (!rst_n) begin
      cycle = 0;
      pending_read.delete();
      pending_sparse.delete();
    end else begin
      if (result_valid[0]) begin
        if (pending_read.size() == 0) begin
          unmatched++;
        end else begin
          int unsigned latency;
          latency = cycle + 1 - pending_read.pop_front();
          if (pending_sparse.pop_front()) begin
            sparse_pixels++;
            histogram[latency < BINS ? latency : BINS - 1]++;
            if (latency > worst_sparse) begin
              worst_sparse = latency;
            end
            if (latency > LIMIT) begin
              over_limit++;
            end
          end else begin
            dense_pixels++;
            if (latency > worst_dense) begin
              worst_dense = latency;
            end
          end
        end
      end
      if (issue_first) begin
        pending_read.push_back(capture[newest_parity]);
        pending_sparse.push_back(sparse_window(window_mask));
      end
      if (capture_valid) begin
        capture[capture_parity] = cycle;
      end
      cycle++;
    end
  end

  final begin
    string spread;
    spread = "";
    for (int bin = 0; bin < BINS; bin++) begin
      if (histogram[bin] != 0) begin
        spread = {spread, $sformatf(" %0d:%0d", bin, histogram[bin])};
      end
    end
    $display("LATENCY %m sparse_pixels %0d worst_sparse %0d over_limit %0d dense_pixels %0d worst_dense %0d unmatched %0d",
             sparse_pixels, worst_sparse, over_limit, dense_pixels, worst_dense, unmatched);
    $display("LATENCY_SPREAD %m%s", spread);
  end

endmodule
