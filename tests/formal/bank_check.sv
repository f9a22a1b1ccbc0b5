// ============================================================================
// bank_check.sv: histogram bank against its mutant
// ============================================================================

// Both copies take the same inputs. clk_core is free. The increment and
// access inputs are free in every step, and so is the word that both SRAM
// models return (cells.sv). The bank clock and the datapath reset are built
// as in the core, since the argument for a flag without reset rests on them.
module bank_check #(
  parameter bit SYNC_RELEASE = 1'b1,
  parameter bit GATE_IN_RESET = 1'b1,
  parameter bit RESET_INVARIANTS = 1'b0
) (
  input  logic        clk_core,
  input  logic        chip_rst_n,
  input  logic        dp_rst_next,
  input  logic        gate_request,
  input  logic        inc_valid,
  input  logic [7:0]  inc_addr,
  input  logic        acc_read,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  input  logic        dp_rst_free,
  input  logic [31:0] sram_read_word
);

  // ==========================================================================
  // Datapath reset and bank clock
  // ==========================================================================

  // dp_rst_n is the output of a core clock flop in xch_regs that the chip
  // reset clears at once, so it falls in any step and rises only on an edge
  // of clk_core. SYNC_RELEASE low lets it rise in any step instead.
  logic dp_rst_flop;
  logic dp_rst_n;
  logic gate_enable;
  logic clk_bank;

  always_ff @(posedge clk_core or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      dp_rst_flop <= 1'b0;
    end else begin
      dp_rst_flop <= dp_rst_next;
    end
  end

  assign dp_rst_n = SYNC_RELEASE ? dp_rst_flop : (chip_rst_n & dp_rst_free);

  // engine_gate_enable in xch_core opens the gate while dp_rst_n is low. Its
  // other terms are left free. GATE_IN_RESET low drops that term.
  assign gate_enable = gate_request | (GATE_IN_RESET & ~dp_rst_n);

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk_core),
    .GATE (gate_enable),
    .SCE  (1'b0),
    .GCLK (clk_bank)
  );

  // Power-up reset until the first edge of the core clock
  logic started = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!chip_rst_n);
    end
  end

  // ==========================================================================
  // Copies
  // ==========================================================================

  typedef struct packed {
    logic [31:0] acc_rdata;
    logic        busy;
    logic        sat_pulse;
    logic        read_men;
    logic [7:0]  read_addr;
    logic        write_men;
    logic [7:0]  write_addr;
    logic [31:0] write_data;
  } outputs_t;

  outputs_t gold;
  outputs_t mutant;

  // scan_en is held low in functional operation
  xch_hist_bank u_gold (
    .clk         (clk_bank),
    .rst_n       (dp_rst_n),
    .test_enable (1'b0),
    .inc_valid   (inc_valid),
    .inc_addr    (inc_addr),
    .acc_read    (acc_read),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_rdata   (gold.acc_rdata),
    .busy        (gold.busy),
    .sat_pulse   (gold.sat_pulse)
  );

  xch_hist_bank_mutant u_mutant (
    .clk         (clk_bank),
    .rst_n       (dp_rst_n),
    .test_enable (1'b0),
    .inc_valid   (inc_valid),
    .inc_addr    (inc_addr),
    .acc_read    (acc_read),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_rdata   (mutant.acc_rdata),
    .busy        (mutant.busy),
    .sat_pulse   (mutant.sat_pulse)
  );

  // SRAM pins of each copy
  assign gold.read_men     = u_gold.u_sram.rd_men;
  assign gold.read_addr    = u_gold.u_sram.rd_addr;
  assign gold.write_men    = u_gold.u_sram.wr_men;
  assign gold.write_addr   = u_gold.u_sram.wr_addr;
  assign gold.write_data   = u_gold.u_sram.wr_data;
  assign mutant.read_men   = u_mutant.u_sram.rd_men;
  assign mutant.read_addr  = u_mutant.u_sram.rd_addr;
  assign mutant.write_men  = u_mutant.u_sram.wr_men;
  assign mutant.write_addr = u_mutant.u_sram.wr_addr;
  assign mutant.write_data = u_mutant.u_sram.wr_data;

  // ==========================================================================
  // Outputs and SRAM pins agree
  // ==========================================================================

  // The write pins are compared when they write and the read address when
  // it reads, since the macro ignores them otherwise.
  always_comb begin
    assert (gold.acc_rdata == mutant.acc_rdata);
    assert (gold.busy == mutant.busy);
    assert (gold.sat_pulse == mutant.sat_pulse);
    assert (gold.read_men == mutant.read_men);
    assert (gold.write_men == mutant.write_men);
    if (gold.read_men) begin
      assert (gold.read_addr == mutant.read_addr);
    end
    if (gold.write_men) begin
      assert (gold.write_addr == mutant.write_addr);
      assert (gold.write_data == mutant.write_data);
    end
  end

  // ==========================================================================
  // Reset invariants
  // ==========================================================================

  // These make the reset proof inductive, and are proved with it. Every
  // register but the third stage increment flag stays equal, and that flag
  // may differ only while the datapath reset is held.
  if (RESET_INVARIANTS) begin : g_reset
    always_comb begin
      // Registers that stay equal
      assert (u_gold.s2_inc == u_mutant.s2_inc);
      assert (u_gold.s2_read == u_mutant.s2_read);
      assert (u_gold.s2_addr == u_mutant.s2_addr);
      assert (u_gold.sram_data == u_mutant.sram_data);
      assert (u_gold.s3_read == u_mutant.s3_read);
      assert (u_gold.s3_addr == u_mutant.s3_addr);
      assert (u_gold.s3_forward == u_mutant.s3_forward);
      assert (u_gold.s3_forward_data == u_mutant.s3_forward_data);
      assert (u_gold.s4_valid == u_mutant.s4_valid);
      assert (u_gold.s4_addr == u_mutant.s4_addr);
      assert (u_gold.s4_data == u_mutant.s4_data);
      assert (u_gold.h1_valid == u_mutant.h1_valid);
      assert (u_gold.h1_addr == u_mutant.h1_addr);
      assert (u_gold.h1_data == u_mutant.h1_data);

      // Increment flag
      if (u_gold.s3_inc != u_mutant.s3_inc) begin
        assert (!dp_rst_n);
      end
    end

    // The increment flags do differ during a reset
    always_comb begin
      cover (u_gold.s3_inc != u_mutant.s3_inc);
    end
  end

endmodule
