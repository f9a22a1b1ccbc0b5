// ============================================================================
// xch_reset_sync.sv: asynchronous assert, synchronous release reset
// ============================================================================

module xch_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic stage_rst_n;
  logic stage1;
  logic stage2;

  // Test mode takes every reset straight from the reset pin, so that scan
  // patterns control the asynchronous resets of the chain and its loads.
  xch_reset_mux u_select_stage (
    .rst_func_n (rst_async_n),
    .rst_test_n (test_rst_n),
    .test_mode  (test_mode),
    .rst_n      (stage_rst_n)
  );

  always_ff @(posedge clk or negedge stage_rst_n) begin
    if (!stage_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  xch_reset_mux u_select_out (
    .rst_func_n (stage2),
    .rst_test_n (test_rst_n),
    .test_mode  (test_mode),
    .rst_n      (rst_n)
  );

endmodule
