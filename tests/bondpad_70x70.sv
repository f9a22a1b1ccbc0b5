// ============================================================================
// bondpad_70x70.sv: empty model of the bond pad cell
// ============================================================================

// The bond pad is a physical cell that the layout netlist lists. It has no
// simulation model in the kit.
module bondpad_70x70 (
  inout pad
);
endmodule
