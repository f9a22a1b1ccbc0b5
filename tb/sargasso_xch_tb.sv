// ============================================================================
// sargasso_xch_tb.sv: self-checking testbench at the chip pins
// ============================================================================

`timescale 1ns/1ps

module sargasso_xch_tb;
  import xch_model_pkg::*;

  // --------------------------------------------------------------------------
  // Pins and chip
  // --------------------------------------------------------------------------

  logic        porta_clk;
  logic        porta_frame;
  logic [11:0] porta_data;
  logic        portb_clk;
  logic        portb_frame;
  logic [11:0] portb_data;
  logic        clk_core;
  logic        rst_n    = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b0;
  logic        spi_mosi;
  logic        spi_miso;
  logic        scan_en;
  logic        test_mode;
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

  // --------------------------------------------------------------------------
  // Timing
  // --------------------------------------------------------------------------

  localparam real PORT_PERIOD  = 10.0;
  localparam real PORT_PHASE_A = 1.3;
  localparam real PORT_PHASE_B = 6.1;
  localparam real DRIVE_DELAY  = 2.5;
  localparam real SCLK_HALF    = 50.0;
  localparam real CS_SETUP     = 50.0;
  localparam real CS_GAP       = 1000.0;
  localparam real RESET_LOW    = 100.0;
  localparam real FRAME_LENGTH = 48 * 2 * SCLK_HALF + CS_SETUP;

  localparam int SUSTAINED_SLOTS = 4000;
  localparam int BURST_SLOTS     = 1000;
  localparam int BURST_STOPS     = 16;

  real           period_ns    = 7.5;
  string         test_name    = "";
  int            seed         = 1;
  realtime       watchdog_end = 0.0;
  xch_chip_model model;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  bit port_clock_on [2] = '{1'b1, 1'b1};

  initial begin
    clk_core = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    porta_clk = 0;
    #(PORT_PHASE_A);
    forever begin
      porta_clk = port_clock_on[0];
      #(PORT_PERIOD / 2.0);
      porta_clk = 0;
      #(PORT_PERIOD / 2.0);
    end
  end

  initial begin
    portb_clk = 0;
    #(PORT_PHASE_B);
    forever begin
      portb_clk = port_clock_on[1];
      #(PORT_PERIOD / 2.0);
      portb_clk = 0;
      #(PORT_PERIOD / 2.0);
    end
  end

  // --------------------------------------------------------------------------
  // Core cycles
  // --------------------------------------------------------------------------

  // Core cycle k runs from the k-th rising edge of clk_core to the next, so
  // its falling edge lies at k * period_ns. The pins of every cycle are kept,
  // as sampled on that falling edge.
  localparam int PIN_HISTORY = 65536;

  longint     core_edges     = 0;
  realtime    core_edge_time = -1.0;
  longint     cs_rise_cycle  = 0;
  bit         cs_rise_exact  = 0;
  logic [1:0] pin_history [PIN_HISTORY];

  always @(posedge clk_core) begin
    core_edges++;
    core_edge_time = $realtime;
  end

  always @(negedge clk_core)
    pin_history[core_edges % PIN_HISTORY] = status;

  // The core cycle in which spi_cs_n rises. A rise on a core edge has no
  // such cycle, so timed checks need an exact one.
  function automatic void note_cs_rise();
    cs_rise_cycle = core_edges;
    cs_rise_exact = $realtime - core_edge_time > 0.01 && $realtime - core_edge_time < period_ns - 0.01;
  endfunction

  function automatic logic [1:0] cycle_pins(longint cycle);
    return pin_history[cycle % PIN_HISTORY];
  endfunction

  // A command reads or writes its register in a fixed core cycle, counted
  // from the one in which spi_cs_n rises: a read takes the value of cycle
  // READ_CYCLE, and a write gives the new value from cycle WRITE_CYCLE on.
  localparam int READ_CYCLE  = 3;
  localparam int WRITE_CYCLE = 6;

  // The cycle in which status[0] may rise, after the last accepted start,
  // and the one in which status[1] may fall, after the last ERRORS write. A
  // start from the stopped state must raise the pin in its cycle.
  longint rise_cycle       = -1;
  bit     rise_due         = 0;
  bit     rise_exact       = 1;
  longint error_fall_cycle = -1;
  bit     error_fall_exact = 1;

  // --------------------------------------------------------------------------
  // Event ports
  // --------------------------------------------------------------------------

  // Each beat is {frame, data}. The first beat of a packet carries the clock
  // edge after which it is driven, later beats carry 0 and follow at once.
  // The scheduler is a class so that its code is not copied into every caller.
  class port_traffic;
    bit [12:0]     beat_queue [2][$];
    realtime       beat_edge  [2][$];
    realtime       port_free  [2];
    realtime       cursor;
    xch_chip_model model;

    function new(xch_chip_model model);
      this.model   = model;
      port_free[0] = 0.0;
      port_free[1] = 0.0;
      cursor       = 0.0;
    endfunction

    function realtime next_edge(int port, realtime not_before);
      real phase;
      phase = port ? PORT_PHASE_B : PORT_PHASE_A;
      return phase + $ceil((not_before - phase) / PORT_PERIOD - 1.0e-6) * PORT_PERIOD;
    endfunction

    function realtime queue_packet(int port, bit [12:0] beats [$], realtime not_before);
      realtime launch;
      if (not_before < $realtime + 1.0)
        not_before = $realtime + 1.0;
      if (not_before < port_free[port])
        not_before = port_free[port];
      launch = next_edge(port, not_before);
      foreach (beats[index]) begin
        beat_queue[port].push_back(beats[index]);
        beat_edge[port].push_back(index == 0 ? launch : 0.0);
      end
      port_free[port] = launch + beats.size() * PORT_PERIOD;
      return launch;
    endfunction

    function void add_beats(xch_event event_in, ref bit [12:0] beats [$]);
      for (int index = 0; index < 3; index++)
        beats.push_back({index == 0, event_in.beat(index)});
    endfunction

    function void restart_cursor(real delay);
      if (cursor < $realtime + delay)
        cursor = $realtime + delay;
    endfunction

    // An event in issue order, gap after the previous one, given to the model
    // unless the test accounts for it itself
    function realtime send(xch_event event_in, real gap, bit feed, bit idle);
      bit [12:0] beats [$];
      realtime   launch;
      add_beats(event_in, beats);
      launch = queue_packet(event_in.port, beats, cursor + gap);
      cursor = launch + 0.5;
      if (feed)
        model.take(event_in, idle);
      return launch;
    endfunction

    // An event at a given time, outside the issue order
    function realtime send_at(xch_event event_in, realtime not_before);
      bit [12:0] beats [$];
      add_beats(event_in, beats);
      return queue_packet(event_in.port, beats, not_before);
    endfunction

    // One or two beats of an abandoned event, then a whole event
    function realtime send_framing_error(xch_event event_in, int partial, bit feed);
      bit [12:0] beats [$];
      realtime   launch;
      beats.push_back({1'b1, 12'($urandom)});
      if (partial == 2)
        beats.push_back({1'b0, 12'($urandom)});
      add_beats(event_in, beats);
      launch = queue_packet(event_in.port, beats, cursor);
      cursor = launch + 0.5;
      if (feed) begin
        model.framing_error(event_in.port);
        model.take(event_in);
      end
      return launch;
    endfunction

    function bit idle();
      return beat_queue[0].size() == 0 && beat_queue[1].size() == 0;
    endfunction

    function realtime finish();
      return (port_free[0] > port_free[1] ? port_free[0] : port_free[1]) + PORT_PERIOD;
    endfunction
  endclass

  port_traffic traffic;

  task automatic drive_beat(int port);
    bit [12:0] beat;
    realtime   launch;
    launch = $realtime - DRIVE_DELAY;
    beat   = {1'b0, 12'($urandom)};
    if (traffic.beat_queue[port].size() != 0 && traffic.beat_edge[port][0] <= launch + 0.1) begin
      if (traffic.beat_edge[port][0] != 0.0 && traffic.beat_edge[port][0] < launch - 0.1)
        fail($sformatf("port %0d packet driven late, planned at %0.1f ns", port, traffic.beat_edge[port][0]));
      beat = traffic.beat_queue[port].pop_front();
      void'(traffic.beat_edge[port].pop_front());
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
    porta_frame = 0;
    porta_data  = 0;
    wait (traffic != null);
    forever begin
      @(posedge porta_clk);
      #(DRIVE_DELAY);
      drive_beat(0);
    end
  end

  initial begin
    portb_frame = 0;
    portb_data  = 0;
    wait (traffic != null);
    forever begin
      @(posedge portb_clk);
      #(DRIVE_DELAY);
      drive_beat(1);
    end
  end

  function automatic xch_event make_event(int channel, bit [31:0] timestamp, bit [1:0] flags = 0);
    xch_event made;
    made = new(3'(channel), timestamp, flags);
    return made;
  endfunction

  function automatic realtime next_edge(int port, realtime not_before);
    return traffic.next_edge(port, not_before);
  endfunction

  function automatic void restart_cursor(real delay = 20.0);
    traffic.restart_cursor(delay);
  endfunction

  function automatic realtime send(xch_event event_in, real gap = 0.0, bit feed = 1, bit idle = 0);
    return traffic.send(event_in, gap, feed, idle);
  endfunction

  function automatic realtime send_at(xch_event event_in, realtime not_before);
    return traffic.send_at(event_in, not_before);
  endfunction

  function automatic realtime send_framing_error(xch_event event_in, int partial, bit feed = 1);
    return traffic.send_framing_error(event_in, partial, feed);
  endfunction

  task automatic wait_sent();
    while (!traffic.idle())
      #(PORT_PERIOD);
    if ($realtime < traffic.finish())
      #(traffic.finish() - $realtime);
  endtask

  task automatic settle(real delay = 2000.0);
    wait_sent();
    #(delay);
  endtask

  // --------------------------------------------------------------------------
  // SPI host and second chip of a daisy chain
  // --------------------------------------------------------------------------

  // chain_mode is 0 for the chip alone, 1 with a second chip after it and 2
  // with one before it
  int                chain_mode      = 0;
  logic              host_mosi       = 0;
  logic              host_miso;
  logic              second_in;
  logic              second_out      = 0;
  xch_frame_register second_register;
  xch_chip_model     second_model;
  realtime           last_frame_end  = -1.0e6;
  bit                frame_in_reset  = 0;
  logic [47:0]       last_out;
  bit   [31:0]       pending_mask    = '1;
  string             pending_note    = "";
  bit                pending_hist    = 0;
  bit                pending_status  = 0;
  longint            pending_cycle   = 0;
  longint            hist_difference = 0;

  assign spi_mosi  = chain_mode == 2 ? second_out : host_mosi;
  assign second_in = chain_mode == 1 ? spi_miso : host_mosi;
  assign host_miso = chain_mode == 1 ? second_out : spi_miso;

  always @(posedge spi_sclk)
    if (chain_mode != 0 && spi_cs_n == 1'b0)
      second_register.rising_edge(second_in === 1'b1);

  always @(negedge spi_sclk)
    if (chain_mode != 0)
      second_out <= second_register.out_bit();

  function automatic realtime next_frame_end();
    realtime begin_time;
    begin_time = last_frame_end + CS_GAP > $realtime ? last_frame_end + CS_GAP : $realtime;
    return begin_time + FRAME_LENGTH;
  endfunction

  task automatic wait_frame_gap();
    realtime ready;
    ready = last_frame_end + CS_GAP;
    if ($realtime < ready)
      #(ready - $realtime);
  endtask

  task automatic spi_shift(int bits, logic [95:0] transmit, output logic [95:0] receive);
    receive  = 0;
    spi_cs_n = 0;
    if (chain_mode != 0)
      second_register.begin_frame();
    for (int index = bits - 1; index >= 0; index--) begin
      host_mosi = transmit[index];
      #(SCLK_HALF);
      receive[index] = host_miso;
      spi_sclk = 1;
      #(SCLK_HALF);
      spi_sclk = 0;
    end
    #(CS_SETUP);
    spi_cs_n       = 1;
    frame_in_reset = rst_n !== 1'b1;
    last_frame_end = $realtime;
    note_cs_rise();
    if (chain_mode != 0) begin
      second_register.response       = second_model.execute(second_register.end_frame());
      second_register.response_ready = 1;
    end
  endtask

  function automatic void compare_out(logic [47:0] actual, bit [47:0] expected, bit [31:0] mask, string note, bit hist);
    if ((({16'hFFFF, mask}) & (actual ^ expected)) !== 48'd0)
      fail($sformatf("response to %s: got %s 0x%08h after 0x%02h, expected %s 0x%08h after 0x%02h",
                     note, status_name(actual[39:32]), actual[31:0], actual[47:40],
                     status_name(expected[39:32]), expected[31:0], expected[47:40]));
    if (hist && expected[39:32] == ST_OK && actual[39:32] === ST_OK && actual[31:0] !== expected[31:0]) begin
      if (^actual[31:0] === 1'bx)
        hist_difference += 1;
      else if (actual[31:0] > expected[31:0])
        hist_difference += actual[31:0] - expected[31:0];
      else
        hist_difference += expected[31:0] - actual[31:0];
    end
  endfunction

  // Frames are served one at a time by a single process, which keeps the
  // frame code out of every caller
  int          spi_requested   = 0;
  int          spi_served      = 0;
  bit          request_chain   = 0;
  bit   [47:0] request_command = 0;
  bit   [47:0] request_second  = 0;
  bit   [31:0] request_mask    = 0;
  string       request_note    = "";
  bit          request_checked = 0;
  bit   [7:0]  request_want    = 0;

  initial begin
    forever begin
      wait (spi_served != spi_requested);
      if (request_chain)
        serve_chain();
      else
        serve_frame();
      spi_served = spi_requested;
    end
  end

  // One 48-bit frame. Its output is the response to the previous command,
  // checked against the model under that command's data mask.
  task automatic serve_frame();
    logic [95:0] receive;
    bit   [47:0] expected;
    bit          was_running;
    wait_frame_gap();
    expected = model.expected_out();
    spi_shift(48, {48'd0, request_command}, receive);
    last_out = receive[47:0];
    compare_out(receive[47:0], expected, pending_mask, pending_note, pending_hist);
    if (pending_status)
      check_status_read(receive[39:0], pending_cycle);
    was_running = model.run;
    model.frame_end(request_command, frame_in_reset);
    note_pin_changes(request_command, was_running);
    pending_mask   = request_mask;
    pending_note   = request_note != "" ? request_note : xch_spi_codec::text(request_command);
    pending_hist   = request_command[47:46] == OP_READ && request_command[45:32] >= ADDR_HIST_BASE;
    pending_status = request_command[47:46] == OP_READ && request_command[45:32] == ADDR_STATUS
                     && !frame_in_reset && cs_rise_exact;
    pending_cycle  = cs_rise_cycle + READ_CYCLE + STATUS_PIN_DELAY;
    if (request_checked && !frame_in_reset && model.response[39:32] != request_want)
      fail($sformatf("bench: the model gives %s for %s where the test expects %s",
                     status_name(model.response[39:32]), xch_spi_codec::text(request_command),
                     status_name(request_want)));
  endtask

  task automatic spi(bit [47:0] command, bit [31:0] mask = 32'hFFFF_FFFF, string note = "",
                     bit checked = 0, bit [7:0] want = ST_OK);
    request_chain   = 0;
    request_command = command;
    request_mask    = mask;
    request_note    = note;
    request_checked = checked;
    request_want    = want;
    spi_requested++;
    wait (spi_served == spi_requested);
  endtask

  // A frame whose outcome the test states, so that the model is held to it too
  task automatic spi_expect(bit [47:0] command, bit [7:0] want, bit [31:0] mask = 32'hFFFF_FFFF, string note = "");
    spi(command, mask, note, 1, want);
  endtask

  task automatic nop();
    spi(xch_spi_codec::command(OP_NOP, 0));
  endtask

  task automatic write_register(bit [13:0] address, bit [31:0] data, bit [7:0] want = ST_OK);
    spi_expect(xch_spi_codec::command(OP_WRITE, address, data), want);
  endtask

  task automatic read_register(bit [13:0] address, output bit [31:0] value, input bit [31:0] mask = 32'hFFFF_FFFF);
    spi(xch_spi_codec::command(OP_READ, address), mask);
    nop();
    value = last_out[31:0];
  endtask

  task automatic check_registers(bit [13:0] addresses [$]);
    foreach (addresses[index])
      spi(xch_spi_codec::command(OP_READ, addresses[index]));
    nop();
  endtask

  // 96-bit frame through the chip and a second chip in either order
  task automatic serve_chain();
    logic [95:0] receive;
    bit   [95:0] transmit;
    bit   [47:0] chip_expected;
    bit   [47:0] second_expected;
    bit          was_running;
    logic [47:0] chip_actual;
    logic [47:0] second_actual;
    wait_frame_gap();
    chip_expected   = model.expected_out();
    second_expected = xch_spi_codec::frame_out(second_register.bits,
                        second_register.response_ready ? second_register.response
                                                       : xch_spi_codec::response(ST_NO_RESPONSE));
    transmit = chain_mode == 1 ? {request_second, request_command} : {request_command, request_second};
    spi_shift(96, transmit, receive);
    if (chain_mode == 1) begin
      second_actual = receive[95:48];
      chip_actual   = receive[47:0];
    end else begin
      chip_actual   = receive[95:48];
      second_actual = receive[47:0];
    end
    compare_out(chip_actual, chip_expected, pending_mask, pending_note, 0);
    if (second_actual !== second_expected)
      fail($sformatf("daisy chain mode %0d: second chip shifted out 0x%012h, expected 0x%012h",
                     chain_mode, second_actual, second_expected));
    was_running = model.run;
    model.frame_end(request_command, frame_in_reset);
    note_pin_changes(request_command, was_running);
    last_out       = chip_actual;
    pending_mask   = '1;
    pending_note   = $sformatf("%s in a chain", xch_spi_codec::text(request_command));
    pending_hist   = 0;
    pending_status = 0;
  endtask

  task automatic spi_chain(bit [47:0] chip_command, bit [47:0] second_command);
    request_chain   = 1;
    request_command = chip_command;
    request_second  = second_command;
    spi_requested++;
    wait (spi_served == spi_requested);
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Kept in a class so that the report code is not copied into every caller
  class bench_log;
    static int    errors = 0;
    static string test   = "";

    static function void fail(string message);
      errors++;
      $display("ERROR %0.1f ns %s: %s", $realtime, test, message);
      if (errors >= 40) begin
        $display("BENCH FAIL %0d errors in test %s, stopped early", errors, test);
        $fatal(1, "too many errors");
      end
    endfunction

    static function void expect_value(string what, longint actual, longint expected);
      if (actual != expected)
        fail($sformatf("%s is %0d, expected %0d", what, actual, expected));
    endfunction

    static function void expect_range(string what, longint actual, longint low, longint high);
      if (actual < low || actual > high)
        fail($sformatf("%s is %0d, expected %0d to %0d", what, actual, low, high));
    endfunction
  endclass

  function automatic void fail(string message);
    bench_log::fail(message);
  endfunction

  function automatic void expect_value(string what, longint actual, longint expected);
    bench_log::expect_value(what, actual, expected);
  endfunction

  function automatic void expect_range(string what, longint actual, longint low, longint high);
    bench_log::expect_range(what, actual, low, high);
  endfunction

  task automatic check_pins(string where);
    if (status !== model.status_pins())
      fail($sformatf("%s: status pins %b, expected %b", where, status, model.status_pins()));
    if (scan_out !== 4'b0000)
      fail($sformatf("%s: scan_out %b in functional use", where, scan_out));
  endtask

  // The pins in the cycle after a STATUS read took its value show what it
  // read: ERROR, and RUN or DRAIN. Frames lie too far apart for DRAIN to be
  // left set there by a histogram access or a clear.
  function automatic void check_status_read(logic [39:0] response, longint cycle);
    logic [1:0] read_pins;
    if (response[39:32] !== ST_OK || core_edges - cycle >= PIN_HISTORY)
      return;
    read_pins = {response[STATUS_ERROR], response[STATUS_RUN] | response[STATUS_DRAIN]};
    if (cycle_pins(cycle) !== read_pins)
      fail($sformatf("status pins %b in core cycle %0d, the one after a STATUS read took 0x%02h, expected %b",
                     cycle_pins(cycle), cycle, response[7:0], read_pins));
  endfunction

  // A pin keeps its old level up to the cycle in which its condition changes
  // and shows the new one STATUS_PIN_DELAY cycles later
  task automatic expect_pin_edge(int pin, bit level, longint change, string what);
    string  seen;
    string  wanted;
    longint first;
    longint last;
    first = change - 3;
    last  = change + STATUS_PIN_DELAY + 2;
    while (core_edges <= last)
      @(negedge clk_core);
    for (longint cycle = first; cycle <= last; cycle++) begin
      logic [1:0] pins;
      pins   = cycle_pins(cycle);
      seen   = {seen, $sformatf("%b", pins[pin])};
      wanted = {wanted, (cycle < change + STATUS_PIN_DELAY) != level ? "1" : "0"};
    end
    if (seen != wanted)
      fail($sformatf("%s: status[%0d] in core cycles %0d to %0d is %s, expected %s for a condition change in cycle %0d",
                     what, pin, first, last, seen, wanted, change));
  endtask

  // Both pins are registers on the core clock that the chip reset clears, so
  // they change only on a rising core edge or as rst_n falls, and are low in
  // every cycle of the chip reset
  bit pins_watched = 0;

  always @(status)
    if (pins_watched && rst_n !== 1'b0 && $realtime != core_edge_time)
      fail($sformatf("status pins changed to %b %0.3f ns after a core clock edge", status,
                     $realtime - core_edge_time));

  always @(negedge clk_core)
    if (pins_watched && rst_n === 1'b0 && status !== 2'b00)
      fail($sformatf("status pins %b in the chip reset", status));

  // Pin changes due to the last write
  function automatic void note_pin_changes(bit [47:0] command, bit was_running);
    if (frame_in_reset || model.response[39:32] != ST_OK || command[47:46] != OP_WRITE)
      return;
    if (command[45:32] == ADDR_CONTROL && command[0]) begin
      rise_cycle = cs_rise_cycle + WRITE_CYCLE + STATUS_PIN_DELAY;
      rise_exact = cs_rise_exact;
      rise_due   = !was_running;
    end
    if (command[45:32] == ADDR_ERRORS) begin
      error_fall_cycle = cs_rise_cycle + WRITE_CYCLE + STATUS_PIN_DELAY;
      error_fall_exact = cs_rise_exact;
    end
  endfunction

  // A cycle of a frame end on a core edge may lie one either side
  function automatic bit pin_cycle_is(longint cycle, bit exact);
    return core_edges == cycle || (!exact && core_edges >= cycle - 1 && core_edges <= cycle + 1);
  endfunction

  // status[0] rises only as a start takes effect, and status[1] falls only
  // in the chip reset or as an ERRORS write takes effect
  logic [1:0] pins_before;

  always @(negedge clk_core) begin
    if (pins_watched && rst_n === 1'b1) begin
      if (pins_before[0] === 1'b0 && status[0] === 1'b1 && !pin_cycle_is(rise_cycle, rise_exact))
        fail($sformatf("status[0] rose in core cycle %0d, %s", core_edges,
                       rise_cycle < 0 ? "before any start"
                       : $sformatf("where the last start raises it in cycle %0d", rise_cycle)));
      if (rise_due && rise_exact && core_edges == rise_cycle && (pins_before[0] !== 1'b0 || status[0] !== 1'b1))
        fail($sformatf("status[0] in core cycles %0d and %0d is %b%b after a start from the stopped state, expected 01",
                       core_edges - 1, core_edges, pins_before[0], status[0]));
      if (pins_before[1] === 1'b1 && status[1] === 1'b0 && !pin_cycle_is(error_fall_cycle, error_fall_exact))
        fail($sformatf("status[1] fell in core cycle %0d, %s", core_edges,
                       error_fall_cycle < 0 ? "before any ERRORS write"
                       : $sformatf("where the last ERRORS write lowers it in cycle %0d", error_fall_cycle)));
    end
    pins_before = status;
  end

  function automatic void counter_addresses(ref bit [13:0] addresses [$]);
    for (bit [13:0] address = ADDR_EVENTS_A; address <= ADDR_FLAGGED_B; address++)
      addresses.push_back(address);
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      addresses.push_back(pair_address(pair, PAIR_STARTS));
      addresses.push_back(pair_address(pair, PAIR_OVERFLOWS));
    end
    addresses.push_back(ADDR_ERRORS);
    addresses.push_back(ADDR_STATUS);
  endfunction

  task automatic check_counters(string where);
    bit [13:0] addresses [$];
    counter_addresses(addresses);
    check_registers(addresses);
    check_pins(where);
  endtask

  // Bins that the model expects non-zero, their neighbours unless the test
  // reads many, the edges, and a few drawn at random
  function automatic void sparse_bins(int pair, int samples, bit neighbours, ref int bin_list [$]);
    bit chosen [int];
    for (int bin = 0; bin < NUM_BINS; bin++)
      if (model.hist(pair, bin) != 0) begin
        chosen[bin] = 1;
        if (neighbours && bin > 0)
          chosen[bin - 1] = 1;
        if (neighbours && bin < NUM_BINS - 1)
          chosen[bin + 1] = 1;
      end
    chosen[0]            = 1;
    chosen[NUM_BINS - 1] = 1;
    repeat (samples)
      chosen[$urandom_range(NUM_BINS - 1)] = 1;
    foreach (chosen[bin])
      bin_list.push_back(bin);
  endfunction

  task automatic check_hist(int pair, int samples = 8, bit neighbours = 1);
    int bin_list [$];
    sparse_bins(pair, samples, neighbours, bin_list);
    foreach (bin_list[index])
      spi(xch_spi_codec::command(OP_READ, hist_address(pair, bin_list[index])), '1,
          $sformatf("HIST pair %0d bin %0d", pair, bin_list[index]));
    nop();
  endtask

  task automatic check_hist_full(int pair);
    for (int bin = 0; bin < NUM_BINS; bin++)
      spi(xch_spi_codec::command(OP_READ, hist_address(pair, bin)), '1,
          $sformatf("HIST pair %0d bin %0d", pair, bin));
    nop();
  endtask

  task automatic check_all_hist(int samples = 8);
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      check_hist(pair, samples);
  endtask

  // --------------------------------------------------------------------------
  // Chip control
  // --------------------------------------------------------------------------

  task automatic chip_reset(real low = RESET_LOW);
    rst_n = 0;
    model.chip_reset();
    #(low);
    rst_n = 1;
    model.spi_reset();
  endtask

  task automatic wait_not_busy(int attempts = 30);
    bit [31:0] value;
    for (int attempt = 0; attempt < attempts; attempt++) begin
      read_register(ADDR_STATUS, value, ~32'h0000_0044);
      if (!value[STATUS_BUSY] && !value[STATUS_DRAIN]) begin
        model.busy  = 0;
        model.drain = 0;
        return;
      end
    end
    fail("STATUS still shows BUSY or DRAIN");
  endtask

  task automatic configure_pair(int pair, int start, int stop, bit enable, bit [31:0] offset, int width);
    if (longint'(offset) + (longint'(NUM_BINS) << model.engine[pair].width) > 64'h8000_0000)
      write_register(pair_address(pair, PAIR_WIDTH), 0);
    write_register(pair_address(pair, PAIR_OFFSET), offset);
    write_register(pair_address(pair, PAIR_WIDTH), width);
    write_register(pair_address(pair, PAIR_CHANNELS), {23'd0, enable, 1'b0, 3'(stop), 1'b0, 3'(start)});
  endtask

  task automatic start_run();
    write_register(ADDR_CONTROL, 1);
  endtask

  task automatic stop_run();
    write_register(ADDR_CONTROL, 0);
    wait_not_busy();
  endtask

  task automatic datapath_reset();
    write_register(ADDR_COMMAND, COMMAND_RESET_DP);
    wait_not_busy();
  endtask

  // --------------------------------------------------------------------------
  // Drain long enough to meet an access
  // --------------------------------------------------------------------------

  // Pair 0 holds 127 stops in range whose delays all fall in even bins, so
  // every start takes 127 increments of one bank. Starts queued at a stop
  // keep the engines busy for several microseconds, longer than one frame.
  localparam bit [31:0] DRAIN_BASE = 32'h4000_0000;
  int drain_index = 2000;

  task automatic drain_setup();
    datapath_reset();
    configure_pair(0, 0, 4, 1, 0, 3);
    start_run();
    restart_cursor();
    for (int stop = 0; stop < 127; stop++)
      void'(send(make_event(4, DRAIN_BASE + 16 * stop)));
    settle(1000.0);
    drain_index = 0;
  endtask

  // The access runs while the engines drain after a stop
  task automatic busy_access(bit [47:0] command, bit [7:0] want, bit [31:0] mask = 32'hFFFF_FFFF);
    xch_event  starts [$];
    realtime   stop_end;
    bit [31:0] value;
    int        processed;
    if (drain_index + 16 > 1024)
      drain_setup();
    if (!model.run)
      start_run();
    stop_end       = next_frame_end();
    traffic.cursor = stop_end - 450.0;
    for (int count = 0; count < 14; count++) begin
      xch_event start;
      start = make_event(0, DRAIN_BASE + 16 * (127 + drain_index / 8) + drain_index % 8);
      drain_index++;
      void'(send(start, 0.0, 0));
      starts.push_back(start);
    end
    write_register(ADDR_CONTROL, 0);
    model.busy  = 1;
    model.drain = 1;
    spi_expect(command, want, mask, $sformatf("%s while draining", xch_spi_codec::text(command)));
    model.busy  = 0;
    model.drain = 0;
    wait_not_busy();
    read_register(pair_address(0, PAIR_STARTS), value, 0);
    processed = value - model.engine[0].starts;
    if (processed < 4)
      fail($sformatf("only %0d starts were queued at the stop, so the access did not meet a drain", processed));
    foreach (starts[index]) begin
      model.run = index < processed;
      model.take(starts[index]);
    end
    model.run = 0;
  endtask

  // --------------------------------------------------------------------------
  // Test: workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    bit [31:0] value;
    bit [31:0] events_before [2];
    bit [31:0] events_after  [2];
    bit [31:0] dropped_after [2];
    bit [31:0] starts_before [NUM_PAIRS];
    bit [31:0] dropped_before [2];
    xch_event  burst [$];
    int        sent_starts;
    int        fed;
    int        unprocessed [NUM_PAIRS];
    realtime   idle_start;
    realtime   idle_end;
    realtime   sustained_start;
    realtime   sustained_end;
    realtime   burst_start;
    realtime   burst_end;
    realtime   launch;
    bit [31:0] timestamp;
    bit [31:0] first_start;
    longint    lost;
    longint    taken;
    longint    increments;
    real       rate;
    real       duty;
    int        processed;

    // sustained configuration
    configure_pair(0, 0, 4, 1, 0, 0);
    for (int pair = 1; pair < NUM_PAIRS; pair++)
      configure_pair(pair, pair, 4 + pair, 1, 600, 1);
    start_run();

    // idle window: armed, no events, no frames
    #(CS_GAP);
    idle_start = $realtime;
    #(10000.0);
    idle_end = $realtime;

    read_register(ADDR_EVENTS_A, events_before[0]);
    read_register(ADDR_EVENTS_B, events_before[1]);

    // sustained window: one stop on port B and one start on port A every
    // 4 core cycles, first on pair 0 alone with all four delays in one bank,
    // then alternating banks, then spread over all pairs
    restart_cursor();
    timestamp       = 32'h0100_0000;
    sustained_start = -1.0;
    for (int slot = 0; slot < SUSTAINED_SLOTS; slot++) begin
      int section;
      section = slot < SUSTAINED_SLOTS / 4 ? 0 : slot < SUSTAINED_SLOTS / 2 ? 1 : 2;
      launch = send(make_event(section == 2 ? 4 + slot % 4 : 4, timestamp));
      if (sustained_start < 0.0)
        sustained_start = launch;
      launch = send(make_event(section == 2 ? slot % 4 : 0, timestamp + 60));
      timestamp += section == 1 ? 121 : 120;
    end
    sustained_end = launch + 3 * PORT_PERIOD;
    settle(2000.0);

    read_register(ADDR_EVENTS_A, events_after[0]);
    read_register(ADDR_EVENTS_B, events_after[1]);
    read_register(ADDR_DROPPED_A, dropped_after[0]);
    read_register(ADDR_DROPPED_B, dropped_after[1]);
    stop_run();
    hist_difference = 0;
    check_all_hist(0);
    lost  = dropped_after[0] + dropped_after[1] + hist_difference;
    taken = (events_after[0] - events_before[0]) + (events_after[1] - events_before[1]);
    rate  = (taken - lost) * 1000.0 / ((sustained_end - sustained_start) / period_ns);
    if (rate < 499.0)
      fail($sformatf("sustained window took %0.2f events per 1000 cycles, below 499", rate));
    expect_value("events lost in the sustained window", lost, 0);

    // bright-source burst: 16 stops per pair, then starts only, so that every
    // ring read feeds both banks of its pair. Port A carries the starts of
    // pairs 0 and 1, port B those of pairs 2 and 3.
    configure_pair(0, 0, 6, 1, 0, 12);
    configure_pair(1, 1, 7, 1, 0, 12);
    configure_pair(2, 4, 2, 1, 0, 12);
    configure_pair(3, 5, 3, 1, 0, 12);
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      starts_before[pair] = model.engine[pair].starts;
    dropped_before[0] = model.dropped[0];
    dropped_before[1] = model.dropped[1];
    start_run();
    restart_cursor();
    timestamp = 32'h2000_0000;
    for (int stop = 0; stop < BURST_STOPS; stop++) begin
      void'(send(make_event(2, timestamp + 4096 * stop)));
      void'(send(make_event(3, timestamp + 4096 * stop + 1)));
      void'(send(make_event(6, timestamp + 4096 * stop + 2)));
      void'(send(make_event(7, timestamp + 4096 * stop + 3)));
    end
    settle(1000.0);
    restart_cursor();
    first_start = timestamp + 4096 * BURST_STOPS + 2048;
    burst_start = -1.0;
    for (int slot = 0; slot < BURST_SLOTS; slot++) begin
      xch_event start;
      start  = make_event(slot % 2, first_start + 2 * slot);
      launch = send(start, 0.0, 0);
      burst.push_back(start);
      if (burst_start < 0.0)
        burst_start = launch;
      start  = make_event(slot % 2 ? 5 : 4, first_start + 2 * slot + 1);
      launch = send(start, 0.0, 0);
      burst.push_back(start);
    end
    burst_end = launch + 3 * PORT_PERIOD;
    settle(5000.0);
    stop_run();

    // the model takes each pair's processed starts, which are identical in
    // their bins, and the drops that the chip counted
    increments = 0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      read_register(pair_address(pair, PAIR_STARTS), value, 0);
      processed   = value - starts_before[pair];
      sent_starts = 0;
      fed         = 0;
      model.run   = 1;
      foreach (burst[index])
        if (burst[index].global_channel() == model.engine[pair].start_channel) begin
          sent_starts++;
          if (fed < processed) begin
            model.take(burst[index]);
            fed++;
          end
        end
      model.run = 0;
      expect_range($sformatf("burst starts processed by pair %0d", pair), processed, 1, sent_starts);
      increments       += longint'(processed) * BURST_STOPS;
      unprocessed[pair] = sent_starts - processed;
    end
    read_register(ADDR_DROPPED_A, dropped_after[0], 0);
    read_register(ADDR_DROPPED_B, dropped_after[1], 0);
    expect_value("burst starts of port A not processed against its drops", unprocessed[0] + unprocessed[1],
                 dropped_after[0] - dropped_before[0]);
    expect_value("burst starts of port B not processed against its drops", unprocessed[2] + unprocessed[3],
                 dropped_after[1] - dropped_before[1]);
    model.drop(0, dropped_after[0] - dropped_before[0]);
    model.drop(1, dropped_after[1] - dropped_before[1]);
    duty = 100.0 * increments / (2.0 * NUM_PAIRS * ((burst_end - burst_start) / period_ns));

    // every histogram of the run. The port clocks stop meanwhile, only to
    // shorten the simulation, and run again before the counters are read.
    port_clock_on[0] = 0;
    port_clock_on[1] = 0;
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      check_hist_full(pair);
    port_clock_on[0] = 1;
    port_clock_on[1] = 1;
    #(2000.0);
    check_counters("end of workload");

    $display("FIGURE events_per_kcycle %0.2f", rate);
    $display("FIGURE lost_events %0d", lost);
    $display("FIGURE burst_bank_duty_pct %0.1f", duty);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
    $display("FIGURE sustained_start_ns %0.1f", sustained_start);
    $display("FIGURE sustained_end_ns %0.1f", sustained_end);
    $display("FIGURE burst_start_ns %0.1f", burst_start);
    $display("FIGURE burst_end_ns %0.1f", burst_end);
  endtask

  // --------------------------------------------------------------------------
  // Test: registers
  // --------------------------------------------------------------------------

  task automatic test_registers();
    bit [13:0] addresses [$];

    // first frame after the reset
    spi(xch_spi_codec::command(OP_READ, ADDR_ID));
    if (last_out !== 48'h00_A5_0000_0000)
      fail($sformatf("first frame after reset shifted out 0x%012h", last_out));

    // reset values, in back-to-back reads
    addresses = '{ADDR_ID, ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_ERRORS, ADDR_MERGE_WAIT, ADDR_FLUSH};
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      for (int register = PAIR_CHANNELS; register <= PAIR_OVERFLOWS; register++)
        addresses.push_back(pair_address(pair, register));
    check_registers(addresses);
    check_counters("after reset");

    // writable registers, with unused bits set
    for (int pass = 0; pass < 3; pass++) begin
      bit [31:0] pattern;
      pattern = pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'hA5A5_A5A5 : 32'h5A5A_5A5A;
      write_register(ADDR_MERGE_WAIT, pattern);
      write_register(ADDR_FLUSH, pattern);
      check_registers('{ADDR_MERGE_WAIT, ADDR_FLUSH});
      for (int pair = 0; pair < NUM_PAIRS; pair++)
        write_register(pair_address(pair, PAIR_CHANNELS), pattern ^ (pair << 4) ^ pair);
      for (int pair = 0; pair < NUM_PAIRS; pair++)
        write_register(pair_address(pair, PAIR_OFFSET), (pattern ^ (pair * 32'h0101_0101)) & 32'h3FFF_FFFF);
      for (int pair = 0; pair < NUM_PAIRS; pair++)
        write_register(pair_address(pair, PAIR_WIDTH), (pass * 7 + pair) % 20);
      addresses.delete();
      for (int pair = 0; pair < NUM_PAIRS; pair++)
        for (int register = PAIR_CHANNELS; register <= PAIR_WIDTH; register++)
          addresses.push_back(pair_address(pair, register));
      check_registers(addresses);
    end
    write_register(ADDR_FLUSH, 0);
    write_register(ADDR_MERGE_WAIT, 0);
    check_registers('{ADDR_MERGE_WAIT, ADDR_FLUSH});
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      write_register(pair_address(pair, PAIR_WIDTH), 0);
      write_register(pair_address(pair, PAIR_OFFSET), 32'h7FFF_FE00);
      write_register(pair_address(pair, PAIR_OFFSET), 0);
      write_register(pair_address(pair, PAIR_WIDTH), 22);
      write_register(pair_address(pair, PAIR_CHANNELS), 0);
    end
    write_register(ADDR_ERRORS, 32'hFFFF_FFFF);
    write_register(ADDR_CONTROL, 32'hFFFF_FFFE);
    check_registers('{ADDR_CONTROL, ADDR_ERRORS, pair_address(2, PAIR_OFFSET), pair_address(2, PAIR_WIDTH)});
    write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
    check_registers('{ADDR_CONTROL, ADDR_STATUS});
    check_pins("running");
    write_register(ADDR_CONTROL, 0);
    check_registers('{ADDR_CONTROL, ADDR_STATUS});
    check_pins("stopped");
    write_register(ADDR_MERGE_WAIT, MERGE_WAIT_INIT);
    write_register(ADDR_FLUSH, FLUSH_INIT);

    // histogram counters: every pair and both banks, written then read back
    addresses.delete();
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      int bin_list [$];
      bin_list = '{0, 1, 2, 3, 254, 255, 256, 257, 510, 511};
      foreach (bin_list[index]) begin
        write_register(hist_address(pair, bin_list[index]), {4'(pair), 12'(bin_list[index]), 16'hC0DE ^ 16'(index)});
        addresses.push_back(hist_address(pair, bin_list[index]));
      end
    end
    check_registers(addresses);
    write_register(ADDR_COMMAND, COMMAND_CLEAR_HIST);
    check_registers(addresses);

    // status codes; the addresses of the pair after the last are unmapped
    spi_expect(xch_spi_codec::command(OP_READ, 14'h0007), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_READ, pair_address(NUM_PAIRS, PAIR_CHANNELS)), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_WRITE, pair_address(NUM_PAIRS, PAIR_OFFSET), 1), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_READ, pair_address(NUM_PAIRS, PAIR_OVERFLOWS)), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_READ, hist_address(NUM_PAIRS, 0)), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_WRITE, hist_address(NUM_PAIRS, 511), 1), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_ID, 0), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_RESERVED, ADDR_CONTROL, 1), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_WRITE, pair_address(1, PAIR_WIDTH), 23), ST_BAD_VALUE);
    spi_expect(xch_spi_codec::command(OP_NOP, ADDR_CONTROL, 1), ST_OK);

    // Pair 4's addresses share their low bits with pair 0's, so pair 0 is read
    // back to show that the refused writes landed nowhere.
    check_registers('{pair_address(0, PAIR_OFFSET), hist_address(0, 511)});

    // bits above the WIDTH field are ignored, and so are those of COMMAND
    write_register(pair_address(1, PAIR_WIDTH), 32'hFFFF_FFE3, ST_OK);
    write_register(pair_address(1, PAIR_WIDTH), 32'h0000_0037, ST_BAD_VALUE);
    check_registers('{pair_address(1, PAIR_WIDTH)});
    write_register(pair_address(1, PAIR_WIDTH), 32'h8000_0020, ST_OK);
    write_register(ADDR_COMMAND, 32'hFFFF_FFC8, ST_OK);
    spi_expect(xch_spi_codec::command(OP_READ, ADDR_COMMAND), ST_OK);
    check_registers('{pair_address(1, PAIR_WIDTH), ADDR_STATUS, ADDR_CONTROL});

    start_run();
    spi_expect(xch_spi_codec::command(OP_READ, hist_address(2, 5)), ST_RUNNING);
    stop_run();
    drain_setup();
    busy_access(xch_spi_codec::command(OP_READ, hist_address(0, 10)), ST_BUSY);
    nop();
    chip_reset();
    #(RESET_LOW);
    spi_expect(xch_spi_codec::command(OP_READ, ADDR_FLUSH), ST_OK);
    if (last_out[39:32] !== ST_NO_RESPONSE)
      fail("no NO_RESPONSE in the first frame after the second reset");
    nop();

    // two-chip daisy chain, second chip after this one, then before it
    second_model    = new();
    second_register = new();
    for (int mode = 1; mode <= 2; mode++) begin
      chain_mode = mode;
      second_out = second_register.out_bit();
      spi_chain(xch_spi_codec::command(OP_WRITE, ADDR_MERGE_WAIT, 8'h20 + mode),
                xch_spi_codec::command(OP_READ, ADDR_ID));
      spi_chain(xch_spi_codec::command(OP_READ, ADDR_MERGE_WAIT),
                xch_spi_codec::command(OP_WRITE, ADDR_FLUSH, 32'h1234_5600 + mode));
      spi_chain(xch_spi_codec::command(OP_READ, ADDR_ID),
                xch_spi_codec::command(OP_READ, ADDR_FLUSH));
      spi_chain(xch_spi_codec::command(OP_WRITE, hist_address(1, 77), 32'hCAFE_0000 + mode),
                xch_spi_codec::command(OP_WRITE, hist_address(2, 300), 32'hBEEF_0000 + mode));
      spi_chain(xch_spi_codec::command(OP_READ, hist_address(1, 77)),
                xch_spi_codec::command(OP_READ, hist_address(2, 300)));
      spi_chain(xch_spi_codec::command(OP_READ, ADDR_FLUSH),
                xch_spi_codec::command(OP_READ, ADDR_MERGE_WAIT));
      spi_chain(xch_spi_codec::command(OP_NOP, 0),
                xch_spi_codec::command(OP_NOP, 0));
    end
    chain_mode = 0;
    check_registers('{ADDR_MERGE_WAIT, ADDR_FLUSH, hist_address(1, 77)});
  endtask

  // --------------------------------------------------------------------------
  // Test: access outcomes
  // --------------------------------------------------------------------------

  // Rows of the access outcome table that leave the state as it is
  task automatic access_rows(string state, bit [7:0] stopped_only);
    spi_expect(xch_spi_codec::command(OP_READ, ADDR_ID), ST_OK);
    spi_expect(xch_spi_codec::command(OP_READ, ADDR_STATUS), ST_OK);
    spi_expect(xch_spi_codec::command(OP_READ, ADDR_ERRORS), ST_OK);
    spi_expect(xch_spi_codec::command(OP_READ, ADDR_MERGE_WAIT), ST_OK);
    spi_expect(xch_spi_codec::command(OP_READ, ADDR_FLUSH), ST_OK);
    spi_expect(xch_spi_codec::command(OP_READ, pair_address(1, PAIR_CHANNELS)), ST_OK);
    spi_expect(xch_spi_codec::command(OP_READ, pair_address(2, PAIR_OFFSET)), ST_OK);
    spi_expect(xch_spi_codec::command(OP_READ, pair_address(2, PAIR_WIDTH)), ST_OK);
    spi_expect(xch_spi_codec::command(OP_READ, pair_address(0, PAIR_STARTS)), ST_OK);
    spi_expect(xch_spi_codec::command(OP_READ, pair_address(1, PAIR_OVERFLOWS)), ST_OK);
    spi_expect(xch_spi_codec::command(OP_READ, ADDR_FLAGGED_B), ST_OK);
    spi_expect(xch_spi_codec::command(OP_READ, hist_address(2, 9)), stopped_only);
    spi_expect(xch_spi_codec::command(OP_WRITE, hist_address(2, 9), 32'h0000_900D), stopped_only);
    spi_expect(xch_spi_codec::command(OP_WRITE, hist_address(2, 510), 32'h1234_0510), stopped_only);
    spi_expect(xch_spi_codec::command(OP_WRITE, pair_address(1, PAIR_CHANNELS), 32'h0000_0152), stopped_only);
    spi_expect(xch_spi_codec::command(OP_WRITE, pair_address(2, PAIR_OFFSET), 32'h0000_0321), stopped_only);
    spi_expect(xch_spi_codec::command(OP_WRITE, pair_address(2, PAIR_WIDTH), 5), stopped_only);
    spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_MERGE_WAIT, 8'd23), stopped_only);
    spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_FLUSH, 32'h0000_7000), stopped_only);
    spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_ID, 32'h1), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_STATUS, 32'hFF), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_EVENTS_B, 32'h77), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_FRAMING_A, 32'h77), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_WRITE, pair_address(2, PAIR_STARTS), 32'h77), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_WRITE, pair_address(2, PAIR_OVERFLOWS), 32'h77), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_RESERVED, ADDR_CONTROL, 32'h1), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_RESERVED, hist_address(0, 0), 32'h1), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_READ, 14'h0007), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_READ, pair_address(0, 5)), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_READ, pair_address(2, 7)), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_READ, pair_address(NUM_PAIRS, PAIR_WIDTH)), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_READ, hist_address(NUM_PAIRS, 100)), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_READ, 14'h0030), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_READ, 14'h1FFF), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_WRITE, 14'h2800, 32'h1), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_WRITE, 14'h3FFF, 32'h1), ST_BAD_ADDR);
    spi_expect(xch_spi_codec::command(OP_NOP, 14'h3FFF, 32'hFFFF_FFFF), ST_OK);
    check_registers('{ADDR_ID, ADDR_STATUS, ADDR_MERGE_WAIT, ADDR_FLUSH, pair_address(1, PAIR_CHANNELS),
                      pair_address(2, PAIR_OFFSET), pair_address(2, PAIR_WIDTH), ADDR_EVENTS_B,
                      ADDR_FRAMING_A, pair_address(2, PAIR_STARTS), pair_address(2, PAIR_OVERFLOWS), ADDR_CONTROL});
    check_pins(state);
  endtask

  task automatic set_framing_errors();
    restart_cursor();
    void'(send_framing_error(make_event(3, $urandom), 1));
    void'(send_framing_error(make_event(7, $urandom), 2));
    settle(1000.0);
  endtask

  task automatic test_access();

    // stopped
    set_framing_errors();
    check_counters("stopped, errors set");
    access_rows("stopped", ST_OK);
    spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_ERRORS, 32'h1), ST_OK);
    spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_CONTROL, 0), ST_OK);
    spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_COMMAND, COMMAND_RESET_A), ST_OK);
    spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_COMMAND, COMMAND_RESET_B), ST_OK);
    check_registers('{ADDR_ERRORS, ADDR_STATUS});
    spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_COMMAND, COMMAND_CLEAR_HIST), ST_OK);
    check_registers('{hist_address(2, 9), hist_address(2, 510), ADDR_FRAMING_A, ADDR_FRAMING_B});
    spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_COMMAND, COMMAND_CLEAR_COUNT), ST_OK);
    check_counters("after CLEAR_COUNT");
    spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_COMMAND, COMMAND_RESET_DP), ST_OK);
    wait_not_busy();

    // values out of range, refused while stopped
    configure_pair(0, 0, 4, 1, 0, 0);
    write_register(pair_address(0, PAIR_WIDTH), 23, ST_BAD_VALUE);
    write_register(pair_address(0, PAIR_WIDTH), 31, ST_BAD_VALUE);
    write_register(pair_address(0, PAIR_WIDTH), 22, ST_OK);
    write_register(pair_address(0, PAIR_OFFSET), 1, ST_BAD_VALUE);
    write_register(pair_address(0, PAIR_WIDTH), 21, ST_OK);
    write_register(pair_address(0, PAIR_OFFSET), 32'h4000_0000, ST_OK);
    write_register(pair_address(0, PAIR_OFFSET), 32'h4000_0001, ST_BAD_VALUE);
    write_register(pair_address(0, PAIR_WIDTH), 22, ST_BAD_VALUE);
    write_register(pair_address(0, PAIR_WIDTH), 0, ST_OK);
    write_register(pair_address(0, PAIR_OFFSET), 32'h7FFF_FE00, ST_OK);
    write_register(pair_address(0, PAIR_OFFSET), 32'h7FFF_FE01, ST_BAD_VALUE);
    write_register(pair_address(0, PAIR_OFFSET), 32'hFFFF_FFFF, ST_BAD_VALUE);
    write_register(pair_address(0, PAIR_WIDTH), 1, ST_BAD_VALUE);
    check_registers('{pair_address(0, PAIR_OFFSET), pair_address(0, PAIR_WIDTH)});
    write_register(pair_address(0, PAIR_OFFSET), 0, ST_OK);

    // running, with traffic that leaves the counters unknown meanwhile
    set_framing_errors();
    start_run();
    restart_cursor();
    for (int index = 0; index < 40; index++) begin
      void'(send(make_event(4, 32'h10_0000 + 100 * index)));
      void'(send(make_event(0, 32'h10_0000 + 100 * index + 30), 200.0));
    end
    spi_expect(xch_spi_codec::command(OP_READ, ADDR_EVENTS_A), ST_OK, 0);
    spi_expect(xch_spi_codec::command(OP_READ, pair_address(0, PAIR_STARTS)), ST_OK, 0);
    settle(1000.0);
    access_rows("running", ST_RUNNING);
    spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_CONTROL, 1), ST_OK);
    spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_ERRORS, 32'h2), ST_OK);
    spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_COMMAND, COMMAND_CLEAR_HIST), ST_RUNNING);
    spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_COMMAND, COMMAND_CLEAR_COUNT), ST_RUNNING);
    spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_COMMAND, COMMAND_RESET_B), ST_OK);
    check_counters("running, clears refused");
    stop_run();
    check_hist(0);
    check_registers('{hist_address(2, 9), hist_address(2, 510)});
    start_run();
    spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_COMMAND, COMMAND_RESET_DP), ST_OK);
    wait_not_busy();
    check_registers('{ADDR_CONTROL, ADDR_STATUS, hist_address(0, 30), hist_address(0, 130)});
    check_pins("after a datapath reset while running");

    // busy: each access meets a drain of its own
    set_framing_errors();
    drain_setup();
    busy_access(xch_spi_codec::command(OP_READ, ADDR_ID), ST_OK);
    busy_access(xch_spi_codec::command(OP_READ, ADDR_STATUS), ST_OK);
    busy_access(xch_spi_codec::command(OP_READ, ADDR_ERRORS), ST_OK);
    busy_access(xch_spi_codec::command(OP_READ, ADDR_MERGE_WAIT), ST_OK);
    busy_access(xch_spi_codec::command(OP_READ, pair_address(0, PAIR_STARTS)), ST_OK, 0);
    busy_access(xch_spi_codec::command(OP_READ, hist_address(0, 20)), ST_BUSY);
    busy_access(xch_spi_codec::command(OP_WRITE, hist_address(1, 20), 32'h5555), ST_BUSY);
    busy_access(xch_spi_codec::command(OP_WRITE, ADDR_CONTROL, 1), ST_BUSY);
    busy_access(xch_spi_codec::command(OP_WRITE, pair_address(0, PAIR_OFFSET), 32'h40), ST_BUSY);
    busy_access(xch_spi_codec::command(OP_WRITE, ADDR_MERGE_WAIT, 8'd77), ST_BUSY);
    busy_access(xch_spi_codec::command(OP_WRITE, ADDR_ERRORS, 32'h1), ST_OK);
    busy_access(xch_spi_codec::command(OP_WRITE, ADDR_COMMAND, COMMAND_RESET_B), ST_OK);
    busy_access(xch_spi_codec::command(OP_WRITE, ADDR_COMMAND, COMMAND_CLEAR_HIST), ST_BUSY);
    busy_access(xch_spi_codec::command(OP_WRITE, ADDR_COMMAND, COMMAND_CLEAR_COUNT), ST_BUSY);
    busy_access(xch_spi_codec::command(OP_WRITE, pair_address(1, PAIR_STARTS), 32'h1), ST_BAD_ADDR);
    busy_access(xch_spi_codec::command(OP_READ, 14'h0017), ST_BAD_ADDR);
    busy_access(xch_spi_codec::command(OP_NOP, 0), ST_OK);
    check_counters("after the busy rows");
    check_registers('{ADDR_CONTROL, ADDR_MERGE_WAIT, pair_address(0, PAIR_OFFSET), hist_address(1, 20)});
    check_hist(0, 16);

    // in reset: a frame that ends while rst_n is low is not executed
    fork
      begin
        realtime frame_end;
        frame_end = next_frame_end();
        #(frame_end - 1000.0 - $realtime);
        rst_n = 0;
        model.chip_reset();
        #(frame_end + 200.0 - $realtime);
        rst_n = 1;
        model.spi_reset();
      end
    join_none
    spi(xch_spi_codec::command(OP_WRITE, ADDR_MERGE_WAIT, 8'h77));
    if (!frame_in_reset)
      fail("bench: the frame did not end in reset");
    spi_expect(xch_spi_codec::command(OP_READ, ADDR_MERGE_WAIT), ST_OK);
    if (last_out !== 48'h00_A5_0000_0000)
      fail($sformatf("frame after a frame that ended in reset shifted out 0x%012h", last_out));
    nop();
    check_counters("after the reset row");

    run_pin_access();
  endtask

  // --------------------------------------------------------------------------
  // Test: binning
  // --------------------------------------------------------------------------

  task automatic delay_series(int start, int stop, int delays [$], inout bit [31:0] timestamp);
    foreach (delays[index]) begin
      void'(send(make_event(stop, timestamp)));
      void'(send(make_event(start, timestamp + delays[index]), 40.0));
      timestamp += 32'h1_0000;
    end
  endtask

  task automatic test_binning();
    bit [31:0] timestamp;
    bit [31:0] stop_time;
    int        delays [$];
    xch_event  first;
    xch_event  second;

    configure_pair(0, 0, 4, 1, 1000, 0);
    configure_pair(1, 1, 5, 1, 777, 1);
    configure_pair(2, 2, 6, 1, 0, 22);
    start_run();
    restart_cursor();

    // edges of the range, one stop per start
    timestamp = 32'h0001_0000;
    delays    = '{999, 1000, 1001, 1255, 1256, 1510, 1511, 1512, 1513, 1200, 1000, 5000};
    delay_series(0, 4, delays, timestamp);
    delays    = '{776, 777, 778, 779, 780, 1797, 1798, 1799, 1800, 1801, 1802, 1000, 777};
    delay_series(1, 5, delays, timestamp);

    // several stops per start, some below the offset
    void'(send(make_event(4, timestamp)));
    void'(send(make_event(4, timestamp + 1)));
    void'(send(make_event(4, timestamp + 2)));
    void'(send(make_event(0, timestamp + 1002)));
    timestamp += 32'h1_0000;
    void'(send(make_event(4, timestamp)));
    void'(send(make_event(4, timestamp + 600)));
    void'(send(make_event(0, timestamp + 1510)));
    void'(send(make_event(0, timestamp + 1600)));
    timestamp += 32'h1_0000;
    void'(send(make_event(5, timestamp)));
    void'(send(make_event(5, timestamp + 500)));
    void'(send(make_event(5, timestamp + 1000)));
    void'(send(make_event(1, timestamp + 1790)));
    timestamp += 32'h1_0000;

    // saturation through bin writes
    stop_run();
    write_register(hist_address(0, 100), 32'hFFFF_FFFE);
    write_register(hist_address(0, 101), 32'hFFFF_FFFE);
    write_register(hist_address(1, 33), 32'hFFFF_FFFE);
    write_register(hist_address(1, 40), 32'h1234_5678);
    start_run();
    restart_cursor();
    delays = '{1100, 1100, 1101};
    delay_series(0, 4, delays, timestamp);
    delays = '{777 + 66, 777 + 67, 777 + 80};
    delay_series(1, 5, delays, timestamp);
    settle(1000.0);
    stop_run();
    check_registers('{hist_address(0, 100), hist_address(0, 101), hist_address(1, 33), hist_address(1, 40),
                      ADDR_ERRORS, ADDR_STATUS});
    check_pins("saturated");
    write_register(ADDR_ERRORS, 32'h0000_0100);
    check_registers('{ADDR_ERRORS});
    write_register(ADDR_ERRORS, 32'hFFFF_FFFF);
    check_registers('{ADDR_ERRORS, ADDR_STATUS});
    check_pins("errors cleared");
    configure_pair(0, 7, 3, 1, 0, 0);
    start_run();
    restart_cursor();

    // equal timestamps on both ports: port A first, so a stop on A pairs with
    // a start on B at delay 0, whichever port sends first
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      first  = make_event(7, timestamp);
      second = make_event(3, timestamp);
      restart_cursor(100.0);
      void'(send_at(first, traffic.cursor));
      void'(send_at(second, traffic.cursor + 3.0 + 4.0 * repeat_index));
      model.take(second);
      model.take(first);
      traffic.cursor += 200.0;
      timestamp += 100;
    end
    void'(send(make_event(3, timestamp + 200), 100.0));
    void'(send(make_event(7, timestamp + 205), 100.0));
    settle(1000.0);
    timestamp += 32'h1_0000;

    // w = 22: one stop, starts at growing delays. The first start has the
    // stop's timestamp on the other port, so it is issued first and misses it.
    restart_cursor();
    stop_time = 32'h0F00_0000;
    first     = make_event(6, stop_time);
    second    = make_event(2, stop_time);
    void'(send_at(first, traffic.cursor + 100.0));
    void'(send_at(second, traffic.cursor + 104.0));
    model.take(second);
    model.take(first);
    traffic.cursor += 400.0;
    delays = '{1, 2, 32'h003F_FFFF, 32'h0040_0000, 32'h4000_0000, 32'h7FC0_0000, 32'h7FFF_FFFF, 32'h8000_0000,
               32'h8000_0005};
    foreach (delays[index])
      void'(send(make_event(2, stop_time + delays[index]), 100.0));
    settle(1000.0);
    stop_run();
    check_counters("end of binning");
    check_all_hist(24);
  endtask

  // --------------------------------------------------------------------------
  // Test: ring
  // --------------------------------------------------------------------------

  task automatic test_ring();
    bit [31:0] base;

    // overflow on pair 0, laps on pair 1, a late start and then a start
    // behind a long scan on pair 2
    configure_pair(0, 0, 4, 1, 0, 4);
    configure_pair(1, 1, 5, 1, 0, 0);
    configure_pair(2, 2, 6, 1, 0, 0);
    start_run();
    restart_cursor();

    // 127 stops, then one more, then two more, a start after each group
    base = 32'h0100_0000;
    for (int stop = 0; stop < 130; stop++) begin
      void'(send(make_event(4, base + 8 * stop)));
      if (stop == 126 || stop == 127 || stop == 129)
        void'(send(make_event(0, base + 8 * stop + 4)));
    end
    settle(1000.0);

    // laps: the ring wraps twice, five stops in each window
    base = 32'h0200_0000;
    for (int stop = 0; stop < 300; stop++) begin
      void'(send(make_event(5, base + 100 * stop)));
      if (stop % 50 == 49)
        void'(send(make_event(1, base + 100 * stop + 30)));
    end
    settle(1000.0);

    // a start that reaches the merge after newer stops of the other port
    base = 32'h0300_0000;
    void'(send(make_event(6, base + 900)));
    void'(send(make_event(6, base + 950)));
    void'(send(make_event(6, base + 1000)));
    void'(send(make_event(2, base + 990), 1000.0));
    void'(send(make_event(2, base + 1010)));
    settle(1000.0);

    // a start queued behind a long scan, then an event of an unused channel
    // far beyond the newest stop, which must not empty the ring under the
    // queued start
    base = 32'h0400_0000;
    for (int stop = 0; stop < 126; stop++)
      void'(send(make_event(6, base + 500 + 4 * stop)));
    void'(send(make_event(2, base + 1001), 300.0));
    void'(send(make_event(2, base + 1500)));
    void'(send(make_event(3, base + 1600)));
    settle(2000.0);
    stop_run();
    check_counters("ring cases");
    check_all_hist(8);

    // FLUSH_CYCLES: a quiet gap empties the rings, flagged events do not
    // count as issued, other events do, and 0 turns it off
    datapath_reset();
    write_register(ADDR_FLUSH, 200);
    configure_pair(0, 0, 4, 1, 0, 8);
    configure_pair(1, 5, 5, 1, 0, 0);
    start_run();
    restart_cursor();
    base = 32'h0500_0000;
    void'(send(make_event(4, base)));
    void'(send(make_event(4, base + 10)));
    settle(4000.0);
    model.flush_rings();
    void'(send(make_event(0, base + 1000)));
    base += 32'h10_0000;
    void'(send(make_event(4, base), 200.0));
    void'(send(make_event(0, base + 500), 500.0));
    base += 32'h10_0000;
    void'(send(make_event(4, base), 200.0));
    for (int index = 0; index < 10; index++)
      void'(send(make_event(6, base + 10 * index, 2'b01), 400.0));
    settle(1500.0);
    model.flush_rings();
    void'(send(make_event(0, base + 300)));
    base += 32'h10_0000;
    void'(send(make_event(4, base), 200.0));
    for (int index = 0; index < 10; index++)
      void'(send(make_event(6, base + 10 * index), 400.0));
    void'(send(make_event(0, base + 300), 400.0));

    // one channel as start and stop: paired first, stored after
    base += 32'h10_0000;
    void'(send(make_event(5, base), 200.0));
    void'(send(make_event(5, base + 10)));
    void'(send(make_event(5, base + 30)));
    void'(send(make_event(5, base + 31)));
    void'(send(make_event(5, base + 600)));
    settle(1000.0);
    stop_run();
    write_register(ADDR_FLUSH, 0);
    start_run();
    restart_cursor();
    base += 32'h10_0000;
    void'(send(make_event(4, base)));
    settle(5000.0);
    void'(send(make_event(0, base + 300)));
    settle(1000.0);
    stop_run();
    write_register(ADDR_FLUSH, FLUSH_INIT);
    check_counters("flush cases");
    check_all_hist(8);

    // a passing event empties an idle ring, so a late start finds nothing;
    // one that stays within the range leaves it
    datapath_reset();
    configure_pair(0, 0, 4, 1, 0, 22);
    configure_pair(1, 1, 5, 1, 0, 0);
    configure_pair(2, 2, 6, 1, 0, 0);
    start_run();
    restart_cursor();
    base = 32'h0600_0000;
    void'(send(make_event(5, base)));
    void'(send(make_event(3, base + 600), 1000.0, 1, 1));
    void'(send(make_event(1, base + 100), 1000.0));
    base += 32'h10_0000;
    void'(send(make_event(5, base), 1000.0));
    void'(send(make_event(3, base + 400), 1000.0, 1, 1));
    void'(send(make_event(1, base + 100), 1000.0));
    settle(1000.0);

    // timestamps through the wrap
    void'(send(make_event(6, 32'hFFFF_FF00), 500.0));
    void'(send(make_event(6, 32'hFFFF_FF80)));
    void'(send(make_event(6, 32'hFFFF_FFF0)));
    void'(send(make_event(2, 32'h0000_0010)));
    void'(send(make_event(2, 32'h0000_0100)));
    settle(1000.0);

    // w = 22: a stop from one wrap earlier has a smaller delay than a newer
    // stop, which ends the scan
    base = 32'h1234_5678;
    void'(send(make_event(4, base), 500.0));
    void'(send(make_event(4, base + 32'h4000_0000), 300.0));
    void'(send(make_event(4, base + 32'h8000_0000), 300.0));
    void'(send(make_event(4, base + 32'hC000_0000), 300.0));
    void'(send(make_event(4, base - 100), 300.0));
    void'(send(make_event(0, base + 50), 300.0));
    void'(send(make_event(0, base + 60), 300.0));
    settle(1000.0);

    // a dark stop channel: the stop ages out and gives nothing a wrap later
    base = 32'h7000_0000;
    void'(send(make_event(5, base), 500.0));
    void'(send(make_event(1, base + 100), 300.0));
    void'(send(make_event(1, base + 1000), 300.0));
    void'(send(make_event(1, base + 32'h4000_0000), 300.0));
    void'(send(make_event(1, base + 32'hA000_0000), 300.0));
    void'(send(make_event(1, base + 100), 300.0));
    void'(send(make_event(1, base + 200), 300.0));
    settle(1000.0);
    stop_run();
    check_counters("wrap cases");
    check_all_hist(8);

    // the wrap rule ahead of OFFSET: the entry at 0x442 gives delay 10, below
    // both OFFSET and the newer entry's delay, and ends the scan before the
    // oldest entry, whose delay lies in bin 0
    datapath_reset();
    configure_pair(0, 0, 4, 1, 32'h3FFF_FE00, 21);
    start_run();
    restart_cursor();
    void'(send(make_event(4, 32'hC000_054C), 300.0, 1, 1));
    void'(send(make_event(4, 32'h0000_0442), 300.0, 1, 1));
    void'(send(make_event(4, 32'h4000_0442), 300.0, 1, 1));
    void'(send(make_event(4, 32'h8000_0442), 300.0, 1, 1));
    void'(send(make_event(4, 32'hC000_0442), 300.0, 1, 1));
    void'(send(make_event(4, 32'h0000_03E8), 300.0, 1, 1));
    void'(send(make_event(0, 32'h0000_044C), 300.0, 1, 1));
    void'(send(make_event(0, 32'h0000_0450), 300.0, 1, 1));
    settle(1000.0);
    stop_run();
    check_counters("wrap rule below OFFSET");
    check_hist(0, 4);

    // a full ring met without an end counts an overflow: all 128 stops of
    // pair 1 lie below OFFSET, and all of pair 2 are newer than a late start,
    // which leaves its ring whole for the next start
    datapath_reset();
    configure_pair(0, 0, 4, 1, 0, 0);
    configure_pair(1, 1, 5, 1, 10000, 0);
    configure_pair(2, 2, 6, 1, 0, 0);
    start_run();
    restart_cursor();
    base = 32'h0A00_0000;
    for (int stop = 0; stop < 128; stop++)
      void'(send(make_event(5, base + 8 * stop)));
    void'(send(make_event(1, base + 8 * 127 + 100), 300.0));
    base += 32'h1_0000;
    for (int stop = 0; stop < 128; stop++)
      void'(send(make_event(6, base + 8 * stop), stop == 0 ? 1500.0 : 0.0, 1, stop == 0));
    void'(send(make_event(2, base - 50), 1000.0));
    void'(send(make_event(2, base + 8 * 127 + 4), 1000.0));
    settle(1000.0);
    stop_run();
    check_counters("overflows out of range");
    check_hist(1, 4);
    check_hist(2, 4, 0);

    // an event of other channels that meets a running scan is ignored, so a
    // late start still finds the stops that it would have removed
    datapath_reset();
    start_run();
    restart_cursor();
    base = 32'h0B00_0000;
    for (int stop = 0; stop < 126; stop++)
      void'(send(make_event(6, base + 500 + 4 * stop)));
    void'(send(make_event(2, base + 1001), 300.0));
    void'(send(make_event(3, base + 1600)));
    void'(send(make_event(2, base + 1500), 1000.0));
    settle(1000.0);
    stop_run();
    check_hist(2, 16, 0);
    check_bins('{500, 504, 508});

    // the rings keep their stops across a stop and restart and across
    // configuration writes, which apply to the stored stops
    datapath_reset();
    start_run();
    restart_cursor();
    base = 32'h0C00_0000;
    void'(send(make_event(4, base), 300.0, 1, 1));
    void'(send(make_event(5, base + 10), 300.0, 1, 1));
    void'(send(make_event(6, base + 20), 300.0, 1, 1));
    settle(1000.0);
    stop_run();
    start_run();
    restart_cursor();
    void'(send(make_event(0, base + 300), 300.0, 1, 1));
    settle(1000.0);
    stop_run();
    configure_pair(1, 1, 5, 1, 100, 2);
    configure_pair(2, 3, 6, 1, 0, 0);
    start_run();
    restart_cursor();
    void'(send(make_event(1, base + 410), 300.0, 1, 1));
    void'(send(make_event(3, base + 420), 300.0, 1, 1));
    settle(1000.0);
    stop_run();
    check_all_hist(4);
    check_bins('{75, 300, 400});

    // FLUSH_CYCLES runs on while stopped, events discarded while stopped do
    // not restart it, and a FLUSH write applies from the next issued event
    datapath_reset();
    write_register(ADDR_FLUSH, 8000);
    configure_pair(2, 2, 6, 1, 0, 0);
    start_run();
    restart_cursor();
    base = 32'h0D00_0000;
    void'(send(make_event(4, base), 300.0, 1, 1));
    settle(1000.0);
    stop_run();
    restart_cursor();
    for (int index = 0; index < 8; index++)
      void'(send(make_event(4, base + 100 + 10 * index), 5000.0));
    settle(40000.0);
    model.flush_rings();
    start_run();
    restart_cursor();
    void'(send(make_event(0, base + 300), 300.0, 1, 1));
    void'(send(make_event(4, base + 1000), 300.0, 1, 1));
    settle(1000.0);
    stop_run();
    write_register(ADDR_FLUSH, 0);
    #(70000.0);
    model.flush_rings();
    start_run();
    restart_cursor();
    void'(send(make_event(0, base + 1300), 300.0, 1, 1));
    void'(send(make_event(4, base + 2000), 300.0, 1, 1));
    settle(1000.0);
    stop_run();
    #(70000.0);
    start_run();
    restart_cursor();
    void'(send(make_event(0, base + 2300), 300.0, 1, 1));
    settle(1000.0);
    stop_run();
    write_register(ADDR_FLUSH, FLUSH_INIT);
    check_counters("rings while stopped");
    check_all_hist(8);

    ring_newer_high_entry();
    ring_write_at_full();
  endtask

  // The three stops rise modulo 2^32, but only the second is newer than the
  // start. The scan counts the third from the mirror word, then skips the
  // second as the high entry of the word it reads, and must end at the first,
  // whose delay is the smaller. The second start reads that word again, now
  // without its low entry.
  task automatic ring_newer_high_entry();
    bit [31:0] start;

    datapath_reset();
    configure_all(0, 4, 0, 22);
    start_run();
    restart_cursor();
    start = 32'h1000_0000;
    void'(send(make_event(4, start - 32'h0100_0000), 300.0, 1, 1));
    void'(send(make_event(4, start + 32'h7000_0000), 300.0, 1, 1));
    void'(send(make_event(4, start - 32'h2000_0000), 300.0, 1, 1));
    void'(send(make_event(0, start), 300.0, 1, 1));
    void'(send(make_event(4, start - 32'h1000_0000), 300.0, 1, 1));
    void'(send(make_event(0, start + 16), 300.0, 1, 1));
    settle(1000.0);
    stop_run();
    check_counters("newer high entry");
    check_bins('{4, 64, 128});
  endtask

  // A late start over a full ring with an odd head reads all 64 words, so the
  // stop behind it waits for the lanes to empty and then laps into the high
  // half of the newest word. The next start issues its mirror word in the
  // cycle of that write and must see the new stop.
  task automatic ring_write_at_full();
    bit [31:0] base;

    datapath_reset();
    configure_all(0, 4, 0, 0);
    start_run();
    restart_cursor();
    base = 32'h2000_0000;
    for (int stop = 0; stop < 129; stop++)
      void'(send(make_event(4, base + 8 * stop)));
    void'(send(make_event(0, base - 50), 1000.0));
    void'(send(make_event(4, base + 8 * 129)));
    void'(send(make_event(0, base + 8 * 129 + 6)));
    settle(1000.0);
    stop_run();
    check_counters("write at a full ring");
    check_bins('{6, 14, 22, 510});
  endtask

  // --------------------------------------------------------------------------
  // Test: backpressure and merge order
  // --------------------------------------------------------------------------

  task automatic test_backpressure();
    bit [31:0] base;
    bit [31:0] value;
    bit [31:0] dropped_after [2];
    bit [31:0] starts_before;
    xch_event  starts [$];
    xch_event  fillers [$];
    int        processed;

    // long scans stall the merge on both engines, and nothing is lost
    configure_pair(0, 0, 4, 1, 0, 4);
    configure_pair(1, 5, 1, 1, 0, 4);
    configure_pair(2, 2, 6, 1, 0, 10);
    start_run();
    restart_cursor();
    base = 32'h0100_0000;
    for (int stop = 0; stop < 120; stop++) begin
      void'(send(make_event(4, base + 8 * stop)));
      void'(send(make_event(1, base + 8 * stop + 4)));
    end
    settle(500.0);
    for (int start = 0; start < 20; start++) begin
      void'(send(make_event(0, base + 960 + 8 * start + 2)));
      void'(send(make_event(5, base + 960 + 8 * start + 6)));
    end
    settle(20000.0);
    check_counters("after the merge stall");

    // over the limit: 120 stops in every window, so the FIFOs overflow. Every
    // start gives the same bins, so only the count of processed starts matters.
    base = 32'h0200_0000;
    restart_cursor();
    for (int stop = 0; stop < 120; stop++)
      void'(send(make_event(6, base + 2048 * stop)));
    settle(500.0);
    starts_before    = model.engine[2].starts;
    for (int index = 0; index < 48; index++) begin
      starts.push_back(make_event(2, base + 2048 * 120 + 512 + 2 * index));
      fillers.push_back(make_event(7, base + 2048 * 120 + 512 + 2 * index + 1));
      void'(send(starts[index], 0.0, 0));
      void'(send(fillers[index], 0.0, 0));
    end
    settle(30000.0);
    read_register(pair_address(2, PAIR_STARTS), value, 0);
    processed = value - starts_before;
    read_register(ADDR_DROPPED_A, dropped_after[0], 0);
    read_register(ADDR_DROPPED_B, dropped_after[1], 0);
    if (dropped_after[0] == 0 || dropped_after[1] == 0)
      fail("no drops on a port with 120 stops in every window");
    expect_value("starts processed plus dropped", processed + dropped_after[0], starts.size());
    foreach (starts[index])
      if (index < processed)
        model.take(starts[index]);
    for (int index = 0; index < int'(fillers.size() - dropped_after[1]); index++)
      model.take(fillers[index]);
    model.drop(0, dropped_after[0]);
    model.drop(1, dropped_after[1]);
    check_counters("after drops");
    write_register(ADDR_ERRORS, 32'hFFFF);

    // skewed ports: the stop of port B lags its start on port A but arrives
    // within MERGE_WAIT, so the merge still orders by timestamp
    stop_run();
    check_hist(0);
    check_hist(1);
    check_hist(2);
    write_register(ADDR_MERGE_WAIT, 32);
    configure_pair(2, 3, 7, 1, 0, 0);
    configure_pair(0, 0, 4, 1, 0, 0);
    start_run();
    restart_cursor(100.0);
    base = 32'h0300_0000;
    for (int index = 0; index < 30; index++) begin
      xch_event start;
      xch_event stop;
      start = make_event(3, base + 200 * index + 20);
      stop  = make_event(7, base + 200 * index);
      void'(send_at(start, traffic.cursor));
      void'(send_at(stop, traffic.cursor + 90.0));
      model.take(stop);
      model.take(start);
      traffic.cursor += 400.0;
    end

    // port A lags: its start is older than the stop that port B sent first
    base = 32'h0310_0000;
    for (int index = 0; index < 20; index++) begin
      xch_event start;
      xch_event stop;
      start = make_event(0, base + 200 * index);
      stop  = make_event(4, base + 200 * index + 30);
      void'(send_at(stop, traffic.cursor));
      void'(send_at(start, traffic.cursor + 80.0));
      model.take(start);
      model.take(stop);
      traffic.cursor += 400.0;
    end
    settle(1000.0);

    // MERGE_WAIT of 4 cycles: the same lag now makes the stop late
    stop_run();
    write_register(ADDR_MERGE_WAIT, 4);
    start_run();
    restart_cursor(100.0);
    base = 32'h0400_0000;
    for (int index = 0; index < 30; index++) begin
      xch_event start;
      xch_event stop;
      start = make_event(3, base + 200 * index + 20);
      stop  = make_event(7, base + 200 * index);
      void'(send_at(start, traffic.cursor));
      void'(send_at(stop, traffic.cursor + 90.0));
      model.take(start);
      model.take(stop);
      traffic.cursor += 400.0;
    end
    settle(1000.0);
    stop_run();
    check_counters("skewed ports");
    check_hist(0);
    check_hist(2);

    // one port at full rate, the other silent, with MERGE_WAIT back at 16
    write_register(ADDR_MERGE_WAIT, 16);
    datapath_reset();
    configure_pair(0, 0, 1, 1, 0, 0);
    configure_pair(1, 5, 4, 1, 0, 0);
    configure_pair(2, 6, 7, 1, 0, 0);
    start_run();
    restart_cursor();
    base = 32'h0500_0000;
    for (int index = 0; index < 200; index++) begin
      void'(send(make_event(1, base + 120 * index)));
      void'(send(make_event(0, base + 120 * index + 50)));
    end
    settle(1000.0);
    base = 32'h0600_0000;
    for (int index = 0; index < 200; index++) begin
      void'(send(make_event(7, base + 120 * index)));
      void'(send(make_event(6, base + 120 * index + 50)));
    end
    settle(1000.0);
    check_counters("one port silent");

    // a soft reset of port B cannot end while its clock is stopped, and the
    // merge does not wait for a port in reset, even with the longest MERGE_WAIT
    stop_run();
    write_register(ADDR_MERGE_WAIT, 255);
    start_run();
    port_clock_on[1] = 0;
    #(2000.0);
    write_register(ADDR_COMMAND, COMMAND_RESET_B);
    model.port_reset[1] = 1;
    check_registers('{ADDR_STATUS});
    restart_cursor();
    base = 32'h0700_0000;
    for (int index = 0; index < 200; index++) begin
      void'(send(make_event(1, base + 120 * index)));
      void'(send(make_event(0, base + 120 * index + 50)));
    end
    settle(1000.0);
    check_counters("port B without a clock");
    port_clock_on[1] = 1;
    #(2000.0);
    model.port_reset[1] = 0;
    check_registers('{ADDR_STATUS});
    stop_run();
    write_register(ADDR_MERGE_WAIT, 16);
    start_run();
    restart_cursor();
    base = 32'h0800_0000;
    for (int index = 0; index < 20; index++) begin
      void'(send(make_event(4, base + 120 * index)));
      void'(send(make_event(5, base + 120 * index + 50)));
    end
    settle(1000.0);
    stop_run();
    check_counters("end of merge");
    check_hist(0);
    check_hist(1);
    check_hist(2);
  endtask

  // --------------------------------------------------------------------------
  // Test: same-bin increments
  // --------------------------------------------------------------------------

  // The stalling pair's long scans hold the merge while the starts of the
  // other pairs queue on port B. Once released they run back to back, so that
  // one bank sees the same bins again after 1 to 4 cycles. The last two
  // patterns fill one bin queue at two bins a cycle with five bins that
  // differ, so a queue pushed past its eight entries loses a visible bin.
  task automatic samebin_patterns(inout bit [31:0] base);
    int patterns [$][$];

    // bins of each start's stops, newest first
    patterns = '{'{10, 10, 10, 10, 10, 10}, '{10, 11, 12}, '{10, 11, 12, 13, 14}, '{10, 11, 12, 13, 14, 15, 16, 17},
                 '{11, 11, 11, 11, 11}, '{11, 12, 13}, '{11, 12, 13, 14, 15}, '{10, 12}, '{10, 12, 14, 16},
                 '{11}, '{10}, '{11, 13, 15, 17, 19}, '{10, 12, 14, 16, 18}};
    foreach (patterns[pattern]) begin
      restart_cursor();
      for (int stop = 0; stop < 120; stop++)
        void'(send(make_event(5, base + 16 * stop)));
      for (int index = patterns[pattern].size() - 1; index >= 0; index--)
        void'(send(make_event(0, base + 3100 - 64 * patterns[pattern][index] - index)));
      for (int start = 0; start < 10; start++)
        void'(send(make_event(1, base + 3000 + start)));
      for (int start = 0; start < 12; start++)
        void'(send(make_event(4, base + 3100 + start)));
      settle(7000.0);
      base += 32'h0010_0000;
    end
  endtask

  // Pair 1 stalls for pairs 0, 2 and 3, then pair 0 for pair 1, so that the
  // patterns reach every bank
  task automatic test_samebin();
    bit [31:0] base;

    configure_pair(0, 4, 0, 1, 0, 6);
    configure_pair(1, 1, 5, 1, 0, 4);
    configure_pair(2, 4, 0, 1, 0, 6);
    configure_pair(3, 4, 0, 1, 0, 6);
    start_run();
    base = 32'h0100_0000;
    samebin_patterns(base);
    stop_run();

    configure_pair(0, 1, 5, 1, 0, 4);
    configure_pair(1, 4, 0, 1, 0, 6);
    start_run();
    samebin_patterns(base);
    stop_run();

    // one start and one stop every 4 cycles at four stops per window
    configure_pair(2, 2, 6, 1, 0, 0);
    start_run();
    restart_cursor();
    for (int slot = 0; slot < 500; slot++) begin
      void'(send(make_event(6, base + 120 * slot)));
      void'(send(make_event(2, base + 120 * slot + 60)));
    end
    settle(2000.0);
    stop_run();
    check_counters("same-bin patterns");
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      check_hist(pair, 4);
  endtask

  // --------------------------------------------------------------------------
  // Test: resets
  // --------------------------------------------------------------------------

  task automatic reset_pulse_at(realtime when, real low = RESET_LOW);
    fork
      begin
        #(when - $realtime);
        rst_n = 0;
        model.chip_reset();
        #(low);
        rst_n = 1;
        model.spi_reset();
      end
    join_none
  endtask

  // Reads a counter of the chip, checks it against a range, and gives the
  // model the value that the chip holds
  task automatic adopt_counter(bit [13:0] address, longint low, longint high, string what);
    bit [31:0] value;
    read_register(address, value, 0);
    expect_range(what, value, low, high);
    case (address)
      ADDR_EVENTS_A: model.events[0] = value;
      ADDR_EVENTS_B: model.events[1] = value;
      default: ;
    endcase
  endtask

  // Probe pairs on one port, checked through the histogram later
  task automatic probe_pairs(int start, int stop, inout bit [31:0] timestamp, input int count = 3);
    for (int index = 0; index < count; index++) begin
      void'(send(make_event(stop, timestamp), 100.0));
      void'(send(make_event(start, timestamp + 17 + 13 * index)));
      timestamp += 32'h1_0000;
    end
  endtask

  task automatic test_resets();
    bit [31:0] base;
    bit [31:0] probe_time;
    realtime   launch;
    realtime   frame_end;
    realtime   rise;
    int        uncertain [2];
    int        unfed [2];

    probe_time = 32'h7000_0000;

    // framing errors and flagged events
    configure_pair(0, 0, 4, 1, 0, 0);
    configure_pair(1, 5, 1, 1, 0, 0);
    start_run();
    restart_cursor();
    base = 32'h0100_0000;
    void'(send_framing_error(make_event(4, base), 1));
    void'(send_framing_error(make_event(0, base + 40), 1));
    void'(send_framing_error(make_event(1, base + 100), 2));
    void'(send_framing_error(make_event(5, base + 150), 2));
    void'(send_framing_error(make_event(1, base + 200), 1));
    void'(send_framing_error(make_event(5, base + 260), 1));
    void'(send(make_event(4, base + 400, 2'b01)));
    void'(send(make_event(0, base + 420)));
    void'(send(make_event(4, base + 500)));
    void'(send(make_event(0, base + 520, 2'b10)));
    void'(send(make_event(0, base + 530, 2'b11)));
    void'(send(make_event(0, base + 540)));
    void'(send(make_event(1, base + 600, 2'b11)));
    void'(send(make_event(5, base + 650)));
    settle(1000.0);
    check_counters("framing and flagged");
    write_register(ADDR_ERRORS, 32'hFFFF);

    // chip reset at its minimum length in mid-traffic; a frame and an event
    // on each port follow in the first cycle after it ends
    restart_cursor();
    base = 32'h0200_0000;
    for (int slot = 0; slot < 60; slot++) begin
      void'(send(make_event(4, base + 120 * slot), 0.0, 0));
      launch = send(make_event(0, base + 120 * slot + 60), 0.0, 0);
    end
    #(launch - 20.0 - $realtime);
    @(posedge clk_core);
    #(1.0);
    rst_n = 0;
    model.chip_reset();
    #(1.0);
    check_pins("1 ns into the chip reset, before the next core edge");
    rise = $realtime - 1.0 + RESET_LOW;
    void'(send_at(make_event(3, base + 32'h1_0000), next_edge(0, rise + 0.001) - PORT_PERIOD));
    void'(send_at(make_event(7, base + 32'h1_0001), next_edge(1, rise + 0.001) - PORT_PERIOD));
    #(rise - $realtime);
    rst_n = 1;
    model.spi_reset();
    last_frame_end = $realtime - CS_GAP;
    spi(xch_spi_codec::command(OP_READ, ADDR_MERGE_WAIT));
    if (last_out !== 48'h00_A5_0000_0000)
      fail($sformatf("first frame after a chip reset shifted out 0x%012h", last_out));
    settle(500.0);
    adopt_counter(ADDR_EVENTS_A, 0, 1, "EVENTS_A after an event in the first cycle after reset");
    adopt_counter(ADDR_EVENTS_B, 0, 1, "EVENTS_B after an event in the first cycle after reset");
    check_counters("after the chip reset");
    check_all_hist(4);

    // each soft reset alone, then all three, in mid-traffic. Both ports carry
    // the pairs' traffic before the reset and an unused channel after it,
    // which a port reset may lose.
    configure_pair(0, 0, 1, 1, 0, 0);
    configure_pair(1, 5, 4, 1, 0, 0);
    configure_pair(2, 2, 6, 1, 0, 0);
    for (int which = 0; which < 4; which++) begin
      bit [31:0] command;
      command = which == 0 ? COMMAND_RESET_A : which == 1 ? COMMAND_RESET_B :
                which == 2 ? COMMAND_RESET_DP : COMMAND_RESETS;
      if (!model.run)
        start_run();
      base           = 32'h1000_0000 + which * 32'h0100_0000;
      frame_end      = next_frame_end();
      traffic.cursor = frame_end - 1500.0;
      for (int port = 0; port < 2; port++) begin
        uncertain[port] = 0;
        unfed[port]     = 0;
      end
      for (int slot = 0; slot < 70; slot++) begin
        bit [31:0] stamp;
        stamp = base + 120 * slot;
        if (traffic.cursor < frame_end - 400.0) begin
          void'(send(make_event(slot % 2 ? 0 : 1, stamp)));
          void'(send(make_event(slot % 2 ? 5 : 4, stamp + 60)));
        end else begin
          for (int port = 0; port < 2; port++)
            if (command[port] && traffic.cursor < frame_end + 700.0)
              uncertain[port]++;
            else
              unfed[port]++;
          void'(send(make_event(3, stamp), 0.0, 0));
          void'(send(make_event(7, stamp + 60), 0.0, 0));
        end
      end
      spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_COMMAND, command), ST_OK);
      settle(1000.0);
      if (command[2])
        wait_not_busy();
      for (int port = 0; port < 2; port++)
        adopt_counter(port ? ADDR_EVENTS_B : ADDR_EVENTS_A, model.events[port] + unfed[port],
                      model.events[port] + unfed[port] + uncertain[port],
                      $sformatf("EVENTS of port %0d across COMMAND 0x%0h", port, command));
      if (!model.run)
        start_run();
      restart_cursor();
      probe_pairs(0, 1, probe_time);
      probe_pairs(5, 4, probe_time);
      settle(1000.0);
      check_counters($sformatf("after COMMAND 0x%0h", command));
    end
    stop_run();
    check_all_hist(4);

    // the chip reset 40 ns into all three soft resets
    start_run();
    frame_end = next_frame_end();
    reset_pulse_at(frame_end + 40.0);
    spi(xch_spi_codec::command(OP_WRITE, ADDR_COMMAND, COMMAND_RESETS));
    spi_expect(xch_spi_codec::command(OP_READ, ADDR_CONTROL), ST_OK);
    nop();
    check_counters("chip reset within soft resets");

    // chip reset started in each cycle around an SPI frame end
    for (int step = 0; step < 24; step++) begin
      frame_end = next_frame_end();
      reset_pulse_at(frame_end - 45.0 + 3.75 * step);
      spi(xch_spi_codec::command(OP_WRITE, ADDR_MERGE_WAIT, 8'h40 + step));
      spi_expect(xch_spi_codec::command(OP_READ, ADDR_MERGE_WAIT), ST_OK);
      if (last_out[39:32] !== ST_NO_RESPONSE)
        fail($sformatf("reset %0.2f ns after a frame end: response %s", -45.0 + 3.75 * step,
                       status_name(last_out[39:32])));
    end
    nop();

    // chip reset started in each cycle of a port event and its crossing
    for (int step = 0; step < 32; step++) begin
      restart_cursor(200.0);
      launch = send(make_event(3, base + step), 0.0, 0);
      reset_pulse_at(launch + 2.5 * step);
      #(launch + 2.5 * step + RESET_LOW + 50.0 - $realtime);
      restart_cursor();
      void'(send(make_event(3, base + 100 + step)));
      void'(send(make_event(2, base + 200 + step)));
      settle(500.0);
      check_registers('{ADDR_EVENTS_A, ADDR_FRAMING_A, ADDR_DROPPED_A});
    end

    // port resets started in each cycle of an event's transfer, and events
    // in the first cycles after they end
    configure_pair(0, 0, 1, 1, 0, 0);
    configure_pair(1, 5, 4, 1, 0, 0);
    start_run();
    uncertain[0] = 0;
    uncertain[1] = 0;
    for (int step = 0; step < 104; step++) begin
      int  port;
      real delay;
      port      = step % 2;
      delay     = step < 72 ? -170.0 + 6.1 * (step / 2) : 220.0 + 6.25 * (step / 2 - 36);
      frame_end = next_frame_end();
      void'(send_at(make_event(port ? 7 : 3, base + step), frame_end + delay));
      uncertain[port]++;
      spi(xch_spi_codec::command(OP_WRITE, ADDR_COMMAND, port ? COMMAND_RESET_B : COMMAND_RESET_A));
      traffic.cursor = frame_end + 800.0;
      if (port)
        probe_pairs(5, 4, probe_time, 1);
      else
        probe_pairs(0, 1, probe_time, 1);
    end
    settle(1000.0);
    for (int port = 0; port < 2; port++)
      adopt_counter(port ? ADDR_EVENTS_B : ADDR_EVENTS_A, model.events[port], model.events[port] + uncertain[port],
                    $sformatf("EVENTS of port %0d over the port reset sweep", port));
    check_counters("after the port reset sweep");

    // datapath resets started in each cycle of an event's transfer: the FIFOs
    // are kept, so every event is counted
    for (int step = 0; step < 16; step++) begin
      xch_event swept;
      frame_end = next_frame_end();
      swept     = make_event(3, base + step);
      void'(send_at(swept, frame_end - 200.0 + 15.0 * step));
      model.take(swept);
      spi(xch_spi_codec::command(OP_WRITE, ADDR_COMMAND, COMMAND_RESET_DP));
    end
    settle(1000.0);
    wait_not_busy();
    start_run();
    restart_cursor();
    probe_pairs(0, 1, probe_time);
    probe_pairs(5, 4, probe_time);
    settle(1000.0);
    stop_run();
    check_counters("end of resets");
    check_all_hist(4);

    // port resets released under beat 0 of an event, which is then taken
    // whole or not at all. A receiver that kept the frame bit through its
    // reset would make a channel 0 or 4 stop with a zero top byte, which the
    // start on the other port would pair with.
    datapath_reset();
    configure_pair(0, 5, 0, 1, 0, 0);
    configure_pair(1, 1, 4, 1, 0, 0);
    configure_pair(2, 2, 6, 0, 0, 0);
    start_run();
    uncertain[0] = 0;
    uncertain[1] = 0;
    for (int step = 0; step < 72; step++) begin
      int        port;
      bit [31:0] stamp;
      port      = step % 2;
      stamp     = 32'h5500_0000 + 32'h1000 * step;
      frame_end = next_frame_end();
      void'(send_at(make_event(port ? 7 : 3, stamp), frame_end + 180.0 + 10.0 * (step / 2)));
      uncertain[port]++;
      spi(xch_spi_codec::command(OP_WRITE, ADDR_COMMAND, port ? COMMAND_RESET_B : COMMAND_RESET_A));
      traffic.cursor = frame_end + 800.0;
      void'(send(make_event(port ? 1 : 5, {8'h00, stamp[23:0]} + 32'h100)));
    end
    settle(1000.0);
    for (int port = 0; port < 2; port++) begin
      bit [31:0] value;
      read_register(port ? ADDR_EVENTS_B : ADDR_EVENTS_A, value, 0);
      unfed[port] = value - model.events[port];
      expect_range($sformatf("events of port %0d taken over the release sweep", port), unfed[port], 1,
                   uncertain[port] - 1);
      model.events[port] = value;
    end
    stop_run();
    check_counters("release sweep");
    check_bins('{0, 256});

    // test mode left in the step that releases rst_n. Each port gets the
    // first two beats of an event on the first two edges of its clock, which
    // it must ignore, and a whole event from the third edge, which it must
    // take without a framing error.
    @(posedge clk_core);
    #(1.0);
    rst_n = 0;
    model.chip_reset();
    rise = $realtime + $ceil(RESET_LOW / period_ns) * period_ns;
    #(1.0);
    test_mode = 1;
    for (int port = 0; port < 2; port++) begin
      bit [12:0] beats [$];
      xch_event  whole;
      whole = make_event(port ? 6 : 2, 32'h6600_0000 + 32'h100 * port);
      beats.push_back({1'b1, 12'($urandom)});
      beats.push_back({1'b0, 12'($urandom)});
      traffic.add_beats(whole, beats);
      void'(traffic.queue_packet(port, beats, next_edge(port, rise + 0.001) - PORT_PERIOD));
      model.take(whole);
    end

    // The exit lies 1 ns after a core clock edge, while clk_core is high, so
    // that no port clock gains an edge as its select switches back.
    #(rise - $realtime);
    test_mode = 0;
    rst_n     = 1;
    model.spi_reset();
    settle(500.0);
    check_counters("after leaving test mode");

    run_pin_resets();
  endtask

  // --------------------------------------------------------------------------
  // Test: ring removal
  // --------------------------------------------------------------------------

  // Every pair takes the same channels, so that each case runs in every
  // engine at once
  task automatic configure_all(int start, int stop, bit [31:0] offset, int width);
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      configure_pair(pair, start, stop, 1, offset, width);
  endtask

  task automatic check_bins(int bin_list [$]);
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      foreach (bin_list[index])
        spi(xch_spi_codec::command(OP_READ, hist_address(pair, bin_list[index])), '1,
            $sformatf("HIST pair %0d bin %0d", pair, bin_list[index]));
    nop();
  endtask

  // Starts are channel 0 and stops channel 4. Events of channels 3 and 7
  // only pass on the bus. A stop that should have been removed is looked for
  // with a later start whose timestamp, modulo 2^32, puts it back in range.
  localparam real QUIET = 1000.0;

  task automatic test_flush();
    bit [31:0] base;
    bit [31:0] range_end;
    int        low_bits [4] = '{1, 20, 32, 45};

    // scan ended by a lone stop at exactly the range end, which is no flush.
    // One stop per round moves the ring head, so the stop sits in the low
    // and the high entry of a word in turn.
    datapath_reset();
    configure_all(0, 4, 0, 0);
    start_run();
    restart_cursor();
    base = 32'h2000_0000;
    for (int round = 0; round < 4; round++) begin
      void'(send(make_event(4, base), QUIET));
      void'(send(make_event(0, base + 512), QUIET));
      void'(send(make_event(0, base + 32'h8000_0100), QUIET));
      void'(send(make_event(0, base + 50), QUIET));
      base += 32'h1000;
    end

    // scan ended inside the ring: the entry beyond the range and every older
    // one go, newer ones stay. An extra stop in odd rounds swaps the lanes.
    for (int round = 0; round < 4; round++) begin
      if (round % 2)
        void'(send(make_event(4, base - 40), QUIET));
      void'(send(make_event(4, base), QUIET));
      void'(send(make_event(4, base + 5), QUIET));
      void'(send(make_event(4, base + 30), QUIET));
      void'(send(make_event(4, base + 412), QUIET));
      void'(send(make_event(0, base + 532), QUIET));
      void'(send(make_event(0, base + 412 + 32'h8000_0001), QUIET));
      void'(send(make_event(0, base + 60), QUIET));
      base += 32'h1000;
    end
    settle(1000.0);
    stop_run();
    check_counters("scan ends");
    check_bins('{30, 50, 55, 60, 100, 120, 502, 511});

    // passing flush by a processed stop and by a passing event on an idle
    // engine, at exactly the range end (kept) and one beyond (emptied). The
    // bases cover both halves of the timestamp range and vary the low bits.
    datapath_reset();
    configure_all(0, 4, 37, 1);
    range_end = 37 + 1024;
    start_run();
    restart_cursor();
    for (int round = 0; round < 8; round++) begin
      base = 32'h1000_0000 + round * 32'h2400_0000 + low_bits[round % 4];
      void'(send(make_event(4, base), QUIET));
      void'(send(make_event(4, base + range_end), QUIET));
      void'(send(make_event(0, base + 100), QUIET));
      base += 32'h10_0000;
      void'(send(make_event(4, base), QUIET));
      void'(send(make_event(4, base + range_end + 1), QUIET));
      void'(send(make_event(0, base + 100), QUIET));
      base += 32'h10_0000;
      void'(send(make_event(4, base), QUIET));
      void'(send(make_event(3, base + range_end), QUIET, 1, 1));
      void'(send(make_event(0, base + 120), QUIET));
      base += 32'h10_0000;
      void'(send(make_event(4, base), QUIET));
      void'(send(make_event(7, base + range_end + 1), QUIET, 1, 1));
      void'(send(make_event(0, base + 120), QUIET));
    end
    settle(1000.0);
    stop_run();
    check_counters("passing flush");
    check_bins('{0, 31, 41, 42, 511});

    // FLUSH_CYCLES of 200: 400 quiet cycles empty the rings, 80 do not
    datapath_reset();
    write_register(ADDR_FLUSH, 200);
    configure_all(0, 4, 0, 0);
    start_run();
    restart_cursor();
    base = 32'hC000_0000;
    for (int round = 0; round < 2; round++) begin
      void'(send(make_event(4, base), QUIET));
      model.flush_rings();
      void'(send(make_event(0, base + 70), 3000.0));
      base += 32'h1000;
      void'(send(make_event(4, base), QUIET));
      void'(send(make_event(0, base + 90), 600.0));
      base += 32'h1000;
    end
    settle(1000.0);
    stop_run();
    write_register(ADDR_FLUSH, FLUSH_INIT);
    check_counters("flush cycles");
    check_bins('{70, 90});

    // flush met by busy engines
    // A FLUSH of 40 cycles expires while four starts over 100 stops hold the
    // engines, so the flush rides on the next start, which waits in the input
    // FIFO. Each round pushes three entries, so the flush takes every FIFO
    // entry in turn. A lost flush pairs the last start with the old stops,
    // and a queued start that is overwritten moves bins 27 or 28.
    datapath_reset();
    write_register(ADDR_FLUSH, 40);
    configure_all(0, 4, 0, 0);
    start_run();
    restart_cursor();
    base = 32'h5000_0000;
    for (int round = 0; round < 8; round++) begin
      for (int stop = 0; stop < 100; stop++)
        void'(send(make_event(4, base + 5 * stop), stop == 0 ? 3000.0 : 0.0));
      for (int start = 0; start < 4; start++)
        void'(send(make_event(0, base + 505 + start), start == 0 ? 200.0 : 0.0));
      model.flush_rings();
      void'(send(make_event(0, base + 520), 600.0));
      base += 32'h10_0000;
    end
    settle(1000.0);
    stop_run();
    write_register(ADDR_FLUSH, FLUSH_INIT);
    check_counters("flush behind queued starts");
    check_bins('{20, 25, 27, 28, 255, 505, 510});
  endtask

  // --------------------------------------------------------------------------
  // Test: FIFO limit and merge wait
  // --------------------------------------------------------------------------

  // While every engine is held, a port takes exactly PORT_HOLD events beyond
  // those issued: its 16 FIFO entries and the one event that waits at the
  // merge.
  localparam int PORT_HOLD = 17;

  task automatic test_limits();
    bit [31:0] base;
    bit [31:0] value;
    bit [31:0] stamp;
    xch_event  burst [$];
    int        dropped;
    int        accepted;

    // Pair 0 holds 127 stops of port A in range, and each start of port B
    // scans all of them. Sixteen starts stall the merge with port B's head
    // older than anything of port A, so port A is not read during its burst.
    configure_pair(0, 4, 1, 1, 0, 4);
    start_run();
    restart_cursor();
    base = 32'h2000_0000;
    for (int stop = 0; stop < 127; stop++)
      void'(send(make_event(1, base + 16 * stop)));
    settle(1000.0);
    stamp = base + 16 * 127;
    for (int trial = 0; trial < 4; trial++) begin
      // the FIFO read pointer takes a new value modulo 4 in each trial
      while (model.events[0] % 4 != trial) begin
        void'(send(make_event(3, stamp), QUIET, 1, 1));
        stamp += 1;
      end
      settle(500.0);
      for (int start = 0; start < 16; start++) begin
        void'(send(make_event(4, stamp)));
        stamp += 2;
      end
      burst.delete();
      for (int index = 0; index < 24; index++) begin
        burst.push_back(make_event(3, stamp));
        void'(send(burst[index], index == 0 ? 100.0 : 0.0, 0));
        stamp += 1;
      end
      settle(12000.0);
      read_register(ADDR_DROPPED_A, value, 0);
      dropped  = value - model.dropped[0];
      accepted = burst.size() - dropped;
      expect_value($sformatf("events of a 24-event burst taken by a held port, trial %0d", trial),
                   accepted, PORT_HOLD);
      foreach (burst[index])
        if (index < accepted)
          model.take(burst[index]);
      model.drop(0, dropped);
      check_counters($sformatf("FIFO limit trial %0d", trial));
      write_register(ADDR_ERRORS, 32'hFFFF);
    end
    stop_run();
    check_hist(0, 4);

    // MERGE_WAIT 255 with port B alone: fifteen starts arrive back to back
    // and each is issued 255 cycles after its own arrival, not after it
    // reaches the head. A stop of port A stamped just before start k arrives
    // 1 us after start k, while every start still waits, or 2.9 us after it,
    // when every start has gone. Bursts of fifteen move the starts through
    // every FIFO entry.
    datapath_reset();
    write_register(ADDR_MERGE_WAIT, 255);
    configure_pair(0, 4, 1, 0, 0, 4);
    configure_pair(1, 5, 2, 1, 0, 0);
    start_run();
    restart_cursor();
    base = 32'h4000_0000;
    for (int probe = 0; probe < 32; probe++) begin
      xch_event starts [$];
      xch_event stop;
      realtime  launch [$];
      bit       late;
      int       position;
      late     = probe % 2;
      position = (probe / 2) % 15;
      restart_cursor(500.0);
      for (int index = 0; index < 15; index++) begin
        starts.push_back(make_event(5, base + 10 * index));
        launch.push_back(send(starts[index], 0.0, 0));
      end
      stop = make_event(2, base + 10 * position - 5);
      void'(send_at(stop, launch[position] + (late ? 2900.0 : 1000.0)));
      foreach (starts[index]) begin
        if (!late && index == position)
          model.take(stop);
        model.take(starts[index]);
      end
      if (late)
        model.take(stop);
      settle(3000.0);
      base += 32'h1_0000;
    end
    settle(1000.0);
    stop_run();
    write_register(ADDR_MERGE_WAIT, MERGE_WAIT_INIT);
    check_counters("merge wait");
    check_hist(1, 4);

    // MERGE_WAIT beyond what a lone port holds at full rate: no event of a
    // burst shorter than the wait is issued before the burst ends, so the
    // port keeps exactly its first PORT_HOLD events
    for (int trial = 0; trial < 2; trial++) begin
      int wait_cycles;
      int burst_size;
      wait_cycles = trial == 0 ? 255 : 100;
      burst_size  = trial == 0 ? 40 : 24;
      datapath_reset();
      write_register(ADDR_MERGE_WAIT, wait_cycles);
      configure_pair(0, 0, 1, 1, 0, 0);
      start_run();
      restart_cursor(500.0);
      stamp = 32'h5000_0000 + 32'h1_0000 * trial;
      burst.delete();
      for (int index = 0; index < burst_size; index++) begin
        burst.push_back(make_event(index % 2 == 0 ? 1 : 0, stamp));
        void'(send(burst[index], 0.0, 0));
        stamp += 5;
      end
      settle(4000.0);
      read_register(ADDR_DROPPED_A, value, 0);
      dropped = value - model.dropped[0];
      expect_value($sformatf("events of a %0d-event burst dropped at MERGE_WAIT %0d", burst_size, wait_cycles),
                   dropped, burst_size - PORT_HOLD);
      foreach (burst[index])
        if (index < PORT_HOLD)
          model.take(burst[index]);
      model.drop(0, dropped);
      stop_run();
      check_counters($sformatf("lone port at MERGE_WAIT %0d", wait_cycles));
      check_hist(0, 4);
      write_register(ADDR_ERRORS, 32'hFFFF);
    end
    write_register(ADDR_MERGE_WAIT, MERGE_WAIT_INIT);
  endtask

  // --------------------------------------------------------------------------
  // Test: pairs in lockstep
  // --------------------------------------------------------------------------

  // Every pair takes the same channels and settings here, so all of them see
  // each event in the same core cycle. A datapath reset swept over one start,
  // one core cycle per step, must then leave them alike: the same STARTS and,
  // bank by bank, the same saturation flags. The event and the frame end keep
  // their phase to both clocks, because each start is launched on a multiple
  // of 30 ns (three port and four core cycles).
  localparam int  LOCKSTEP_STEPS = 40;
  localparam real LOCKSTEP_LEAD  = 60.0;
  localparam real COMMON_PERIOD  = 30.0;

  // Bins 20 and 21 of every pair at 2^32 - 1, two stops in one ring word and
  // the start that pairs with both, so that every bank takes a saturated
  // increment
  task automatic lockstep_start(inout bit [31:0] stamp, output xch_event start, output realtime launch);
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      for (int bin = 20; bin < 22; bin++)
        write_register(hist_address(pair, bin), 32'hFFFF_FFFF);
    start_run();
    launch = last_frame_end + CS_GAP + FRAME_LENGTH;
    launch = PORT_PHASE_A + COMMON_PERIOD * $ceil((launch - PORT_PHASE_A) / COMMON_PERIOD);
    for (int delay = 21; delay >= 20; delay--) begin
      xch_event stop;
      stop = make_event(4, stamp - delay);
      void'(send_at(stop, launch - 30.0 * delay));
      model.take(stop);
    end
    start = make_event(0, stamp);
    void'(send_at(start, launch));
    stamp += 32'h0001_0000;
  endtask

  task automatic test_lockstep();
    bit [31:0]                stamp;
    bit [13:0]                addresses [$];
    bit [31:0]                values [$];
    bit [2 * NUM_PAIRS - 1:0] flags;
    bit [NUM_PAIRS - 1:0]     bank_flags;
    bit [15:0]                saturation_bits;
    xch_event                 start;
    realtime                  launch;
    real                      lead;
    longint                   processed;
    longint                   moved;
    int                       lost;
    int                       counted;
    int                       saturated;

    datapath_reset();
    configure_all(0, 4, 0, 0);
    stamp = 32'h0300_0000;

    // reference without a reset: the model sets every flag itself
    lockstep_start(stamp, start, launch);
    model.take(start);
    settle(1000.0);
    stop_run();
    check_bins('{20, 21});
    check_counters("lockstep reference");
    write_register(ADDR_ERRORS, 32'hFFFF);

    // datapath reset swept over the start
    addresses = '{ADDR_EVENTS_A};
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      addresses.push_back(pair_address(pair, PAIR_STARTS));
    addresses.push_back(ADDR_ERRORS);
    saturation_bits = 16'((1 << (2 * NUM_PAIRS)) - 1) << ERROR_SATURATED;
    lost      = 0;
    counted   = 0;
    saturated = 0;
    for (int step = 0; step < LOCKSTEP_STEPS; step++) begin
      lockstep_start(stamp, start, launch);
      lead = LOCKSTEP_LEAD + step * period_ns;
      #(launch + lead - FRAME_LENGTH - $realtime);
      spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_COMMAND, COMMAND_RESET_DP), ST_OK);
      settle(500.0);
      values.delete();
      foreach (addresses[index]) begin
        spi(xch_spi_codec::command(OP_READ, addresses[index]), 0);
        if (index > 0)
          values.push_back(last_out[31:0]);
      end
      nop();
      values.push_back(last_out[31:0]);

      // every event is counted, and every pair and bank gives the same answer
      expect_value($sformatf("EVENTS_A with the datapath reset %0.1f ns after the start", lead),
                   values[0], model.events[0] + 1);
      processed = values[1] - model.engine[0].starts;
      expect_range($sformatf("starts of pair 0 with the datapath reset %0.1f ns after the start", lead),
                   processed, 0, 1);
      for (int pair = 1; pair < NUM_PAIRS; pair++) begin
        moved = values[1 + pair] - model.engine[pair].starts;
        if (moved != processed)
          fail($sformatf("datapath reset %0.1f ns after the start: pair %0d took %0d starts, pair 0 took %0d",
                         lead, pair, moved, processed));
      end
      flags = values[NUM_PAIRS + 1][ERROR_SATURATED +: 2 * NUM_PAIRS];
      for (int odd = 0; odd < 2; odd++) begin
        for (int pair = 0; pair < NUM_PAIRS; pair++)
          bank_flags[pair] = flags[2 * pair + odd];
        if (bank_flags != 0 && !(&bank_flags))
          fail($sformatf("datapath reset %0.1f ns after the start: %0s bank saturation flags of pairs %0d to 0 are %b",
                         lead, odd ? "odd" : "even", NUM_PAIRS - 1, bank_flags));
      end
      if (flags != 0 && processed == 0)
        fail($sformatf("datapath reset %0.1f ns after the start: saturation flags %b without a start", lead, flags));
      if ((values[NUM_PAIRS + 1][15:0] & ~saturation_bits) != (model.errors & ~saturation_bits))
        fail($sformatf("datapath reset %0.1f ns after the start: ERRORS 0x%04h", lead, values[NUM_PAIRS + 1][15:0]));
      if (processed == 0)
        lost++;
      else if (&flags)
        saturated++;
      else
        counted++;

      // the model takes the chip's outcome
      model.events[0] = values[0];
      for (int pair = 0; pair < NUM_PAIRS; pair++)
        model.engine[pair].starts = values[1 + pair];
      model.errors = values[NUM_PAIRS + 1][15:0];
      check_pins($sformatf("datapath reset %0.1f ns after the start", lead));
      write_register(ADDR_ERRORS, 32'hFFFF);
    end
    $display("lockstep sweep: start lost in %0d steps, counted without flags in %0d, with every flag in %0d",
             lost, counted, saturated);
    if (lost == 0 || saturated == 0)
      fail("the datapath reset sweep did not cover the start from before it was taken to after its increments");
    wait_not_busy();
    check_counters("end of lockstep");
  endtask

  // --------------------------------------------------------------------------
  // Test: random traffic
  // --------------------------------------------------------------------------

  function automatic longint total_starts();
    longint total;
    total = 0;
    foreach (model.engine[pair])
      total += model.engine[pair].starts;
    return total;
  endfunction

  function automatic longint total_increments();
    longint total;
    total = 0;
    foreach (model.engine[pair])
      total += model.engine[pair].bank[0].increments + model.engine[pair].bank[1].increments;
    return total;
  endfunction

  task automatic test_random();
    bit [31:0] timestamp;
    bit [31:0] stamp [2];
    longint    busy_until [NUM_PAIRS];
    xch_event  stream_a [$];
    xch_event  stream_b [$];
    xch_event  issued [$];
    int        width;

    for (int epoch = 0; epoch < 2; epoch++) begin
      // configuration
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        width = $urandom_range(6);
        configure_pair(pair, $urandom_range(7), $urandom_range(7), $urandom_range(7) != 0,
                       $urandom_range(64 << width), width);
      end
      write_register(ADDR_MERGE_WAIT, 8 + $urandom_range(32));
      start_run();

      // one stream per port in timestamp order, equal timestamps across the
      // ports included, put in the order in which the merge issues them
      timestamp = epoch == 1 ? 32'hFFFF_0000 - $urandom_range(32'h8_0000) : $urandom;
      stamp[0]  = timestamp;
      stamp[1]  = timestamp;
      stream_a.delete();
      stream_b.delete();
      issued.delete();
      repeat (700 + $urandom_range(300)) begin
        xch_event next;
        int       port;
        int       choice;
        port   = $urandom_range(1);
        choice = $urandom_range(99);
        stamp[port] += choice < 60 ? $urandom_range(1, 16) : choice < 90 ? $urandom_range(1, 1200)
                                                                        : $urandom_range(1, 40000);
        next = make_event(4 * port + $urandom_range(3), stamp[port],
                          $urandom_range(99) < 4 ? 2'($urandom_range(1, 3)) : 2'b00);
        if (port)
          stream_b.push_back(next);
        else
          stream_a.push_back(next);
      end
      xch_merge_order::merge(stream_a, stream_b, issued);
      timestamp = older(stamp[0], stamp[1]) ? stamp[1] : stamp[0];
      foreach (busy_until[pair])
        busy_until[pair] = 0;
      restart_cursor();

      // traffic, with frames reading registers meanwhile
      fork
        begin
          foreach (issued[index]) begin
            realtime launch;
            longint  arrival;
            longint  backlog;
            if ($urandom_range(99) < 2)
              launch = send_framing_error(issued[index], $urandom_range(1, 2));
            else
              launch = send(issued[index], $urandom_range(99) < 10 ? $urandom_range(20, 400) : 0.0);

            // keep every engine within its queue, so that nothing is dropped
            arrival = longint'(launch / period_ns) + 12;
            backlog = 0;
            foreach (model.engine[pair]) begin
              int cost;
              cost = model.engine[pair].scanned == 0 ? 1 : 3 + (model.engine[pair].scanned + 1) / 2;
              if (model.engine[pair].increments[0] + 2 > cost)
                cost = model.engine[pair].increments[0] + 2;
              if (model.engine[pair].increments[1] + 2 > cost)
                cost = model.engine[pair].increments[1] + 2;
              if (busy_until[pair] < arrival)
                busy_until[pair] = arrival;
              busy_until[pair] += cost;
              if (busy_until[pair] - arrival > backlog)
                backlog = busy_until[pair] - arrival;
            end
            if (backlog > 24)
              traffic.cursor += (backlog - 16) * period_ns;
            while (traffic.cursor > $realtime + 3000.0)
              #(1000.0);
          end
        end
        begin
          for (int frame = 0; frame < 6; frame++) begin
            spi_expect(xch_spi_codec::command(OP_READ, ADDR_ID), ST_OK);
            spi_expect(xch_spi_codec::command(OP_READ, ADDR_STATUS), ST_OK, 32'h1);
            spi_expect(xch_spi_codec::command(OP_READ, ADDR_EVENTS_A + $urandom_range(7)), ST_OK, 0);
            spi_expect(xch_spi_codec::command(OP_READ, hist_address($urandom_range(NUM_PAIRS - 1),
                                                                    $urandom_range(NUM_BINS - 1))),
                       ST_RUNNING);
          end
        end
      join
      settle(4000.0);
      stop_run();
      $display("random epoch %0d: %0d events up to timestamp 0x%08h, %0d starts, %0d increments",
               epoch, issued.size(), timestamp, total_starts(), total_increments());
      check_counters($sformatf("random epoch %0d", epoch));
      for (int pair = 0; pair < NUM_PAIRS; pair++)
        check_hist(pair, 12, 0);
      datapath_reset();
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: run pin and ID
  // --------------------------------------------------------------------------

  // Pairs 0 and 1 start on port A and stop on channel 6, pairs 2 and 3 start
  // on port B and stop on channel 2. The 127 stops of a ring lie 16 counts
  // apart in range, so a start puts 127 increments into one bank and holds
  // its engine for about 127 core cycles.
  localparam int  RUN_PIN_STOPS  = 127;
  localparam int  RUN_PIN_ROUNDS = 12;
  localparam int  RUN_PIN_START [NUM_PAIRS] = '{0, 1, 4, 5};
  localparam int  RUN_PIN_STOP  [NUM_PAIRS] = '{6, 6, 2, 2};
  localparam int  RUN_PIN_ORDER [NUM_PAIRS] = '{0, 2, 1, 3};
  localparam real RUN_PIN_LIMIT = 40000.0;

  // STATUS.DRAIN is also set for up to three core cycles after a histogram
  // access while stopped and at the end of a clear, while the bank busy
  // flags run out. status[0] shows none of them, so once low it must stay
  // low in every core cycle.
  bit      run_pin_watch = 0;
  logic    run_pin_last;
  bit      run_pin_low;
  int      run_pin_falls;
  int      run_pin_high;
  realtime run_pin_fall;
  realtime run_pin_rise;

  // status[0] sampled in the middle of each core cycle, with its first fall
  // and the cycles in which it is high once it has been low
  always @(negedge clk_core) begin
    if (run_pin_watch) begin
      if (status[0] !== 1'b0 && run_pin_low) begin
        if (run_pin_high == 0)
          run_pin_rise = $realtime;
        run_pin_high++;
      end
      if (status[0] === 1'b0 && run_pin_last !== 1'b0) begin
        if (run_pin_falls == 0)
          run_pin_fall = $realtime;
        run_pin_falls++;
      end
      if (status[0] === 1'b0)
        run_pin_low = 1;
    end
    run_pin_last = status[0];
  end

  task automatic watch_run_pin();
    run_pin_low   = 0;
    run_pin_falls = 0;
    run_pin_high  = 0;
    run_pin_fall  = 0.0;
    run_pin_rise  = 0.0;
    run_pin_watch = 1;
  endtask

  task automatic expect_run_pin_low(string where);
    if (run_pin_high != 0 && run_pin_falls != 0 && run_pin_fall < run_pin_rise)
      fail($sformatf("status[0] high in %0d core cycles %s, first %0.1f ns after it fell", run_pin_high, where,
                     run_pin_rise - run_pin_fall));
    else if (run_pin_high != 0)
      fail($sformatf("status[0] high in %0d core cycles %s, first at %0.1f ns", run_pin_high, where, run_pin_rise));
    run_pin_watch = 0;
  endtask

  function automatic longint run_pin_fall_cycle();
    return longint'(run_pin_fall / period_ns);
  endfunction

  // Frames that end in the middle of a chosen core cycle
  task automatic frame_for_cycle(longint cycle);
    realtime start;
    start = cycle * period_ns - FRAME_LENGTH;
    if (start < last_frame_end + CS_GAP - 0.001 || start < $realtime - 0.001)
      fail($sformatf("bench: no frame can end in core cycle %0d any more", cycle));
    else
      #(start - $realtime);
  endtask

  // The first core cycle on a multiple of four in which a frame started now
  // can end. At the 7.5 ns core period every such frame also meets both
  // port clocks in one phase.
  function automatic longint next_frame_cycle(real lead = 0.0);
    realtime earliest;
    earliest = last_frame_end + CS_GAP > $realtime ? last_frame_end + CS_GAP : $realtime;
    return 4 * longint'($ceil((earliest + FRAME_LENGTH + lead) / (4 * period_ns)));
  endfunction

  // A write that changes the condition of one pin
  task automatic timed_write(bit [13:0] address, bit [31:0] data, int pin, bit level, string what);
    frame_for_cycle(next_frame_cycle());
    write_register(address, data);
    if (!cs_rise_exact)
      fail($sformatf("bench: %s ended on a core clock edge", what));
    expect_pin_edge(pin, level, cs_rise_cycle + WRITE_CYCLE, what);
  endtask

  // A command is executed a few core cycles after spi_cs_n rises
  function automatic real execute_margin();
    return 20 * period_ns;
  endfunction

  task automatic drain_pairs_setup(inout bit [31:0] base);
    bit stored;
    stored = 0;
    foreach (model.engine[pair])
      if (model.engine[pair].ring.size() != 0)
        stored = 1;
    if (stored)
      datapath_reset();
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      if (model.engine[pair].channels_value() != {23'd1, 1'b0, 3'(RUN_PIN_STOP[pair]), 1'b0, 3'(RUN_PIN_START[pair])}
          || model.engine[pair].offset != 0 || model.engine[pair].width != 3)
        configure_pair(pair, RUN_PIN_START[pair], RUN_PIN_STOP[pair], 1, 0, 3);
    start_run();
    restart_cursor();
    for (int stop = 0; stop < RUN_PIN_STOPS; stop++) begin
      void'(send(make_event(6, base + 16 * stop)));
      void'(send(make_event(2, base + 16 * stop + 1)));
    end
    settle(1000.0);
    base += 16 * RUN_PIN_STOPS + 16;
  endtask

  // Every engine gets starts in the last microsecond before RUN falls, more
  // than it can finish by then. Starts that still wait in a port FIFO at the
  // stop are discarded.
  task automatic stop_with_queues(inout bit [31:0] base, ref xch_event starts [$], ref int owners [$],
                                  output realtime stop_end);
    stop_end       = next_frame_end();
    traffic.cursor = stop_end - 60.0 * RUN_PIN_ROUNDS - 200.0;
    for (int round = 0; round < RUN_PIN_ROUNDS; round++)
      foreach (RUN_PIN_ORDER[index]) begin
        xch_event start;
        start = make_event(RUN_PIN_START[RUN_PIN_ORDER[index]], base);
        void'(send(start, 0.0, 0));
        starts.push_back(start);
        owners.push_back(RUN_PIN_ORDER[index]);
        base += 4;
      end
    watch_run_pin();
    write_register(ADDR_CONTROL, 0);
    stop_end    = last_frame_end;
    model.busy  = 1;
    model.drain = 1;
  endtask

  // The model takes each pair's first starts, as many as the chip counted.
  // Every start counts in EVENTS, processed or discarded.
  task automatic adopt_starts(xch_event starts [$], int owners [$], bit [31:0] counted [NUM_PAIRS],
                              bit feed, output int processed [NUM_PAIRS]);
    int sent [NUM_PAIRS];
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      processed[pair] = counted[pair] - model.engine[pair].starts;
      sent[pair]      = 0;
      expect_range($sformatf("starts of pair %0d around the stop", pair), processed[pair], 1, RUN_PIN_ROUNDS);
    end
    foreach (starts[index]) begin
      model.run = feed && sent[owners[index]] < processed[owners[index]];
      model.take(starts[index]);
      sent[owners[index]]++;
    end
    model.run = 0;
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      model.engine[pair].starts = counted[pair];
  endtask

  task automatic idle_stop();
    if (model.run)
      stop_run();
    timed_write(ADDR_CONTROL, 1, 0, 1, "start");
    settle(500.0);
    spi_expect(xch_spi_codec::command(OP_READ, ADDR_ID), ST_OK, '1, "ID while running");
    check_pins("running before an idle stop");

    watch_run_pin();
    timed_write(ADDR_CONTROL, 0, 0, 0, "stop with idle engines");
    #(execute_margin());
    if (run_pin_falls != 1)
      fail($sformatf("status[0] fell %0d times within %0.1f ns of a stop with idle engines", run_pin_falls,
                     execute_margin()));

    spi_expect(xch_spi_codec::command(OP_READ, ADDR_STATUS), ST_OK, '1, "STATUS after an idle stop");
    spi_expect(xch_spi_codec::command(OP_READ, ADDR_ID), ST_OK, '1, "ID after an idle stop");
    nop();
    expect_run_pin_low("after a stop with idle engines");
    check_pins("after an idle stop");
  endtask

  // The host waits for status[0] to fall and then reads the histograms,
  // which must hold every start that the chip counted
  task automatic drain_stop(inout bit [31:0] base);
    xch_event  starts [$];
    int        owners [$];
    bit [13:0] addresses [$];
    bit [31:0] values [$];
    bit [31:0] counted [NUM_PAIRS];
    int        processed [NUM_PAIRS];
    realtime   stop_end;
    real       longest;

    drain_pairs_setup(base);
    stop_with_queues(base, starts, owners, stop_end);
    wait_frame_gap();
    if (run_pin_falls == 0) begin
      spi_expect(xch_spi_codec::command(OP_READ, ADDR_STATUS), ST_OK, '1, "STATUS while draining");
      if (run_pin_falls != 0)
        fail($sformatf("status[0] fell %0.1f ns after the stop, before the frame that meets the drain",
                       run_pin_fall - stop_end));
    end

    while (run_pin_falls == 0 && $realtime < stop_end + RUN_PIN_LIMIT)
      @(negedge clk_core);
    if (run_pin_falls == 0)
      fail($sformatf("status[0] still high %0.0f ns after the stop", RUN_PIN_LIMIT));
    model.busy  = 0;
    model.drain = 0;

    // histograms right after the fall
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      addresses.push_back(hist_address(pair, 128 + pair));
    addresses.push_back(ADDR_STATUS);
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      addresses.push_back(pair_address(pair, PAIR_STARTS));
    foreach (addresses[index]) begin
      spi(xch_spi_codec::command(OP_READ, addresses[index]), addresses[index] == ADDR_STATUS ? '1 : 0,
          $sformatf("read 0x%04h once status[0] fell", addresses[index]), 1, ST_OK);
      if (index > 0)
        values.push_back(last_out[31:0]);
    end
    nop();
    values.push_back(last_out[31:0]);
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      counted[pair] = values[NUM_PAIRS + 1 + pair];
    adopt_starts(starts, owners, counted, 1, processed);

    longest = 0.0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      if (processed[pair] < 3)
        fail($sformatf("pair %0d took only %0d starts, so its engine had no queue at the stop", pair,
                       processed[pair]));
      if (values[pair] != model.hist(pair, 128 + pair))
        fail($sformatf("HIST pair %0d bin %0d read once status[0] fell is %0d, expected %0d", pair, 128 + pair,
                       values[pair], model.hist(pair, 128 + pair)));
      if (processed[pair] * (RUN_PIN_STOPS + 17) * period_ns > longest)
        longest = processed[pair] * (RUN_PIN_STOPS + 17) * period_ns;
    end
    if (run_pin_fall - stop_end > longest + execute_margin())
      fail($sformatf("status[0] fell %0.1f ns after the stop, later than the %0.1f ns that the queued starts take",
                     run_pin_fall - stop_end, longest));
    $display("drain: status[0] fell %0.1f ns after the stop, starts %0d %0d %0d %0d", run_pin_fall - stop_end,
             processed[0], processed[1], processed[2], processed[3]);

    // first and last bins of every pair
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      int low;
      int high;
      low  = NUM_BINS;
      high = 0;
      for (int bin = 0; bin < NUM_BINS; bin++)
        if (model.hist(pair, bin) != 0) begin
          if (bin < low)
            low = bin;
          high = bin;
        end
      spi(xch_spi_codec::command(OP_READ, hist_address(pair, low)), '1, $sformatf("HIST pair %0d bin %0d", pair, low));
      spi(xch_spi_codec::command(OP_READ, hist_address(pair, high)), '1, $sformatf("HIST pair %0d bin %0d", pair, high));
    end
    nop();
    expect_run_pin_low("after the drain");
    check_counters("after the drain");
  endtask

  // The datapath reset meets the drain, so status[0] falls with it and stays
  // low through the histogram clear
  task automatic drain_datapath_reset(inout bit [31:0] base);
    xch_event  starts [$];
    int        owners [$];
    bit [13:0] addresses [$];
    bit [31:0] values [$];
    bit [31:0] counted [NUM_PAIRS];
    int        processed [NUM_PAIRS];
    realtime   stop_end;

    drain_pairs_setup(base);
    stop_with_queues(base, starts, owners, stop_end);
    frame_for_cycle(next_frame_cycle());
    spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_COMMAND, COMMAND_RESET_DP), ST_OK, '1, "RESET_DP while draining");
    if (run_pin_falls != 0)
      fail($sformatf("status[0] fell %0.1f ns after the stop, before the datapath reset that meets the drain",
                     run_pin_fall - stop_end));
    expect_pin_edge(0, 0, cs_rise_cycle + WRITE_CYCLE, "datapath reset during a drain");
    #(execute_margin());
    if (run_pin_falls != 1)
      fail($sformatf("status[0] fell %0d times within %0.1f ns of a datapath reset during a drain", run_pin_falls,
                     execute_margin()));
    model.busy  = 0;
    model.drain = 0;

    // ID in the frame shifted across the reset and its clear
    addresses = '{ADDR_ID, ADDR_STATUS, hist_address(0, 130), hist_address(3, 131)};
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      addresses.push_back(pair_address(pair, PAIR_STARTS));
    foreach (addresses[index]) begin
      spi(xch_spi_codec::command(OP_READ, addresses[index]), index < 4 ? '1 : 0,
          $sformatf("read 0x%04h after a datapath reset during a drain", addresses[index]), 1, ST_OK);
      if (index > 4)
        values.push_back(last_out[31:0]);
    end
    nop();
    values.push_back(last_out[31:0]);
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      counted[pair] = values[pair];
    adopt_starts(starts, owners, counted, 0, processed);
    expect_run_pin_low("through a datapath reset during a drain");
  endtask

  // A chip reset of the minimum length early in the drain, with no frame
  // open
  task automatic drain_chip_reset(inout bit [31:0] base);
    xch_event starts [$];
    int       owners [$];
    realtime  stop_end;
    realtime  reset_start;

    drain_pairs_setup(base);
    stop_with_queues(base, starts, owners, stop_end);
    #(stop_end + 400.0 - $realtime);
    @(posedge clk_core);
    #(1.0);
    if (run_pin_falls != 0 || status[0] !== 1'b1)
      fail($sformatf("status[0] fell %0.1f ns after the stop, before the chip reset that meets the drain",
                     run_pin_fall - stop_end));
    rst_n = 0;
    model.chip_reset();
    reset_start = $realtime;
    #(1.0);
    check_pins("1 ns into a chip reset during a drain");
    #(RESET_LOW - 1.0);
    rst_n = 1;
    model.spi_reset();
    if (run_pin_falls != 1 || run_pin_fall > reset_start + period_ns)
      fail($sformatf("status[0] fell %0d times in a chip reset during a drain, first %0.1f ns after it began",
                     run_pin_falls, run_pin_fall - reset_start));

    spi_expect(xch_spi_codec::command(OP_READ, ADDR_ID), ST_OK, '1, "ID after a chip reset during a drain");
    if (last_out !== 48'h00_A5_0000_0000)
      fail($sformatf("first frame after a chip reset during a drain shifted out 0x%012h", last_out));
    spi_expect(xch_spi_codec::command(OP_READ, ADDR_STATUS), ST_OK, '1, "STATUS after a chip reset during a drain");
    nop();
    expect_run_pin_low("after a chip reset during a drain");
  endtask

  // An ID read whose frame ends while rst_n is low is not executed
  task automatic reset_frame_id();
    realtime frame_end;
    frame_end = next_frame_end();
    reset_pulse_at(frame_end - 1000.0, 1200.0);
    spi(xch_spi_codec::command(OP_READ, ADDR_ID));
    if (!frame_in_reset)
      fail("bench: the ID read did not end in reset");
    spi_expect(xch_spi_codec::command(OP_READ, ADDR_ID), ST_OK, '1, "ID after an ID read that ended in reset");
    if (last_out !== 48'h00_A5_0000_0000)
      fail($sformatf("frame after an ID read that ended in reset shifted out 0x%012h", last_out));
    nop();
  endtask

  // Each port is held in reset by its stopped clock while ID and STATUS are
  // read, with the acquisition running
  task automatic port_reset_id();
    if (!model.run)
      start_run();
    for (int port = 0; port < 2; port++) begin
      settle(200.0);
      port_clock_on[port] = 0;
      #(2 * PORT_PERIOD);
      write_register(ADDR_COMMAND, port ? COMMAND_RESET_B : COMMAND_RESET_A);
      model.port_reset[port] = 1;
      spi_expect(xch_spi_codec::command(OP_READ, ADDR_ID), ST_OK, '1,
                 $sformatf("ID with port %0d held in reset", port));
      spi_expect(xch_spi_codec::command(OP_READ, ADDR_STATUS), ST_OK, '1,
                 $sformatf("STATUS with port %0d held in reset", port));
      check_pins($sformatf("port %0d held in reset", port));

      port_clock_on[port] = 1;
      #(10 * PORT_PERIOD);
      model.port_reset[port] = 0;
      spi_expect(xch_spi_codec::command(OP_READ, ADDR_ID), ST_OK, '1,
                 $sformatf("ID after port %0d left reset", port));
      spi_expect(xch_spi_codec::command(OP_READ, ADDR_STATUS), ST_OK, '1,
                 $sformatf("STATUS after port %0d left reset", port));
      nop();
      check_pins($sformatf("port %0d out of reset", port));
    end
    stop_run();
  endtask

  // Histogram reads and writes and both clears while stopped, each of which
  // sets STATUS.DRAIN for a few cycles
  task automatic stopped_accesses();
    bit [13:0] addresses [$];
    if (model.run)
      stop_run();
    wait_not_busy();
    check_pins("stopped before histogram accesses");

    watch_run_pin();
    for (int pair = 0; pair < NUM_PAIRS; pair++)
      for (int bin = 40; bin < 42; bin++) begin
        write_register(hist_address(pair, bin), 32'h3100_0000 + 16 * pair + bin);
        addresses.push_back(hist_address(pair, bin));
      end
    check_registers(addresses);
    write_register(ADDR_COMMAND, COMMAND_CLEAR_HIST);
    check_registers(addresses);
    write_register(ADDR_COMMAND, COMMAND_CLEAR_COUNT);
    spi_expect(xch_spi_codec::command(OP_READ, ADDR_ID), ST_OK, '1, "ID after clears while stopped");
    spi_expect(xch_spi_codec::command(OP_READ, ADDR_STATUS), ST_OK, '1, "STATUS after clears while stopped");
    nop();
    expect_run_pin_low("through histogram reads, writes and clears while stopped");
    check_pins("after histogram accesses while stopped");
  endtask

  // Repeats of one drain, each met by a STATUS read in another core cycle
  // around its end, so that check_status_read compares the pins with DRAIN
  // in each of those cycles. The first repeat finds the end, and every
  // repeat must end in the same cycle after its stop.
  localparam int DRAIN_SWEEP_STEPS = 6;

  task automatic drain_end_sweep(inout bit [31:0] base);
    xch_event  starts [$];
    int        owners [$];
    bit [31:0] counted [NUM_PAIRS];
    int        processed [NUM_PAIRS];
    realtime   stop_end;
    longint    stop_cycle;
    longint    read_cycle;
    longint    drain_cycles;
    longint    fall;
    bit        met_last;
    bit        met_after;

    met_last     = 0;
    met_after    = 0;
    drain_cycles = 0;
    for (int step = -1; step < DRAIN_SWEEP_STEPS; step++) begin
      starts.delete();
      owners.delete();
      drain_pairs_setup(base);
      frame_for_cycle(next_frame_cycle());
      stop_with_queues(base, starts, owners, stop_end);
      stop_cycle = cs_rise_cycle;
      read_cycle = stop_cycle + drain_cycles - STATUS_PIN_DELAY - 3 + step;
      if (step >= 0) begin
        frame_for_cycle(read_cycle - READ_CYCLE);
        spi_expect(xch_spi_codec::command(OP_READ, ADDR_STATUS), ST_OK, ~32'h0000_0044,
                   "STATUS around the end of a drain");
      end
      while (run_pin_falls == 0 && $realtime < stop_end + RUN_PIN_LIMIT)
        @(negedge clk_core);
      if (run_pin_falls == 0)
        fail($sformatf("status[0] still high %0.0f ns after the stop", RUN_PIN_LIMIT));
      model.busy  = 0;
      model.drain = 0;
      fall        = run_pin_fall_cycle();
      if (step < 0)
        drain_cycles = fall - stop_cycle;
      else if (fall - stop_cycle != drain_cycles)
        fail($sformatf("bench: a repeat of the drain ended %0d core cycles after its stop, the first %0d",
                       fall - stop_cycle, drain_cycles));
      if (step >= 0 && read_cycle == fall - STATUS_PIN_DELAY - 1)
        met_last = 1;
      if (step >= 0 && read_cycle == fall - STATUS_PIN_DELAY)
        met_after = 1;

      // the model takes the starts without their bins, which the next
      // datapath reset clears
      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
        spi_expect(xch_spi_codec::command(OP_READ, pair_address(pair, PAIR_STARTS)), ST_OK, 0);
        if (pair > 0)
          counted[pair - 1] = last_out[31:0];
      end
      nop();
      counted[NUM_PAIRS - 1] = last_out[31:0];
      adopt_starts(starts, owners, counted, 0, processed);
      expect_run_pin_low("after a drain of the sweep");
    end
    if (!met_last || !met_after)
      fail("bench: the STATUS reads did not meet both the last cycle of the drain and the one after it");
    $display("drain sweep: status[0] fell %0d core cycles after each stop", drain_cycles);
    datapath_reset();
  endtask

  // Repeats of one framing error, each met by a STATUS read in another core
  // cycle around the rise of ERROR, so that check_status_read compares
  // status[1] with ERROR in each of those cycles. Each repeat ends with the
  // ERRORS clear, whose fall is timed too.
  localparam int ERROR_SWEEP_STEPS = 4;

  task automatic error_sweep();
    longint     reference;
    longint     read_cycle;
    longint     rise_delay;
    longint     rise;
    logic [1:0] pins;
    bit         met_last;
    bit         met_after;

    if (model.run)
      stop_run();
    write_register(ADDR_ERRORS, 32'hFFFF);
    check_pins("before the ERROR sweep");
    met_last   = 0;
    met_after  = 0;
    rise_delay = 0;
    for (int step = -1; step < ERROR_SWEEP_STEPS; step++) begin
      reference      = next_frame_cycle(100.0);
      read_cycle     = reference + rise_delay - STATUS_PIN_DELAY - 2 + step;
      traffic.cursor = reference * period_ns;
      void'(send_framing_error(make_event(3, 32'h5A00_0000 + step), 1));
      if (step >= 0) begin
        frame_for_cycle(read_cycle - READ_CYCLE);
        spi_expect(xch_spi_codec::command(OP_READ, ADDR_STATUS), ST_OK, ~32'h0000_0002,
                   "STATUS around the rise of ERROR");
      end
      while (status[1] !== 1'b1 && core_edges < reference + 2000)
        @(negedge clk_core);
      rise = reference;
      pins = cycle_pins(rise);
      while (rise < core_edges && pins[1] !== 1'b1) begin
        rise++;
        pins = cycle_pins(rise);
      end
      if (status[1] !== 1'b1)
        fail("status[1] still low 2000 core cycles after a framing error");
      if (step < 0)
        rise_delay = rise - reference;
      else if (rise - reference != rise_delay)
        fail($sformatf("bench: a repeat of the error raised status[1] %0d core cycles after its reference, the first %0d",
                       rise - reference, rise_delay));
      if (step >= 0 && read_cycle == rise - STATUS_PIN_DELAY - 1)
        met_last = 1;
      if (step >= 0 && read_cycle == rise - STATUS_PIN_DELAY)
        met_after = 1;
      if (step < 0) begin
        spi_expect(xch_spi_codec::command(OP_READ, ADDR_ID), ST_OK, '1, "ID with ERRORS set");
        check_pins("ERRORS set");
      end
      timed_write(ADDR_ERRORS, 32'hFFFF, 1, 0, "ERRORS clear");
    end
    if (!met_last || !met_after)
      fail("bench: the STATUS reads did not meet both the last cycle before ERROR and its first");
    $display("ERROR sweep: status[1] rose %0d core cycles after each reference", rise_delay);
    check_pins("after the ERROR sweep");
  endtask

  task automatic run_pin_access();
    bit [31:0] base;
    base = 32'h7800_0000;
    idle_stop();
    drain_stop(base);
    stopped_accesses();
    drain_end_sweep(base);
  endtask

  task automatic run_pin_resets();
    bit [31:0] base;
    base = 32'h7800_0000;
    drain_datapath_reset(base);
    drain_chip_reset(base);
    reset_frame_id();
    port_reset_id();
    error_sweep();
    check_counters("end of the run pin cases");
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    forever begin
      #(10000.0);
      if (watchdog_end > 0.0 && $realtime > watchdog_end) begin
        $display("BENCH FAIL watchdog: test %s still running at %0.0f ns", test_name, $realtime);
        $fatal(1, "watchdog");
      end
    end
  end

  initial begin
    scan_en   = 0;
    test_mode = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    bench_log::test = test_name;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    model           = new();
    second_model    = new();
    second_register = new();
    traffic         = new(model);
    watchdog_end    = 30.0e6;

    // Chip reset with every clock running. rst_n and spi_cs_n start inactive
    // and change after 1 ns, so that asynchronous clears see an edge from
    // any start state.
    #(1.0);
    rst_n        = 0;
    spi_cs_n     = 1;
    pins_watched = 1;
    #(2 * RESET_LOW);
    rst_n = 1;
    model.spi_reset();
    #(RESET_LOW);

    case (test_name)
      "workload":     test_workload();
      "regs":         test_registers();
      "access":       test_access();
      "binning":      test_binning();
      "ring":         test_ring();
      "backpressure": test_backpressure();
      "samebin":      test_samebin();
      "resets":       test_resets();
      "random":       test_random();
      "flush":        test_flush();
      "limits":       test_limits();
      "lockstep":     test_lockstep();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s simulated %0.1f us", test_name, $realtime / 1000.0);
    if (bench_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", bench_log::errors, test_name);
      $error("testbench failed");
    end
    $finish;
  end

endmodule
