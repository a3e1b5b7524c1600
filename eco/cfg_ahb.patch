--- a/rtl/top/cfg_ahb.sv
+++ b/rtl/top/cfg_ahb.sv
@@ -36,7 +36,7 @@
   // ID fields
   localparam logic [15:0] DESIGN_CODE = 16'h4D44;
   localparam logic [7:0] MAJOR = 8'd1;
-  localparam logic [7:0] MINOR = 8'd2;
+  localparam logic [7:0] MINOR = 8'd3;
   localparam logic [15:0] REVISION = {MAJOR, MINOR};
 
   // JND register index inside its page
@@ -49,6 +49,12 @@
   localparam logic [2:0] EDGE_THRESHOLD = 3'd6;
   localparam logic [2:0] EDGE_WEIGHT = 3'd7;
 
+  // ERROR response states
+  localparam logic [1:0] ERROR_IDLE = 2'b00;
+  localparam logic [1:0] ERROR_PENDING = 2'b01;
+  localparam logic [1:0] ERROR_FIRST = 2'b11;
+  localparam logic [1:0] ERROR_SECOND = 2'b10;
+
   logic rst_sync_n;
 
   logic transfer_taken;
@@ -62,6 +68,11 @@
   logic [9:0] read_addr;
   logic [31:0] read_word;
 
+  logic unmapped;
+  logic error_taken;
+  logic [1:0] error_state;
+  logic [1:0] error_next;
+
   logic write_done;
   logic lambda_write;
   logic jnd_write;
@@ -126,6 +137,21 @@
   assign read_next = hreadyout_next & (transfer_taken ? ~ahb_hwrite : phase_wait & ~data_write);
   assign read_addr = transfer_taken ? ahb_haddr[11:2] : data_addr;
 
+  // Decode the unmapped words of the address phase
+  assign unmapped = (ahb_haddr[11:8] != LAMBDA_PAGE) & (ahb_haddr[11:5] != JND_PAGE) & (ahb_haddr[11:2] != COMMIT_ADDR) & (ahb_haddr[11:2] != STATUS_ADDR) & (ahb_haddr[11:2] != ID_ADDR);
+  assign error_taken = transfer_taken & unmapped;
+
+  // Step the ERROR response
+  // A transfer taken while the registers are still in reset waits in pending
+  // through its wait states, so that both ERROR cycles follow them.
+  always_comb begin
+    case (error_state)
+      ERROR_PENDING: error_next = rst_sync_n ? ERROR_FIRST : ERROR_PENDING;
+      ERROR_FIRST:   error_next = ERROR_SECOND;
+      default:       error_next = error_taken ? (rst_sync_n ? ERROR_FIRST : ERROR_PENDING) : ERROR_IDLE;
+    endcase
+  end
+
   // Capture the address phase on the reset pin so that the first cycle after release is taken
   always_ff @(posedge ahb_clk) begin
     if (!ahb_rst_n) begin
@@ -135,6 +161,7 @@
       data_addr <= '0;
       ahb_hreadyout <= 1'b1;
       ahb_hrdata <= '0;
+      error_state <= ERROR_IDLE;
     end
     else begin
       if (transfer_taken) begin
@@ -146,12 +173,14 @@
       else if (!phase_wait) begin
         data_phase <= 1'b0;
       end
-      ahb_hreadyout <= hreadyout_next;
+      ahb_hreadyout <= hreadyout_next & (error_next != ERROR_FIRST);
       ahb_hrdata <= read_next ? read_word : '0;
+      error_state <= error_next;
     end
   end
 
-  assign ahb_hresp = 1'b0;
+  // Answer ERROR in both response cycles, and never while the reset pin is asserted
+  assign ahb_hresp = ahb_rst_n & error_state[1];
 
   // Decode the completed write
   assign write_done = data_phase & ahb_hreadyout & data_write & data_word;
