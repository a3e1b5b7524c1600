// Scan shift through every chain
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scan_shift_chains_pkg::*;

  localparam int EXTRA_CYCLES = 64;
  localparam real SHIFT_PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;

  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

  scan_shift_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Bits driven before each rising edge, per chain
  bit driven [WIDTH][];
  int unsigned mismatches [WIDTH];
  int unsigned unknowns [WIDTH];
  int first_bad [WIDTH];
  int longest;
  int cycles;
  int unsigned lfsr = 32'hACE1_2468;

  function automatic bit next_bit();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  initial begin
    int chains;
    int flops;
    int failed;

    longest = 0;
    chains = 0;
    flops = 0;
    for (int k = 0; k < WIDTH; k++) begin
      if (LENGTH[k] > 0) begin
        chains++;
        flops += LENGTH[k];
      end
      longest = (LENGTH[k] > longest) ? LENGTH[k] : longest;
      first_bad[k] = -1;
    end
    cycles = longest + EXTRA_CYCLES;
    for (int k = 0; k < WIDTH; k++) begin
      driven[k] = new[cycles + 1];
    end
    $display("scan_shift: %s, %0d chains of %0d flops, longest %0d, %0d shift cycles at %.1f ns",
             LEVEL, chains, flops, longest, cycles, SHIFT_PERIOD_NS);

    // Shift a random pattern into every chain
    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      @(negedge clk);
      if (edge_index > 1) begin
        check_outputs(edge_index - 1);
      end
      for (int k = 0; k < WIDTH; k++) begin
        driven[k][edge_index] = next_bit();
        scan_in[k] = driven[k][edge_index];
      end
      if (edge_index % 100 == 0) begin
        $display("scan_shift: %0d of %0d cycles shifted", edge_index, cycles);
      end
    end
    @(negedge clk);
    check_outputs(cycles);

    // Report each chain
    failed = 0;
    for (int k = 0; k < WIDTH; k++) begin
      if (LENGTH[k] == 0) continue;
      if (mismatches[k] != 0 || unknowns[k] != 0) begin
        failed++;
        $display("scan_shift: chain %0d of %0d flops: %0d wrong and %0d unknown bits, first after edge %0d",
                 k, LENGTH[k], mismatches[k], unknowns[k], first_bad[k]);
      end
    end
    if (failed != 0) begin
      $error("scan_shift FAIL: %s, %0d of %0d chains wrong", LEVEL, failed, chains);
    end
    else begin
      $display("scan_shift PASS: %s, %0d chains of %0d flops, each bit out after exactly its chain length",
               LEVEL, chains, flops);
    end
    $finish;
  end

  // A bit driven before edge j leaves a chain of n flops after edge j + n - 1,
  // inverted once per flop because SDFH has only QN.
  task automatic check_outputs(int edge_index);
    for (int k = 0; k < WIDTH; k++) begin
      int n;
      int source;
      logic expected;
      n = LENGTH[k];
      if (n == 0) continue;
      source = edge_index - n + 1;
      if (source < 1) continue;
      expected = driven[k][source] ^ n[0];
      if ($isunknown(scan_out[k])) begin
        unknowns[k]++;
        if (first_bad[k] < 0) first_bad[k] = edge_index;
      end
      else if (scan_out[k] !== expected) begin
        mismatches[k]++;
        if (first_bad[k] < 0) first_bad[k] = edge_index;
      end
    end
  endtask

endmodule
