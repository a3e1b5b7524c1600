// Ready check in reset

// Tallies of all bound checks, so that the last one to finish gives the verdict
package ready_check_pkg;
  int units = 0;
  int finished = 0;
  int failures = 0;
  longint reset_cycles = 0;
  string idle_units = "";
endpackage

// A transfer taken in a cycle of its unit's reset is lost, so the ready must
// be low in every such cycle, the first one included.
module ready_check #(
  parameter string READY = "ready"
) (
  input logic core_clk,
  input logic reset_n,
  input logic ready
);

  import ready_check_pkg::*;

  int resets = 0;
  int cycle_of_reset = 0;
  longint cycles = 0;
  int lapses = 0;

  initial units++;

  // Check the ready at every edge that ends a cycle of reset
  always @(posedge core_clk) begin
    if (reset_n === 1'b0) begin
      if (cycle_of_reset == 0) resets++;
      cycle_of_reset++;
      cycles++;
      assert (ready === 1'b0)
      else begin
        lapses++;
        $error("ready-reset FAIL: %m: %s is %b in cycle %0d of reset %0d", READY, ready, cycle_of_reset, resets);
      end
    end else begin
      cycle_of_reset = 0;
    end
  end

  // Add this unit to the tallies and report
  final begin
    finished++;
    failures += lapses;
    reset_cycles += cycles;
    if (resets == 0) idle_units = {idle_units, " ", $sformatf("%m")};
    $display("ready-reset: %m: %s not low in %0d of %0d cycles over %0d resets", READY, lapses, cycles, resets);
    if (finished == units) begin
      if (failures == 0 && idle_units == "")
        $display("ready-reset PASS: %0d readies low in all %0d cycles of their units' resets", units, reset_cycles);
      else if (failures > 0)
        $display("ready-reset FAIL: a ready not low in %0d of %0d cycles of its unit's reset", failures, reset_cycles);
      else
        $display("ready-reset FAIL: no reset seen by%s", idle_units);
    end
  end

endmodule

bind above_buf ready_check #(.READY("above_wr_ready")) u_write_ready_check (
  .core_clk (core_clk),
  .reset_n  (rst_n),
  .ready    (above_wr_ready)
);

bind above_buf ready_check #(.READY("above_rd_ready")) u_read_ready_check (
  .core_clk (core_clk),
  .reset_n  (rst_n),
  .ready    (above_rd_ready)
);

bind jnd_build ready_check #(.READY("src_ready")) u_ready_check (
  .core_clk (core_clk),
  .reset_n  (rst_n),
  .ready    (src_ready)
);

bind tile_cand_skid ready_check #(.READY("cand_ready")) u_ready_check (
  .core_clk (core_clk),
  .reset_n  (reset_n),
  .ready    (cand_ready)
);
