# ============================================================================
# eco/testbench.patch: testbench of release 3.1
# ============================================================================
--- a/tb/sargasso_xch_tb.sv
+++ b/tb/sargasso_xch_tb.sv
@@ -107,6 +107,55 @@
   end
 
   // --------------------------------------------------------------------------
+  // Core cycles
+  // --------------------------------------------------------------------------
+
+  // Core cycle k runs from the k-th rising edge of clk_core to the next, so
+  // its falling edge lies at k * period_ns. The pins of every cycle are kept,
+  // as sampled on that falling edge.
+  localparam int PIN_HISTORY = 65536;
+
+  longint     core_edges     = 0;
+  realtime    core_edge_time = -1.0;
+  longint     cs_rise_cycle  = 0;
+  bit         cs_rise_exact  = 0;
+  logic [1:0] pin_history [PIN_HISTORY];
+
+  always @(posedge clk_core) begin
+    core_edges++;
+    core_edge_time = $realtime;
+  end
+
+  always @(negedge clk_core)
+    pin_history[core_edges % PIN_HISTORY] = status;
+
+  // The core cycle in which spi_cs_n rises. A rise on a core edge has no
+  // such cycle, so timed checks need an exact one.
+  function automatic void note_cs_rise();
+    cs_rise_cycle = core_edges;
+    cs_rise_exact = $realtime - core_edge_time > 0.01 && $realtime - core_edge_time < period_ns - 0.01;
+  endfunction
+
+  function automatic logic [1:0] cycle_pins(longint cycle);
+    return pin_history[cycle % PIN_HISTORY];
+  endfunction
+
+  // A command reads or writes its register in a fixed core cycle, counted
+  // from the one in which spi_cs_n rises: a read takes the value of cycle
+  // READ_CYCLE, and a write gives the new value from cycle WRITE_CYCLE on.
+  localparam int READ_CYCLE  = 3;
+  localparam int WRITE_CYCLE = 6;
+
+  // The cycle in which status[0] may rise, after the last accepted start,
+  // and the one in which status[1] may fall, after the last ERRORS write. A
+  // start from the stopped state must raise the pin in its cycle.
+  longint rise_cycle       = -1;
+  bit     rise_due         = 0;
+  bit     rise_exact       = 1;
+  longint error_fall_cycle = -1;
+  bit     error_fall_exact = 1;
+
+  // --------------------------------------------------------------------------
   // Event ports
   // --------------------------------------------------------------------------
 
@@ -305,6 +354,8 @@
   bit   [31:0]       pending_mask    = '1;
   string             pending_note    = "";
   bit                pending_hist    = 0;
+  bit                pending_status  = 0;
+  longint            pending_cycle   = 0;
   longint            hist_difference = 0;
 
   assign spi_mosi  = chain_mode == 2 ? second_out : host_mosi;
@@ -349,6 +400,7 @@
     spi_cs_n       = 1;
     frame_in_reset = rst_n !== 1'b1;
     last_frame_end = $realtime;
+    note_cs_rise();
     if (chain_mode != 0) begin
       second_register.response       = second_model.execute(second_register.end_frame());
       second_register.response_ready = 1;
@@ -398,15 +450,23 @@
   task automatic serve_frame();
     logic [95:0] receive;
     bit   [47:0] expected;
