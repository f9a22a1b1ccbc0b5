// ============================================================================
// xch_reset_mux.sv: test-mode reset select on one kit cell
// ============================================================================

module xch_reset_mux (
  input  logic rst_func_n,
  input  logic rst_test_n,
  input  logic test_mode,
  output logic rst_n
);

  // One kept mux cell, so that the crossing check and a reader see the
  // select, and synthesis cannot merge it into the reset logic around it.
  sg13g2_mux2_1 u_cell (
    .A0 (rst_func_n),
    .A1 (rst_test_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
