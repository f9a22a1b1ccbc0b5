// ============================================================================
// xch_clock_mux.sv: static two-input clock select
// ============================================================================

module xch_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  // select is a static mode pin, so the plain mux cell cannot glitch in use
  sg13g2_mux2_2 u_cell (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (select),
    .X  (clk_out)
  );

endmodule
