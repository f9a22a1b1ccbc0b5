// ============================================================================
// xch_spi.sv: SPI frame register and daisy-chain output
// ============================================================================

module xch_spi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cs_n,
  input  logic        mosi,
  input  logic        test_mode,
  output logic        miso,
  output logic [47:0] frame,
  input  logic        resp_valid,
  input  logic [39:0] resp_data
);

  localparam logic [7:0] STATUS_NO_RESPONSE = 8'hA5;
  localparam int         LOAD_EDGE          = 8;

  logic        count_rst_n;
  logic        frame_rst_n;
  logic        frame_clear_n;
  logic [3:0]  bit_count;
  logic        load;
  logic        resp_valid_sync;
  logic [39:0] resp_word;
  logic        miso_q;

  // ==========================================================================
  // Frame resets
  // ==========================================================================

  // The bit counter is held clear while spi_cs_n is high. The frame register
  // keeps its command after spi_cs_n rises, because the core takes it only
  // some cycles later, so the chip reset clears it only between frames.
  assign frame_clear_n = rst_n | ~cs_n;

  xch_reset_mux u_select_count (
    .rst_func_n (~cs_n),
    .rst_test_n (rst_n),
    .test_mode  (test_mode),
    .rst_n      (count_rst_n)
  );

  xch_reset_mux u_select_frame (
    .rst_func_n (frame_clear_n),
    .rst_test_n (rst_n),
    .test_mode  (test_mode),
    .rst_n      (frame_rst_n)
  );

  // ==========================================================================
  // Bit counter
  // ==========================================================================

  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      bit_count <= 4'd0;
    end else if (bit_count != 4'(LOAD_EDGE)) begin
      bit_count <= bit_count + 4'd1;
    end
  end

  assign load = (bit_count == 4'(LOAD_EDGE - 1));

  // ==========================================================================
  // Response
  // ==========================================================================

  // resp_data is held by the core for as long as resp_valid is high
  xch_sync u_resp_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (resp_valid),
    .q     (resp_valid_sync)
  );

  assign resp_word = resp_valid_sync ? resp_data : {STATUS_NO_RESPONSE, 32'd0};

  // ==========================================================================
  // Frame register
  // ==========================================================================

  // The response goes into bits 47:8 at the eighth edge, behind the eight
  // command bits already shifted in.
  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      frame <= 48'd0;
    end else if (load) begin
      frame <= {resp_word, frame[6:0], mosi};
    end else begin
      frame <= {frame[46:0], mosi};
    end
  end

  // ==========================================================================
  // Serial output
  // ==========================================================================

  always_ff @(negedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_q <= 1'b0;
    end else begin
      miso_q <= frame[47];
    end
  end

  // The falling-edge flop cannot meet the tester's output strobe in scan
  // shift, so the pin is held low in test mode and the flop is observed
  // through its scan chain instead.
  assign miso = miso_q & ~test_mode;

endmodule
