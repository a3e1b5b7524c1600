--- a/model/mde_model_pkg.sv
+++ b/model/mde_model_pkg.sv
@@ -30,7 +30,7 @@
   // release identity
   localparam logic [15:0] ID_DESIGN_CODE = 16'h4D44;
   localparam logic [7:0] ID_MAJOR = 8'd1;
-  localparam logic [7:0] ID_MINOR = 8'd2;
+  localparam logic [7:0] ID_MINOR = 8'd3;
   localparam logic [31:0] ID_VALUE = {ID_DESIGN_CODE, ID_MAJOR, ID_MINOR};
 
   localparam int STATUS_COMMIT_PENDING = 0;
@@ -38,6 +38,80 @@
   localparam int STATUS_CORE_CFG_NEEDED = 2;
   localparam int STATUS_HANDSHAKE_BUSY = 3;
 
+  // True for a word of the register map, whatever the byte offset
+  function automatic bit register_mapped(logic [11:0] addr);
+    logic [11:0] word = {addr[11:2], 2'b00};
+    return word < 12'h120 || word == ADDR_COMMIT || word == ADDR_STATUS || word == ADDR_ID;
+  endfunction
+
+  // Slave response in one AHB cycle
+  typedef enum int {AHB_IDLE, AHB_WAIT, AHB_OKAY, AHB_ERROR_FIRST, AHB_ERROR_SECOND} ahb_cycle_t;
+
+  // Response of the configuration slave, stepped at every rising edge of ahb_clk
+  class mde_ahb_response;
+    ahb_cycle_t state;
+    logic [11:0] addr;
+    bit write;
+    bit [1:0] sync;
+    int since_release;
+
+    function new();
+      state = AHB_IDLE;
+      addr = '0;
+      write = 0;
+      sync = '0;
+      since_release = 0;
+    endfunction
+
+    // Advance over one edge, from the pin and the bus as sampled there.
+    // A data phase waits while the synchronized reset, two edges behind the
+    // pin, is asserted, and an unmapped word then takes the two ERROR cycles.
+    function void step(bit rst_n, bit taken, logic [11:0] taken_addr, bit taken_write);
+      bit released = sync[1];
+      sync = {sync[0], rst_n};
+      if (!rst_n) begin
+        state = AHB_IDLE;
+        since_release = 0;
+        return;
+      end
+      since_release++;
+      if (taken) begin
+        addr = taken_addr;
+        write = taken_write;
+      end
+      if (taken || state == AHB_WAIT) begin
+        if (!released) state = AHB_WAIT;
+        else if (register_mapped(addr)) state = AHB_OKAY;
+        else state = AHB_ERROR_FIRST;
+      end
+      else if (state == AHB_ERROR_FIRST) begin
+        state = AHB_ERROR_SECOND;
+      end
+      else begin
+        state = AHB_IDLE;
+      end
+    endfunction
+
+    function bit hreadyout();
+      return !(state == AHB_WAIT || state == AHB_ERROR_FIRST);
+    endfunction
+
+    // OKAY whenever the pin is low, with or without an edge
+    function bit hresp(bit rst_n);
+      return rst_n && (state == AHB_ERROR_FIRST || state == AHB_ERROR_SECOND);
+    endfunction
+
+    function string text();
+      case (state)
+        AHB_WAIT:         return "a wait state (hreadyout 0, hresp 0)";
+        AHB_OKAY:         return "OKAY (hreadyout 1, hresp 0)";
+        AHB_ERROR_FIRST:  return "the first ERROR cycle (hreadyout 0, hresp 1)";
+        AHB_ERROR_SECOND: return "the second ERROR cycle (hreadyout 1, hresp 1)";
+        default:          return "no data phase (hreadyout 1, hresp 0)";
+      endcase
+    endfunction
+  endclass
+
   typedef struct packed {
     logic        empty;
     logic [4:0]  slot;
