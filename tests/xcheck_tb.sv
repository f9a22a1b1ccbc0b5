// ============================================================================
// xcheck_tb.sv: unknown control outputs after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HALF    = 3.75;
  localparam real PORT_HALF    = 5.0;
  localparam real SCLK_HALF    = 50.0;
  localparam real CS_SETUP     = 50.0;
  localparam real CS_GAP       = 1000.0;
  localparam real START_TIME   = 100.0;
  localparam real RESET_TIME   = 200.0;
  localparam real RESET_SETTLE = 20.0;
  localparam real RUN_TIME     = 3000.0;

  // ==========================================================================
  // Pins and chip
  // ==========================================================================

  // Every input starts unknown. The data pins of both ports stay unknown
  // throughout, because no frame is sent and nothing may depend on them.
  logic        porta_clk;
  logic        porta_frame;
  logic [11:0] porta_data;
  logic        portb_clk;
  logic        portb_frame;
  logic [11:0] portb_data;
  logic        clk_core;
  logic        rst_n;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        scan_en;
  logic        test_mode;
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

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit clocks_on = 0;

  always #(CORE_HALF) if (clocks_on) clk_core  = ~clk_core;
  always #(PORT_HALF) if (clocks_on) porta_clk = ~porta_clk;

  // Port B runs a quarter period behind port A, since the two front-ends
  // are not related.
  initial begin
    wait (clocks_on);
    #(PORT_HALF / 2.0);
    forever #(PORT_HALF) portb_clk = ~portb_clk;
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  bit    watching       = 0;
  bit    in_frame       = 0;
  int    samples        = 0;
  int    miso_samples   = 0;
  int    status_unknown = 0;
  int    scan_unknown   = 0;
  int    miso_unknown   = 0;
  string first_fault    = "";

  task automatic note_fault(string text);
    if (first_fault == "")
      first_fault = $sformatf("%s at %0.1f ns", text, $realtime);
  endtask

  always @(negedge clk_core) begin
    if (watching) begin
      samples++;
      if ($isunknown(status)) begin
        status_unknown++;
        note_fault($sformatf("status = %b", status));
      end
      if ($isunknown(scan_out)) begin
        scan_unknown++;
        note_fault($sformatf("scan_out = %b", scan_out));
      end
    end
  end

  // spi_miso is read by the host on the rising edge and changes on the
  // falling edge, so it is checked on both while a frame runs.
  always @(spi_sclk) begin
    if (in_frame) begin
      miso_samples++;
      if ($isunknown(spi_miso)) begin
        miso_unknown++;
        note_fault($sformatf("spi_miso = %b", spi_miso));
      end
    end
  end

  // ==========================================================================
  // SPI frame
  // ==========================================================================

  task automatic spi_frame(logic [47:0] command, output logic [47:0] received);
    spi_cs_n = 1'b0;
    in_frame = 1;
    #(CS_SETUP);
    for (int index = 47; index >= 0; index--) begin
      spi_mosi = command[index];
      #(SCLK_HALF);
      spi_sclk = 1'b1;
      received[index] = spi_miso;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
    #(CS_SETUP);
    in_frame = 0;
    spi_cs_n = 1'b1;
    #(CS_GAP);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [47:0] received;

    #(START_TIME);
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    rst_n       = 1'b0;
    spi_sclk    = 1'b0;
    spi_cs_n    = 1'b1;
    spi_mosi    = 1'b0;
    porta_frame = 1'b0;
    portb_frame = 1'b0;
    clk_core    = 1'b0;
    porta_clk   = 1'b0;
    portb_clk   = 1'b0;
    clocks_on   = 1;

    // The chip reset acts asynchronously, so the outputs are watched from
    // shortly after it is asserted.
    #(RESET_SETTLE);
    watching = 1;
    #(RESET_TIME - RESET_SETTLE);
    rst_n = 1'b1;
    #(RUN_TIME);

    // A read of the ID register, then a frame that shifts out its response
    spi_frame({2'd1, 14'h0000, 32'd0}, received);
    spi_frame({2'd0, 14'h0000, 32'd0}, received);
    $display("response to the ID read: status 0x%02h, data 0x%08h", received[39:32], received[31:0]);

    #(RUN_TIME);
    watching = 0;

    $display("core clock samples %0d: status unknown %0d, scan_out unknown %0d", samples, status_unknown, scan_unknown);
    $display("spi_miso samples in frames %0d: unknown %0d", miso_samples, miso_unknown);
    if (samples == 0 || miso_samples == 0)
      note_fault("no samples taken");

    if (status_unknown == 0 && scan_unknown == 0 && miso_unknown == 0 && samples > 0 && miso_samples > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %s", first_fault);
      $error("unknown control output: %s", first_fault);
    end
    $finish;
  end

endmodule
