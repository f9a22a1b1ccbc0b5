// ============================================================================
// fifo_check.sv: port FIFO against its mutant
// ============================================================================

// Both copies take the same inputs. wr_clk and rd_clk are free and
// independent, so they cover any port clock against the core clock, and the
// write data, push and cycle count are free in every step. The resets and the
// pop follow the logic that instantiates the FIFO.
module fifo_check #(
  parameter bit STAMP_INVARIANTS = 1'b0,
  parameter bit STAMP_ORDER = 1'b0
) (
  input  logic        wr_clk,
  input  logic        port_rst_n,
  input  logic        rd_release,
  input  logic        wr_push,
  input  logic [35:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_pop,
  input  logic [11:0] rd_now
);

  // Outputs of both copies
  typedef struct packed {
    logic        wr_full;
    logic        rd_valid;
    logic [35:0] rd_data;
    logic [11:0] rd_arrival;
  } outputs_t;

  outputs_t gold;
  outputs_t mutant;

  // ==========================================================================
  // Instantiating logic
  // ==========================================================================

  // port_rst_n stands for the port's own reset, which a chip reset or a port
  // soft reset asserts at any time and the port clock releases. The read side
  // reset (port_core_rst_n in xch_regs) falls in the same instant and is
  // released by the core clock only after the write side is out of reset.
  // It never falls alone.
  logic wr_rst_n;
  logic rd_rst_n;
  logic rd_released;

  assign wr_rst_n = port_rst_n;

  always_ff @(posedge rd_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      rd_released <= 1'b0;
    end else begin
      rd_released <= rd_released | rd_release;
    end
  end

  assign rd_rst_n = port_rst_n & rd_released;

  // Power-up reset until the first edge of the port clock
  logic started = 1'b0;

  always_ff @(posedge wr_clk) begin
    started <= 1'b1;
  end

  // The merge pops only a valid head (a_pop and b_pop in xch_merge)
  always_comb begin
    if (!started) begin
      assume (!port_rst_n);
    end
    if (rd_pop) begin
      assume (gold.rd_valid);
    end
  end

  // ==========================================================================
  // Copies
  // ==========================================================================

  // scan_en is held low in functional operation
  xch_async_fifo #(
    .WIDTH (36),
    .DEPTH (16)
  ) u_gold (
    .wr_clk      (wr_clk),
    .wr_rst_n    (wr_rst_n),
    .wr_push     (wr_push),
    .wr_data     (wr_data),
    .wr_full     (gold.wr_full),
    .rd_clk      (rd_clk),
    .rd_rst_n    (rd_rst_n),
    .rd_pop      (rd_pop),
    .rd_valid    (gold.rd_valid),
    .rd_data     (gold.rd_data),
    .rd_arrival  (gold.rd_arrival),
    .rd_now      (rd_now),
    .test_enable (1'b0)
  );

  xch_async_fifo_mutant #(
    .WIDTH (36),
    .DEPTH (16)
  ) u_mutant (
    .wr_clk      (wr_clk),
    .wr_rst_n    (wr_rst_n),
    .wr_push     (wr_push),
    .wr_data     (wr_data),
    .wr_full     (mutant.wr_full),
    .rd_clk      (rd_clk),
    .rd_rst_n    (rd_rst_n),
    .rd_pop      (rd_pop),
    .rd_valid    (mutant.rd_valid),
    .rd_data     (mutant.rd_data),
    .rd_arrival  (mutant.rd_arrival),
    .rd_now      (rd_now),
    .test_enable (1'b0)
  );

  // ==========================================================================
  // Outputs agree
  // ==========================================================================

  always_comb begin
    if (!STAMP_ORDER) begin
      assert (gold.wr_full == mutant.wr_full);
      assert (gold.rd_valid == mutant.rd_valid);
      assert (gold.rd_data == mutant.rd_data);
      assert (gold.rd_arrival == mutant.rd_arrival);
    end
  end

  // ==========================================================================
  // Stamp order
  // ==========================================================================

  // An entry's stamp counts as written once the read clock has loaded it
  // since the read side left reset. With STAMP_ORDER the check proves, on
  // the unmodified FIFO alone, that the head takes a stamp from the array
  // only when it is written. The miter then assumes that proved property.
  logic [15:0] written;

  always_ff @(posedge u_gold.read_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      written <= '0;
    end else begin
      written <= written | u_gold.stamp_write;
    end
  end

  always_comb begin
    if (u_gold.load && (u_gold.fetch_ptr != u_gold.seen_ptr)) begin
      if (STAMP_ORDER) begin
        assert (written[u_gold.fetch_ptr[3:0]]);
      end else begin
        assume (written[u_gold.fetch_ptr[3:0]]);
      end
    end
  end

  // ==========================================================================
  // Stamp invariants
  // ==========================================================================

  // These make the miter inductive, and are proved with it. Every register
  // but the stamps stays equal, and a written stamp agrees.
  if (STAMP_INVARIANTS) begin : g_stamp
    always_comb begin
      // Registers that stay equal
      assert (u_gold.storage == u_mutant.storage);
      assert (u_gold.wr_ptr == u_mutant.wr_ptr);
      assert (u_gold.wr_gray == u_mutant.wr_gray);
      assert (u_gold.rd_gray_sync == u_mutant.rd_gray_sync);
      assert (u_gold.wr_gray_sync == u_mutant.wr_gray_sync);
      assert (u_gold.seen_ptr == u_mutant.seen_ptr);
      assert (u_gold.fetch_ptr == u_mutant.fetch_ptr);
      assert (u_gold.rd_ptr == u_mutant.rd_ptr);
      assert (u_gold.rd_gray == u_mutant.rd_gray);
      assert (u_gold.rd_valid == u_mutant.rd_valid);
      assert (u_gold.rd_data == u_mutant.rd_data);
      assert (u_gold.rd_arrival == u_mutant.rd_arrival);

      // Written stamps
      for (int entry = 0; entry < 16; entry++) begin
        if (written[entry]) begin
          assert (u_gold.stamp[entry] == u_mutant.stamp[entry]);
        end
      end
    end

    // First synchronizer stages
    for (genvar index = 0; index < 5; index++) begin : g_sync
      always_comb begin
        assert (u_gold.g_rd_gray_sync[index].u_sync.stage1 == u_mutant.g_rd_gray_sync[index].u_sync.stage1);
        assert (u_gold.g_wr_gray_sync[index].u_sync.stage1 == u_mutant.g_wr_gray_sync[index].u_sync.stage1);
      end
    end

    // The stamps do differ while the port runs
    always_comb begin
      cover (rd_rst_n & (u_gold.stamp != u_mutant.stamp));
    end
  end

endmodule
