# ============================================================================
# eco/rtl.patch: RTL change of release 2.1
# ============================================================================
--- a/rtl/xch_regs.sv
+++ b/rtl/xch_regs.sv
@@ -56,7 +56,7 @@
   // Codes and reset values
   // ==========================================================================
 
-  localparam logic [31:0] ID_VALUE          = 32'h5843_4801;
+  localparam logic [31:0] ID_VALUE          = 32'h5843_4802;
   localparam logic [7:0]  MERGE_WAIT_RESET  = 8'd16;
   localparam logic [31:0] FLUSH_RESET       = 32'h0100_0000;
 
@@ -697,7 +697,9 @@
     end
   end
 
-  assign status = {|errors, run};
+  // The run pin stays high through the drain after a stop, so that the host
+  // can wait on it until the histograms can be read.
+  assign status = {|errors, run | drain};
 
   // ==========================================================================
   // Port soft resets
