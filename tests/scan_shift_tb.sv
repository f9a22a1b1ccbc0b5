// ============================================================================
// scan_shift_tb.sv: scan shift through every chain of the layout netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 4;
  localparam int  EXTRA_BITS  = 8;
  localparam real PERIOD      = 40.0;
  localparam real DRIVE_DELAY = 10.0;
  localparam real SAMPLE_LEAD = 5.0;

  // ==========================================================================
  // Pins and chip
  // ==========================================================================

  logic        porta_clk   = 1'b0;
  logic        porta_frame = 1'b0;
  logic [11:0] porta_data;
  logic        portb_clk   = 1'b0;
  logic        portb_frame = 1'b0;
  logic [11:0] portb_data;
  logic        clk_core    = 1'b0;
  logic        rst_n       = 1'b1;
  logic        spi_sclk    = 1'b0;
  logic        spi_cs_n    = 1'b1;
  logic        spi_mosi    = 1'b0;
  logic        spi_miso;
  logic        scan_en     = 1'b1;
  logic        test_mode   = 1'b1;
  logic [3:0]  scan_out;
  logic [1:0]  status;

  sargasso_xch dut (
    .porta_clk   (porta_clk),
    .porta_frame (porta_frame),
    .porta_data  (porta_data),
    .portb_clk   (portb_clk),
    .portb_frame (portb_frame),
    .portb_data  (portb_data),
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_out    (scan_out),
    .status      (status)
  );

  // Scan inputs share the lowest data pads of both ports.
  logic [CHAINS-1:0] scan_in = '0;

  assign porta_data = {10'd0, scan_in[1:0]};
  assign portb_data = {10'd0, scan_in[3:2]};

  string in_port  [CHAINS] = '{"porta_data[0]", "porta_data[1]", "portb_data[0]", "portb_data[1]"};
  string out_port [CHAINS] = '{"scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"};

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int flops           [CHAINS];
  int shifts          [CHAINS];
  int pattern_length  [CHAINS];
  bit leading_falling [CHAINS];
  int errors          [CHAINS];
  int checked         [CHAINS];
  int listed          [CHAINS];
  int file_errors     = 0;

  // Each element line of the chain file gives the chain, the position, the
  // instance, its kind and its clock port. A line that is neither a
  // comment, the scan enable, a chain header nor an element is an error.
  // A chain that starts on a falling-edge flop takes the first bit in the
  // same cycle as it is driven after the rising edge, so it shifts one
  // cycle fewer than it has flops.
  task automatic read_chains(string path);
    int    handle;
    string line;
    int    chain;
    int    position;
    int    count;
    string name;
    string kind;
    string clock;
    string input_name;
    string output_name;

    foreach (flops[index]) begin
      flops[index]           = 0;
      listed[index]          = -1;
      leading_falling[index] = 0;
    end

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("cannot read %s", path);
      file_errors++;
      return;
    end

    while ($fgets(line, handle) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      if ($sscanf(line, "chain %d in %s out %s flops %d", chain, input_name, output_name, count) == 4) begin
        if (chain < 0 || chain >= CHAINS || input_name != in_port[chain] || output_name != out_port[chain]) begin
          $display("unexpected chain line: %s", line);
          file_errors++;
        end else begin
          listed[chain] = count;
        end
        continue;
      end
      if ($sscanf(line, "%d %d %s %s %s", chain, position, name, kind, clock) == 5) begin
        if (chain < 0 || chain >= CHAINS) begin
          $display("chain out of range: %s", line);
          file_errors++;
          continue;
        end
        if (kind == "flop" || kind == "flop_falling") begin
          if (flops[chain] == 0 && kind == "flop_falling")
            leading_falling[chain] = 1;
          flops[chain]++;
        end else if (kind != "lockup") begin
          $display("unknown element kind: %s", line);
          file_errors++;
        end
        continue;
      end
      if ($sscanf(line, "scan_enable %s", name) == 1) begin
        if (name != "scan_en") begin
          $display("unexpected scan enable: %s", line);
          file_errors++;
        end
        continue;
      end
      $display("unparsed line in %s: %s", path, line);
      file_errors++;
    end
    $fclose(handle);

    foreach (flops[index]) begin
      if (flops[index] == 0 || flops[index] != listed[index]) begin
        $display("chain %0d has %0d flops in %s, its header %0d", index, flops[index], path, listed[index]);
        file_errors++;
      end
      shifts[index]         = flops[index] - (leading_falling[index] ? 1 : 0);
      pattern_length[index] = flops[index] + EXTRA_BITS;
    end
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Alternating bits in the first half, then a one walking through each
  // group of sixteen. Each chain starts at its own phase, so that two
  // chains shorted together differ.
  function automatic logic pattern_bit(int chain, int index);
    if (index < pattern_length[chain] / 2)
      return 1'((index + chain) % 2);
    return 1'((index % 16) == ((index / 16 + 3 * chain) % 16));
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  always #(PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    string path;
    int    cycles;
    int    failed;
    string rows [CHAINS];
    string summary;
    string report_path;
    int    report;
    int    total_flops;
    int    total_bits;
    int    total_errors;

    if (!$value$plusargs("chains=%s", path))
      path = "build/flow/scan_chains.txt";
    read_chains(path);

    cycles = 0;
    foreach (flops[index]) begin
      errors[index]  = 0;
      checked[index] = 0;
      if (shifts[index] + pattern_length[index] > cycles)
        cycles = shifts[index] + pattern_length[index];
    end

    // Bits go in DRIVE_DELAY after each rising edge and are read
    // SAMPLE_LEAD before the next, so the bit driven in cycle k is read in
    // cycle k plus the chain's shift count.
    @(posedge clk_core);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(DRIVE_DELAY);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < pattern_length[chain] ? pattern_bit(chain, cycle) : 1'b0;

      #(PERIOD - DRIVE_DELAY - SAMPLE_LEAD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - shifts[chain];
        if (index >= 0 && index < pattern_length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern_bit(chain, index)) begin
            if (errors[chain] < 5)
              $display("chain %0d bit %0d: got %b, expected %b at %0.1f ns", chain, index,
                       scan_out[chain], pattern_bit(chain, index), $realtime);
            errors[chain]++;
          end
        end
      end
      @(posedge clk_core);
    end

    // ========================================================================
    // Result
    // ========================================================================

    failed       = file_errors;
    total_flops  = 0;
    total_bits   = 0;
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      rows[chain] = $sformatf("chain %0d  %s -> %s  flops %0d  shifts %0d  bits %0d  errors %0d", chain,
                              in_port[chain], out_port[chain], flops[chain], shifts[chain], checked[chain],
                              errors[chain]);
      $display("%s", rows[chain]);
      if (errors[chain] != 0 || checked[chain] != pattern_length[chain])
        failed++;
      total_flops  += flops[chain];
      total_bits   += checked[chain];
      total_errors += errors[chain];
    end

    summary = $sformatf("%0d chains, %0d flops, %0d bits compared, %0d errors, %0d file errors",
                        CHAINS, total_flops, total_bits, total_errors, file_errors);
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");

    // Report file
    if ($value$plusargs("report=%s", report_path)) begin
      report = $fopen(report_path, "w");
      if (report == 0) begin
        $display("cannot write %s", report_path);
        failed++;
      end else begin
        $fdisplay(report, "chains  %s", path);
        foreach (rows[chain])
          $fdisplay(report, "%s", rows[chain]);
        $fdisplay(report, "%s scan shift: %s", failed == 0 ? "PASS" : "FAIL", summary);
        $fclose(report);
      end
    end

    if (failed != 0)
      $error("scan shift failed on %0d chains or file errors", failed);
    $finish;
  end

endmodule

// The bond pad is a physical cell that the layout netlist lists. It has no
// simulation model in the kit.
module bondpad_70x70 (
  inout pad
);
endmodule
