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

  // clocks and resets
  logic core_clk = 1'b0;
  logic ahb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_rst_n = 1'b0;

  always #444ps core_clk = ~core_clk;
  always #1000ps ahb_clk = ~ahb_clk;

  // candidate links
  logic [TILES-1:0] cand_valid = '0;
  logic [TILES-1:0] cand_first = '0;
  logic [TILES-1:0] cand_empty = '0;
  logic [10*LANES-1:0] cand_samples [TILES];
  logic [15:0] cand_rate [TILES];
  logic [5:0] cand_mode [TILES];
  wire [TILES-1:0] cand_ready;

  // source, decision and above row
  logic src_valid = 1'b0;
  logic src_first = 1'b0;
  logic [39:0] src_samples = '0;
  logic [5:0] src_qp = '0;
  logic [15:0] src_tag = '0;
  wire src_ready;
  wire dec_valid;
  wire [15:0] dec_tag;
  wire [3:0] dec_block;
  wire [4:0] dec_slot;
  wire [5:0] dec_mode;
  wire [31:0] dec_cost;
  wire dec_empty;
  logic above_wr_valid = 1'b0;
  logic [9:0] above_wr_addr = '0;
  logic [127:0] above_wr_data = '0;
  logic above_rd_valid = 1'b0;
  logic [9:0] above_rd_addr = '0;
  wire above_wr_ready;
  wire above_rd_ready;
  wire above_rd_data_valid;
  wire [127:0] above_rd_data;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  // test
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  initial begin
    for (int t = 0; t < TILES; t++) begin
      cand_samples[t] = '0;
      cand_rate[t] = '0;
      cand_mode[t] = '0;
    end
  end

  mde_top dut (
    .cand0_valid (cand_valid[0]), .cand0_ready (cand_ready[0]), .cand0_first (cand_first[0]),
    .cand0_samples (cand_samples[0]), .cand0_rate (cand_rate[0]), .cand0_mode (cand_mode[0]), .cand0_empty (cand_empty[0]),
    .cand1_valid (cand_valid[1]), .cand1_ready (cand_ready[1]), .cand1_first (cand_first[1]),
    .cand1_samples (cand_samples[1]), .cand1_rate (cand_rate[1]), .cand1_mode (cand_mode[1]), .cand1_empty (cand_empty[1]),
    .cand2_valid (cand_valid[2]), .cand2_ready (cand_ready[2]), .cand2_first (cand_first[2]),
    .cand2_samples (cand_samples[2]), .cand2_rate (cand_rate[2]), .cand2_mode (cand_mode[2]), .cand2_empty (cand_empty[2]),
    .cand3_valid (cand_valid[3]), .cand3_ready (cand_ready[3]), .cand3_first (cand_first[3]),
    .cand3_samples (cand_samples[3]), .cand3_rate (cand_rate[3]), .cand3_mode (cand_mode[3]), .cand3_empty (cand_empty[3]),
    .cand4_valid (cand_valid[4]), .cand4_ready (cand_ready[4]), .cand4_first (cand_first[4]),
    .cand4_samples (cand_samples[4]), .cand4_rate (cand_rate[4]), .cand4_mode (cand_mode[4]), .cand4_empty (cand_empty[4]),
    .cand5_valid (cand_valid[5]), .cand5_ready (cand_ready[5]), .cand5_first (cand_first[5]),
    .cand5_samples (cand_samples[5]), .cand5_rate (cand_rate[5]), .cand5_mode (cand_mode[5]), .cand5_empty (cand_empty[5]),
    .cand6_valid (cand_valid[6]), .cand6_ready (cand_ready[6]), .cand6_first (cand_first[6]),
    .cand6_samples (cand_samples[6]), .cand6_rate (cand_rate[6]), .cand6_mode (cand_mode[6]), .cand6_empty (cand_empty[6]),
    .cand7_valid (cand_valid[7]), .cand7_ready (cand_ready[7]), .cand7_first (cand_first[7]),
    .cand7_samples (cand_samples[7]), .cand7_rate (cand_rate[7]), .cand7_mode (cand_mode[7]), .cand7_empty (cand_empty[7]),
    .src_valid (src_valid), .src_ready (src_ready), .src_samples (src_samples), .src_first (src_first),
    .src_qp (src_qp), .src_tag (src_tag),
    .dec_valid (dec_valid), .dec_tag (dec_tag), .dec_block (dec_block), .dec_slot (dec_slot),
    .dec_mode (dec_mode), .dec_cost (dec_cost), .dec_empty (dec_empty),
    .above_wr_valid (above_wr_valid), .above_wr_ready (above_wr_ready), .above_wr_addr (above_wr_addr),
    .above_wr_data (above_wr_data), .above_rd_valid (above_rd_valid), .above_rd_ready (above_rd_ready),
    .above_rd_addr (above_rd_addr), .above_rd_data_valid (above_rd_data_valid), .above_rd_data (above_rd_data),
    .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize), .ahb_hburst (3'd0), .ahb_hprot (4'd0), .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hreadyout), .ahb_hreadyout (ahb_hreadyout), .ahb_hresp (ahb_hresp), .ahb_hrdata (ahb_hrdata),
    .core_clk (core_clk), .core_rst_n (core_rst_n), .ahb_clk (ahb_clk), .ahb_rst_n (ahb_rst_n),
    .scan_en (scan_en), .scan_mode (scan_mode), .scan_in (scan_in), .scan_out (scan_out)
  );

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
    end
  end

  // AHB transfers, one at a time
  task automatic ahb_transfer(logic write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waits;
    @(negedge ahb_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    ahb_hsize = 3'd2;
    waits = 0;
    do begin
      @(posedge ahb_clk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT);
    if (waits >= WAIT_LIMIT) stalls++;
    @(negedge ahb_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    do begin
      @(posedge ahb_clk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT);
    if (waits >= WAIT_LIMIT) stalls++;
    rdata = ahb_hrdata;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1'b1, addr, data, ignored);
  endtask

  // Load a small configuration and commit it
  task automatic configure();
    logic [31:0] status;
    for (int q = 0; q < 4; q++) begin
      ahb_write(12'h000 + 12'(4 * q), 32'h40 * (q + 1));
    end
    ahb_write(12'h100, 32'd512);
    ahb_write(12'h104, 32'd6);
    ahb_write(12'h108, 32'd16);
    ahb_write(12'h10C, 32'd4);
    ahb_write(12'h110, 32'd8);
    ahb_write(12'h114, 32'd32);
    ahb_write(12'h118, 32'd100);
    ahb_write(12'h11C, 32'd12);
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
    int waits;
    for (int beat = 0; beat < SOURCE_BEATS; beat++) begin
      @(negedge core_clk);
      src_valid = 1'b1;
      src_first = (beat == 0);
      src_qp = 6'd2;
      src_tag = 16'h0A5A;
      src_samples = {4{10'(beat * 7 + 3)}};
      waits = 0;
      do begin
        @(posedge core_clk);
        waits++;
      end while (src_ready !== 1'b1 && waits < WAIT_LIMIT);
      if (waits >= WAIT_LIMIT) begin
        stalls++;
        break;
      end
    end
    @(negedge core_clk);
    src_valid = 1'b0;
    src_first = 1'b0;
  endtask

  // Send the four candidates of the first block on a link
  task automatic send_candidates(int t);
    int waits;
    for (int beat = 0; beat < CANDIDATES * BEATS; beat++) begin
      @(negedge core_clk);
      cand_valid[t] = 1'b1;
      cand_first[t] = (beat % BEATS == 0);
      cand_empty[t] = (t == 7);
      cand_rate[t] = 16'(40 * t + 16);
      cand_mode[t] = 6'(t + 8 * (beat / BEATS));
      cand_samples[t] = {LANES{10'(beat * 5 + t)}};
      waits = 0;
      do begin
        @(posedge core_clk);
        waits++;
      end while (cand_ready[t] !== 1'b1 && waits < WAIT_LIMIT);
      if (waits >= WAIT_LIMIT) begin
        stalls++;
        break;
      end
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
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // Report
    failed = 0;
    for (int i = 0; i < CONTROL_OUTPUTS; i++) begin
      if (unknown[i] != 0) begin
        failed++;
        $display("xcheck: %s unknown in %0d cycles, first in cycle %0d after release", names[i], unknown[i], first_unknown[i]);
      end
    end
    if (failed != 0 || stalls != 0 || decisions == 0) begin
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
