// ============================================================================
// xch_model_pkg.sv: reference model of the chip at its pins
// ============================================================================

package xch_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------

  localparam int NUM_PAIRS  = 4;
  localparam int NUM_BINS   = 512;
  localparam int BANK_ROWS  = 256;
  localparam int RING_DEPTH = 128;
  localparam int MAX_WIDTH  = 22;

  localparam bit [31:0] ID_VALUE        = 32'h5843_4803;
  localparam bit [7:0]  MERGE_WAIT_INIT = 8'd16;
  localparam bit [31:0] FLUSH_INIT      = 32'h0100_0000;

  localparam bit [1:0] OP_NOP      = 2'd0;
  localparam bit [1:0] OP_READ     = 2'd1;
  localparam bit [1:0] OP_WRITE    = 2'd2;
  localparam bit [1:0] OP_RESERVED = 2'd3;

  localparam bit [7:0] ST_OK          = 8'hA0;
  localparam bit [7:0] ST_BUSY        = 8'hA1;
  localparam bit [7:0] ST_RUNNING     = 8'hA2;
  localparam bit [7:0] ST_BAD_VALUE   = 8'hA3;
  localparam bit [7:0] ST_BAD_ADDR    = 8'hA4;
  localparam bit [7:0] ST_NO_RESPONSE = 8'hA5;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam bit [13:0] ADDR_ID         = 14'h0000;
  localparam bit [13:0] ADDR_CONTROL    = 14'h0001;
  localparam bit [13:0] ADDR_STATUS     = 14'h0002;
  localparam bit [13:0] ADDR_COMMAND    = 14'h0003;
  localparam bit [13:0] ADDR_ERRORS     = 14'h0004;
  localparam bit [13:0] ADDR_MERGE_WAIT = 14'h0005;
  localparam bit [13:0] ADDR_FLUSH      = 14'h0006;
  localparam bit [13:0] ADDR_EVENTS_A   = 14'h0008;
  localparam bit [13:0] ADDR_EVENTS_B   = 14'h0009;
  localparam bit [13:0] ADDR_FRAMING_A  = 14'h000A;
  localparam bit [13:0] ADDR_FRAMING_B  = 14'h000B;
  localparam bit [13:0] ADDR_DROPPED_A  = 14'h000C;
  localparam bit [13:0] ADDR_DROPPED_B  = 14'h000D;
  localparam bit [13:0] ADDR_FLAGGED_A  = 14'h000E;
  localparam bit [13:0] ADDR_FLAGGED_B  = 14'h000F;
  localparam bit [13:0] ADDR_PAIR_BASE  = 14'h0010;
  localparam bit [13:0] ADDR_HIST_BASE  = 14'h2000;

  localparam int PAIR_CHANNELS  = 0;
  localparam int PAIR_OFFSET    = 1;
  localparam int PAIR_WIDTH     = 2;
  localparam int PAIR_STARTS    = 3;
  localparam int PAIR_OVERFLOWS = 4;

  localparam int STATUS_RUN      = 0;
  localparam int STATUS_ERROR    = 1;
  localparam int STATUS_BUSY     = 2;
  localparam int STATUS_RESET_A  = 3;
  localparam int STATUS_RESET_B  = 4;
  localparam int STATUS_RESET_DP = 5;
  localparam int STATUS_DRAIN    = 6;

  localparam bit [31:0] COMMAND_RESET_A     = 32'h01;
  localparam bit [31:0] COMMAND_RESET_B     = 32'h02;
  localparam bit [31:0] COMMAND_RESET_DP    = 32'h04;
  localparam bit [31:0] COMMAND_CLEAR_HIST  = 32'h10;
  localparam bit [31:0] COMMAND_CLEAR_COUNT = 32'h20;
  localparam bit [31:0] COMMAND_RESETS      = 32'h07;
  localparam bit [31:0] COMMAND_CLEARS      = 32'h30;

  localparam int ERROR_FRAMING   = 0;
  localparam int ERROR_DROPPED   = 2;
  localparam int ERROR_OVERFLOW  = 4;
  localparam int ERROR_SATURATED = 8;

  // Both status pins are registers on the core clock, each a core cycle
  // behind its condition
  localparam int STATUS_PIN_DELAY = 1;

  function automatic bit [13:0] pair_address(int pair, int register);
    return ADDR_PAIR_BASE + 14'(8 * pair + register);
  endfunction

  function automatic bit [13:0] hist_address(int pair, int bin);
    return ADDR_HIST_BASE + 14'(NUM_BINS * pair + bin);
  endfunction

  function automatic string status_name(bit [7:0] code);
    case (code)
      ST_OK:          return "OK";
      ST_BUSY:        return "BUSY";
      ST_RUNNING:     return "RUNNING";
      ST_BAD_VALUE:   return "BAD_VALUE";
      ST_BAD_ADDR:    return "BAD_ADDR";
      ST_NO_RESPONSE: return "NO_RESPONSE";
      default:        return $sformatf("0x%02h", code);
    endcase
  endfunction

  // Signed 32-bit comparison of timestamps that may wrap
  function automatic bit older(bit [31:0] first, bit [31:0] second);
    bit [31:0] difference;
    difference = first - second;
    return difference[31];
  endfunction

  // --------------------------------------------------------------------------
  // Event
  // --------------------------------------------------------------------------

  class xch_event;
    bit        port;
    bit [1:0]  channel;
    bit [1:0]  flags;
    bit [31:0] timestamp;

    function new(bit [2:0] global_channel = 0, bit [31:0] timestamp = 0, bit [1:0] flags = 0);
      this.port      = global_channel[2];
      this.channel   = global_channel[1:0];
      this.timestamp = timestamp;
      this.flags     = flags;
    endfunction

    function bit [2:0] global_channel();
      return {port, channel};
    endfunction

    function bit flagged();
      return flags != 0;
    endfunction

    function bit [11:0] beat(int index);
      case (index)
        0:       return {channel, flags, timestamp[31:24]};
        1:       return timestamp[23:12];
        default: return timestamp[11:0];
      endcase
    endfunction

    function string text();
      return $sformatf("ch%0d ts 0x%08h%s", global_channel(), timestamp, flagged() ? " flagged" : "");
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // SPI frame codec
  // --------------------------------------------------------------------------

  class xch_spi_codec;
    static function bit [47:0] command(bit [1:0] op, bit [13:0] address, bit [31:0] data = 0);
      return {op, address, data};
    endfunction

    static function bit [39:0] response(bit [7:0] status, bit [31:0] data = 0);
      return {status, data};
    endfunction

    // Bits shifted out in a frame: the previous command's top byte, then the response
    static function bit [47:0] frame_out(bit [47:0] previous_command, bit [39:0] response);
      return {previous_command[47:40], response};
    endfunction

    static function string text(bit [47:0] command);
      return $sformatf("op %0d addr 0x%04h data 0x%08h", command[47:46], command[45:32], command[31:0]);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Merge order
  // --------------------------------------------------------------------------

  // Issue order of two port streams that are all present at the merge: the
  // older head first, port A on equal timestamps. A flagged event is discarded
  // as soon as it is a head, so it takes no part in the order.
  class xch_merge_order;
    static function void merge(xch_event port_a [$], xch_event port_b [$], ref xch_event issued [$]);
      bit [31:0] stamp_a [$];
      bit [31:0] stamp_b [$];
      bit        flag_a [$];
      bit        flag_b [$];
      bit        have_a;
      bit        have_b;
      bit        take_a;
      int        index_a;
      int        index_b;

      // Keys are copied out first. Verilator 5.046 may evaluate both arms of
      // a condition, so no handle past the end of a queue is ever read.
      foreach (port_a[index]) begin
        stamp_a.push_back(port_a[index].timestamp);
        flag_a.push_back(port_a[index].flagged());
      end
      foreach (port_b[index]) begin
        stamp_b.push_back(port_b[index].timestamp);
        flag_b.push_back(port_b[index].flagged());
      end

      index_a = 0;
      index_b = 0;
      forever begin
        have_a = index_a < stamp_a.size();
        have_b = index_b < stamp_b.size();
        if (!have_a && !have_b)
          break;
        if (have_a && flag_a[index_a])
          take_a = 1;
        else if (have_b && flag_b[index_b])
          take_a = 0;
        else if (!have_b)
          take_a = 1;
        else if (!have_a)
          take_a = 0;
        else
          take_a = !older(stamp_b[index_b], stamp_a[index_a]);
        if (take_a) begin
          issued.push_back(port_a[index_a]);
          index_a++;
        end else begin
          issued.push_back(port_b[index_b]);
          index_b++;
        end
      end
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Histogram bank
  // --------------------------------------------------------------------------

  class xch_hist_bank;
    bit [31:0]   count [BANK_ROWS];
    bit          saturated;
    longint      increments;

    function new();
      clear();
      increments = 0;
    endfunction

    function void clear();
      foreach (count[row])
        count[row] = 0;
    endfunction

    function void increment(int row);
      increments++;
      if (count[row] == 32'hFFFF_FFFF)
        saturated = 1;
      else
        count[row]++;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Pair engine
  // --------------------------------------------------------------------------

  class xch_pair_engine;
    bit           enable;
    bit [2:0]     start_channel;
    bit [2:0]     stop_channel;
    bit [31:0]    offset;
    bit [4:0]     width;
    bit [31:0]    ring [$];
    bit [31:0]    starts;
    bit [15:0]    overflows;
    bit           overflowed;
    xch_hist_bank bank [2];

    // Last scan, for the load estimate of the traffic generators
    int           scanned;
    int           increments [2];

    function new();
      bank[0] = new();
      bank[1] = new();
      reset();
    endfunction

    function void reset();
      enable        = 0;
      start_channel = 0;
      stop_channel  = 0;
      offset        = 0;
      width         = 0;
      ring.delete();
      starts        = 0;
      overflows     = 0;
      overflowed    = 0;
      bank[0].saturated = 0;
      bank[1].saturated = 0;
    endfunction

    function longint range_end();
      return longint'(offset) + (longint'(NUM_BINS) << width);
    endfunction

    function bit [31:0] channels_value();
      return {23'd0, enable, 1'b0, stop_channel, 1'b0, start_channel};
    endfunction

    function bit [31:0] hist(int bin);
      return bank[bin % 2].count[bin / 2];
    endfunction

    function void passing(bit [31:0] timestamp);
      bit [31:0] ahead;
      if (ring.size() == 0)
        return;
      ahead = timestamp - ring[0];
      if (!ahead[31] && longint'(ahead) > range_end())
        ring.delete();
    endfunction

    // Newer entries are skipped first. The wrap and range-end tests come
    // before the OFFSET test, so an entry below OFFSET can still end the scan.
    function void scan(bit [31:0] timestamp);
      bit [31:0] delay;
      bit [31:0] previous;
      bit        have_previous;
      bit        ended;
      int        index;
      longint    limit;
      limit         = range_end();
      have_previous = 0;
      ended         = 0;
      scanned       = 0;
      increments[0] = 0;
      increments[1] = 0;
      starts++;
      for (index = 0; index < ring.size(); index++) begin
        scanned++;
        delay = timestamp - ring[index];
        if (delay[31])
          continue;
        if ((have_previous && delay < previous) || longint'(delay) >= limit) begin
          while (ring.size() > index)
            void'(ring.pop_back());
          ended = 1;
          break;
        end
        have_previous = 1;
        previous      = delay;
        if (delay >= offset) begin
          int bin;
          bin = (delay - offset) >> width;
          bank[bin % 2].increment(bin / 2);
          increments[bin % 2]++;
        end
      end
      // Reaching the 128th entry without an end counts, whatever the delays
      if (!ended && ring.size() == RING_DEPTH) begin
        if (overflows != 16'hFFFF)
          overflows++;
        overflowed = 1;
      end
    endfunction

    function void store(bit [31:0] timestamp);
      ring.push_front(timestamp);
      if (ring.size() > RING_DEPTH)
        void'(ring.pop_back());
    endfunction

    // One event on the bus. An engine with queued or running work ignores
    // an event of other channels, so the caller states whether the engine
    // was idle when the event was issued.
    function void take(xch_event event_in, bit engine_idle);
      bit [2:0] channel;
      bit       own;
      scanned       = 0;
      increments[0] = 0;
      increments[1] = 0;
      if (!enable)
        return;
      channel = event_in.global_channel();
      own     = channel == start_channel || channel == stop_channel;
      if (own || engine_idle)
        passing(event_in.timestamp);
      if (channel == start_channel)
        scan(event_in.timestamp);
      if (channel == stop_channel)
        store(event_in.timestamp);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // SPI frame register of one chip
  // --------------------------------------------------------------------------

  // Bit-level model of a chip's frame register, used for a second chip in a
  // daisy chain. The owner executes the command that end_frame returns.
  class xch_frame_register;
    bit [47:0] bits;
    int        edges;
    bit        response_ready;
    bit [39:0] response;

    function new();
      bits           = 0;
      edges          = 0;
      response_ready = 0;
      response       = 0;
    endfunction

    function void begin_frame();
      edges = 0;
    endfunction

    function bit out_bit();
      return bits[47];
    endfunction

    function void rising_edge(bit in_bit);
      bits = {bits[46:0], in_bit};
      edges++;
      if (edges == 8)
        bits[47:8] = response_ready ? response : xch_spi_codec::response(ST_NO_RESPONSE);
    endfunction

    function bit [47:0] end_frame();
      return bits;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Chip
  // --------------------------------------------------------------------------

  class xch_chip_model;
    bit             run;
    bit [7:0]       merge_wait;
    bit [31:0]      flush_cycles;
    bit [15:0]      errors;
    bit [31:0]      events [2];
    bit [15:0]      framing [2];
    bit [15:0]      dropped [2];
    bit [15:0]      flagged [2];
    xch_pair_engine engine [NUM_PAIRS];

    // States that the bench knows from its own timing
    bit             busy;
    bit             drain;
    bit             port_reset [2];
    bit             datapath_reset;

    // SPI response path
    bit [47:0]      last_command;
    bit             response_ready;
    bit [39:0]      response;

    function new();
      foreach (engine[pair])
        engine[pair] = new();
      chip_reset();
    endfunction

    // ---- resets and commands ----

    function void chip_reset();
      run          = 0;
      merge_wait   = MERGE_WAIT_INIT;
      flush_cycles = FLUSH_INIT;
      errors       = 0;
      clear_counters();
      foreach (engine[pair]) begin
        engine[pair].reset();
        engine[pair].bank[0].clear();
        engine[pair].bank[1].clear();
      end
      busy           = 0;
      drain          = 0;
      port_reset[0]  = 0;
      port_reset[1]  = 0;
      datapath_reset = 0;
      spi_reset();
    endfunction

    // The frame register is cleared while spi_cs_n is high
    function void spi_reset();
      last_command   = 0;
      response_ready = 0;
      response       = 0;
    endfunction

    function void datapath_clear();
      run   = 0;
      drain = 0;
      foreach (engine[pair])
        engine[pair].ring.delete();
      clear_histograms();
    endfunction

    function void clear_counters();
      for (int port = 0; port < 2; port++) begin
        events[port]  = 0;
        framing[port] = 0;
        dropped[port] = 0;
        flagged[port] = 0;
      end
      foreach (engine[pair]) begin
        engine[pair].starts    = 0;
        engine[pair].overflows = 0;
      end
    endfunction

    function void clear_histograms();
      foreach (engine[pair]) begin
        engine[pair].bank[0].clear();
        engine[pair].bank[1].clear();
      end
    endfunction

    function void flush_rings();
      foreach (engine[pair])
        engine[pair].ring.delete();
    endfunction

    // ---- events ----

    function void collect_errors();
      foreach (engine[pair]) begin
        if (engine[pair].overflowed)
          errors[ERROR_OVERFLOW + pair] = 1;
        engine[pair].overflowed = 0;
        for (int odd = 0; odd < 2; odd++) begin
          if (engine[pair].bank[odd].saturated)
            errors[ERROR_SATURATED + 2 * pair + odd] = 1;
          engine[pair].bank[odd].saturated = 0;
        end
      end
    endfunction

    // An event taken from a port FIFO, in issue order
    function void take(xch_event event_in, bit engine_idle = 0);
      events[event_in.port]++;
      if (event_in.flagged()) begin
        if (flagged[event_in.port] != 16'hFFFF)
          flagged[event_in.port]++;
        return;
      end
      if (!run)
        return;
      foreach (engine[pair])
        engine[pair].take(event_in, engine_idle);
      collect_errors();
    endfunction

    function void framing_error(bit port);
      if (framing[port] != 16'hFFFF)
        framing[port]++;
      errors[ERROR_FRAMING + port] = 1;
    endfunction

    function void drop(bit port, int count = 1);
      repeat (count)
        if (dropped[port] != 16'hFFFF)
          dropped[port]++;
      if (count > 0)
        errors[ERROR_DROPPED + port] = 1;
    endfunction

    // ---- registers ----

    function bit [31:0] status_value();
      bit [31:0] value;
      value = 0;
      value[STATUS_RUN]      = run;
      value[STATUS_ERROR]    = errors != 0;
      value[STATUS_BUSY]     = busy;
      value[STATUS_RESET_A]  = port_reset[0];
      value[STATUS_RESET_B]  = port_reset[1];
      value[STATUS_RESET_DP] = datapath_reset;
      value[STATUS_DRAIN]    = drain;
      return value;
    endfunction

    // Status pins, once a core cycle has passed since the last change of
    // their conditions. drain is only ever the drain that follows a stop:
    // STATUS.DRAIN is also set for a few cycles after a histogram access or
    // a clear while stopped, which the run pin does not show.
    function bit [1:0] status_pins();
      return {errors != 0, run | drain};
    endfunction

    function bit [31:0] hist(int pair, int bin);
      return engine[pair].hist(bin);
    endfunction

    // 0 unmapped, 1 read-only, 2 writable, 3 write-only
    function int kind(bit [13:0] address);
      if (address >= ADDR_HIST_BASE && address < ADDR_HIST_BASE + NUM_PAIRS * NUM_BINS)
        return 2;
      if (address >= ADDR_PAIR_BASE && address < ADDR_PAIR_BASE + 8 * NUM_PAIRS) begin
        case (int'(address - ADDR_PAIR_BASE) % 8)
          PAIR_CHANNELS, PAIR_OFFSET, PAIR_WIDTH: return 2;
          PAIR_STARTS, PAIR_OVERFLOWS:            return 1;
          default:                                return 0;
        endcase
      end
      case (address)
        ADDR_ID, ADDR_STATUS:                                   return 1;
        ADDR_CONTROL, ADDR_ERRORS, ADDR_MERGE_WAIT, ADDR_FLUSH: return 2;
        ADDR_COMMAND:                                           return 3;
        default:                                                return (address >= ADDR_EVENTS_A && address <= ADDR_FLAGGED_B) ? 1 : 0;
      endcase
    endfunction

    function bit [31:0] read_value(bit [13:0] address);
      if (address >= ADDR_HIST_BASE) begin
        int index;
        index = address - ADDR_HIST_BASE;
        return hist(index / NUM_BINS, index % NUM_BINS);
      end
      if (address >= ADDR_PAIR_BASE) begin
        int pair;
        pair = (address - ADDR_PAIR_BASE) / 8;
        case (int'(address - ADDR_PAIR_BASE) % 8)
          PAIR_CHANNELS:  return engine[pair].channels_value();
          PAIR_OFFSET:    return engine[pair].offset;
          PAIR_WIDTH:     return {27'd0, engine[pair].width};
          PAIR_STARTS:    return engine[pair].starts;
          default:        return {16'd0, engine[pair].overflows};
        endcase
      end
      case (address)
        ADDR_ID:         return ID_VALUE;
        ADDR_CONTROL:    return {31'd0, run};
        ADDR_STATUS:     return status_value();
        ADDR_ERRORS:     return {16'd0, errors};
        ADDR_MERGE_WAIT: return {24'd0, merge_wait};
        ADDR_FLUSH:      return flush_cycles;
        ADDR_EVENTS_A:   return events[0];
        ADDR_EVENTS_B:   return events[1];
        ADDR_FRAMING_A:  return {16'd0, framing[0]};
        ADDR_FRAMING_B:  return {16'd0, framing[1]};
        ADDR_DROPPED_A:  return {16'd0, dropped[0]};
        ADDR_DROPPED_B:  return {16'd0, dropped[1]};
        ADDR_FLAGGED_A:  return {16'd0, flagged[0]};
        ADDR_FLAGGED_B:  return {16'd0, flagged[1]};
        default:         return 0;
      endcase
    endfunction

    function bit range_fits(bit [31:0] offset, longint width);
      return width <= MAX_WIDTH && longint'(offset) + (longint'(NUM_BINS) << width) <= 64'h8000_0000;
    endfunction

    // Access outcome table
    function bit [39:0] execute(bit [47:0] command);
      bit [1:0]  op;
      bit [13:0] address;
      bit [31:0] data;
      int        register_kind;
      bit        is_hist;
      op            = command[47:46];
      address       = command[45:32];
      data          = command[31:0];
      register_kind = kind(address);
      is_hist       = address >= ADDR_HIST_BASE && register_kind != 0;

      if (op == OP_NOP)
        return xch_spi_codec::response(ST_OK);
      if (op == OP_RESERVED || register_kind == 0)
        return xch_spi_codec::response(ST_BAD_ADDR);

      if (op == OP_READ) begin
        if (is_hist && run)
          return xch_spi_codec::response(ST_RUNNING);
        if (is_hist && busy)
          return xch_spi_codec::response(ST_BUSY);
        return xch_spi_codec::response(ST_OK, read_value(address));
      end

      if (register_kind == 1)
        return xch_spi_codec::response(ST_BAD_ADDR);

      case (address)
        ADDR_CONTROL: begin
          if (busy)
            return xch_spi_codec::response(ST_BUSY);
          run = data[0];
          return xch_spi_codec::response(ST_OK);
        end
        ADDR_ERRORS: begin
          errors &= ~data[15:0];
          return xch_spi_codec::response(ST_OK);
        end
        ADDR_COMMAND: begin
          if ((data & COMMAND_CLEARS) != 0) begin
            if (run)
              return xch_spi_codec::response(ST_RUNNING);
            if (busy)
              return xch_spi_codec::response(ST_BUSY);
          end
          if (data & COMMAND_RESET_DP)
            datapath_clear();
          if (data & COMMAND_CLEAR_HIST)
            clear_histograms();
          if (data & COMMAND_CLEAR_COUNT)
            clear_counters();
          return xch_spi_codec::response(ST_OK);
        end
        default: ;
      endcase

      // Configuration and histogram writes
      if (run)
        return xch_spi_codec::response(ST_RUNNING);
      if (busy)
        return xch_spi_codec::response(ST_BUSY);
      if (is_hist) begin
        int index;
        index = address - ADDR_HIST_BASE;
        engine[index / NUM_BINS].bank[index % 2].count[(index % NUM_BINS) / 2] = data;
        return xch_spi_codec::response(ST_OK);
      end
      case (address)
        ADDR_MERGE_WAIT: merge_wait = data[7:0];
        ADDR_FLUSH:      flush_cycles = data;
        default: begin
          int pair;
          pair = (address - ADDR_PAIR_BASE) / 8;
          case (int'(address - ADDR_PAIR_BASE) % 8)
            PAIR_CHANNELS: begin
              engine[pair].start_channel = data[2:0];
              engine[pair].stop_channel  = data[6:4];
              engine[pair].enable        = data[8];
            end
            PAIR_OFFSET: begin
              if (!range_fits(data, engine[pair].width))
                return xch_spi_codec::response(ST_BAD_VALUE);
              engine[pair].offset = data;
            end
            default: begin
              if (!range_fits(engine[pair].offset, longint'(data[4:0])))
                return xch_spi_codec::response(ST_BAD_VALUE);
              engine[pair].width = data[4:0];
            end
          endcase
        end
      endcase
      return xch_spi_codec::response(ST_OK);
    endfunction

    // ---- frames ----

    // Bits that the next 48-bit frame shifts out
    function bit [47:0] expected_out();
      return xch_spi_codec::frame_out(last_command,
                                      response_ready ? response : xch_spi_codec::response(ST_NO_RESPONSE));
    endfunction

    // A frame that ends while the core is in reset is not executed, and its
    // command is cleared from the frame register once spi_cs_n is high
    function void frame_end(bit [47:0] command, bit core_in_reset);
      if (core_in_reset) begin
        last_command   = 0;
        response_ready = 0;
        return;
      end
      last_command   = command;
      response       = execute(command);
      response_ready = 1;
    endfunction
  endclass

endpackage
