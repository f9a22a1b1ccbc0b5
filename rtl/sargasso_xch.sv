// ============================================================================
// sargasso_xch.sv: chip top with pad ring, clock selects and core
// ============================================================================

module sargasso_xch (
  input  logic        porta_clk,
  input  logic        porta_frame,
  input  logic [11:0] porta_data,
  input  logic        portb_clk,
  input  logic        portb_frame,
  input  logic [11:0] portb_data,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic [3:0]  scan_out,
  output logic [1:0]  status
);

  // Core-side pad nets
  logic        porta_clk_pad;
  logic        porta_frame_pad;
  logic [11:0] porta_data_pad;
  logic        portb_clk_pad;
  logic        portb_frame_pad;
  logic [11:0] portb_data_pad;
  logic        clk_core_pad;
  logic        rst_n_pad;
  logic        spi_sclk_pad;
  logic        spi_cs_n_pad;
  logic        spi_mosi_pad;
  logic        spi_miso_core;
  logic        scan_en_pad;
  logic        test_mode_pad;
  logic [3:0]  scan_out_core;
  logic [1:0]  status_core;

  // Domain clocks after the test selects
  logic        clk_porta;
  logic        clk_portb;
  logic        clk_spi;

  // ==========================================================================
  // Signal pads
  // ==========================================================================

  // Port A, west side
  sg13g2_IOPadIn u_pad_porta_clk (.pad(porta_clk), .p2c(porta_clk_pad));
  sg13g2_IOPadIn u_pad_porta_frame (.pad(porta_frame), .p2c(porta_frame_pad));
  sg13g2_IOPadIn u_pad_porta_data_0 (.pad(porta_data[0]), .p2c(porta_data_pad[0]));
  sg13g2_IOPadIn u_pad_porta_data_1 (.pad(porta_data[1]), .p2c(porta_data_pad[1]));
  sg13g2_IOPadIn u_pad_porta_data_2 (.pad(porta_data[2]), .p2c(porta_data_pad[2]));
  sg13g2_IOPadIn u_pad_porta_data_3 (.pad(porta_data[3]), .p2c(porta_data_pad[3]));
  sg13g2_IOPadIn u_pad_porta_data_4 (.pad(porta_data[4]), .p2c(porta_data_pad[4]));
  sg13g2_IOPadIn u_pad_porta_data_5 (.pad(porta_data[5]), .p2c(porta_data_pad[5]));
  sg13g2_IOPadIn u_pad_porta_data_6 (.pad(porta_data[6]), .p2c(porta_data_pad[6]));
  sg13g2_IOPadIn u_pad_porta_data_7 (.pad(porta_data[7]), .p2c(porta_data_pad[7]));
  sg13g2_IOPadIn u_pad_porta_data_8 (.pad(porta_data[8]), .p2c(porta_data_pad[8]));
  sg13g2_IOPadIn u_pad_porta_data_9 (.pad(porta_data[9]), .p2c(porta_data_pad[9]));
  sg13g2_IOPadIn u_pad_porta_data_10 (.pad(porta_data[10]), .p2c(porta_data_pad[10]));
  sg13g2_IOPadIn u_pad_porta_data_11 (.pad(porta_data[11]), .p2c(porta_data_pad[11]));

  // Port B, east side
  sg13g2_IOPadIn u_pad_portb_clk (.pad(portb_clk), .p2c(portb_clk_pad));
  sg13g2_IOPadIn u_pad_portb_frame (.pad(portb_frame), .p2c(portb_frame_pad));
  sg13g2_IOPadIn u_pad_portb_data_0 (.pad(portb_data[0]), .p2c(portb_data_pad[0]));
  sg13g2_IOPadIn u_pad_portb_data_1 (.pad(portb_data[1]), .p2c(portb_data_pad[1]));
  sg13g2_IOPadIn u_pad_portb_data_2 (.pad(portb_data[2]), .p2c(portb_data_pad[2]));
  sg13g2_IOPadIn u_pad_portb_data_3 (.pad(portb_data[3]), .p2c(portb_data_pad[3]));
  sg13g2_IOPadIn u_pad_portb_data_4 (.pad(portb_data[4]), .p2c(portb_data_pad[4]));
  sg13g2_IOPadIn u_pad_portb_data_5 (.pad(portb_data[5]), .p2c(portb_data_pad[5]));
  sg13g2_IOPadIn u_pad_portb_data_6 (.pad(portb_data[6]), .p2c(portb_data_pad[6]));
  sg13g2_IOPadIn u_pad_portb_data_7 (.pad(portb_data[7]), .p2c(portb_data_pad[7]));
  sg13g2_IOPadIn u_pad_portb_data_8 (.pad(portb_data[8]), .p2c(portb_data_pad[8]));
  sg13g2_IOPadIn u_pad_portb_data_9 (.pad(portb_data[9]), .p2c(portb_data_pad[9]));
  sg13g2_IOPadIn u_pad_portb_data_10 (.pad(portb_data[10]), .p2c(portb_data_pad[10]));
  sg13g2_IOPadIn u_pad_portb_data_11 (.pad(portb_data[11]), .p2c(portb_data_pad[11]));

  // Core clock, reset and SPI, north side
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(clk_core_pad));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_pad));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_pad));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_pad));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_pad));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));

  // Test and status, south side
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_pad));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_pad));
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));
  sg13g2_IOPadOut16mA u_pad_status_0 (.pad(status[0]), .c2p(status_core[0]));
  sg13g2_IOPadOut16mA u_pad_status_1 (.pad(status[1]), .c2p(status_core[1]));

  // ==========================================================================
  // Supply pads
  // ==========================================================================

  // Core supply pads are the only supply entry of the core grid.
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();

  // ==========================================================================
  // Clock selects
  // ==========================================================================

  // Test mode runs every domain from the core clock pad.
  xch_clock_mux u_clkmux_porta (
    .clk_func (porta_clk_pad),
    .clk_test (clk_core_pad),
    .select   (test_mode_pad),
    .clk_out  (clk_porta)
  );

  xch_clock_mux u_clkmux_portb (
    .clk_func (portb_clk_pad),
    .clk_test (clk_core_pad),
    .select   (test_mode_pad),
    .clk_out  (clk_portb)
  );

  xch_clock_mux u_clkmux_spi (
    .clk_func (spi_sclk_pad),
    .clk_test (clk_core_pad),
    .select   (test_mode_pad),
    .clk_out  (clk_spi)
  );

  // ==========================================================================
  // Core
  // ==========================================================================

  xch_core u_core (
    .clk_core    (clk_core_pad),
    .clk_porta   (clk_porta),
    .clk_portb   (clk_portb),
    .clk_spi     (clk_spi),
    .rst_n       (rst_n_pad),
    .test_mode   (test_mode_pad),
    .scan_en     (scan_en_pad),
    .porta_frame (porta_frame_pad),
    .porta_data  (porta_data_pad),
    .portb_frame (portb_frame_pad),
    .portb_data  (portb_data_pad),
    .spi_cs_n    (spi_cs_n_pad),
    .spi_mosi    (spi_mosi_pad),
    .spi_miso    (spi_miso_core),
    .status      (status_core)
  );

  // Scan chains are stitched after placement and drive these pads then.
  assign scan_out_core = 4'b0000;

endmodule
