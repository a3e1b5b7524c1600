// Control outputs known after reset
module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mde_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AHB_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 200;
  localparam int SOURCE_BEATS = 1024;
  localparam int CANDIDATES = 4;
  localparam int WAIT_LIMIT = 2000;
  localparam int CORE_OUTPUTS = 14;
  localparam int CONTROL_OUTPUTS = 16;
  localparam int PORT_SOURCE = TILES;
  localparam int PORT_AHB = TILES + 1;

  `include "tb/mde_top_dut.svh"

  // Tie ahb_hready to the slave's own, as a lone slave on the bus
  assign ahb_hready = ahb_hreadyout;

  always #444ps core_clk = ~core_clk;
  always #1000ps ahb_clk = ~ahb_clk;

  // Control outputs and their X counts
  string names [CONTROL_OUTPUTS] = '{
    "cand0_ready", "cand1_ready", "cand2_ready", "cand3_ready",
    "cand4_ready", "cand5_ready", "cand6_ready", "cand7_ready",
    "src_ready", "dec_valid", "dec_empty", "above_wr_ready",
    "above_rd_ready", "above_rd_data_valid", "ahb_hreadyout", "ahb_hresp"
  };
  int unsigned unknown [CONTROL_OUTPUTS];
  longint first_unknown [CONTROL_OUTPUTS];
  bit core_checking = 1'b0;
  bit ahb_checking = 1'b0;
  longint core_cycles = 0;
  longint ahb_cycles = 0;
  int stalls = 0;
  int decisions = 0;

  // ERROR responses, counted with +error_response on an RTL that has them
  bit error_response = 1'b0;
  bit error_window = 1'b0;
  int error_cycles = 0;
  int hresp_raised = 0;
  int error_faults = 0;

  // Count the decisions of the traffic
  always @(posedge core_clk) begin
    if (core_checking && dec_valid === 1'b1) begin
      decisions++;
      $display("[%0t] xcheck: decision for block %0d, slot %0d, cost %0d", $realtime, dec_block, dec_slot, dec_cost);
    end
  end

  function automatic logic [CORE_OUTPUTS-1:0] core_controls();
    return {above_rd_data_valid, above_rd_ready, above_wr_ready, dec_empty, dec_valid, src_ready, cand_ready};
  endfunction

  // Note an unknown on an output once checking has started
  function automatic void note(int index, logic value, longint cycle);
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = cycle;
      end
      unknown[index]++;
    end
  endfunction

  // Sample the core's controls just before each rising edge
  always @(negedge core_clk) begin
    if (core_checking) begin
      logic [CORE_OUTPUTS-1:0] controls;
      controls = core_controls();
      core_cycles++;
      for (int i = 0; i < CORE_OUTPUTS; i++) begin
        note(i, controls[i], core_cycles);
      end
    end
  end

  // Sample the AHB side's controls
  always @(negedge ahb_clk) begin
    if (ahb_checking) begin
      ahb_cycles++;
      note(CORE_OUTPUTS, ahb_hreadyout, ahb_cycles);
      note(CORE_OUTPUTS + 1, ahb_hresp, ahb_cycles);
      if (error_response && error_window && ahb_hresp === 1'b1) begin
        error_cycles++;
      end
      if (error_response && !error_window && ahb_hresp !== 1'b0) begin
        hresp_raised++;
      end
    end
  end

  // Ready of a candidate link, the source or the AHB slave
  function automatic logic ready_of(int port);
    if (port < TILES) return cand_ready[port];
    return port == PORT_SOURCE ? src_ready : ahb_hreadyout;
  endfunction

  // Wait for a ready on its own clock, counting a stall when it stays low
  task automatic wait_ready(int port, output bit stalled);
    int waits = 0;
    do begin
      if (port == PORT_AHB) @(posedge ahb_clk);
      else @(posedge core_clk);
      waits++;
    end while (ready_of(port) !== 1'b1 && waits < WAIT_LIMIT);
    stalled = waits >= WAIT_LIMIT;
    if (stalled) stalls++;
  endtask

  // AHB transfers, one at a time
  task automatic ahb_transfer(logic write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    bit stalled;
    @(negedge ahb_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    ahb_hsize = 3'd2;
    wait_ready(PORT_AHB, stalled);
    @(negedge ahb_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    wait_ready(PORT_AHB, stalled);
    rdata = ahb_hrdata;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1'b1, addr, data, ignored);
  endtask

  // Make one transfer to an unmapped word, which must take exactly two ERROR cycles
  task automatic unmapped_transfer(logic write, logic [11:0] addr);
    logic [31:0] ignored;
    int counted;
    counted = error_cycles;
    error_window = 1'b1;
    ahb_transfer(write, addr, 32'hDEAD_0000 | 32'(addr), ignored);
    error_window = 1'b0;
    $display("[%0t] xcheck: %s of unmapped 0x%03h answered in %0d ERROR cycles", $realtime,
             write ? "write" : "read", addr, error_cycles - counted);
    if (error_cycles - counted != 2) begin
      error_faults++;
      $display("xcheck: unmapped 0x%03h took %0d ERROR cycles, 2 expected", addr, error_cycles - counted);
    end
  endtask

  // Load a small configuration and commit it
  task automatic configure();
    logic [31:0] jnd [8] = '{32'd512, 32'd6, 32'd16, 32'd4, 32'd8, 32'd32, 32'd100, 32'd12};
    logic [31:0] status;
    for (int q = 0; q < 4; q++) begin
      ahb_write(12'h000 + 12'(4 * q), 32'h40 * (q + 1));
    end
    foreach (jnd[i]) ahb_write(12'h100 + 12'(4 * i), jnd[i]);
    ahb_write(12'h140, 32'd1);
    for (int poll = 0; poll < 100; poll++) begin
      ahb_transfer(1'b0, 12'h144, '0, status);
      if (status[2] === 1'b0 && status[0] === 1'b0) begin
        $display("[%0t] xcheck: configuration committed, STATUS %b", $realtime, status[3:0]);
        return;
      end
    end
    $display("[%0t] xcheck: configuration not taken, STATUS %b", $realtime, status[3:0]);
    stalls++;
  endtask

  // Send the first beats of a CTU
  task automatic send_source();
    bit stalled;
    for (int beat = 0; beat < SOURCE_BEATS; beat++) begin
      @(negedge core_clk);
      src_valid = 1'b1;
      src_first = (beat == 0);
      src_qp = 6'd2;
      src_tag = 16'h0A5A;
      src_samples = {4{10'(beat * 7 + 3)}};
      wait_ready(PORT_SOURCE, stalled);
      if (stalled) break;
    end
    @(negedge core_clk);
    src_valid = 1'b0;
    src_first = 1'b0;
  endtask

  // Send the four candidates of the first block on a link
  task automatic send_candidates(int t);
    bit stalled;
    for (int beat = 0; beat < CANDIDATES * BEATS; beat++) begin
      @(negedge core_clk);
      cand_valid[t] = 1'b1;
      cand_first[t] = (beat % BEATS == 0);
      cand_empty[t] = (t == 7);
      cand_rate[t] = 16'(40 * t + 16);
      cand_mode[t] = 6'(t + 8 * (beat / BEATS));
      cand_samples[t] = {LANES{10'(beat * 5 + t)}};
      wait_ready(t, stalled);
      if (stalled) break;
    end
    @(negedge core_clk);
    cand_valid[t] = 1'b0;
    cand_first[t] = 1'b0;
  endtask

  // Write and read the above row, with one collision and one unmapped read
  task automatic use_above_row();
    @(negedge core_clk);
    above_wr_valid = 1'b1;
    above_wr_addr = 10'd5;
    above_wr_data = {4{32'hC0DE_0005}};
    above_rd_valid = 1'b1;
    above_rd_addr = 10'd5;
    @(posedge core_clk);
    @(negedge core_clk);
    above_wr_valid = 1'b0;
    above_rd_valid = 1'b0;
    repeat (2) @(negedge core_clk);
    above_rd_valid = 1'b1;
    above_rd_addr = 10'd800;
    @(posedge core_clk);
    @(negedge core_clk);
    above_rd_valid = 1'b0;
  endtask

  initial begin
    int failed;

    error_response = $test$plusargs("error_response");
    // Reset both domains together
    $display("[%0t] xcheck: resets asserted", $realtime);
    fork
      begin
        repeat (CORE_RESET_CYCLES + 2) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        repeat (AHB_RESET_CYCLES + 2) @(posedge ahb_clk);
        @(negedge ahb_clk);
        ahb_rst_n = 1'b1;
        ahb_checking = 1'b1;
      end
    join
    $display("[%0t] xcheck: resets released, checking control outputs", $realtime);

    // Idle
    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("[%0t] xcheck: %0d idle cycles done", $realtime, IDLE_CYCLES);

    // Light traffic on every link
    configure();
    fork
      send_source();
      use_above_row();
    join_none
    for (int t = 0; t < TILES; t++) begin
      fork
        automatic int link = t;
        send_candidates(link);
      join_none
    end
    wait fork;
    $display("[%0t] xcheck: traffic sent", $realtime);

    // Unmapped words below ID, in the JND hole and at the top of the space
    if (error_response) begin
      unmapped_transfer(1'b0, 12'h14C);
      unmapped_transfer(1'b1, 12'h120);
      unmapped_transfer(1'b0, 12'hFFC);
      configure();
    end
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // Report
    failed = 0;
    for (int i = 0; i < CONTROL_OUTPUTS; i++) begin
      if (unknown[i] != 0) begin
        failed++;
        $display("xcheck: %s unknown in %0d cycles, first in cycle %0d after release", names[i], unknown[i], first_unknown[i]);
      end
    end
    if (error_response) begin
      $display("xcheck: %0d ERROR cycles in the unmapped transfers, %0d other AHB cycles after reset with ahb_hresp not low",
               error_cycles, hresp_raised);
      if (hresp_raised != 0) begin
        error_faults++;
        $display("xcheck: ahb_hresp not low in %0d AHB cycles outside the unmapped transfers", hresp_raised);
      end
    end
    if (failed != 0 || stalls != 0 || decisions == 0 || error_faults != 0) begin
      $error("xcheck FAIL: %0d of %0d control outputs unknown after reset in %0d core and %0d AHB cycles, %0d transfers never completed, %0d decisions",
             failed, CONTROL_OUTPUTS, core_cycles, ahb_cycles, stalls, decisions);
    end
    else begin
      $display("xcheck PASS: %0d control outputs known in %0d core and %0d AHB cycles after reset, %0d decisions",
               CONTROL_OUTPUTS, core_cycles, ahb_cycles, decisions);
    end
    $finish;
  end

endmodule
