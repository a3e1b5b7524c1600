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