+    bit          was_running;
     wait_frame_gap();
     expected = model.expected_out();
     spi_shift(48, {48'd0, request_command}, receive);
     last_out = receive[47:0];
     compare_out(receive[47:0], expected, pending_mask, pending_note, pending_hist);
+    if (pending_status)
+      check_status_read(receive[39:0], pending_cycle);
+    was_running = model.run;
     model.frame_end(request_command, frame_in_reset);
-    pending_mask = request_mask;
-    pending_note = request_note != "" ? request_note : xch_spi_codec::text(request_command);
-    pending_hist = request_command[47:46] == OP_READ && request_command[45:32] >= ADDR_HIST_BASE;
+    note_pin_changes(request_command, was_running);
+    pending_mask   = request_mask;
+    pending_note   = request_note != "" ? request_note : xch_spi_codec::text(request_command);
+    pending_hist   = request_command[47:46] == OP_READ && request_command[45:32] >= ADDR_HIST_BASE;
+    pending_status = request_command[47:46] == OP_READ && request_command[45:32] == ADDR_STATUS
+                     && !frame_in_reset && cs_rise_exact;
+    pending_cycle  = cs_rise_cycle + READ_CYCLE + STATUS_PIN_DELAY;
     if (request_checked && !frame_in_reset && model.response[39:32] != request_want)
       fail($sformatf("bench: the model gives %s for %s where the test expects %s",
                      status_name(model.response[39:32]), xch_spi_codec::text(request_command),
@@ -456,6 +516,7 @@
     bit   [95:0] transmit;
     bit   [47:0] chip_expected;
     bit   [47:0] second_expected;
+    bit          was_running;
     logic [47:0] chip_actual;
     logic [47:0] second_actual;
     wait_frame_gap();
@@ -476,11 +537,14 @@
     if (second_actual !== second_expected)
       fail($sformatf("daisy chain mode %0d: second chip shifted out 0x%012h, expected 0x%012h",
                      chain_mode, second_actual, second_expected));
+    was_running = model.run;
     model.frame_end(request_command, frame_in_reset);
-    last_out     = chip_actual;
-    pending_mask = '1;
-    pending_note = $sformatf("%s in a chain", xch_spi_codec::text(request_command));
-    pending_hist = 0;
+    note_pin_changes(request_command, was_running);
+    last_out       = chip_actual;
+    pending_mask   = '1;
+    pending_note   = $sformatf("%s in a chain", xch_spi_codec::text(request_command));
+    pending_hist   = 0;
+    pending_status = 0;
   endtask
 
   task automatic spi_chain(bit [47:0] chip_command, bit [47:0] second_command);
@@ -539,6 +603,96 @@
       fail($sformatf("%s: scan_out %b in functional use", where, scan_out));
   endtask
 
+  // The pins in the cycle after a STATUS read took its value show what it
+  // read: ERROR, and RUN or DRAIN. Frames lie too far apart for DRAIN to be
+  // left set there by a histogram access or a clear.
+  function automatic void check_status_read(logic [39:0] response, longint cycle);
+    logic [1:0] read_pins;
+    if (response[39:32] !== ST_OK || core_edges - cycle >= PIN_HISTORY)
+      return;
+    read_pins = {response[STATUS_ERROR], response[STATUS_RUN] | response[STATUS_DRAIN]};
+    if (cycle_pins(cycle) !== read_pins)
+      fail($sformatf("status pins %b in core cycle %0d, the one after a STATUS read took 0x%02h, expected %b",
+                     cycle_pins(cycle), cycle, response[7:0], read_pins));
+  endfunction
+
+  // A pin keeps its old level up to the cycle in which its condition changes
+  // and shows the new one STATUS_PIN_DELAY cycles later
+  task automatic expect_pin_edge(int pin, bit level, longint change, string what);
+    string  seen;
+    string  wanted;
+    longint first;
+    longint last;
+    first = change - 3;
+    last  = change + STATUS_PIN_DELAY + 2;
+    while (core_edges <= last)
+      @(negedge clk_core);
+    for (longint cycle = first; cycle <= last; cycle++) begin
+      logic [1:0] pins;
+      pins   = cycle_pins(cycle);
+      seen   = {seen, $sformatf("%b", pins[pin])};
+      wanted = {wanted, (cycle < change + STATUS_PIN_DELAY) != level ? "1" : "0"};
+    end
+    if (seen != wanted)
+      fail($sformatf("%s: status[%0d] in core cycles %0d to %0d is %s, expected %s for a condition change in cycle %0d",
+                     what, pin, first, last, seen, wanted, change));
+  endtask
+
+  // Both pins are registers on the core clock that the chip reset clears, so
+  // they change only on a rising core edge or as rst_n falls, and are low in
+  // every cycle of the chip reset
+  bit pins_watched = 0;
+
+  always @(status)
+    if (pins_watched && rst_n !== 1'b0 && $realtime != core_edge_time)
+      fail($sformatf("status pins changed to %b %0.3f ns after a core clock edge", status,
+                     $realtime - core_edge_time));
+
+  always @(negedge clk_core)
+    if (pins_watched && rst_n === 1'b0 && status !== 2'b00)
+      fail($sformatf("status pins %b in the chip reset", status));
+
+  // Pin changes due to the last write
+  function automatic void note_pin_changes(bit [47:0] command, bit was_running);
+    if (frame_in_reset || model.response[39:32] != ST_OK || command[47:46] != OP_WRITE)
+      return;
+    if (command[45:32] == ADDR_CONTROL && command[0]) begin
+      rise_cycle = cs_rise_cycle + WRITE_CYCLE + STATUS_PIN_DELAY;
+      rise_exact = cs_rise_exact;
+      rise_due   = !was_running;
+    end
+    if (command[45:32] == ADDR_ERRORS) begin
+      error_fall_cycle = cs_rise_cycle + WRITE_CYCLE + STATUS_PIN_DELAY;
+      error_fall_exact = cs_rise_exact;
+    end
+  endfunction
+
+  // A cycle of a frame end on a core edge may lie one either side
+  function automatic bit pin_cycle_is(longint cycle, bit exact);
+    return core_edges == cycle || (!exact && core_edges >= cycle - 1 && core_edges <= cycle + 1);
+  endfunction
+
+  // status[0] rises only as a start takes effect, and status[1] falls only
+  // in the chip reset or as an ERRORS write takes effect
+  logic [1:0] pins_before;
+
+  always @(negedge clk_core) begin
+    if (pins_watched && rst_n === 1'b1) begin
+      if (pins_before[0] === 1'b0 && status[0] === 1'b1 && !pin_cycle_is(rise_cycle, rise_exact))
+        fail($sformatf("status[0] rose in core cycle %0d, %s", core_edges,
+                       rise_cycle < 0 ? "before any start"
+                       : $sformatf("where the last start raises it in cycle %0d", rise_cycle)));
+      if (rise_due && rise_exact && core_edges == rise_cycle && (pins_before[0] !== 1'b0 || status[0] !== 1'b1))
+        fail($sformatf("status[0] in core cycles %0d and %0d is %b%b after a start from the stopped state, expected 01",
+                       core_edges - 1, core_edges, pins_before[0], status[0]));
+      if (pins_before[1] === 1'b1 && status[1] === 1'b0 && !pin_cycle_is(error_fall_cycle, error_fall_exact))
+        fail($sformatf("status[1] fell in core cycle %0d, %s", core_edges,
+                       error_fall_cycle < 0 ? "before any ERRORS write"
+                       : $sformatf("where the last ERRORS write lowers it in cycle %0d", error_fall_cycle)));
+    end
+    pins_before = status;
+  end
+
   function automatic void counter_addresses(ref bit [13:0] addresses [$]);
     for (bit [13:0] address = ADDR_EVENTS_A; address <= ADDR_FLAGGED_B; address++)
       addresses.push_back(address);
@@ -2760,68 +2914,88 @@
   localparam int  RUN_PIN_ORDER [NUM_PAIRS] = '{0, 2, 1, 3};
   localparam real RUN_PIN_LIMIT = 40000.0;
 
-  // STATUS.DRAIN, and so status[0], is also set for up to three core cycles
-  // after a histogram access while stopped and at the end of a clear, while
-  // the bank busy flags run out. A longer rise after the drain fails.
-  localparam int RUN_PIN_PULSE_CYCLES = 3;
-
+  // STATUS.DRAIN is also set for up to three core cycles after a histogram
+  // access while stopped and at the end of a clear, while the bank busy
+  // flags run out. status[0] shows none of them, so once low it must stay
+  // low in every core cycle.
   bit      run_pin_watch = 0;
   logic    run_pin_last;
-  int      run_pin_rises;
+  bit      run_pin_low;
   int      run_pin_falls;
-  int      run_pin_long;
+  int      run_pin_high;
   realtime run_pin_fall;
   realtime run_pin_rise;
-  realtime run_pin_high_since;
-  realtime run_pin_longest;
 
-  // status[0] sampled in the middle of each core cycle, with its first fall,
-  // its first rise and the length of each rise after that fall
+  // status[0] sampled in the middle of each core cycle, with its first fall
+  // and the cycles in which it is high once it has been low
   always @(negedge clk_core) begin
-    if (run_pin_watch && status[0] !== run_pin_last) begin
-      if (status[0] === 1'b0) begin
+    if (run_pin_watch) begin
+      if (status[0] !== 1'b0 && run_pin_low) begin
+        if (run_pin_high == 0)
+          run_pin_rise = $realtime;
+        run_pin_high++;
+      end
+      if (status[0] === 1'b0 && run_pin_last !== 1'b0) begin
         if (run_pin_falls == 0)
           run_pin_fall = $realtime;
         run_pin_falls++;
-        if (run_pin_rises != 0) begin
-          if ($realtime - run_pin_high_since > run_pin_longest)
-            run_pin_longest = $realtime - run_pin_high_since;
-          if ($realtime - run_pin_high_since > (RUN_PIN_PULSE_CYCLES + 0.5) * period_ns)
-            run_pin_long++;
-        end
-      end else begin
-        if (run_pin_rises == 0)
-          run_pin_rise = $realtime;
-        run_pin_rises++;
-        run_pin_high_since = $realtime;
       end
+      if (status[0] === 1'b0)
+        run_pin_low = 1;
     end
     run_pin_last = status[0];
   end
 
   task automatic watch_run_pin();
-    run_pin_rises   = 0;
-    run_pin_falls   = 0;
-    run_pin_long    = 0;
-    run_pin_fall    = 0.0;
-    run_pin_rise    = 0.0;
-    run_pin_longest = 0.0;
-    run_pin_watch   = 1;
+    run_pin_low   = 0;
+    run_pin_falls = 0;
+    run_pin_high  = 0;
+    run_pin_fall  = 0.0;
+    run_pin_rise  = 0.0;
+    run_pin_watch = 1;
   endtask
 
   task automatic expect_run_pin_low(string where);
-    if (status[0] === 1'b1 && run_pin_rises != 0
-        && $realtime - run_pin_high_since > (RUN_PIN_PULSE_CYCLES + 0.5) * period_ns)
-      run_pin_long++;
-    if (run_pin_long != 0)
-      fail($sformatf("status[0] rose %0d times for over %0d core cycles %s, first %0.1f ns after it fell",
-                     run_pin_long, RUN_PIN_PULSE_CYCLES, where, run_pin_rise - run_pin_fall));
-    if (run_pin_rises != 0)
-      $display("run pin: %0d rises %s, the longest %0.1f ns, first %0.1f ns after the fall",
-               run_pin_rises, where, run_pin_longest, run_pin_rise - run_pin_fall);
+    if (run_pin_high != 0 && run_pin_falls != 0 && run_pin_fall < run_pin_rise)
+      fail($sformatf("status[0] high in %0d core cycles %s, first %0.1f ns after it fell", run_pin_high, where,
+                     run_pin_rise - run_pin_fall));
+    else if (run_pin_high != 0)
+      fail($sformatf("status[0] high in %0d core cycles %s, first at %0.1f ns", run_pin_high, where, run_pin_rise));
     run_pin_watch = 0;
   endtask
 
+  function automatic longint run_pin_fall_cycle();
+    return longint'(run_pin_fall / period_ns);
+  endfunction
+
+  // Frames that end in the middle of a chosen core cycle
+  task automatic frame_for_cycle(longint cycle);
+    realtime start;
+    start = cycle * period_ns - FRAME_LENGTH;
+    if (start < last_frame_end + CS_GAP - 0.001 || start < $realtime - 0.001)
+      fail($sformatf("bench: no frame can end in core cycle %0d any more", cycle));
+    else
+      #(start - $realtime);
+  endtask
+
+  // The first core cycle on a multiple of four in which a frame started now
+  // can end. At the 7.5 ns core period every such frame also meets both
+  // port clocks in one phase.
+  function automatic longint next_frame_cycle(real lead = 0.0);
+    realtime earliest;
+    earliest = last_frame_end + CS_GAP > $realtime ? last_frame_end + CS_GAP : $realtime;
+    return 4 * longint'($ceil((earliest + FRAME_LENGTH + lead) / (4 * period_ns)));
+  endfunction
+
+  // A write that changes the condition of one pin
+  task automatic timed_write(bit [13:0] address, bit [31:0] data, int pin, bit level, string what);
+    frame_for_cycle(next_frame_cycle());
+    write_register(address, data);
+    if (!cs_rise_exact)
+      fail($sformatf("bench: %s ended on a core clock edge", what));
+    expect_pin_edge(pin, level, cs_rise_cycle + WRITE_CYCLE, what);
+  endtask
+
   // A command is executed a few core cycles after spi_cs_n rises
   function automatic real execute_margin();
     return 20 * period_ns;
@@ -2893,14 +3067,15 @@
   endtask
 
   task automatic idle_stop();
-    if (!model.run)
-      start_run();
+    if (model.run)
+      stop_run();
+    timed_write(ADDR_CONTROL, 1, 0, 1, "start");
     settle(500.0);
     spi_expect(xch_spi_codec::command(OP_READ, ADDR_ID), ST_OK, '1, "ID while running");
     check_pins("running before an idle stop");
 
     watch_run_pin();
-    write_register(ADDR_CONTROL, 0);
+    timed_write(ADDR_CONTROL, 0, 0, 0, "stop with idle engines");
     #(execute_margin());
     if (run_pin_falls != 1)
       fail($sformatf("status[0] fell %0d times within %0.1f ns of a stop with idle engines", run_pin_falls,
@@ -3010,10 +3185,12 @@
 
     drain_pairs_setup(base);
     stop_with_queues(base, starts, owners, stop_end);
+    frame_for_cycle(next_frame_cycle());
     spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_COMMAND, COMMAND_RESET_DP), ST_OK, '1, "RESET_DP while draining");
     if (run_pin_falls != 0)
       fail($sformatf("status[0] fell %0.1f ns after the stop, before the datapath reset that meets the drain",
                      run_pin_fall - stop_end));
+    expect_pin_edge(0, 0, cs_rise_cycle + WRITE_CYCLE, "datapath reset during a drain");
     #(execute_margin());
     if (run_pin_falls != 1)
       fail($sformatf("status[0] fell %0d times within %0.1f ns of a datapath reset during a drain", run_pin_falls,
@@ -3119,11 +3296,172 @@
     stop_run();
   endtask
 
+  // Histogram reads and writes and both clears while stopped, each of which
+  // sets STATUS.DRAIN for a few cycles
+  task automatic stopped_accesses();
+    bit [13:0] addresses [$];
+    if (model.run)
+      stop_run();
+    wait_not_busy();
+    check_pins("stopped before histogram accesses");
+
+    watch_run_pin();
+    for (int pair = 0; pair < NUM_PAIRS; pair++)
+      for (int bin = 40; bin < 42; bin++) begin
+        write_register(hist_address(pair, bin), 32'h3100_0000 + 16 * pair + bin);
+        addresses.push_back(hist_address(pair, bin));
+      end
+    check_registers(addresses);
+    write_register(ADDR_COMMAND, COMMAND_CLEAR_HIST);
+    check_registers(addresses);
+    write_register(ADDR_COMMAND, COMMAND_CLEAR_COUNT);
+    spi_expect(xch_spi_codec::command(OP_READ, ADDR_ID), ST_OK, '1, "ID after clears while stopped");
+    spi_expect(xch_spi_codec::command(OP_READ, ADDR_STATUS), ST_OK, '1, "STATUS after clears while stopped");
+    nop();
+    expect_run_pin_low("through histogram reads, writes and clears while stopped");
+    check_pins("after histogram accesses while stopped");
+  endtask
+
+  // Repeats of one drain, each met by a STATUS read in another core cycle
+  // around its end, so that check_status_read compares the pins with DRAIN
+  // in each of those cycles. The first repeat finds the end, and every
+  // repeat must end in the same cycle after its stop.
+  localparam int DRAIN_SWEEP_STEPS = 6;
+
+  task automatic drain_end_sweep(inout bit [31:0] base);
+    xch_event  starts [$];
+    int        owners [$];
+    bit [31:0] counted [NUM_PAIRS];
+    int        processed [NUM_PAIRS];
+    realtime   stop_end;
+    longint    stop_cycle;
+    longint    read_cycle;
+    longint    drain_cycles;
+    longint    fall;
+    bit        met_last;
+    bit        met_after;
+
+    met_last     = 0;
+    met_after    = 0;
+    drain_cycles = 0;
+    for (int step = -1; step < DRAIN_SWEEP_STEPS; step++) begin
+      starts.delete();
+      owners.delete();
+      drain_pairs_setup(base);
+      frame_for_cycle(next_frame_cycle());
+      stop_with_queues(base, starts, owners, stop_end);
+      stop_cycle = cs_rise_cycle;
+      read_cycle = stop_cycle + drain_cycles - STATUS_PIN_DELAY - 3 + step;
+      if (step >= 0) begin
+        frame_for_cycle(read_cycle - READ_CYCLE);
+        spi_expect(xch_spi_codec::command(OP_READ, ADDR_STATUS), ST_OK, ~32'h0000_0044,
+                   "STATUS around the end of a drain");
+      end
+      while (run_pin_falls == 0 && $realtime < stop_end + RUN_PIN_LIMIT)
+        @(negedge clk_core);
+      if (run_pin_falls == 0)
+        fail($sformatf("status[0] still high %0.0f ns after the stop", RUN_PIN_LIMIT));
+      model.busy  = 0;
+      model.drain = 0;
+      fall        = run_pin_fall_cycle();
+      if (step < 0)
+        drain_cycles = fall - stop_cycle;
+      else if (fall - stop_cycle != drain_cycles)
+        fail($sformatf("bench: a repeat of the drain ended %0d core cycles after its stop, the first %0d",
+                       fall - stop_cycle, drain_cycles));
+      if (step >= 0 && read_cycle == fall - STATUS_PIN_DELAY - 1)
+        met_last = 1;
+      if (step >= 0 && read_cycle == fall - STATUS_PIN_DELAY)
+        met_after = 1;
+
+      // the model takes the starts without their bins, which the next
+      // datapath reset clears
+      for (int pair = 0; pair < NUM_PAIRS; pair++) begin
+        spi_expect(xch_spi_codec::command(OP_READ, pair_address(pair, PAIR_STARTS)), ST_OK, 0);
+        if (pair > 0)
+          counted[pair - 1] = last_out[31:0];
+      end
+      nop();
+      counted[NUM_PAIRS - 1] = last_out[31:0];
+      adopt_starts(starts, owners, counted, 0, processed);
+      expect_run_pin_low("after a drain of the sweep");
+    end
+    if (!met_last || !met_after)
+      fail("bench: the STATUS reads did not meet both the last cycle of the drain and the one after it");
+    $display("drain sweep: status[0] fell %0d core cycles after each stop", drain_cycles);
+    datapath_reset();
+  endtask
+
+  // Repeats of one framing error, each met by a STATUS read in another core
+  // cycle around the rise of ERROR, so that check_status_read compares
+  // status[1] with ERROR in each of those cycles. Each repeat ends with the
+  // ERRORS clear, whose fall is timed too.
+  localparam int ERROR_SWEEP_STEPS = 4;
+
+  task automatic error_sweep();
+    longint     reference;
+    longint     read_cycle;
+    longint     rise_delay;
+    longint     rise;
+    logic [1:0] pins;
+    bit         met_last;
+    bit         met_after;
+
+    if (model.run)
+      stop_run();
+    write_register(ADDR_ERRORS, 32'hFFFF);
+    check_pins("before the ERROR sweep");
+    met_last   = 0;
+    met_after  = 0;
+    rise_delay = 0;
+    for (int step = -1; step < ERROR_SWEEP_STEPS; step++) begin
+      reference      = next_frame_cycle(100.0);
+      read_cycle     = reference + rise_delay - STATUS_PIN_DELAY - 2 + step;
+      traffic.cursor = reference * period_ns;
+      void'(send_framing_error(make_event(3, 32'h5A00_0000 + step), 1));
+      if (step >= 0) begin
+        frame_for_cycle(read_cycle - READ_CYCLE);
+        spi_expect(xch_spi_codec::command(OP_READ, ADDR_STATUS), ST_OK, ~32'h0000_0002,
+                   "STATUS around the rise of ERROR");
+      end
+      while (status[1] !== 1'b1 && core_edges < reference + 2000)
+        @(negedge clk_core);
+      rise = reference;
+      pins = cycle_pins(rise);
+      while (rise < core_edges && pins[1] !== 1'b1) begin
+        rise++;
+        pins = cycle_pins(rise);
+      end
+      if (status[1] !== 1'b1)
+        fail("status[1] still low 2000 core cycles after a framing error");
+      if (step < 0)
+        rise_delay = rise - reference;
+      else if (rise - reference != rise_delay)
+        fail($sformatf("bench: a repeat of the error raised status[1] %0d core cycles after its reference, the first %0d",
+                       rise - reference, rise_delay));
+      if (step >= 0 && read_cycle == rise - STATUS_PIN_DELAY - 1)
+        met_last = 1;
+      if (step >= 0 && read_cycle == rise - STATUS_PIN_DELAY)
+        met_after = 1;
+      if (step < 0) begin
+        spi_expect(xch_spi_codec::command(OP_READ, ADDR_ID), ST_OK, '1, "ID with ERRORS set");
+        check_pins("ERRORS set");
+      end
+      timed_write(ADDR_ERRORS, 32'hFFFF, 1, 0, "ERRORS clear");
+    end
+    if (!met_last || !met_after)
+      fail("bench: the STATUS reads did not meet both the last cycle before ERROR and its first");
+    $display("ERROR sweep: status[1] rose %0d core cycles after each reference", rise_delay);
+    check_pins("after the ERROR sweep");
+  endtask
+
   task automatic run_pin_access();
     bit [31:0] base;
     base = 32'h7800_0000;
     idle_stop();
     drain_stop(base);
+    stopped_accesses();
+    drain_end_sweep(base);
   endtask
 
   task automatic run_pin_resets();
@@ -3133,6 +3471,7 @@
     drain_chip_reset(base);
     reset_frame_id();
     port_reset_id();
+    error_sweep();
     check_counters("end of the run pin cases");
   endtask
 
@@ -3169,8 +3508,9 @@
     // and change after 1 ns, so that asynchronous clears see an edge from
     // any start state.
     #(1.0);
-    rst_n    = 0;
-    spi_cs_n = 1;
+    rst_n        = 0;
+    spi_cs_n     = 1;
+    pins_watched = 1;
     #(2 * RESET_LOW);
     rst_n = 1;
     model.spi_reset();
