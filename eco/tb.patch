--- a/tb/mde_tb.sv
+++ b/tb/mde_tb.sv
@@ -32,6 +32,11 @@
     logic        write;
     logic [11:0] addr;
     logic [2:0]  size;
+    logic [2:0]  burst;
+    logic        burst_given;
+    logic        cancel;
+    logic        dropped;
+    logic        resp;
     logic [31:0] wdata;
     logic [31:0] rdata;
     logic [7:0]  waits;
@@ -770,6 +775,30 @@
 
   // AHB clock: response checks
 
+  mde_ahb_response ahb_model = new();
+  int ahb_errors = 0;
+  int ahb_wait_states = 0;
+
+  // Compare the cycle that ends at this edge with the model
+  function automatic void check_ahb_response();
+    bit pin = ahb_rst_n === 1'b1;
+    string subject = "AHB response with no transfer";
+    string after = ", ahb_rst_n low";
+    if (ahb_model.state != AHB_IDLE)
+      subject = $sformatf("AHB response to the %s of %03h", ahb_model.write ? "write" : "read", ahb_model.addr);
+    if (pin) after = ahb_model.since_release <= 3 ? $sformatf(", %0d edges after ahb_rst_n was released", ahb_model.since_release) : "";
+    if (ahb_hreadyout !== ahb_model.hreadyout() || ahb_hresp !== ahb_model.hresp(pin))
+      fail($sformatf("%s%s: hreadyout %b hresp %b, expected %s", subject, after, ahb_hreadyout, ahb_hresp,
+                     pin ? ahb_model.text() : "OKAY"));
+    if (ahb_model.state == AHB_ERROR_SECOND && pin) begin
+      ahb_errors++;
+      if (ahb_hrdata !== '0)
+        fail($sformatf("AHB ERROR to the %s of %03h returns read data %08h, expected 0",
+                       ahb_model.write ? "write" : "read", ahb_model.addr, ahb_hrdata));
+    end
+    if (ahb_model.state == AHB_WAIT) ahb_wait_states++;
+  endfunction
+
   always @(posedge ahb_clk) begin
     ahb_cycle = ahb_cycle + 1;
     if (!ahb_rst_n) begin
@@ -781,10 +810,25 @@
     end else begin
       ahb_reset_edges = 0;
     end
-    if (ahb_checks_on && ahb_hresp !== 1'b0) fail("ahb_hresp is not OKAY");
+    if (ahb_checks_on) check_ahb_response();
+    ahb_model.step(ahb_rst_n === 1'b1, ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1,
+                   ahb_haddr, ahb_hwrite === 1'b1);
     if (ahb_checks_on && $isunknown(ahb_hreadyout)) fail("ahb_hreadyout is unknown after reset");
   end
 
+  // Hold ahb_hresp at OKAY while the pin is low, between edges too
+  function automatic void check_hresp_in_reset(string when);
+    if (ahb_rst_n === 1'b0 && ahb_hresp !== 1'b0)
+      fail($sformatf("ahb_hresp is %b %s while ahb_rst_n is asserted, expected OKAY", ahb_hresp, when));
+  endfunction
+
+  always @(negedge ahb_clk) check_hresp_in_reset("between edges");
+
+  always @(ahb_rst_n or ahb_hresp) begin
+    #0.01;
+    check_hresp_in_reset("10 ps after a change");
+  end
+
   // AHB master
 
   // Drive a fixed skew after the edge. Verilator runs an assignment in a task
@@ -807,6 +851,11 @@
     op.write = write;
     op.addr = addr;
     op.size = size;
+    op.burst = '0;
+    op.burst_given = 0;
+    op.cancel = 0;
+    op.dropped = 0;
+    op.resp = 0;
     op.wdata = wdata;
     op.rdata = '0;
     op.waits = '0;
@@ -814,24 +863,29 @@
   endfunction
 
   // Run the queued transfers back to back, address phase over the previous data phase
+  // A transfer marked cancel turns into IDLE in the second cycle of an ERROR to the one before it.
   task automatic ahb_run();
     int issue = 0;
     int data = -1;
+    int stalled = 0;
+    bit idle_now = 0;
     ahb_aborted = 0;
     while (issue < ahb_ops.size() || data >= 0) begin
       bit hready_now;
       bit started;
-      if (issue < ahb_ops.size()) begin
+      bit driven = !idle_now && issue < ahb_ops.size();
+      if (driven) begin
         ahb_hsel = ahb_ops[issue].sel;
         ahb_htrans = ahb_ops[issue].trans;
         ahb_haddr = ahb_ops[issue].addr;
         ahb_hwrite = ahb_ops[issue].write;
         ahb_hsize = ahb_ops[issue].size;
-        ahb_hburst = 3'($urandom);
+        ahb_hburst = ahb_ops[issue].burst_given ? ahb_ops[issue].burst : 3'($urandom);
         ahb_hprot = 4'($urandom);
       end else begin
         ahb_idle_bus();
       end
+      idle_now = 0;
 
       // Sample at the edge
       @(posedge ahb_clk);
@@ -847,13 +901,24 @@
       if (data >= 0) begin
         if (ahb_hreadyout === 1'b1) begin
           ahb_ops[data].rdata = ahb_hrdata;
+          ahb_ops[data].resp = ahb_hresp;
           data = -1;
+          stalled = 0;
         end else begin
-          ahb_ops[data].waits++;
-          if (int'(ahb_ops[data].waits) > AHB_MAX_WAITS) fail("AHB data phase never completes");
+          stalled++;
+          if (stalled > AHB_MAX_WAITS) fail("AHB data phase never completes");
+          if (ahb_hresp !== 1'b1) ahb_ops[data].waits++;
+          else if (driven && ahb_ops[issue].cancel) begin
+            // Drop the rest of a burst with it
+            do begin
+              ahb_ops[issue].dropped = 1;
+              issue++;
+            end while (issue < ahb_ops.size() && ahb_ops[issue].trans == TRANS_SEQ);
+            idle_now = 1;
+          end
         end
       end
-      if (hready_now && issue < ahb_ops.size()) begin
+      if (hready_now && driven) begin
         if (ahb_ops[issue].sel && ahb_ops[issue].trans[1]) begin
           data = issue;
           started = 1;
@@ -1843,6 +1908,477 @@
     wait_decided("written configuration");
   endtask
 
+  // test: ERROR response
+
+  // Unmapped words, the short range a fifth of the time
+  function automatic logic [11:0] random_unmapped();
+    if (chance(20)) return 12'h120 + 12'(4 * $urandom_range(7, 0));
+    return 12'h14C + 12'(4 * $urandom_range(940, 0));
+  endfunction
+
+  // Mapped words, parameter registers, COMMIT, STATUS and ID alike
+  function automatic logic [11:0] random_mapped();
+    int pick = int'($urandom_range(74, 0));
+    if (pick < 72) return 12'(4 * pick);
+    return ADDR_COMMIT + 12'(4 * (pick - 72));
+  endfunction
+
+  function automatic logic [2:0] random_size();
+    return 3'($urandom_range(2, 0));
+  endfunction
+
+  // Place a transfer on a word at a byte offset that its size allows
+  function automatic logic [11:0] sized_addr(logic [11:0] word, logic [2:0] size);
+    case (size)
+      SIZE_BYTE: return {word[11:2], 2'($urandom)};
+      SIZE_HALF: return {word[11:2], 1'($urandom), 1'b0};
+      default:   return {word[11:2], 2'b00};
+    endcase
+  endfunction
+
+  // A random transfer, now and then one that is not taken. A word write to
+  // COMMIT keeps bit 0 low, so that no commit starts.
+  function automatic ahb_op_t random_transfer(int unmapped_pct);
+    logic [2:0] size = random_size();
+    logic [11:0] word = chance(unmapped_pct) ? random_unmapped() : random_mapped();
+    logic [31:0] data = chance(20) ? 32'h1 : $urandom;
+    ahb_op_t op;
+    if (word == ADDR_COMMIT) data[0] = 1'b0;
+    op = ahb_op(chance(50), sized_addr(word, size), data, size);
+    op.cancel = chance(30);
+    if (chance(5)) op.trans = chance(50) ? TRANS_BUSY : TRANS_IDLE;
+    if (chance(5)) op.sel = 0;
+    return op;
+  endfunction
+
+  // Queue the beats of a burst, NONSEQ then SEQ, each carrying its hburst
+  function automatic void push_burst(bit write, logic [11:0] start, logic [2:0] size, logic [2:0] burst, int beats,
+                                     bit cancel = 0);
+    int bytes = 1 << size;
+    int span = beats * bytes;
+    bit wrap = burst == 3'd2 || burst == 3'd4 || burst == 3'd6;
+    for (int beat = 0; beat < beats; beat++) begin
+      ahb_op_t op;
+      int addr = int'(start) + beat * bytes;
+      if (wrap) addr = int'(start) - int'(start) % span + (int'(start) % span + beat * bytes) % span;
+      op = ahb_op(write, 12'(addr), $urandom, size, beat == 0 ? TRANS_NONSEQ : TRANS_SEQ);
+      if ({op.addr[11:2], 2'b00} == ADDR_COMMIT) op.wdata[0] = 1'b0;
+      op.burst = burst;
+      op.burst_given = 1;
+      op.cancel = cancel && beat > 0;
+      ahb_ops.push_back(op);
+    end
+  endfunction
+
+  // Check the last run in order: ERROR exactly at unmapped words, read data
+  // from the set, and every word write to a parameter register kept in it.
+  // STATUS reads are left to their own checks.
+  function automatic void ahb_check_run(mde_config shadow, string what);
+    foreach (ahb_ops[i]) begin
+      ahb_op_t op = ahb_ops[i];
+      bit unmapped = !register_mapped(op.addr);
+      if (!op.sel || !op.trans[1] || op.dropped) continue;
+      if (op.resp !== unmapped)
+        fail($sformatf("%s: %s of %03h at size %0d ended %s, expected %s", what, op.write ? "write" : "read",
+                       op.addr, op.size, op.resp === 1'b1 ? "ERROR" : "OKAY", unmapped ? "ERROR" : "OKAY"));
+      if (op.write) begin
+        if (!unmapped && op.size == SIZE_WORD) shadow.set_register(op.addr, op.wdata);
+      end else if ({op.addr[11:2], 2'b00} != ADDR_STATUS && op.rdata !== shadow.register(op.addr)) begin
+        fail($sformatf("%s: read of %03h returns %08h, expected %08h", what, op.addr, op.rdata, shadow.register(op.addr)));
+      end
+    end
+  endfunction
+
+  function automatic int count_dropped();
+    int dropped = 0;
+    foreach (ahb_ops[i]) dropped += int'(ahb_ops[i].dropped);
+    return dropped;
+  endfunction
+
+  // Read back every register but STATUS's changing bits
+  task automatic registers_expect(mde_config shadow, logic [31:0] status, string what);
+    read_config_expect(shadow, what);
+    reg_expect(ADDR_ID, ID_VALUE, what);
+    reg_expect(ADDR_COMMIT, 32'h0, what);
+    status_expect(status, what);
+  endtask
+
+  task automatic ahb_idle_cycles(int count);
+    repeat (count) @(posedge ahb_clk);
+    #AHB_SKEW;
+  endtask
+
+  task automatic test_errors();
+    mde_config shadow = mde_stimulus::random_config("written", 0);
+    logic [11:0] edges [14] = '{12'h0FC, 12'h100, 12'h11C, 12'h120, 12'h124, 12'h138, 12'h13C, 12'h140, 12'h144,
+                                12'h148, 12'h14C, 12'h150, 12'hFF8, 12'hFFC};
+    int errors_before;
+    int dropped = 0;
+    int kept = 0;
+
+    power_up();
+    write_config(shadow);
+
+    // Edges of both ranges, one transfer at a time
+    note("errors: edges of both unmapped ranges and their mapped neighbours, read and write at every size");
+    errors_before = ahb_errors;
+    foreach (edges[e]) begin
+      for (int size = 0; size <= 2; size++) begin
+        for (int write = 0; write <= 1; write++) begin
+          logic [31:0] data = $urandom;
+          if (edges[e] == ADDR_COMMIT) data[0] = 1'b0;
+          ahb_ops.delete();
+          ahb_ops.push_back(ahb_op(write, sized_addr(edges[e], 3'(size)), data, 3'(size)));
+          ahb_run();
+          ahb_check_run(shadow, $sformatf("edge %03h", edges[e]));
+        end
+      end
+    end
+    if (ahb_errors - errors_before != 48)
+      fail($sformatf("edges: %0d ERROR responses, expected 48", ahb_errors - errors_before));
+    note("check: 120, 124, 138, 13C, 14C, 150, FF8 and FFC end in ERROR, 0FC, 100, 11C, 140, 144 and 148 OKAY, at sizes 0 to 2");
+
+    // Every word, read back to back in address order
+    note("errors: every word address read back to back at random sizes");
+    errors_before = ahb_errors;
+    ahb_ops.delete();
+    for (int a = 0; a < 'h1000; a += 4) begin
+      logic [2:0] size = random_size();
+      ahb_ops.push_back(ahb_op(0, sized_addr(12'(a), size), '0, size));
+    end
+    ahb_run();
+    ahb_check_run(shadow, "read of every word");
+    if (ahb_errors - errors_before != 949)
+      fail($sformatf("read of every word: %0d ERROR responses, expected 949", ahb_errors - errors_before));
+    note("check: 949 unmapped words read ERROR with zero data, the 75 mapped words OKAY with their values");
+
+    // Every unmapped word written twice
+    note("errors: every unmapped word written back to back, then every register read back");
+    for (int pass = 0; pass < 2; pass++) begin
+      errors_before = ahb_errors;
+      ahb_ops.delete();
+      for (int a = 0; a < 'h1000; a += 4) begin
+        logic [2:0] size = pass == 0 ? SIZE_WORD : random_size();
+        logic [31:0] data = pass == 0 ? ($urandom | 32'h1) : $urandom;
+        if (!register_mapped(12'(a))) ahb_ops.push_back(ahb_op(1, sized_addr(12'(a), size), data, size));
+      end
+      ahb_run();
+      ahb_check_run(shadow, "write of every unmapped word");
+      if (ahb_errors - errors_before != 949)
+        fail($sformatf("write of every unmapped word: %0d ERROR responses, expected 949", ahb_errors - errors_before));
+    end
+    registers_expect(shadow, 32'h4, "after writes to every unmapped word");
+    note("check: 1898 writes to unmapped words ended in ERROR and changed no register, and no commit started");
+
+    // Fixed sequences, next transfer kept
+    note("errors: fixed sequences back to back, the next transfer kept");
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_op(0, 12'h120, '0));
+    ahb_ops.push_back(ahb_op(1, 12'h13C, 32'hFFFF_FFFF));
+    ahb_ops.push_back(ahb_op(1, ADDR_CM_SLOPE, 32'h0000_005A));
+    ahb_ops.push_back(ahb_op(0, ADDR_CM_SLOPE, '0));
+    ahb_ops.push_back(ahb_op(1, 12'h14C, 32'h1));
+    ahb_ops.push_back(ahb_op(0, ADDR_CM_SLOPE, '0));
+    ahb_ops.push_back(ahb_op(0, 12'hFFC, '0, SIZE_BYTE));
+    ahb_ops.push_back(ahb_op(0, ADDR_ID + 12'h002, '0, SIZE_HALF));
+    ahb_ops.push_back(ahb_op(1, 12'h124, 32'hFFFF_FFFF, SIZE_HALF));
+    ahb_ops.push_back(ahb_op(1, ADDR_LAMBDA + 12'h0FC, 32'h00C0_FFEE));
+    ahb_ops.push_back(ahb_op(1, 12'h128, 32'h1, SIZE_BYTE));
+    ahb_ops.push_back(ahb_op(0, ADDR_LAMBDA + 12'h0FC, '0));
+    ahb_ops.push_back(ahb_op(1, ADDR_COMMIT, 32'h0));
+    ahb_ops.push_back(ahb_op(0, 12'h150, '0));
+    ahb_ops.push_back(ahb_op(1, ADDR_STATUS, 32'hF));
+    ahb_ops.push_back(ahb_op(1, 12'h800, 32'hFFFF_FFFF));
+    ahb_ops.push_back(ahb_op(1, ADDR_ID, ~ID_VALUE, SIZE_BYTE));
+    ahb_ops.push_back(ahb_op(0, 12'h400, '0, SIZE_HALF));
+    ahb_ops.push_back(ahb_op(0, ADDR_ID, '0));
+    ahb_run();
+    ahb_check_run(shadow, "fixed sequence");
+    note("check: ERROR right behind ERROR and OKAY right behind ERROR, reads behind them return the register values");
+
+    // Next transfer cancelled or kept
+    note("errors: the transfer after an ERROR cancelled or kept");
+    for (int round = 0; round < 32; round++) begin
+      logic [11:0] target = 12'(4 * $urandom_range(71, 0));
+      logic [11:0] next = chance(50) ? random_unmapped() : target;
+      ahb_op_t op;
+      ahb_ops.delete();
+      ahb_ops.push_back(ahb_op(chance(50), random_unmapped(), $urandom, random_size()));
+      op = ahb_op(chance(70), next, $urandom);
+      op.cancel = round % 2;
+      ahb_ops.push_back(op);
+      ahb_ops.push_back(ahb_op(0, target, '0));
+      ahb_run();
+      ahb_check_run(shadow, round % 2 ? "transfer cancelled after an ERROR" : "transfer kept after an ERROR");
+      if (ahb_ops[1].dropped !== 1'(round % 2))
+        fail($sformatf("the transfer after the ERROR at %03h was %s, expected it %s", ahb_ops[0].addr,
+                       ahb_ops[1].dropped ? "dropped" : "kept", round % 2 ? "cancelled" : "kept"));
+      dropped += int'(ahb_ops[1].dropped);
+      kept += int'(!ahb_ops[1].dropped);
+    end
+    read_config_expect(shadow, "after cancelled and kept transfers");
+    note($sformatf("check: %0d transfers cancelled and %0d kept after an ERROR, a cancelled write changes nothing", dropped, kept));
+
+    // Bursts across the range edges
+    note("errors: bursts across the edges of the unmapped ranges");
+    errors_before = ahb_errors;
+    ahb_ops.delete();
+    push_burst(0, 12'h118, SIZE_WORD, 3'd3, 4);
+    push_burst(1, 12'h118, SIZE_WORD, 3'd3, 4);
+    push_burst(0, 12'h148, SIZE_WORD, 3'd2, 4);
+    push_burst(1, 12'h148, SIZE_WORD, 3'd2, 4);
+    push_burst(0, 12'h130, SIZE_WORD, 3'd5, 8);
+    push_burst(0, 12'h100, SIZE_WORD, 3'd7, 16);
+    push_burst(1, 12'hFF0, SIZE_WORD, 3'd1, 4);
+    push_burst(0, 12'h11E, SIZE_BYTE, 3'd3, 4);
+    push_burst(1, 12'h11C, SIZE_HALF, 3'd3, 4);
+    push_burst(0, 12'h13C, SIZE_HALF, 3'd4, 8);
+    push_burst(1, 12'h13C, SIZE_WORD, 3'd6, 16);
+    push_burst(0, 12'h0F8, SIZE_WORD, 3'd1, 12);
+    ahb_run();
+    ahb_check_run(shadow, "bursts");
+    note($sformatf("check: %0d beats of 12 bursts, %0d of them ERROR, each beat answered by its own address",
+                   ahb_ops.size(), ahb_errors - errors_before));
+
+    // BUSY beat and cut bursts
+    ahb_ops.delete();
+    push_burst(0, 12'h11C, SIZE_WORD, 3'd3, 4);
+    ahb_ops.insert(1, ahb_op(0, 12'h120, '0, SIZE_WORD, TRANS_BUSY));
+    ahb_ops[1].burst = 3'd3;
+    ahb_ops[1].burst_given = 1;
+    push_burst(1, 12'h118, SIZE_WORD, 3'd5, 8, 1);
+    ahb_ops.push_back(ahb_op(0, ADDR_EDGE_WEIGHT, '0));
+    push_burst(1, 12'h138, SIZE_WORD, 3'd1, 4, 1);
+    ahb_ops.push_back(ahb_op(0, ADDR_LAMBDA, '0));
+    ahb_run();
+    ahb_check_run(shadow, "bursts cut after an ERROR");
+    if (count_dropped() != 8)
+      fail($sformatf("bursts cut after an ERROR: %0d beats dropped, expected 8", count_dropped()));
+    note("check: a BUSY beat at 120 is not taken, and the beats behind an ERROR are dropped with the burst");
+    read_config_expect(shadow, "after the bursts");
+
+    // Random traffic, half of it unmapped
+    note("errors: random transfers back to back, half of them unmapped");
+    errors_before = ahb_errors;
+    dropped = 0;
+    for (int round = 0; round < 10; round++) begin
+      ahb_ops.delete();
+      repeat (40) ahb_ops.push_back(random_transfer(50));
+      ahb_run();
+      ahb_check_run(shadow, "random transfers");
+      dropped += count_dropped();
+    end
+    registers_expect(shadow, 32'h4, "after random transfers");
+    note($sformatf("check: 400 random transfers, %0d ERROR responses, %0d transfers cancelled", ahb_errors - errors_before, dropped));
+
+    // Transfers around core resets
+    note("errors: random transfers in and around a core reset");
+    errors_before = ahb_errors;
+    fork
+      begin
+        wait_core_cycles(int'($urandom_range(60, 10)));
+        core_reset(4 * CORE_RESET_CYCLES);
+      end
+      for (int round = 0; round < 6; round++) begin
+        ahb_ops.delete();
+        repeat (24) ahb_ops.push_back(random_transfer(60));
+        ahb_run();
+        ahb_check_run(shadow, "transfers in and around a core reset");
+      end
+    join
+    wait_core_ready();
+    core_reset_assert();
+    for (int round = 0; round < 4; round++) begin
+      ahb_ops.delete();
+      repeat (24) ahb_ops.push_back(random_transfer(60));
+      ahb_run();
+      ahb_check_run(shadow, "transfers during a core reset");
+    end
+    status_expect(32'h6, "ERROR responses during a core reset");
+    core_reset_release();
+    wait_core_ready();
+    registers_expect(shadow, 32'h4, "after a core reset with ERROR responses");
+    note($sformatf("check: %0d ERROR responses in and around core resets, each as without one", ahb_errors - errors_before));
+
+    // ERROR during a commit
+    note("errors: unmapped transfers while a commit is in flight");
+    request_commit(shadow);
+    ahb_ops.delete();
+    for (int i = 0; i < 12; i++) ahb_ops.push_back(ahb_op(i % 2, random_unmapped(), 32'h1, random_size()));
+    ahb_run();
+    ahb_check_run(shadow, "unmapped transfers during a commit");
+    wait_commit_done("commit with ERROR responses in flight");
+    read_config_expect(shadow, "after the commit");
+    src_enable = 1;
+    cand_enable = 1;
+    push_ctus(2, "mixed");
+    wait_decided("set written around ERROR responses");
+    note($sformatf("check: %0d ERROR responses in the test, %0d wait states", ahb_errors, ahb_wait_states));
+  endtask
+
+  // test: ERROR response around AHB resets
+
+  // Assert the AHB reset mid-cycle and check OKAY at once
+  task automatic ahb_reset_in_cycle(real at_ns, int edges);
+    #at_ns;
+    ahb_reset_assert();
+    #0.01;
+    if (ahb_hresp !== 1'b0) fail("ahb_hresp is not OKAY 10 ps after ahb_rst_n is asserted, with no edge between");
+    ahb_reset_release(edges);
+  endtask
+
+  // Unmapped transfer right after release
+  task automatic error_after_release(int cycle_after, ahb_op_t first, ahb_op_t next, mde_config shadow);
+    string what = $sformatf("%s of %03h at size %0d in cycle %0d after AHB reset release", first.write ? "write" : "read",
+                            first.addr, first.size, cycle_after);
+    ahb_reset(AHB_RESET_CYCLES);
+    if (cycle_after == 2) ahb_idle_cycles(1);
+    ahb_ops.delete();
+    ahb_ops.push_back(first);
+    ahb_ops.push_back(next);
+    ahb_expect_no_wait = 0;
+    ahb_run();
+    ahb_expect_no_wait = 1;
+    if (ahb_ops[0].resp !== 1'b1) fail($sformatf("%s ended OKAY, expected ERROR after its wait states", what));
+    if (int'(ahb_ops[0].waits) != 3 - cycle_after)
+      fail($sformatf("%s took %0d wait states, expected %0d", what, ahb_ops[0].waits, 3 - cycle_after));
+    ahb_check_run(shadow, what);
+  endtask
+
+  task automatic test_error_resets();
+    mde_config shadow = new("reset values");
+    int errors_before;
+    int states_hit [4] = '{default: 0};
+    string state_names [4] = '{"idle state", "wait states after release", "first ERROR cycle", "second ERROR cycle"};
+
+    power_up();
+    note("check: ahb_hresp OKAY from the first cycle of power-up with ahb_rst_n asserted");
+
+    // Wait states, then ERROR
+    note("error_resets: unmapped transfers in the first and second cycle after AHB reset release");
+    errors_before = ahb_errors;
+    for (int cycle_after = 1; cycle_after <= 2; cycle_after++) begin
+      for (int size = 0; size <= 2; size++) begin
+        for (int write = 0; write <= 1; write++) begin
+          for (int follow = 0; follow < 4; follow++) begin
+            ahb_op_t first = ahb_op(write, sized_addr(random_unmapped(), 3'(size)), $urandom, 3'(size));
+            ahb_op_t next = ahb_op(chance(50), follow == 1 ? random_unmapped() : 12'(4 * $urandom_range(71, 0)), $urandom);
+            next.cancel = follow == 3;
+            if (follow == 0) next.trans = TRANS_IDLE;
+            shadow = new("reset values");
+            error_after_release(cycle_after, first, next, shadow);
+          end
+        end
+      end
+    end
+    read_config_expect(shadow, "after ERROR responses right after release");
+    note($sformatf("check: 48 unmapped transfers right after release waited 2 or 1 cycles and ended in ERROR, never OKAY (%0d ERROR responses)",
+                   ahb_errors - errors_before));
+
+    // Mapped transfer right after release
+    for (int cycle_after = 1; cycle_after <= 2; cycle_after++) begin
+      ahb_reset(AHB_RESET_CYCLES);
+      if (cycle_after == 2) ahb_idle_cycles(1);
+      ahb_ops.delete();
+      ahb_ops.push_back(ahb_op(0, ADDR_ID, '0));
+      ahb_ops.push_back(ahb_op(1, random_unmapped(), 32'h1));
+      ahb_ops.push_back(ahb_op(0, random_unmapped(), '0, SIZE_BYTE));
+      ahb_expect_no_wait = 0;
+      ahb_run();
+      ahb_expect_no_wait = 1;
+      shadow = new("reset values");
+      ahb_check_run(shadow, $sformatf("ID read in cycle %0d after release, unmapped transfers behind it", cycle_after));
+      if (int'(ahb_ops[0].waits) != 3 - cycle_after)
+        fail($sformatf("ID read in cycle %0d after release took %0d wait states", cycle_after, ahb_ops[0].waits));
+    end
+    note("check: ID read right after release ends OKAY after its wait states, unmapped transfers behind it ERROR");
+
+    // AHB reset in each response cycle
+    note("error_resets: AHB reset asserted in each cycle of an ERROR response, held 1, 2 or 4 edges");
+    errors_before = ahb_errors;
+    for (int offset = 0; offset <= 4; offset++) begin
+      for (int hold = 0; hold < 3; hold++) begin
+        for (int follow = 0; follow < 3; follow++) begin
+          int edges = hold == 2 ? 4 : hold + 1;
+          int errors_at_start = ahb_errors;
+          ahb_idle_cycles(4);
+          ahb_ops.delete();
+          ahb_ops.push_back(ahb_op(chance(50), random_unmapped(), 32'h1, random_size()));
+          ahb_ops.push_back(ahb_op(chance(50), follow == 1 ? random_unmapped() : random_mapped(), '0));
+          if (follow == 0) ahb_ops[1].trans = TRANS_IDLE;
+          fork
+            ahb_run();
+            begin
+              repeat (offset) @(posedge ahb_clk);
+              ahb_reset_in_cycle(0.1 + 1.5 * real'($urandom_range(100, 0)) / 100.0, edges);
+            end
+          join
+          if (offset <= 2 && !ahb_aborted) fail($sformatf("AHB reset %0d cycles into a response did not cut it", offset));
+          if (offset <= 2 && ahb_errors != errors_at_start)
+            fail($sformatf("AHB reset %0d cycles into an ERROR response: the response completed", offset));
+
+          // Start two cycles after a one-edge reset. A transfer in the first cycle would see the
+          // synchronized reset fall in its data phase, which the response does not define.
+          ahb_idle_cycles(edges == 1 ? 2 : int'($urandom_range(1, 0)));
+          ahb_ops.delete();
+          ahb_ops.push_back(ahb_op(chance(50), random_unmapped(), $urandom, random_size()));
+          ahb_expect_no_wait = 0;
+          ahb_run();
+          ahb_expect_no_wait = 1;
+          shadow = new("reset values");
+          ahb_check_run(shadow, $sformatf("unmapped transfer after an AHB reset %0d cycles into a response", offset));
+        end
+      end
+    end
+    note($sformatf("check: AHB reset in the address phase, first and second ERROR cycle and behind them: OKAY at once, no completed ERROR after a reset in the first cycle (%0d ERROR responses)",
+                   ahb_errors - errors_before));
+
+    // AHB reset in a random response state
+    note("error_resets: AHB reset with the response registers in a random state, then normal traffic");
+    for (int round = 0; round < 24; round++) begin
+      int state = round < 4 ? round : int'($urandom_range(3, 0));
+      int edges = int'($urandom_range(4, 1));
+      int offset;
+      ahb_op_t op = ahb_op(chance(50), random_unmapped(), 32'h1, random_size());
+      states_hit[state]++;
+
+      // Reach the state
+      if (state == 1) begin
+        ahb_reset(AHB_RESET_CYCLES);
+        offset = int'($urandom_range(2, 1));
+      end else begin
+        ahb_idle_cycles(4);
+        offset = state == 0 ? 3 : state == 2 ? 1 : 2;
+      end
+      ahb_ops.delete();
+      ahb_ops.push_back(op);
+      ahb_expect_no_wait = 0;
+      fork
+        ahb_run();
+        begin
+          repeat (offset) @(posedge ahb_clk);
+          ahb_reset_in_cycle(0.1 + 1.5 * real'($urandom_range(100, 0)) / 100.0, edges);
+        end
+      join
+      ahb_expect_no_wait = 1;
+      if (state != 0 && !ahb_aborted) fail($sformatf("AHB reset in the %s did not cut the transfer", state_names[state]));
+
+      // Normal traffic
+      ahb_idle_cycles(3);
+      shadow = new("reset values");
+      for (int burst = 0; burst < 3; burst++) begin
+        ahb_ops.delete();
+        repeat (16) ahb_ops.push_back(random_transfer(50));
+        ahb_run();
+        ahb_check_run(shadow, $sformatf("traffic after an AHB reset in the %s", state_names[state]));
+      end
+      read_config_expect(shadow, $sformatf("after an AHB reset in the %s", state_names[state]));
+    end
+    note($sformatf("check: AHB reset in the idle state %0d times, pending %0d, first ERROR cycle %0d, second %0d: OKAY throughout, then normal",
+                   states_hit[0], states_hit[1], states_hit[2], states_hit[3]));
+    status_expect(32'h4, "after the AHB resets");
+  endtask
+
   // run
 
   initial begin
@@ -1864,6 +2400,8 @@
       "resets":    test_resets();
       "commit":    test_commit();
       "regs":      test_regs();
+      "errors":    test_errors();
+      "error_resets": test_error_resets();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
 
