// ----------------------------------------------------------------------------
// power_dump.sv    Activity dump of one testbench window
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module power_dump;

  real   from_ns;
  real   to_ns;
  string dump_file;

  initial begin : dump
    // Without +power_dump the testbench runs as it stands.
    if (!$value$plusargs("power_dump=%s", dump_file))
      disable dump;
    if (!$value$plusargs("power_from_ns=%f", from_ns)
        || !$value$plusargs("power_to_ns=%f", to_ns)) begin
      $display("POWER_DUMP FAIL: +power_from_ns and +power_to_ns are required with +power_dump");
      $fatal(1);
    end
    if (from_ns < 0.0 || to_ns <= from_ns) begin
      $display("POWER_DUMP FAIL: empty window %0.1f to %0.1f ns", from_ns, to_ns);
      $fatal(1);
    end

    #(from_ns);
    $dumpfile(dump_file);
    // The dump goes one level into the cells, because power analysis
    // matches the dump to cell pins by name and ignores nets.
    $dumpvars(2, sargasso_xch_tb.dut);

    #(to_ns - from_ns);
    $dumpflush;
    $display("POWER_DUMP %s from %0.1f to %0.1f ns", dump_file, from_ns, to_ns);
    // The rest of the test adds nothing to the window, so the run ends here.
    $finish;
  end

endmodule

bind sargasso_xch_tb power_dump power_dump ();

// The bond pad is a physical cell of the layout netlist without a
// simulation model in the kit.
module bondpad_70x70 (
  inout pad
);
endmodule
