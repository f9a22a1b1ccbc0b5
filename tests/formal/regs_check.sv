// ============================================================================
// regs_check.sv: register file against its mutant
// ============================================================================

// Both copies take the same inputs. clk_regs and clk_free are free and
// independent, which covers clk_free as the core clock and clk_regs as any
// gating of it. Every other input is free in every step, and rst_n may fall
// and rise in any step.
module regs_check #(
  parameter bit STATUS_INVARIANTS = 1'b0
) (
  input  logic                clk_regs,
  input  logic                clk_free,
  input  logic                rst_n,
  input  logic                spi_cs_n,
  input  logic [47:0]         spi_frame,
  input  logic [1:0]          port_release,
  input  logic [1:0]          event_pulse,
  input  logic [1:0]          flagged_pulse,
  input  logic [1:0]          framing_pulse,
  input  logic [1:0]          drop_pulse,
  input  logic [3:0]          start_pulse,
  input  logic [3:0]          overflow_pulse,
  input  logic [7:0]          sat_pulse,
  input  logic                datapath_busy,
  input  logic                hist_rvalid,
  input  logic [31:0]         hist_rdata
);

  // ==========================================================================
  // Copies
  // ==========================================================================

  typedef struct packed {
    logic            gate_enable;
    logic            resp_valid;
    logic [39:0]     resp_data;
    logic [1:0]      port_soft_n;
    logic [1:0]      port_core_rst_n;
    logic            dp_rst_n;
    logic            cfg_run;
    logic [7:0]      cfg_merge_wait;
    logic [31:0]     cfg_flush;
    logic [3:0]      cfg_enable;
    logic [3:0][2:0] cfg_start_ch;
    logic [3:0][2:0] cfg_stop_ch;
    logic [3:0][31:0] cfg_offset;
    logic [3:0][4:0] cfg_width;
    logic            hist_read;
    logic            hist_write;
    logic            hist_all;
    logic [1:0]      hist_pair;
    logic            hist_odd;
    logic [7:0]      hist_addr;
    logic [31:0]     hist_wdata;
    logic [1:0]      status;
  } outputs_t;

  outputs_t gold;
  outputs_t mutant;

  // scan_en is held low in functional operation
  xch_regs #(
    .NUM_PAIRS (4)
  ) u_gold (
    .clk             (clk_regs),
    .clk_free        (clk_free),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .gate_enable     (gold.gate_enable),
    .spi_cs_n        (spi_cs_n),
    .spi_frame       (spi_frame),
    .resp_valid      (gold.resp_valid),
    .resp_data       (gold.resp_data),
    .port_release    (port_release),
    .port_soft_n     (gold.port_soft_n),
    .port_core_rst_n (gold.port_core_rst_n),
    .dp_rst_n        (gold.dp_rst_n),
    .cfg_run         (gold.cfg_run),
    .cfg_merge_wait  (gold.cfg_merge_wait),
    .cfg_flush       (gold.cfg_flush),
    .cfg_enable      (gold.cfg_enable),
    .cfg_start_ch    (gold.cfg_start_ch),
    .cfg_stop_ch     (gold.cfg_stop_ch),
    .cfg_offset      (gold.cfg_offset),
    .cfg_width       (gold.cfg_width),
    .event_pulse     (event_pulse),
    .flagged_pulse   (flagged_pulse),
    .framing_pulse   (framing_pulse),
    .drop_pulse      (drop_pulse),
    .start_pulse     (start_pulse),
    .overflow_pulse  (overflow_pulse),
    .sat_pulse       (sat_pulse),
    .datapath_busy   (datapath_busy),
    .hist_read       (gold.hist_read),
    .hist_write      (gold.hist_write),
    .hist_all        (gold.hist_all),
    .hist_pair       (gold.hist_pair),
    .hist_odd        (gold.hist_odd),
    .hist_addr       (gold.hist_addr),
    .hist_wdata      (gold.hist_wdata),
    .hist_rvalid     (hist_rvalid),
    .hist_rdata      (hist_rdata),
    .status          (gold.status)
  );

  xch_regs_mutant #(
    .NUM_PAIRS (4)
  ) u_mutant (
    .clk             (clk_regs),
    .clk_free        (clk_free),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .gate_enable     (mutant.gate_enable),
    .spi_cs_n        (spi_cs_n),
    .spi_frame       (spi_frame),
    .resp_valid      (mutant.resp_valid),
    .resp_data       (mutant.resp_data),
    .port_release    (port_release),
    .port_soft_n     (mutant.port_soft_n),
    .port_core_rst_n (mutant.port_core_rst_n),
    .dp_rst_n        (mutant.dp_rst_n),
    .cfg_run         (mutant.cfg_run),
    .cfg_merge_wait  (mutant.cfg_merge_wait),
    .cfg_flush       (mutant.cfg_flush),
    .cfg_enable      (mutant.cfg_enable),
    .cfg_start_ch    (mutant.cfg_start_ch),
    .cfg_stop_ch     (mutant.cfg_stop_ch),
    .cfg_offset      (mutant.cfg_offset),
    .cfg_width       (mutant.cfg_width),
    .event_pulse     (event_pulse),
    .flagged_pulse   (flagged_pulse),
    .framing_pulse   (framing_pulse),
    .drop_pulse      (drop_pulse),
    .start_pulse     (start_pulse),
    .overflow_pulse  (overflow_pulse),
    .sat_pulse       (sat_pulse),
    .datapath_busy   (datapath_busy),
    .hist_read       (mutant.hist_read),
    .hist_write      (mutant.hist_write),
    .hist_all        (mutant.hist_all),
    .hist_pair       (mutant.hist_pair),
    .hist_odd        (mutant.hist_odd),
    .hist_addr       (mutant.hist_addr),
    .hist_wdata      (mutant.hist_wdata),
    .hist_rvalid     (hist_rvalid),
    .hist_rdata      (hist_rdata),
    .status          (mutant.status)
  );

  // ==========================================================================
  // Power-up reset
  // ==========================================================================

  // rst_n is low from power-up until the first edge of the free clock
  logic started = 1'b0;

  always_ff @(posedge clk_free) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ==========================================================================
  // Outputs agree
  // ==========================================================================

  always_comb begin
    assert (gold.gate_enable == mutant.gate_enable);
    assert (gold.resp_valid == mutant.resp_valid);
    assert (gold.resp_data == mutant.resp_data);
    assert (gold.port_soft_n == mutant.port_soft_n);
    assert (gold.port_core_rst_n == mutant.port_core_rst_n);
    assert (gold.dp_rst_n == mutant.dp_rst_n);
    assert (gold.cfg_run == mutant.cfg_run);
    assert (gold.cfg_merge_wait == mutant.cfg_merge_wait);
    assert (gold.cfg_flush == mutant.cfg_flush);
    assert (gold.cfg_enable == mutant.cfg_enable);
    assert (gold.cfg_start_ch == mutant.cfg_start_ch);
    assert (gold.cfg_stop_ch == mutant.cfg_stop_ch);
    assert (gold.cfg_offset == mutant.cfg_offset);
    assert (gold.cfg_width == mutant.cfg_width);
    assert (gold.hist_read == mutant.hist_read);
    assert (gold.hist_write == mutant.hist_write);
    assert (gold.hist_all == mutant.hist_all);
    assert (gold.hist_pair == mutant.hist_pair);
    assert (gold.hist_odd == mutant.hist_odd);
    assert (gold.hist_addr == mutant.hist_addr);
    assert (gold.hist_wdata == mutant.hist_wdata);
    assert (gold.status == mutant.status);
  end

  // ==========================================================================
  // Status code invariants
  // ==========================================================================

  // These make the status code proof inductive, and are proved with it.
  // Every register but the status code stays equal, and the status code may
  // differ only before the decode step of the next command has loaded it.
  // Step codes of xch_regs
  localparam logic [2:0] STEP_CHECK   = 3'd2;
  localparam logic [2:0] STEP_EXECUTE = 3'd3;
  localparam logic [2:0] STEP_READ    = 3'd4;

  if (STATUS_INVARIANTS) begin : g_status
    always_comb begin
      // Registers that stay equal
      assert (u_gold.u_sync_cs_n.stage1 == u_mutant.u_sync_cs_n.stage1);
      assert (u_gold.u_sync_cs_n.stage2 == u_mutant.u_sync_cs_n.stage2);
      assert (u_gold.cs_n_last == u_mutant.cs_n_last);
      assert (u_gold.u_port_release[0].u_sync.stage1 == u_mutant.u_port_release[0].u_sync.stage1);
      assert (u_gold.u_port_release[0].u_sync.stage2 == u_mutant.u_port_release[0].u_sync.stage2);
      assert (u_gold.u_port_release[1].u_sync.stage1 == u_mutant.u_port_release[1].u_sync.stage1);
      assert (u_gold.u_port_release[1].u_sync.stage2 == u_mutant.u_port_release[1].u_sync.stage2);
      assert (u_gold.step == u_mutant.step);
      assert (u_gold.cmd_op == u_mutant.cmd_op);
      assert (u_gold.cmd_addr == u_mutant.cmd_addr);
      assert (u_gold.cmd_data == u_mutant.cmd_data);
      assert (u_gold.read_word == u_mutant.read_word);
      assert (u_gold.check_range == u_mutant.check_range);
      assert (u_gold.new_offset == u_mutant.new_offset);
      assert (u_gold.new_width == u_mutant.new_width);
      assert (u_gold.run == u_mutant.run);
      assert (u_gold.errors == u_mutant.errors);
      assert (u_gold.events == u_mutant.events);
      assert (u_gold.framing == u_mutant.framing);
      assert (u_gold.dropped == u_mutant.dropped);
      assert (u_gold.flagged == u_mutant.flagged);
      assert (u_gold.starts == u_mutant.starts);
      assert (u_gold.overflows == u_mutant.overflows);
      assert (u_gold.port_count == u_mutant.port_count);
      assert (u_gold.dp_count == u_mutant.dp_count);
      assert (u_gold.clear_active == u_mutant.clear_active);
      assert (u_gold.clear_addr == u_mutant.clear_addr);

      // Status code, outside the check, execute and read steps
      if (u_gold.status_code != u_mutant.status_code) begin
        assert (u_gold.step != STEP_CHECK);
        assert (u_gold.step != STEP_EXECUTE);
        assert (u_gold.step != STEP_READ);
      end
    end

    // The status codes do differ after a reset
    always_comb begin
      cover (started & rst_n & (u_gold.status_code != u_mutant.status_code));
    end
  end

endmodule
