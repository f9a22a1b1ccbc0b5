// ============================================================================
// engine_check.sv: pair engine against its mutant
// ============================================================================

// Both copies take the same inputs on the same clock. Every input is free in
// every cycle, so the configuration, the event bus, the flush request, the
// reset and the ring read data take any sequence. The core gates the engine
// clock, which only removes cycles from such a sequence. The ring SRAM sits
// outside the engine. Its pins are compared, so both copies hold the same
// ring while the check holds and one shared read word stands for every
// content of it.
module engine_check #(
  parameter bit MIRROR_INVARIANTS = 1'b0,
  parameter bit QUEUE_INVARIANTS = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_enable,
  input  logic [2:0]  cfg_start_ch,
  input  logic [2:0]  cfg_stop_ch,
  input  logic [31:0] cfg_offset,
  input  logic [4:0]  cfg_width,
  input  logic        bus_valid,
  input  logic [2:0]  bus_channel,
  input  logic [31:0] bus_time,
  input  logic        flush_req,
  input  logic [63:0] ring_dout
);

  // ==========================================================================
  // Copies
  // ==========================================================================

  typedef struct packed {
    logic        bus_ready;
    logic        ring_men;
    logic        ring_wen;
    logic        ring_ren;
    logic [5:0]  ring_addr;
    logic [63:0] ring_din;
    logic [63:0] ring_bm;
    logic        even_valid;
    logic [7:0]  even_addr;
    logic        odd_valid;
    logic [7:0]  odd_addr;
    logic        busy;
    logic        ring_live;
    logic        start_pulse;
    logic        overflow_pulse;
  } outputs_t;

  outputs_t gold;
  outputs_t mutant;

  // scan_en is held low in functional operation
  xch_engine u_gold (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .cfg_enable     (cfg_enable),
    .cfg_start_ch   (cfg_start_ch),
    .cfg_stop_ch    (cfg_stop_ch),
    .cfg_offset     (cfg_offset),
    .cfg_width      (cfg_width),
    .bus_valid      (bus_valid),
    .bus_channel    (bus_channel),
    .bus_time       (bus_time),
    .bus_ready      (gold.bus_ready),
    .flush_req      (flush_req),
    .ring_men       (gold.ring_men),
    .ring_wen       (gold.ring_wen),
    .ring_ren       (gold.ring_ren),
    .ring_addr      (gold.ring_addr),
    .ring_din       (gold.ring_din),
    .ring_bm        (gold.ring_bm),
    .ring_dout      (ring_dout),
    .even_valid     (gold.even_valid),
    .even_addr      (gold.even_addr),
    .odd_valid      (gold.odd_valid),
    .odd_addr       (gold.odd_addr),
    .busy           (gold.busy),
    .ring_live      (gold.ring_live),
    .start_pulse    (gold.start_pulse),
    .overflow_pulse (gold.overflow_pulse)
  );

  xch_engine_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .cfg_enable     (cfg_enable),
    .cfg_start_ch   (cfg_start_ch),
    .cfg_stop_ch    (cfg_stop_ch),
    .cfg_offset     (cfg_offset),
    .cfg_width      (cfg_width),
    .bus_valid      (bus_valid),
    .bus_channel    (bus_channel),
    .bus_time       (bus_time),
    .bus_ready      (mutant.bus_ready),
    .flush_req      (flush_req),
    .ring_men       (mutant.ring_men),
    .ring_wen       (mutant.ring_wen),
    .ring_ren       (mutant.ring_ren),
    .ring_addr      (mutant.ring_addr),
    .ring_din       (mutant.ring_din),
    .ring_bm        (mutant.ring_bm),
    .ring_dout      (ring_dout),
    .even_valid     (mutant.even_valid),
    .even_addr      (mutant.even_addr),
    .odd_valid      (mutant.odd_valid),
    .odd_addr       (mutant.odd_addr),
    .busy           (mutant.busy),
    .ring_live      (mutant.ring_live),
    .start_pulse    (mutant.start_pulse),
    .overflow_pulse (mutant.overflow_pulse)
  );

  // ==========================================================================
  // Power-up reset
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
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

  // A bin address is compared only while its queue is not empty, since the
  // bank takes inc_addr only with inc_valid.
  always_comb begin
    assert (gold.bus_ready == mutant.bus_ready);
    assert (gold.ring_men == mutant.ring_men);
    assert (gold.ring_wen == mutant.ring_wen);
    assert (gold.ring_ren == mutant.ring_ren);
    assert (gold.ring_addr == mutant.ring_addr);
    assert (gold.ring_din == mutant.ring_din);
    assert (gold.ring_bm == mutant.ring_bm);
    assert (gold.even_valid == mutant.even_valid);
    if (gold.even_valid) begin
      assert (gold.even_addr == mutant.even_addr);
    end
    assert (gold.odd_valid == mutant.odd_valid);
    if (gold.odd_valid) begin
      assert (gold.odd_addr == mutant.odd_addr);
    end
    assert (gold.busy == mutant.busy);
    assert (gold.ring_live == mutant.ring_live);
    assert (gold.start_pulse == mutant.start_pulse);
    assert (gold.overflow_pulse == mutant.overflow_pulse);
  end

  // ==========================================================================
  // Registers that stay equal
  // ==========================================================================

  // Each mutant's own registers are left to its block below
  if (MIRROR_INVARIANTS || QUEUE_INVARIANTS) begin : g_equal
    always_comb begin
      assert (u_gold.range_end == u_mutant.range_end);
      assert (u_gold.in_valid == u_mutant.in_valid);
      assert (u_gold.in_start == u_mutant.in_start);
      assert (u_gold.in_stop == u_mutant.in_stop);
      assert (u_gold.in_stamp == u_mutant.in_stamp);
      assert (u_gold.fifo_entry == u_mutant.fifo_entry);
      assert (u_gold.fifo_write_ptr == u_mutant.fifo_write_ptr);
      assert (u_gold.fifo_read_ptr == u_mutant.fifo_read_ptr);
      assert (u_gold.fifo_count == u_mutant.fifo_count);
      assert (u_gold.fifo_empty == u_mutant.fifo_empty);
      assert (u_gold.front_valid == u_mutant.front_valid);
      assert (u_gold.front == u_mutant.front);
      assert (u_gold.front_bound == u_mutant.front_bound);
      assert (u_gold.front_borrow == u_mutant.front_borrow);
      assert (u_gold.flush_pending == u_mutant.flush_pending);
      assert (u_gold.current_flush == u_mutant.current_flush);
      assert (u_gold.current_scan == u_mutant.current_scan);
      assert (u_gold.current_read == u_mutant.current_read);
      assert (u_gold.current_write == u_mutant.current_write);
      assert (u_gold.current_stamp == u_mutant.current_stamp);
      assert (u_gold.newest_effective == u_mutant.newest_effective);
      assert (u_gold.read_distance == u_mutant.read_distance);
      assert (u_gold.read_reach == u_mutant.read_reach);
      assert (u_gold.read_word == u_mutant.read_word);
      assert (u_gold.ring_head == u_mutant.ring_head);
      assert (u_gold.ring_count == u_mutant.ring_count);
      assert (u_gold.mask_high == u_mutant.mask_high);
      assert (u_gold.mask_low == u_mutant.mask_low);
      assert (u_gold.mirror_pending == u_mutant.mirror_pending);
      assert (u_gold.newest_stamp == u_mutant.newest_stamp);
      assert (u_gold.mirror_half == u_mutant.mirror_half);
      assert (u_gold.mirror_low == u_mutant.mirror_low);
      assert (u_gold.slot_a_valid == u_mutant.slot_a_valid);
      assert (u_gold.slot_a == u_mutant.slot_a);
      assert (u_gold.slot_a_stamp == u_mutant.slot_a_stamp);
      assert (u_gold.slot_b_valid == u_mutant.slot_b_valid);
      assert (u_gold.ring_data == u_mutant.ring_data);
      assert (u_gold.slot_b == u_mutant.slot_b);
      assert (u_gold.slot_b_stamp == u_mutant.slot_b_stamp);
      assert (u_gold.slot_c_valid == u_mutant.slot_c_valid);
      assert (u_gold.slot_c == u_mutant.slot_c);
      assert (u_gold.delay_low == u_mutant.delay_low);
      assert (u_gold.scan_ended == u_mutant.scan_ended);
      assert (u_gold.previous_delay == u_mutant.previous_delay);
      assert (u_gold.previous_valid == u_mutant.previous_valid);
      assert (u_gold.bin_high_valid == u_mutant.bin_high_valid);
      assert (u_gold.bin_low_valid == u_mutant.bin_low_valid);
      assert (u_gold.relative_low == u_mutant.relative_low);
      assert (u_gold.g_queue[0].write_ptr == u_mutant.g_queue[0].write_ptr);
      assert (u_gold.g_queue[0].read_ptr == u_mutant.g_queue[0].read_ptr);
      assert (u_gold.g_queue[0].count == u_mutant.g_queue[0].count);
      assert (u_gold.g_queue[1].entry == u_mutant.g_queue[1].entry);
      assert (u_gold.g_queue[1].write_ptr == u_mutant.g_queue[1].write_ptr);
      assert (u_gold.g_queue[1].read_ptr == u_mutant.g_queue[1].read_ptr);
      assert (u_gold.g_queue[1].count == u_mutant.g_queue[1].count);
    end
  end

  // ==========================================================================
  // Mirror invariants
  // ==========================================================================

  // These make the mirror proof inductive, and are proved with it. Only the
  // high mirror word and the high delay and bin that come from it may
  // differ. They differ only while a stop waits to be written into the high
  // half, or in the cycle after that write, and no slot that uses the high
  // half reads the mirror in that time.
  if (MIRROR_INVARIANTS) begin : g_mirror
    logic mirror_differs;
    logic delay_differs;
    logic relative_differs;

    assign mirror_differs   = u_gold.mirror_high != u_mutant.mirror_high;
    assign delay_differs    = u_gold.delay_high != u_mutant.delay_high;
    assign relative_differs = u_gold.relative_high != u_mutant.relative_high;

    always_comb begin
      assert (u_gold.g_queue[0].entry == u_mutant.g_queue[0].entry);

      // High mirror word
      if (mirror_differs) begin
        assert (u_gold.mirror_half);
        assert (u_mutant.mirror_high == u_gold.newest_stamp);
        assert ((u_gold.current_write & u_gold.ring_head[0]) | u_gold.mirror_pending);
        assert (!(u_gold.slot_b_valid & u_gold.slot_b.first & u_gold.slot_b.use_high));
        if (u_gold.slot_a_valid & u_gold.slot_a.first & u_gold.slot_a.use_high) begin
          assert (u_gold.mirror_pending);
        end
      end

      // High delay and bin
      if (delay_differs) begin
        assert (u_gold.slot_c.first & !u_gold.slot_c.use_high);
      end
      if (relative_differs) begin
        assert (!u_gold.bin_high_valid);
      end
    end

    // The mutant's high mirror word does differ in some cycle
    always_comb begin
      cover (started & mirror_differs);
    end
  end

  // ==========================================================================
  // Even queue invariants
  // ==========================================================================

  // These make the queue proof inductive, and are proved with it. Only entry
  // 1 of the even queue may differ, and only while it holds no queued bin.
  // The mutant writes it when the write pointer stands at 0 and a bin is due
  // that is not a pair of even bins. The entry is then queued only if the
  // queue holds 8, and the queue room never lets a bin be due while it does.
  // The room sum (even_committed) is at most 12, and 12 only in the cycle
  // after an issue.
  if (QUEUE_INVARIANTS) begin : g_even_queue
    logic [2:0] entry_distance;
    logic       entry_queued;
    logic       entry_differs;
    logic       bin_due;

    assign entry_distance = 3'd1 - u_gold.g_queue[0].read_ptr;
    assign entry_queued   = {1'b0, entry_distance} < u_gold.g_queue[0].count;
    assign entry_differs  = u_gold.g_queue[0].entry[1] != u_mutant.g_queue[0].entry[1];
    assign bin_due        = u_gold.bin_high_valid | u_gold.bin_low_valid;

    always_comb begin
      assert (u_gold.mirror_high == u_mutant.mirror_high);
      assert (u_gold.delay_high == u_mutant.delay_high);
      assert (u_gold.relative_high == u_mutant.relative_high);
      for (int index = 0; index < 8; index++) begin
        if (index != 1) begin
          assert (u_gold.g_queue[0].entry[index] == u_mutant.g_queue[0].entry[index]);
        end
      end

      // Entry 1
      if (entry_differs) begin
        assert (!entry_queued);
      end

      // Queue pointers and room
      assert (u_gold.g_queue[0].count <= 4'd8);
      assert (u_gold.g_queue[0].write_ptr == u_gold.g_queue[0].read_ptr + u_gold.g_queue[0].count[2:0]);
      assert (u_gold.even_committed <= 5'd12);
      if (u_gold.even_committed == 5'd12) begin
        assert (u_gold.slot_a_valid);
      end
      if (u_gold.g_queue[0].count == 4'd8) begin
        assert (!bin_due);
      end
    end

    // The entries do differ in some cycle
    always_comb begin
      cover (started & entry_differs);
    end
  end

endmodule
