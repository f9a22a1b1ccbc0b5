// ============================================================================
// xch_engine.sv: pair engine with stop ring scan and bin queues
// ============================================================================

module xch_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        cfg_enable,
  input  logic [2:0]  cfg_start_ch,
  input  logic [2:0]  cfg_stop_ch,
  input  logic [31:0] cfg_offset,
  input  logic [4:0]  cfg_width,
  input  logic        bus_valid,
  input  logic [2:0]  bus_channel,
  input  logic [31:0] bus_time,
  output logic        bus_ready,
  input  logic        flush_req,
  output logic        ring_men,
  output logic        ring_wen,
  output logic        ring_ren,
  output logic [5:0]  ring_addr,
  output logic [63:0] ring_din,
  output logic [63:0] ring_bm,
  input  logic [63:0] ring_dout,
  output logic        even_valid,
  output logic [7:0]  even_addr,
  output logic        odd_valid,
  output logic [7:0]  odd_addr,
  output logic        busy,
  output logic        ring_live,
  output logic        start_pulse,
  output logic        overflow_pulse
);

  typedef struct packed {
    logic        tag;
    logic        start;
    logic        stop;
    logic [31:0] stamp;
  } event_t;

  typedef struct packed {
    logic       first;
    logic [7:0] span;
    logic       use_high;
    logic       use_low;
    logic       oldest_high;
    logic       oldest_low;
  } slot_t;

  // ==========================================================================
  // Range constants
  // ==========================================================================

  logic [31:0] span_mask;
  logic [31:0] offset_filled;
  logic        lower_carry;
  logic [31:0] offset_raised;
  logic [31:0] range_end;
  logic        flush_enable;

  // Offset plus 512 << width, built as an increment of the offset bits at and
  // above the span bit, which is far shorter than a full sum. The increment
  // is split at bit 21 and the upper part chosen by the carry out of the
  // lower, which halves the carry chain.
  assign span_mask     = 32'hFFFF_FE00 << cfg_width;
  assign offset_filled = cfg_offset | ~span_mask;
  assign lower_carry   = &offset_filled[20:0];

  assign offset_raised[20:0]  = offset_filled[20:0] + 21'd1;
  assign offset_raised[31:21] = lower_carry ? offset_filled[31:21] + 11'd1 : offset_filled[31:21];

  // The configuration is written while stopped, when the gate may be closed.
  // The sum then loads on the edge that takes the first event, a cycle
  // before its first use. Its own gate opens only while the sum differs from
  // the register, so the word is not clocked while the configuration holds.
  logic [31:0] range_end_next;
  logic        clk_range_end;

  assign range_end_next = offset_raised | (cfg_offset & ~span_mask);

  xch_clock_gate u_gate_range_end (
    .clk         (clk),
    .enable      (range_end_next != range_end),
    .test_enable (test_enable),
    .gated_clk   (clk_range_end)
  );

  always_ff @(posedge clk_range_end or negedge rst_n) begin
    if (!rst_n) begin
      range_end <= '0;
    end else begin
      range_end <= range_end_next;
    end
  end

  // A range end of 2^31 - 1 or more leaves no delay that can flush
  assign flush_enable = ~(range_end[31] | (&range_end[30:0]));

  // ==========================================================================
  // Ring state
  // ==========================================================================

  logic [7:0]  ring_head;
  logic [7:0]  ring_count;
  logic        mask_high;
  logic        mask_low;
  logic        ring_empty;
  logic        ring_full;
  logic        count_two;
  logic        count_three;

  // The ring holds the entries from head - count to head - 1. A count in
  // place of a tail pointer spares the event control a subtraction. It never
  // exceeds 128.
  assign ring_empty  = ring_count == 8'd0;
  assign ring_full   = ring_count[7];
  assign count_two   = ring_count > 8'd1;
  assign count_three = ring_count > 8'd2;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        in_valid;
  logic        in_start;
  logic        in_stop;
  logic [31:0] in_stamp;
  logic        in_match;
  logic        in_other;
  logic        bus_match;

  assign bus_match = bus_valid & cfg_enable & ((bus_channel == cfg_start_ch) | (bus_channel == cfg_stop_ch));
  assign in_match  = in_valid & (in_start | in_stop);
  assign in_other  = in_valid & ~in_start & ~in_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= bus_valid & cfg_enable;
    end
  end

  logic clk_in_stamp;

  xch_clock_gate u_gate_in_stamp (
    .clk         (clk),
    .enable      (bus_valid),
    .test_enable (test_enable),
    .gated_clk   (clk_in_stamp)
  );

  always_ff @(posedge clk_in_stamp or negedge rst_n) begin
    if (!rst_n) begin
      in_start <= 1'b0;
      in_stop  <= 1'b0;
      in_stamp <= '0;
    end else begin
      in_start <= bus_channel == cfg_start_ch;
      in_stop  <= bus_channel == cfg_stop_ch;
      in_stamp <= bus_time;
    end
  end

  // ==========================================================================
  // Input FIFO and front register
  // ==========================================================================

  event_t      fifo_entry [8];
  logic [2:0]  fifo_write_ptr;
  logic [2:0]  fifo_read_ptr;
  logic [3:0]  fifo_count;
  logic [3:0]  fifo_count_next;
  logic        fifo_empty;
  logic        fifo_full;
  logic        fifo_push;
  logic        fifo_pop;
  event_t      incoming;
  event_t      front_source;
  logic [31:0] source_bound;
  logic        source_borrow;

  logic        front_valid;
  event_t      front;
  logic [31:0] front_bound;
  logic        front_borrow;
  logic        front_free;
  logic        front_load;
  logic        front_take;
  logic        bypass;
  logic        event_push;
  logic        side_push;
  logic        flush_pending;
  logic        engine_idle;

  // Entry from the input register
  assign incoming.tag   = flush_pending;
  assign incoming.start = in_valid & in_start;
  assign incoming.stop  = in_valid & in_stop;
  assign incoming.stamp = in_stamp;

  // A passing event or a flush request with nothing queued enters as an event
  // with neither role, so that its flush stays in order with later events.
  assign side_push  = engine_idle & ~in_match & (flush_pending | (in_other & ~ring_empty));
  assign event_push = in_match | side_push;

  assign fifo_full    = fifo_count == 4'd8;
  assign front_free   = ~front_valid | front_take;
  assign bypass       = front_free & fifo_empty & event_push;
  assign fifo_push    = event_push & ~bypass;
  assign fifo_pop     = front_free & ~fifo_empty;
  assign front_load   = bypass | fifo_pop;
  assign front_source = fifo_empty ? incoming : fifo_entry[fifo_read_ptr];

  assign fifo_count_next = fifo_count + {3'd0, fifo_push} - {3'd0, fifo_pop};

  // Front stamp less range_end + 1, which is the stamp plus ~range_end. A
  // missing carry is a borrow.
  logic source_carry;

  assign {source_carry, source_bound} = {1'b0, front_source.stamp} + {1'b0, ~range_end};
  assign source_borrow                = ~source_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr  <= '0;
      fifo_count     <= '0;
      fifo_empty     <= 1'b1;
    end else begin
      if (fifo_push) begin
        assert (!fifo_full);
        fifo_write_ptr <= fifo_write_ptr + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read_ptr <= fifo_read_ptr + 3'd1;
      end
      fifo_count <= fifo_count_next;
      fifo_empty <= fifo_count_next == 4'd0;
    end
  end

  // Each matching event loads the entry at the write pointer, also when it
  // bypasses the FIFO, to keep the late bypass decision out of the enable.
  // That copy lies in a free entry, and side pushes always bypass.
  for (genvar index = 0; index < 8; index++) begin : g_fifo_entry
    logic entry_write;
    logic clk_fifo_entry;

    assign entry_write = in_match & (fifo_write_ptr == 3'(index));

    xch_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (clk_fifo_entry)
    );

    always_ff @(posedge clk_fifo_entry or negedge rst_n) begin
      if (!rst_n) begin
        fifo_entry[index] <= '0;
      end else begin
        fifo_entry[index] <= incoming;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid   <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      front_valid   <= front_load | (front_valid & ~front_take);
      flush_pending <= flush_req | (flush_pending & ~event_push);
    end
  end

  // The front keeps its hold, since front_take comes out of the whole event
  // control and settles too late for a gate. Its gate opens in every cycle
  // that can load it: an event in the input register, a flush request or a
  // queued entry.
  logic front_enable;
  logic clk_front;

  assign front_enable = in_valid | flush_pending | ~fifo_empty;

  xch_clock_gate u_gate_front (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_front)
  );

  always_ff @(posedge clk_front or negedge rst_n) begin
    if (!rst_n) begin
      front        <= '0;
      front_bound  <= '0;
      front_borrow <= 1'b0;
    end else if (front_load) begin
      front        <= front_source;
      front_bound  <= source_bound;
      front_borrow <= source_borrow;
    end
  end

  // ==========================================================================
  // Flush check
  // ==========================================================================

  // The ring empties when the front stamp t passes the newest stop n by more
  // than the range: n lies in (t - 2^31, t - range_end - 1], a span that wraps
  // through zero when t is below 2^31 and the bound did not borrow. The
  // newest stop includes the write still owed by the current event, so its
  // register loads when a stop is taken.
  logic [31:0] newest_stamp;
  logic [31:0] newest_effective;
  logic        after_low;
  logic        before_high;
  logic        flush_wrap;
  logic        front_flush;
  logic        current_write;
  logic [31:0] current_stamp;

  assign after_low   = newest_effective > {~front.stamp[31], front.stamp[30:0]};
  assign before_high = newest_effective <= front_bound;
  assign flush_wrap  = ~front.stamp[31] & ~front_borrow;
  assign front_flush = front.tag | (flush_enable & (flush_wrap ? (after_low | before_high) : (after_low & before_high)));

  // ==========================================================================
  // Event control
  // ==========================================================================

  logic        current_flush;
  logic        current_scan;
  logic        current_read;
  logic        current_busy;
  logic [7:0]  read_distance;
  logic [7:0]  read_reach;
  logic [5:0]  read_word;

  logic        lanes_empty;
  logic        queue_room;

  logic        flush_now;
  logic        flush_done;
  logic        scan_skip;
  logic        mirror_now;
  logic        scan_done;
  logic        read_ok;
  logic        read_now;
  logic        read_last;
  logic        read_end;
  logic        read_done;
  logic        write_now;
  logic        current_done;
  logic        flush_next;
  logic        scan_next;
  logic        read_next;
  logic        write_next;

  logic        write_only;
  logic        shortcut_ok;
  logic [7:0]  head_after;
  logic        head_odd_after;
  logic        front_first;
  logic        front_mirror;
  logic        front_skip;
  logic        mirror_issue;
  logic [7:0]  mirror_distance;
  logic        mirror_reads;
  logic [5:0]  word_below;
  logic [5:0]  word_below_two;
  logic        newest_in_head;
  logic [5:0]  first_read_word;
  logic [31:0] mirror_stamp;
  logic        start_now;

  logic        slot_a_valid;
  logic        slot_b_valid;
  logic        slot_c_valid;

  assign lanes_empty = ~slot_a_valid & ~slot_b_valid & ~slot_c_valid;
  assign current_busy = current_flush | current_scan | current_read | current_write;

  // Flush, then scan (mirror word, then reads), then write, one action a cycle.
  // A flush or a lap moves the tail only with the lanes empty, because a slot
  // in flight must be judged against the tail of its own start.
  assign flush_now  = current_flush & ~ring_empty & lanes_empty;
  assign flush_done = ~current_flush | ring_empty;
  assign scan_skip  = flush_done & current_scan & ring_empty;
  assign mirror_now = flush_done & current_scan & ~ring_empty & queue_room;
  assign scan_done  = flush_done & (~current_scan | scan_skip);
  assign read_ok    = read_distance <= ring_count;
  assign read_now   = scan_done & current_read & read_ok & queue_room;
  assign read_last  = read_reach > ring_count;
  assign read_end   = scan_done & current_read & ~read_ok;
  assign read_done  = scan_done & (~current_read | read_end);
  assign write_now  = read_done & current_write & (~ring_full | lanes_empty);

  assign flush_next   = current_flush & ~flush_now & ~ring_empty;
  assign scan_next    = current_scan & ~mirror_now & ~scan_skip;
  assign read_next    = (current_read & ~read_end & ~(read_now & read_last)) | (mirror_now & mirror_reads);
  assign write_next   = current_write & ~write_now;
  assign current_done = ~(flush_next | scan_next | read_next | write_next);

  // The front start may issue its mirror word in the cycle of the write that
  // ends the current event, since a write takes the port and not the lanes.
  assign write_only     = current_write & ~current_flush & ~current_scan & ~current_read;
  assign shortcut_ok    = ~current_busy | (write_only & write_now);
  assign head_after     = ring_head + {7'd0, write_now};
  assign head_odd_after = ring_head[0] ^ write_now;
  assign front_take     = front_valid & current_done;
  assign front_first    = front_valid & shortcut_ok & ~front_flush & front.start;
  assign front_mirror   = front_first & (write_now | ~ring_empty) & queue_room;
  assign front_skip     = front_first & ~write_now & ring_empty;

  // The write of this cycle only chooses among words and counts taken from
  // the registers, which keeps it out of the pointer arithmetic.
  assign word_below      = ring_head[6:1] - 6'd1;
  assign word_below_two  = ring_head[6:1] - 6'd2;
  assign newest_in_head  = ring_head[0] | write_now;
  assign first_read_word = newest_in_head ? word_below : word_below_two;

  // Mirror word slot. A mirror issued in the scan phase serves the current
  // event and any other serves the front, so the phase picks the stamp.
  assign mirror_issue    = mirror_now | front_mirror;
  assign mirror_distance = head_odd_after ? 8'd2 : 8'd3;
  assign mirror_reads    = ring_head[0] ? count_two : (write_now ? ~ring_empty : count_three);
  assign mirror_stamp    = current_scan ? current_stamp : front.stamp;
  assign start_now       = mirror_now | scan_skip | front_mirror | front_skip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_flush <= 1'b0;
      current_scan  <= 1'b0;
      current_read  <= 1'b0;
      current_write <= 1'b0;
    end else if (front_take) begin
      current_flush <= front_flush;
      current_scan  <= front.start & ~front_mirror & ~front_skip;
      current_read  <= front_mirror & mirror_reads;
      current_write <= front.stop;
    end else begin
      current_flush <= flush_next;
      current_scan  <= scan_next;
      current_read  <= read_next;
      current_write <= write_next;
    end
  end

  // current_stamp and newest_effective keep their holds, because front_take
  // settles too late for a gate. Their gates open whenever a front is
  // waiting, and for the newest stop only when that front is a stop.
  logic clk_current_stamp;
  logic clk_newest_effective;

  xch_clock_gate u_gate_current_stamp (
    .clk         (clk),
    .enable      (front_valid),
    .test_enable (test_enable),
    .gated_clk   (clk_current_stamp)
  );

  xch_clock_gate u_gate_newest_effective (
    .clk         (clk),
    .enable      (front_valid & front.stop),
    .test_enable (test_enable),
    .gated_clk   (clk_newest_effective)
  );

  always_ff @(posedge clk_current_stamp or negedge rst_n) begin
    if (!rst_n) begin
      current_stamp <= '0;
    end else if (front_take) begin
      current_stamp <= front.stamp;
    end
  end

  always_ff @(posedge clk_newest_effective or negedge rst_n) begin
    if (!rst_n) begin
      newest_effective <= '0;
    end else if (front_take) begin
      newest_effective <= front.stamp;
    end
  end

  // Read pointer, as the distance of the high entry from the head. Outside a
  // read phase it follows the values that a mirror issue would load, so that
  // the late mirror decision drives none of these registers. It loads in
  // most cycles and read_now settles late, so it has no gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_distance <= '0;
      read_reach    <= '0;
      read_word     <= '0;
    end else if (~current_read) begin
      read_distance <= mirror_distance;
      read_reach    <= mirror_distance + 8'd2;
      read_word     <= first_read_word;
    end else if (read_now) begin
      read_distance <= read_distance + 8'd2;
      read_reach    <= read_reach + 8'd2;
      read_word     <= read_word - 6'd1;
    end
  end

  // ==========================================================================
  // Ring port
  // ==========================================================================

  assign ring_men  = read_now | write_now;
  assign ring_ren  = read_now;
  assign ring_wen  = write_now;
  assign ring_addr = write_now ? ring_head[6:1] : read_word;
  assign ring_din  = {current_stamp, current_stamp};
  assign ring_bm   = {{32{mask_high}}, {32{mask_low}}};

  // ==========================================================================
  // Ring pointers, newest stop and mirror word
  // ==========================================================================

  logic        end_high;
  logic        end_low;
  slot_t       slot_c;
  logic        mirror_pending;
  logic        mirror_half;
  logic [31:0] mirror_high;
  logic [31:0] mirror_low;

  // The mask flops drive the 64 mask pins, which would otherwise load the
  // head pointer. A write to a full ring laps it and adds nothing to the
  // count, which stays at 128.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_head  <= '0;
      ring_count <= '0;
      mask_high  <= 1'b0;
      mask_low   <= 1'b1;
    end else begin
      ring_head <= head_after;
      mask_high <= head_odd_after;
      mask_low  <= ~head_odd_after;
      if (flush_now) begin
        ring_count <= '0;
      end else if (end_high) begin
        ring_count <= write_now ? slot_c.span : slot_c.span - 8'd1;
      end else if (end_low) begin
        ring_count <= write_now ? slot_c.span + 8'd1 : slot_c.span;
      end else begin
        ring_count <= ring_count + {7'd0, write_now & ~ring_full};
      end
    end
  end

  // The mirror takes a write one cycle late, so that a slot sees exactly the
  // writes issued up to its own issue cycle when it reads the mirror.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mirror_pending <= 1'b0;
    end else begin
      mirror_pending <= write_now;
    end
  end

  // The newest stop loads in every cycle of a write phase, since write_now
  // settles too late for a gate. It is read only in the cycle after the
  // write, and neither word changes while the write waits.
  logic clk_newest_stamp;

  xch_clock_gate u_gate_newest_stamp (
    .clk         (clk),
    .enable      (current_write),
    .test_enable (test_enable),
    .gated_clk   (clk_newest_stamp)
  );

  always_ff @(posedge clk_newest_stamp or negedge rst_n) begin
    if (!rst_n) begin
      newest_stamp <= '0;
      mirror_half  <= 1'b0;
    end else begin
      newest_stamp <= current_stamp;
      mirror_half  <= ring_head[0];
    end
  end

  logic clk_mirror_high;
  logic clk_mirror_low;

  xch_clock_gate u_gate_mirror_high (
    .clk         (clk),
    .enable      (mirror_pending & mirror_half),
    .test_enable (test_enable),
    .gated_clk   (clk_mirror_high)
  );

  xch_clock_gate u_gate_mirror_low (
    .clk         (clk),
    .enable      (mirror_pending & ~mirror_half),
    .test_enable (test_enable),
    .gated_clk   (clk_mirror_low)
  );

  always_ff @(posedge clk_mirror_high or negedge rst_n) begin
    if (!rst_n) begin
      mirror_high <= '0;
    end else begin
      mirror_high <= newest_stamp;
    end
  end

  always_ff @(posedge clk_mirror_low or negedge rst_n) begin
    if (!rst_n) begin
      mirror_low <= '0;
    end else begin
      mirror_low <= newest_stamp;
    end
  end

  // ==========================================================================
  // Scan slots: issue and SRAM stage
  // ==========================================================================

  logic        slot_issue;
  slot_t       slot_next;
  slot_t       slot_a;
  slot_t       slot_b;
  logic [31:0] slot_a_stamp;
  logic [31:0] slot_b_stamp;
  logic [63:0] ring_data;

  assign slot_issue = mirror_issue | read_now;

  // A mirror issue never falls in a read phase, so the phase tells the two
  // kinds of slot apart. Slot fields load in every cycle of a scan, a read or
  // a waiting front, which holds every issue cycle, and count only under
  // slot_a_valid. The span is the distance of the high entry below the head
  // and grows with each write while the slot is in flight. An unwritten high
  // half of the mirror word lies at the head itself.
  always_comb begin
    slot_next.first       = ~current_read;
    slot_next.span        = current_read ? read_distance : {7'd0, ~head_odd_after};
    slot_next.use_high    = current_read | ~head_odd_after;
    slot_next.use_low     = ~current_read | (read_distance != 8'd128);
    slot_next.oldest_high = current_read & (read_distance == 8'd128);
    slot_next.oldest_low  = current_read & (read_distance == 8'd127);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_a_valid <= 1'b0;
      slot_b_valid <= 1'b0;
    end else begin
      slot_a_valid <= slot_issue;
      slot_b_valid <= slot_a_valid;
    end
  end

  logic clk_slot_a;
  logic clk_ring_data;

  xch_clock_gate u_gate_slot_a (
    .clk         (clk),
    .enable      (current_scan | current_read | front_valid),
    .test_enable (test_enable),
    .gated_clk   (clk_slot_a)
  );

  always_ff @(posedge clk_slot_a or negedge rst_n) begin
    if (!rst_n) begin
      slot_a       <= '0;
      slot_a_stamp <= '0;
    end else begin
      slot_a       <= slot_next;
      slot_a_stamp <= mirror_stamp;
    end
  end

  // The ring word is taken only behind a read slot, since a mirror slot
  // takes its stops from the mirror registers.
  xch_clock_gate u_gate_ring_data (
    .clk         (clk),
    .enable      (slot_a_valid & ~slot_a.first),
    .test_enable (test_enable),
    .gated_clk   (clk_ring_data)
  );

  always_ff @(posedge clk_ring_data or negedge rst_n) begin
    if (!rst_n) begin
      ring_data <= '0;
    end else begin
      ring_data <= ring_dout;
    end
  end

  logic clk_slot_b;
  logic clk_slot_b_stamp;

  xch_clock_gate u_gate_slot_b (
    .clk         (clk),
    .enable      (slot_a_valid),
    .test_enable (test_enable),
    .gated_clk   (clk_slot_b)
  );

  xch_clock_gate u_gate_slot_b_stamp (
    .clk         (clk),
    .enable      (slot_a_valid & slot_a.first),
    .test_enable (test_enable),
    .gated_clk   (clk_slot_b_stamp)
  );

  always_ff @(posedge clk_slot_b or negedge rst_n) begin
    if (!rst_n) begin
      slot_b <= '0;
    end else begin
      slot_b      <= slot_a;
      slot_b.span <= slot_a.span + {7'd0, write_now};
    end
  end

  always_ff @(posedge clk_slot_b_stamp or negedge rst_n) begin
    if (!rst_n) begin
      slot_b_stamp <= '0;
    end else begin
      slot_b_stamp <= slot_a_stamp;
    end
  end

  // ==========================================================================
  // Scan slots: delays
  // ==========================================================================

  logic [31:0] stop_high;
  logic [31:0] stop_low;
  logic [31:0] delay_high;
  logic [31:0] delay_low;

  // The first slot of a start is the mirror word
  assign stop_high = slot_b.first ? mirror_high : ring_data[63:32];
  assign stop_low  = slot_b.first ? mirror_low : ring_data[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_c_valid <= 1'b0;
    end else begin
      slot_c_valid <= slot_b_valid;
    end
  end

  logic clk_slot_c;

  xch_clock_gate u_gate_slot_c (
    .clk         (clk),
    .enable      (slot_b_valid),
    .test_enable (test_enable),
    .gated_clk   (clk_slot_c)
  );

  always_ff @(posedge clk_slot_c or negedge rst_n) begin
    if (!rst_n) begin
      slot_c     <= '0;
      delay_high <= '0;
      delay_low  <= '0;
    end else begin
      slot_c      <= slot_b;
      slot_c.span <= slot_b.span + {7'd0, write_now};
      delay_high  <= slot_b_stamp - stop_high;
      delay_low   <= slot_b_stamp - stop_low;
    end
  end

  // ==========================================================================
  // Scan slots: range decision
  // ==========================================================================

  logic [31:0] previous_delay;
  logic        previous_valid;
  logic        scan_ended;
  logic        newer_high;
  logic        newer_low;
  logic        beyond_high;
  logic        beyond_low;
  logic        below_high;
  logic        below_low;
  logic [31:0] relative_high_next;
  logic [31:0] relative_low_next;
  logic [7:0]  age_high;
  logic [7:0]  age_low;
  logic        live_high;
  logic        live_low;
  logic        in_scan;
  logic        chain_valid;
  logic        counted_high;
  logic        counted_low;
  logic        wrap_high;
  logic        wrap_low;
  logic        bin_high_next;
  logic        bin_low_next;
  logic        overflow_now;

  assign newer_high  = delay_high[31];
  assign newer_low   = delay_low[31];
  assign beyond_high = delay_high >= range_end;
  assign beyond_low  = delay_low >= range_end;

  assign {below_high, relative_high_next} = {1'b0, delay_high} - {1'b0, cfg_offset};
  assign {below_low, relative_low_next}   = {1'b0, delay_low} - {1'b0, cfg_offset};

  // Entries older than the tail are gone, judged with the tail of this start
  assign age_high  = ring_count - slot_c.span;
  assign age_low   = age_high - 8'd1;
  assign live_high = slot_c_valid & slot_c.use_high & (age_high < 8'd128);
  assign live_low  = slot_c_valid & slot_c.use_low & (age_low < 8'd128);

  // Newer stops take no part in the decreasing-delay test
  assign in_scan      = slot_c.first | ~scan_ended;
  assign chain_valid  = previous_valid & ~slot_c.first;
  assign counted_high = live_high & ~newer_high;
  assign counted_low  = live_low & ~newer_low;
  assign wrap_high    = chain_valid & (delay_high < previous_delay);
  assign wrap_low     = counted_high ? (delay_low < delay_high) : (chain_valid & (delay_low < previous_delay));

  // A delay below the previous one ends the scan even when it is also below
  // the offset, since it marks a stamp from before a wrap.
  assign end_high      = in_scan & counted_high & (beyond_high | wrap_high);
  assign end_low       = in_scan & ~end_high & counted_low & (beyond_low | wrap_low);
  assign bin_high_next = in_scan & counted_high & ~beyond_high & ~wrap_high & ~below_high;
  assign bin_low_next  = in_scan & ~end_high & counted_low & ~beyond_low & ~wrap_low & ~below_low;

  // The 128th entry met without an end means older stops were overwritten
  assign overflow_now = in_scan & ((slot_c.oldest_high & live_high & ~end_high) | (slot_c.oldest_low & live_low & ~end_high & ~end_low));

  // The scan end flag shares its clock with the relative delays
  logic clk_relative;

  xch_clock_gate u_gate_relative (
    .clk         (clk),
    .enable      (slot_c_valid),
    .test_enable (test_enable),
    .gated_clk   (clk_relative)
  );

  always_ff @(posedge clk_relative or negedge rst_n) begin
    if (!rst_n) begin
      scan_ended <= 1'b0;
    end else begin
      scan_ended <= (scan_ended & ~slot_c.first) | end_high | end_low;
    end
  end

  // The previous delay keeps its hold, since its live tests run through the
  // ring age subtraction and settle too late for a gate of their own. It
  // shares the gate of the relative delays, which opens with slot C.
  always_ff @(posedge clk_relative or negedge rst_n) begin
    if (!rst_n) begin
      previous_delay <= '0;
      previous_valid <= 1'b0;
    end else if (slot_c_valid) begin
      if (counted_low) begin
        previous_delay <= delay_low;
        previous_valid <= 1'b1;
      end else if (counted_high) begin
        previous_delay <= delay_high;
        previous_valid <= 1'b1;
      end else if (slot_c.first) begin
        previous_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Scan slots: bins
  // ==========================================================================

  logic        bin_high_valid;
  logic        bin_low_valid;
  logic [31:0] relative_high;
  logic [31:0] relative_low;
  logic [8:0]  bin_high;
  logic [8:0]  bin_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_high_valid <= 1'b0;
      bin_low_valid  <= 1'b0;
    end else begin
      bin_high_valid <= bin_high_next;
      bin_low_valid  <= bin_low_next;
    end
  end

  always_ff @(posedge clk_relative or negedge rst_n) begin
    if (!rst_n) begin
      relative_high <= '0;
      relative_low  <= '0;
    end else begin
      relative_high <= relative_high_next;
      relative_low  <= relative_low_next;
    end
  end

  assign bin_high = 9'(relative_high >> cfg_width);
  assign bin_low  = 9'(relative_low >> cfg_width);

  // ==========================================================================
  // Bin queues
  // ==========================================================================

  logic [3:0] queue_count [2];
  logic [7:0] queue_head [2];

  for (genvar parity = 0; parity < 2; parity++) begin : g_queue
    logic [7:0] entry [8];
    logic [2:0] write_ptr;
    logic [2:0] read_ptr;
    logic [3:0] count;
    logic       push_high;
    logic       push_low;
    logic       pop;
    logic [3:0] count_next;

    assign push_high  = bin_high_valid & (bin_high[0] == 1'(parity));
    assign push_low   = bin_low_valid & (bin_low[0] == 1'(parity));
    assign pop        = count != 4'd0;
    assign count_next = count + {3'd0, push_high} + {3'd0, push_low} - {3'd0, pop};

    // The entries keep their holds, since the bin parity comes through the
    // width shifter and settles too late for a gate. Each entry's gate opens
    // only when a bin is due and the write pointer stands on it or one below.
    for (genvar index = 0; index < 8; index++) begin : g_entry
      logic entry_enable;
      logic clk_entry;

      assign entry_enable = (bin_high_valid | bin_low_valid)
                          & ((write_ptr == 3'(index)) | (write_ptr + 3'd1 == 3'(index)));

      xch_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_enable),
        .test_enable (test_enable),
        .gated_clk   (clk_entry)
      );

      always_ff @(posedge clk_entry or negedge rst_n) begin
        if (!rst_n) begin
          entry[index] <= '0;
        end else if ((push_high | push_low) & (write_ptr == 3'(index))) begin
          entry[index] <= push_high ? bin_high[8:1] : bin_low[8:1];
        end else if (push_high & push_low & (write_ptr + 3'd1 == 3'(index))) begin
          entry[index] <= bin_low[8:1];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        count     <= '0;
      end else begin
        write_ptr <= write_ptr + {2'd0, push_high} + {2'd0, push_low};
        if (pop) begin
          read_ptr <= read_ptr + 3'd1;
        end
        // Checked from legal counts only, so that a random state before
        // reset cannot fire it
        if (count <= 4'd8) begin
          assert (count_next <= 4'd8);
        end
        count <= count_next;
      end
    end

    assign queue_count[parity] = count;
    assign queue_head[parity]  = entry[read_ptr];
  end

  // A slot pushes its bins four cycles after issue, and the queue pops one a
  // cycle. A new slot may issue while the queued bins, two for each slot in
  // flight and the known bins of the last stage add up to at most 11, so the
  // queue never holds more than 8.
  logic [4:0] bins_in_flight;
  logic [4:0] even_committed;
  logic [4:0] odd_committed;

  assign bins_in_flight = {3'd0, slot_a_valid, 1'b0} + {3'd0, slot_b_valid, 1'b0} + {3'd0, slot_c_valid, 1'b0}
                        + {4'd0, bin_high_valid} + {4'd0, bin_low_valid};
  assign even_committed = {1'b0, queue_count[0]} + bins_in_flight;
  assign odd_committed  = {1'b0, queue_count[1]} + bins_in_flight;
  assign queue_room     = (even_committed <= 5'd11) & (odd_committed <= 5'd11);

  assign even_valid = queue_count[0] != 4'd0;
  assign even_addr  = queue_head[0];
  assign odd_valid  = queue_count[1] != 4'd0;
  assign odd_addr   = queue_head[1];

  // ==========================================================================
  // Flow control and status
  // ==========================================================================

  logic [4:0] committed;
  logic       activity;

  // Stored entries, the push of this cycle, the event in the input register
  // next cycle, the event the merge may issue now, and one more to be
  // allowed. A pop of this cycle is left out to keep the event control off
  // this path, so ready may fall one entry early.
  assign committed = {1'b0, fifo_count} + {4'd0, event_push} + {4'd0, bus_match} + {4'd0, bus_ready};

  assign engine_idle = fifo_empty & ~front_valid & ~current_busy & lanes_empty;

  // An event of neither channel matters only to a ring that holds stops or
  // to a flush that waits, so the core opens the engine's gate for it only then
  assign ring_live = ~ring_empty | flush_pending;

  // Busy is a cycle late, so a stage that feeds nothing later needs no term
  assign activity = bus_valid | flush_req | in_valid | ~fifo_empty | front_valid | current_busy
                  | slot_a_valid | slot_b_valid | slot_c_valid | bin_high_valid | bin_low_valid
                  | (queue_count[0] != 4'd0) | (queue_count[1] != 4'd0);

  // Busy resets high so that the gate opens once after reset to raise ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ready      <= 1'b0;
      busy           <= 1'b1;
      start_pulse    <= 1'b0;
      overflow_pulse <= 1'b0;
    end else begin
      bus_ready      <= committed <= 5'd7;
      busy           <= activity;
      start_pulse    <= start_now;
      overflow_pulse <= overflow_now;
    end
  end

endmodule
