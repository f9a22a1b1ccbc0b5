// ============================================================================
// xch_hist_bank.sv: histogram bank read-modify-write pipeline
// ============================================================================

module xch_hist_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        inc_valid,
  input  logic [7:0]  inc_addr,
  input  logic        acc_read,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  output logic        busy,
  output logic        sat_pulse
);

  // ==========================================================================
  // S1: read address
  // ==========================================================================

  logic        read_men;
  logic [7:0]  read_addr;
  logic [31:0] read_data;

  assign read_men  = inc_valid | acc_read;
  assign read_addr = acc_read ? acc_addr : inc_addr;

  // ==========================================================================
  // S2: SRAM data at the pins
  // ==========================================================================

  logic        s2_inc;
  logic        s2_read;
  logic [7:0]  s2_addr;
  logic [31:0] sram_data;

  logic        s4_valid;
  logic [7:0]  s4_addr;
  logic [31:0] s4_data;
  logic        h1_valid;
  logic [7:0]  h1_addr;
  logic [31:0] h1_data;

  logic        match_s4;
  logic        match_h1;

  // The writes now in S4 and H1 are H1 and H2 when this slot reaches S3, so
  // they are compared here, a cycle early and out of the S3 loop.
  assign match_s4 = s4_valid & (s4_addr == s2_addr);
  assign match_h1 = h1_valid & (h1_addr == s2_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_inc  <= 1'b0;
      s2_read <= 1'b0;
    end else begin
      s2_inc  <= inc_valid;
      s2_read <= acc_read;
    end
  end

  logic clk_s2_addr;

  xch_clock_gate u_gate_s2_addr (
    .clk         (clk),
    .enable      (read_men),
    .test_enable (test_enable),
    .gated_clk   (clk_s2_addr)
  );

  always_ff @(posedge clk_s2_addr or negedge rst_n) begin
    if (!rst_n) begin
      s2_addr <= '0;
    end else begin
      s2_addr <= read_addr;
    end
  end

  // ==========================================================================
  // S3: select and saturating increment
  // ==========================================================================

  logic        s3_inc;
  logic        s3_read;
  logic [7:0]  s3_addr;
  logic        s3_forward;
  logic [31:0] s3_forward_data;

  logic        match_now;
  logic [31:0] base_value;
  logic [31:0] old_value;
  logic        saturated;
  logic [31:0] new_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_inc  <= 1'b0;
      s3_read <= 1'b0;
    end else begin
      s3_inc  <= s2_inc;
      s3_read <= s2_read;
    end
  end

  logic clk_s3;

  xch_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (s2_inc | s2_read),
    .test_enable (test_enable),
    .gated_clk   (clk_s3)
  );

  // The SRAM word is taken on the same gate, since it is read only in S3
  always_ff @(posedge clk_s3 or negedge rst_n) begin
    if (!rst_n) begin
      s3_addr         <= '0;
      s3_forward      <= 1'b0;
      s3_forward_data <= '0;
      sram_data       <= '0;
    end else begin
      s3_addr         <= s2_addr;
      s3_forward      <= match_s4 | match_h1;
      s3_forward_data <= match_s4 ? s4_data : h1_data;
      sram_data       <= read_data;
    end
  end

  // One-cycle loop: S4 match, increment, select
  assign match_now  = s4_valid & (s4_addr == s3_addr);
  assign base_value = s3_forward ? s3_forward_data : sram_data;
  assign old_value  = match_now ? s4_data : base_value;
  assign saturated  = &old_value;
  assign new_value  = saturated ? old_value : old_value + 32'd1;

  // ==========================================================================
  // S4: write, and the write after it
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      h1_valid <= 1'b0;
    end else begin
      s4_valid <= s3_inc | acc_write;
      h1_valid <= s4_valid;
    end
  end

  logic clk_s4;

  xch_clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      (s3_inc | acc_write),
    .test_enable (test_enable),
    .gated_clk   (clk_s4)
  );

  always_ff @(posedge clk_s4 or negedge rst_n) begin
    if (!rst_n) begin
      s4_addr <= '0;
      s4_data <= '0;
    end else if (s3_inc) begin
      s4_addr <= s3_addr;
      s4_data <= new_value;
    end else begin
      s4_addr <= acc_addr;
      s4_data <= acc_wdata;
    end
  end

  logic clk_h1;

  xch_clock_gate u_gate_h1 (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (test_enable),
    .gated_clk   (clk_h1)
  );

  always_ff @(posedge clk_h1 or negedge rst_n) begin
    if (!rst_n) begin
      h1_addr <= '0;
      h1_data <= '0;
    end else begin
      h1_addr <= s4_addr;
      h1_data <= s4_data;
    end
  end

  // ==========================================================================
  // SRAM
  // ==========================================================================

  // A read and a write of one address at the same edge give undefined data.
  // That read is three slots behind the write and takes H2's data instead.
  xch_sram_bank u_sram (
    .clk     (clk),
    .rd_men  (read_men),
    .rd_addr (read_addr),
    .rd_data (read_data),
    .wr_men  (s4_valid),
    .wr_addr (s4_addr),
    .wr_data (s4_data)
  );

  // ==========================================================================
  // Access read data and status
  // ==========================================================================

  logic activity;

  // Busy is a cycle late, so the write stage needs no term. A closed gate can
  // leave H1 valid, which is harmless because it holds the newest write of
  // its address.
  assign activity = inc_valid | acc_read | acc_write | s2_inc | s2_read | s3_inc;

  // acc_rdata is valid exactly three cycles after acc_read and holds until
  // the next access read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_pulse <= 1'b0;
      busy      <= 1'b0;
    end else begin
      sat_pulse <= s3_inc & saturated;
      busy      <= activity;
    end
  end

  logic clk_acc_rdata;

  xch_clock_gate u_gate_acc_rdata (
    .clk         (clk),
    .enable      (s3_read),
    .test_enable (test_enable),
    .gated_clk   (clk_acc_rdata)
  );

  always_ff @(posedge clk_acc_rdata or negedge rst_n) begin
    if (!rst_n) begin
      acc_rdata <= '0;
    end else begin
      acc_rdata <= old_value;
    end
  end

endmodule
