// ============================================================================
// fast_grade_tb.sv: both ports at full rate at the 150 MHz clocks
// ============================================================================

`timescale 1ns/1ps

module fast_grade_tb;
  import xch_model_pkg::*;

  // ==========================================================================
  // Pins and chip
  // ==========================================================================

  logic        porta_clk   = 1'b0;
  logic        porta_frame = 1'b0;
  logic [11:0] porta_data  = '0;
  logic        portb_clk   = 1'b0;
  logic        portb_frame = 1'b0;
  logic [11:0] portb_data  = '0;
  logic        clk_core    = 1'b0;
  logic        rst_n       = 1'b1;
  logic        spi_sclk    = 1'b0;
  logic        spi_cs_n    = 1'b0;
  logic        spi_mosi    = 1'b0;
  logic        spi_miso;
  logic        scan_en     = 1'b0;
  logic        test_mode   = 1'b0;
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
  // Settings
  // ==========================================================================

  localparam real DRIVE_DELAY = 2.5;
  localparam real SCLK_HALF   = 50.0;
  localparam real CS_SETUP    = 50.0;
  localparam real CS_GAP      = 1000.0;
  localparam real RESET_LOW   = 200.0;
  localparam real SETTLE      = 10000.0;
  localparam real TIME_LIMIT  = 40.0e6;

  localparam int LOAD_SLOTS  = 1000;
  localparam int MIXED_SLOTS = 1500;

  // A slot is one event on each port. Its 4,160 timestamp units are 130 bins
  // of 32 units, and the full-load sections keep every stop on a 64-unit grid
  // with its start less than 16 units later, so pairs 0 and 2 put all four
  // increments of a start into their even bank.
  localparam bit [31:0] SLOT_UNITS = 32'd4160;

  // Pair settings
  localparam int        START_CHANNEL [NUM_PAIRS] = '{0, 0, 5, 5};
  localparam int        STOP_CHANNEL  [NUM_PAIRS] = '{4, 4, 1, 1};
  localparam bit [31:0] BIN_OFFSET    [NUM_PAIRS] = '{0, 2048, 0, 1024};
  localparam int        BIN_WIDTH     [NUM_PAIRS] = '{5, 4, 5, 3};

  real           core_period_ns = 6.667;
  real           port_period_ns = 8.889;
  int            seed           = 1;
  xch_chip_model model;

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void expect_value(string what, longint actual, longint expected);
    if (actual != expected)
      fail($sformatf("%s is %0d, expected %0d", what, actual, expected));
  endfunction

  initial begin
    #(TIME_LIMIT);
    $display("BENCH FAIL still running at %0.0f ns", $realtime);
    $fatal(1, "time limit");
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit  clocks_set     = 1'b0;
  bit  port_clocks_on = 1'b1;
  real port_phase [2];

  initial begin
    wait (clocks_set);
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    wait (clocks_set);
    #(port_phase[0]);
    forever begin
      porta_clk = port_clocks_on;
      #(port_period_ns / 2.0);
      porta_clk = 1'b0;
      #(port_period_ns / 2.0);
    end
  end

  initial begin
    wait (clocks_set);
    #(port_phase[1]);
    forever begin
      portb_clk = port_clocks_on;
      #(port_period_ns / 2.0);
      portb_clk = 1'b0;
      #(port_period_ns / 2.0);
    end
  end

  // ==========================================================================
  // Event ports
  // ==========================================================================

  // Beats are {frame, data}. An empty queue gives idle beats. The window of
  // a port runs from the edge that launches its first beat to the edge after
  // its last one.
  bit [12:0] beat_queue  [2][$];
  realtime   first_edge  [2] = '{-1.0, -1.0};
  realtime   last_edge   [2] = '{-1.0, -1.0};

  task automatic drive_beat(int port);
    bit [12:0] beat;
    beat = {1'b0, 12'($urandom)};
    if (beat_queue[port].size() != 0) begin
      if (first_edge[port] < 0.0)
        first_edge[port] = $realtime - DRIVE_DELAY;
      beat = beat_queue[port].pop_front();
      if (beat_queue[port].size() == 0)
        last_edge[port] = $realtime - DRIVE_DELAY + port_period_ns;
    end
    if (port == 0) begin
      porta_frame = beat[12];
      porta_data  = beat[11:0];
    end else begin
      portb_frame = beat[12];
      portb_data  = beat[11:0];
    end
  endtask

  initial begin
    forever begin
      @(posedge porta_clk);
      #(DRIVE_DELAY);
      drive_beat(0);
    end
  end

  initial begin
    forever begin
      @(posedge portb_clk);
      #(DRIVE_DELAY);
      drive_beat(1);
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  xch_event sent         [2][$];
  int       flagged_sent [2];

  function automatic void add_event(int channel, bit [31:0] timestamp, bit [1:0] flags = 2'b00);
    xch_event event_in;
    event_in = new(3'(channel), timestamp, flags);
    sent[event_in.port].push_back(event_in);
    for (int index = 0; index < 3; index++)
      beat_queue[event_in.port].push_back({index == 0, event_in.beat(index)});
    if (flags != 2'b00)
      flagged_sent[event_in.port]++;
  endfunction

  // One start and one stop per slot for the pairs of one direction, four
  // stops in each window of pairs 0 and 2. A start that equals its stop
  // pairs with it only when the stop comes from port A, which is issued
  // first on equal timestamps.
  function automatic void add_full_load(bit [31:0] first_time, int start_channel, int stop_channel);
    for (int slot = 0; slot < LOAD_SLOTS; slot++) begin
      bit [31:0] stop_time;
      stop_time = first_time + slot * SLOT_UNITS + 64 * $urandom_range(3);
      add_event(start_channel, stop_time + $urandom_range(15));
      add_event(stop_channel, stop_time);
    end
  endfunction

  // Any channel of each port, anywhere in the first 256 units of the slot,
  // and one event in 32 flagged. Stops of one channel stay more than 4 x
  // 4,160 - 256 units apart, so no window holds more than four of them.
  function automatic void add_mixed(bit [31:0] first_time);
    for (int slot = 0; slot < MIXED_SLOTS; slot++) begin
      bit [31:0] slot_time;
      slot_time = first_time + slot * SLOT_UNITS;
      for (int port = 0; port < 2; port++)
        add_event(4 * port + $urandom_range(3), slot_time + $urandom_range(255),
                  $urandom_range(31) == 0 ? 2'($urandom_range(3, 1)) : 2'b00);
    end
  endfunction

  // ==========================================================================
  // SPI host
  // ==========================================================================

  // Each frame returns the response to the command before it, which is
  // compared with the model under that command's data mask.
  realtime     frame_end_time  = -1.0e6;
  logic [47:0] last_out;
  bit   [31:0] pending_mask    = '1;
  string       pending_note    = "first frame";
  bit          pending_hist    = 1'b0;
  int          hist_mismatches = 0;
  int          hist_reads      = 0;

  function automatic string register_name(bit [13:0] address);
    if (address >= ADDR_HIST_BASE)
      return $sformatf("HIST pair %0d bin %0d", (address - ADDR_HIST_BASE) / NUM_BINS,
                       (address - ADDR_HIST_BASE) % NUM_BINS);
    if (address >= ADDR_PAIR_BASE) begin
      case (int'(address - ADDR_PAIR_BASE) % 8)
        PAIR_CHANNELS:  return $sformatf("CHANNELS %0d", (address - ADDR_PAIR_BASE) / 8);
        PAIR_OFFSET:    return $sformatf("OFFSET %0d", (address - ADDR_PAIR_BASE) / 8);
        PAIR_WIDTH:     return $sformatf("WIDTH %0d", (address - ADDR_PAIR_BASE) / 8);
        PAIR_STARTS:    return $sformatf("STARTS %0d", (address - ADDR_PAIR_BASE) / 8);
        PAIR_OVERFLOWS: return $sformatf("OVERFLOWS %0d", (address - ADDR_PAIR_BASE) / 8);
        default:        return $sformatf("0x%04h", address);
      endcase
    end
    case (address)
      ADDR_CONTROL:   return "CONTROL";
      ADDR_STATUS:    return "STATUS";
      ADDR_ERRORS:    return "ERRORS";
      ADDR_EVENTS_A:  return "EVENTS_A";
      ADDR_EVENTS_B:  return "EVENTS_B";
      ADDR_FRAMING_A: return "FRAMING_A";
      ADDR_FRAMING_B: return "FRAMING_B";
      ADDR_DROPPED_A: return "DROPPED_A";
      ADDR_DROPPED_B: return "DROPPED_B";
      ADDR_FLAGGED_A: return "FLAGGED_A";
      ADDR_FLAGGED_B: return "FLAGGED_B";
      default:        return $sformatf("0x%04h", address);
    endcase
  endfunction

  task automatic shift_frame(bit [47:0] command, output logic [47:0] received);
    if ($realtime < frame_end_time + CS_GAP)
      #(frame_end_time + CS_GAP - $realtime);
    received = 'x;
    spi_cs_n = 1'b0;
    for (int index = 47; index >= 0; index--) begin
      spi_mosi = command[index];
      #(SCLK_HALF);
      received[index] = spi_miso;
      spi_sclk = 1'b1;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
    #(CS_SETUP);
    spi_cs_n       = 1'b1;
    frame_end_time = $realtime;
  endtask

  function automatic void check_response(logic [47:0] received, bit [47:0] expected);
    if (({16'hFFFF, pending_mask} & (received ^ expected)) === 48'd0)
      return;
    if (pending_hist) begin
      hist_mismatches++;
      if (hist_mismatches <= 8)
        $display("ERROR %0.1f ns: %s reads %s 0x%08h, the model gives %s 0x%08h", $realtime, pending_note,
                 status_name(received[39:32]), received[31:0], status_name(expected[39:32]), expected[31:0]);
      return;
    end
    fail($sformatf("response to %s: %s 0x%08h after 0x%02h, the model gives %s 0x%08h after 0x%02h",
                   pending_note, status_name(received[39:32]), received[31:0], received[47:40],
                   status_name(expected[39:32]), expected[31:0], expected[47:40]));
  endfunction

  task automatic spi_frame(bit [47:0] command, bit [31:0] mask = '1);
    logic [47:0] received;
    bit   [47:0] expected;
    expected = model.expected_out();
    shift_frame(command, received);
    check_response(received, expected);
    model.frame_end(command, 1'b0);
    last_out     = received;
    pending_mask = mask;
    pending_hist = command[47:46] == OP_READ && command[45:32] >= ADDR_HIST_BASE;
    pending_note = command[47:46] == OP_READ  ? {"read ", register_name(command[45:32])}
                 : command[47:46] == OP_WRITE ? $sformatf("write 0x%08h to %s", command[31:0],
                                                          register_name(command[45:32]))
                 : "no operation";
    if (pending_hist)
      hist_reads++;
  endtask

  task automatic write_register(bit [13:0] address, bit [31:0] data);
    spi_frame(xch_spi_codec::command(OP_WRITE, address, data));
  endtask

  task automatic read_register(bit [13:0] address, output bit [31:0] value, input bit [31:0] mask = '1);
    spi_frame(xch_spi_codec::command(OP_READ, address), mask);
    spi_frame(xch_spi_codec::command(OP_NOP, 0));
    value = last_out[31:0];
  endtask

  // Reads one after the other, the last answered by a no-operation frame
  task automatic read_registers(bit [13:0] addresses [$], ref bit [31:0] values [$]);
    foreach (addresses[index]) begin
      spi_frame(xch_spi_codec::command(OP_READ, addresses[index]));
      if (index > 0)
        values.push_back(last_out[31:0]);
    end
    spi_frame(xch_spi_codec::command(OP_NOP, 0));
    values.push_back(last_out[31:0]);
  endtask

  task automatic wait_stopped();
    bit [31:0] value;
    for (int attempt = 0; attempt < 30; attempt++) begin
      read_register(ADDR_STATUS, value, ~(32'd1 << STATUS_BUSY | 32'd1 << STATUS_DRAIN));
      if (!value[STATUS_BUSY] && !value[STATUS_DRAIN])
        return;
    end
    fail("STATUS still shows BUSY or DRAIN after 30 reads");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  xch_event  issued [$];
  bit [13:0] counter_list [$];
  bit [31:0] counter_value [$];
  bit [31:0] first_time;
  realtime   window_start;
  realtime   window_end;
  real       window_cycles;
  real       taken_rate;
  real       offered_rate;
  longint    events_sent;
  longint    events_taken;
  longint    events_dropped;
  longint    increments [NUM_PAIRS];

  initial begin
    if (!$value$plusargs("core_period_ns=%f", core_period_ns))
      core_period_ns = 6.667;
    if (!$value$plusargs("port_period_ns=%f", port_period_ns))
      port_period_ns = 8.889;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    port_phase[0] = 0.5 + port_period_ns * $urandom_range(999) / 1000.0;
    port_phase[1] = 0.5 + port_period_ns * $urandom_range(999) / 1000.0;
    clocks_set    = 1'b1;
    model         = new();
    $display("core %0.3f ns, ports %0.3f ns, port phases %0.3f and %0.3f ns, seed %0d",
             core_period_ns, port_period_ns, port_phase[0], port_phase[1], seed);

    // chip reset
    #(1.0);
    rst_n    = 1'b0;
    spi_cs_n = 1'b1;
    #(RESET_LOW);
    rst_n = 1'b1;
    model.spi_reset();
    #(RESET_LOW);

    // pairs and start
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      write_register(pair_address(pair, PAIR_OFFSET), BIN_OFFSET[pair]);
      write_register(pair_address(pair, PAIR_WIDTH), BIN_WIDTH[pair]);
      write_register(pair_address(pair, PAIR_CHANNELS),
                     {23'd0, 1'b1, 1'b0, 3'(STOP_CHANNEL[pair]), 1'b0, 3'(START_CHANNEL[pair])});
    end
    write_register(ADDR_CONTROL, 1);
    spi_frame(xch_spi_codec::command(OP_NOP, 0));

    // Full load from port A to port B, then from B to A, then mixed. The
    // timestamps wrap during the first section.
    first_time = 32'hFFE0_0000 - 64 * $urandom_range(4095);
    add_full_load(first_time, 0, 4);
    add_full_load(first_time + LOAD_SLOTS * SLOT_UNITS, 5, 1);
    add_mixed(first_time + 2 * LOAD_SLOTS * SLOT_UNITS);
    wait (last_edge[0] > 0.0 && last_edge[1] > 0.0);
    #(SETTLE);

    // model in merge order
    xch_merge_order::merge(sent[0], sent[1], issued);
    foreach (issued[index])
      model.take(issued[index]);

    // stop and drain
    write_register(ADDR_CONTROL, 0);
    wait_stopped();

    // counters
    for (bit [13:0] address = ADDR_EVENTS_A; address <= ADDR_FLAGGED_B; address++)
      counter_list.push_back(address);
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      counter_list.push_back(pair_address(pair, PAIR_STARTS));
      counter_list.push_back(pair_address(pair, PAIR_OVERFLOWS));
    end
    counter_list.push_back(ADDR_ERRORS);
    read_registers(counter_list, counter_value);

    events_sent    = sent[0].size() + sent[1].size();
    events_taken   = counter_value[0] + counter_value[1];
    events_dropped = counter_value[4] + counter_value[5];
    expect_value("EVENTS_A against the events sent on port A", counter_value[0], sent[0].size());
    expect_value("EVENTS_B against the events sent on port B", counter_value[1], sent[1].size());
    expect_value("FRAMING_A", counter_value[2], 0);
    expect_value("FRAMING_B", counter_value[3], 0);
    expect_value("DROPPED_A, events dropped at port A", counter_value[4], 0);
    expect_value("DROPPED_B, events dropped at port B", counter_value[5], 0);
    expect_value("FLAGGED_A", counter_value[6], flagged_sent[0]);
    expect_value("FLAGGED_B", counter_value[7], flagged_sent[1]);
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      expect_value($sformatf("STARTS %0d", pair), counter_value[8 + 2 * pair], model.engine[pair].starts);
      expect_value($sformatf("OVERFLOWS %0d", pair), counter_value[9 + 2 * pair], 0);
    end
    if (counter_value[16] != 0)
      fail($sformatf("ERRORS is 0x%04h (framing %b, dropped %b, ring overflow %b, saturated %b)",
                     counter_value[16], counter_value[16][1:0], counter_value[16][3:2],
                     counter_value[16][7:4], counter_value[16][15:8]));
    expect_value("events not taken into the core", events_sent - events_taken, events_dropped);

    // Every bin. The port clocks stop meanwhile, only to shorten the
    // simulation, since no event is sent.
    port_clocks_on = 1'b0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      increments[pair] = model.engine[pair].bank[0].increments + model.engine[pair].bank[1].increments;
      if (increments[pair] == 0)
        fail($sformatf("pair %0d: no delay fell in its window", pair));
      for (int bin = 0; bin < NUM_BINS; bin++)
        spi_frame(xch_spi_codec::command(OP_READ, hist_address(pair, bin)));
    end
    spi_frame(xch_spi_codec::command(OP_NOP, 0));
    port_clocks_on = 1'b1;
    if (hist_mismatches != 0)
      fail($sformatf("%0d of %0d histogram bins differ from the model", hist_mismatches, hist_reads));

    // rate into the core over the stream
    window_start  = first_edge[0] < first_edge[1] ? first_edge[0] : first_edge[1];
    window_end    = last_edge[0] > last_edge[1] ? last_edge[0] : last_edge[1];
    window_cycles = (window_end - window_start) / core_period_ns;
    taken_rate    = events_taken * 1000.0 / window_cycles;
    offered_rate  = events_sent * 1000.0 / window_cycles;

    $display("FIGURE core_cycles_per_port_event %0.4f", 3.0 * port_period_ns / core_period_ns);
    $display("FIGURE events_sent %0d", events_sent);
    $display("FIGURE events_taken %0d", events_taken);
    $display("FIGURE events_dropped %0d", events_dropped);
    $display("FIGURE offered_per_kcycle %0.2f", offered_rate);
    $display("FIGURE events_per_kcycle %0.2f", taken_rate);
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      $display("FIGURE pair_%0d_starts %0d increments %0d", pair, model.engine[pair].starts, increments[pair]);
    $display("FIGURE hist_bins_differing %0d of %0d", hist_mismatches, hist_reads);
    $display("simulated %0.1f us", $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("fast grade bench failed");
    end
    $finish;
  end

endmodule
