// Scan shift flush of every chain at 100 MHz
`timescale 1ns/1ps

module scan_tb;

  // Chain lengths and inversions, as traced in the netlist
  `include "scan_chains.vh"

  localparam integer PATTERN = 64;
  localparam integer EDGES = LONGEST + PATTERN;

  reg               clock = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  reg  [15:0] lfsr [0:CHAINS-1];
  reg         sent [0:CHAINS*EDGES-1];
  integer     arrived [0:CHAINS-1];
  integer     first_miss [0:CHAINS-1];
  integer     chain;
  integer     edge_count;
  integer     offset;
  integer     failures;
  reg         expected;

  `include "scan_dut.vh"

  always #5 clock = ~clock;

  // Each chain gets its own pseudo-random sequence. Bits go in on the falling edge and come out
  // at scan_out, sampled on the falling edge after the edge that shifts them out.
  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 16'h0100 + 16'h03A5 * chain;
      arrived[chain] = 0;
      first_miss[chain] = -1;
    end

    for (edge_count = 0; edge_count < EDGES; edge_count = edge_count + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = lfsr[chain][0];
        sent[chain * EDGES + edge_count] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
      end
      @(posedge clock);
      @(negedge clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        offset = edge_count + 1 - length[chain];
        if (length[chain] > 0 && offset >= 0 && offset < PATTERN) begin
          expected = sent[chain * EDGES + offset] ^ invert[chain];
          if (scan_out[chain] === expected)
            arrived[chain] = arrived[chain] + 1;
          else if (first_miss[chain] < 0)
            first_miss[chain] = offset;
        end
      end
    end

    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] == 0) begin
        failures = failures + 1;
        $display("chain %0d: not traced, so not shifted", chain);
      end else if (arrived[chain] == PATTERN) begin
        $display("chain %0d: %0d flops, %0d of %0d bits arrived", chain, length[chain], arrived[chain], PATTERN);
      end else begin
        failures = failures + 1;
        $display("chain %0d: %0d flops, %0d of %0d bits arrived, first wrong bit %0d", chain, length[chain],
                 arrived[chain], PATTERN, first_miss[chain]);
      end
    end
    if (failures == 0)
      $display("SHIFT PASS");
    else
      $display("SHIFT FAIL %0d chains", failures);
    $finish;
  end

endmodule
