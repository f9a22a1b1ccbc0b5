# ============================================================================
# eco/rtl.patch: RTL change of release 3.1
# ============================================================================
--- a/rtl/xch_regs.sv
+++ b/rtl/xch_regs.sv
@@ -56,7 +56,7 @@
   // Codes and reset values
   // ==========================================================================
 
-  localparam logic [31:0] ID_VALUE          = 32'h5843_4802;
+  localparam logic [31:0] ID_VALUE          = 32'h5843_4803;
   localparam logic [7:0]  MERGE_WAIT_RESET  = 8'd16;
   localparam logic [31:0] FLUSH_RESET       = 32'h0100_0000;
 
@@ -270,7 +270,7 @@
   // ==========================================================================
 
   assign status_word = {25'd0, drain, ~dp_rst_n, ~port_core_rst_n[1], ~port_core_rst_n[0],
-                        busy, status[1], run};
+                        busy, |errors, run};
 
   always_comb begin
     case (cmd_addr[3:0])
@@ -697,9 +697,20 @@
     end
   end
 
-  // The run pin stays high through the drain after a stop, so that the host
-  // can wait on it until the histograms can be read.
-  assign status = {|errors, run | drain};
+  // The status pins are registers on the free core clock, which runs in
+  // every state in which a pin can change, so that no decode glitch reaches
+  // a pad. Each follows its condition one core cycle later. The run pin
+  // stays high through the drain that follows a stop, so that the host can
+  // wait on it until the histograms can be read; a drain that a histogram
+  // access or a clear starts while stopped does not raise it, because the
+  // pin holds only while it was already high.
+  always_ff @(posedge clk_free or negedge rst_n) begin
+    if (!rst_n) begin
+      status <= 2'b00;
+    end else begin
+      status <= {|errors, run | (drain & status[0])};
+    end
+  end
 
   // ==========================================================================
   // Port soft resets
