# ============================================================================
# eco/model.patch: reference model of release 3.1
# ============================================================================
--- a/model/xch_model_pkg.sv
+++ b/model/xch_model_pkg.sv
@@ -14,7 +14,7 @@
   localparam int RING_DEPTH = 128;
   localparam int MAX_WIDTH  = 22;
 
-  localparam bit [31:0] ID_VALUE        = 32'h5843_4802;
+  localparam bit [31:0] ID_VALUE        = 32'h5843_4803;
   localparam bit [7:0]  MERGE_WAIT_INIT = 8'd16;
   localparam bit [31:0] FLUSH_INIT      = 32'h0100_0000;
 
@@ -79,6 +79,10 @@
   localparam int ERROR_OVERFLOW  = 4;
   localparam int ERROR_SATURATED = 8;
 
+  // Both status pins are registers on the core clock, each a core cycle
+  // behind its condition
+  localparam int STATUS_PIN_DELAY = 1;
+
   function automatic bit [13:0] pair_address(int pair, int register);
     return ADDR_PAIR_BASE + 14'(8 * pair + register);
   endfunction
@@ -486,7 +490,8 @@
     endfunction
 
     function void datapath_clear();
-      run = 0;
+      run   = 0;
+      drain = 0;
       foreach (engine[pair])
         engine[pair].ring.delete();
       clear_histograms();
@@ -576,7 +581,10 @@
       return value;
     endfunction
 
-    // Status pins
+    // Status pins, once a core cycle has passed since the last change of
+    // their conditions. drain is only ever the drain that follows a stop:
+    // STATUS.DRAIN is also set for a few cycles after a histogram access or
+    // a clear while stopped, which the run pin does not show.
     function bit [1:0] status_pins();
       return {errors != 0, run | drain};
     endfunction
