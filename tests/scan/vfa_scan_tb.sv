`timescale 1ns / 1ps

module vfa_scan_tb;

  `include "chains.svh"

  // shift mode runs every clock at 10 ns
  localparam real PERIOD_NS = 10.0;
  localparam int COMPARED_BITS = 64;
  localparam int MAX_PRINTED = 20;

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = CHAIN_LENGTH[chain] > length ? CHAIN_LENGTH[chain] : length;
    end
    return length;
  endfunction

  // The pattern bit of a chain at a step comes from a hash of both, so that
  // the chains differ and any bit can be recomputed.
  function automatic logic pattern(int chain, int step);
    logic [31:0] hash = 32'(step) * 32'h9e37_79b1 ^ 32'(chain + 1) * 32'h85eb_ca6b;
    hash ^= hash >> 15;
    hash *= 32'h2c1b_3c6d;
    return hash[17];
  endfunction

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "dut.svh"

  always #(PERIOD_NS / 2) clk = ~clk;

  int mismatches [CHAINS];
  int compared [CHAINS];
  int printed = 0;

  task automatic report(int chain, int edges, string problem);
    mismatches[chain]++;
    if (printed < MAX_PRINTED) begin
      printed++;
      $error("chain %0d after %0d edges: %s", chain, edges, problem);
    end
  endtask

  // Every flop starts unknown, so a chain of length L shows an unknown
  // scan_out until its L-th edge and the pattern from then on.
  initial begin
    automatic int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
    for (int edges = 1; edges < longest() + COMPARED_BITS; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int length = CHAIN_LENGTH[chain];
        automatic logic expected = pattern(chain, edges - length) ^ CHAIN_INVERTS[chain];
        if (edges == length - 1 && !$isunknown(scan_out[chain])) begin
          report(chain, edges, $sformatf("scan_out is %b one edge before the chain is full", scan_out[chain]));
        end
        if (edges >= length && edges < length + COMPARED_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            report(chain, edges, $sformatf("scan_out is %b, expected %b", scan_out[chain], expected));
          end
        end
        scan_in[chain] = pattern(chain, edges);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong, %s", chain, CHAIN_LENGTH[chain],
               compared[chain], mismatches[chain], mismatches[chain] == 0 && compared[chain] == COMPARED_BITS ? "pass" : "FAIL");
      if (mismatches[chain] != 0 || compared[chain] != COMPARED_BITS) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("%0d of %0d chains fail", failed, CHAINS);
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
