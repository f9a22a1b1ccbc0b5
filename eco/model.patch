# ============================================================================
# eco/model.patch: reference model of release 2.1
# ============================================================================
--- a/model/xch_model_pkg.sv
+++ b/model/xch_model_pkg.sv
@@ -14,7 +14,7 @@
   localparam int RING_DEPTH = 128;
   localparam int MAX_WIDTH  = 22;
 
-  localparam bit [31:0] ID_VALUE        = 32'h5843_4801;
+  localparam bit [31:0] ID_VALUE        = 32'h5843_4802;
   localparam bit [7:0]  MERGE_WAIT_INIT = 8'd16;
   localparam bit [31:0] FLUSH_INIT      = 32'h0100_0000;
 
@@ -576,6 +576,11 @@
       return value;
     endfunction
 
+    // Status pins
+    function bit [1:0] status_pins();
+      return {errors != 0, run | drain};
+    endfunction
+
     function bit [31:0] hist(int pair, int bin);
       return engine[pair].hist(bin);
     endfunction
