// Shifts a random pattern through every scan chain of a gate netlist at 100 MHz
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int EXTRA = 256;
  localparam int CYCLES = MAX_LENGTH + EXTRA;

  logic                clock = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic [CHAINS-1:0]   sent [CYCLES];
  logic [CHAINS-1:0]   received [CYCLES];
  integer              seed = 1;
  int                  failures = 0;

  always #(PERIOD / 2) clock = ~clock;

  // Shift mode: scan_mode selects scan_clk at the top, and scan_en holds every flop on SI
`ifdef SCAN_TOP
  lompoc_dae dut (
    .clk      (1'b0),
    .scan_clk (clock),
    .scan_mode(1'b1),
    .scan_en  (1'b1),
    .rst_n    (1'b0),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  lompoc_partition dut (
    .clk     (clock),
    .scan_en (1'b1),
    .rst_n   (1'b0),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`endif

  // Latency at which scan_out[chain] repeats scan_in[source], or -1. Icarus 13 crashes on a
  // return from inside these loops, so the search ends through its loop condition.
  function automatic int find_latency(int chain, int source, bit inverted);
    int found = -1;
    bit matched;
    for (int latency = 1; latency < CYCLES - 64 && found < 0; latency++) begin
      matched = 1'b1;
      for (int cycle = latency - 1; cycle < CYCLES && matched; cycle++)
        matched = received[cycle][chain] === (sent[cycle + 1 - latency][source] ^ inverted);
      if (matched)
        found = latency;
    end
    return found;
  endfunction

  initial begin
    int latency;
    int mismatches;
    int first;
    int compared;
    void'($value$plusargs("seed=%d", seed));

    // Shift
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        sent[cycle][chain] = $random(seed) & 1;
      scan_in = sent[cycle];
      @(posedge clock);
      @(negedge clock);
      received[cycle] = scan_out;
    end

    // A bit applied before edge t leaves the chain after edge t + length - 1.
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      first = -1;
      compared = 0;
      for (int cycle = chain_length(chain) - 1; cycle < CYCLES; cycle++) begin
        compared++;
        if (received[cycle][chain] !== (sent[cycle + 1 - chain_length(chain)][chain] ^ INVERTED[chain])) begin
          mismatches++;
          if (first < 0)
            first = cycle;
        end
      end
      $display("chain %0d: length %0d, %0s, %0d bits compared, %0d mismatches", chain, chain_length(chain),
               INVERTED[chain] ? "inverted" : "true", compared, mismatches);
      if (mismatches) begin
        failures++;
        $display("  first mismatch after edge %0d: scan_out[%0d] = %b", first + 1, chain, received[first][chain]);

        // Where the chain's output comes from instead
        for (int source = 0; source < CHAINS; source++)
          for (int inverted = 0; inverted < 2; inverted++) begin
            latency = find_latency(chain, source, inverted);
            if (latency > 0)
              $display("  scan_out[%0d] repeats scan_in[%0d]%0s after %0d edges", chain, source,
                       inverted ? " inverted" : "", latency);
          end
      end
    end

    $display("%0d chains, %0d cycles of %0.1f ns", CHAINS, CYCLES, PERIOD);
    if (failures)
      $display("scan_shift_tb: FAIL, %0d of %0d chains", failures, CHAINS);
    else
      $display("scan_shift_tb: PASS");
    $finish;
  end

endmodule
