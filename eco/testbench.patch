# ============================================================================
# eco/testbench.patch: testbench of release 2.1
# ============================================================================
--- a/tb/sargasso_xch_tb.sv
+++ b/tb/sargasso_xch_tb.sv
@@ -533,8 +533,8 @@
   endfunction
 
   task automatic check_pins(string where);
-    if (status !== {model.errors != 0, model.run})
-      fail($sformatf("%s: status pins %b, expected %b", where, status, {model.errors != 0, model.run}));
+    if (status !== model.status_pins())
+      fail($sformatf("%s: status pins %b, expected %b", where, status, model.status_pins()));
     if (scan_out !== 4'b0000)
       fail($sformatf("%s: scan_out %b in functional use", where, scan_out));
   endtask
@@ -1176,6 +1176,8 @@
       fail($sformatf("frame after a frame that ended in reset shifted out 0x%012h", last_out));
     nop();
     check_counters("after the reset row");
+
+    run_pin_access();
   endtask
 
   // --------------------------------------------------------------------------
@@ -2193,6 +2195,8 @@
     model.spi_reset();
     settle(500.0);
     check_counters("after leaving test mode");
+
+    run_pin_resets();
   endtask
 
   // --------------------------------------------------------------------------
@@ -2742,6 +2746,397 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Test: run pin and ID
+  // --------------------------------------------------------------------------
+
+  // Pairs 0 and 1 start on port A and stop on channel 6, pairs 2 and 3 start
+  // on port B and stop on channel 2. The 127 stops of a ring lie 16 counts
+  // apart in range, so a start puts 127 increments into one bank and holds
+  // its engine for about 127 core cycles.
+  localparam int  RUN_PIN_STOPS  = 127;
+  localparam int  RUN_PIN_ROUNDS = 12;
+  localparam int  RUN_PIN_START [NUM_PAIRS] = '{0, 1, 4, 5};
+  localparam int  RUN_PIN_STOP  [NUM_PAIRS] = '{6, 6, 2, 2};
+  localparam int  RUN_PIN_ORDER [NUM_PAIRS] = '{0, 2, 1, 3};
+  localparam real RUN_PIN_LIMIT = 40000.0;
+
+  // STATUS.DRAIN, and so status[0], is also set for up to three core cycles
+  // after a histogram access while stopped and at the end of a clear, while
+  // the bank busy flags run out. A longer rise after the drain fails.
+  localparam int RUN_PIN_PULSE_CYCLES = 3;
+
+  bit      run_pin_watch = 0;
+  logic    run_pin_last;
+  int      run_pin_rises;
+  int      run_pin_falls;
+  int      run_pin_long;
+  realtime run_pin_fall;
+  realtime run_pin_rise;
+  realtime run_pin_high_since;
+  realtime run_pin_longest;
+
+  // status[0] sampled in the middle of each core cycle, with its first fall,
+  // its first rise and the length of each rise after that fall
+  always @(negedge clk_core) begin
+    if (run_pin_watch && status[0] !== run_pin_last) begin
+      if (status[0] === 1'b0) begin
+        if (run_pin_falls == 0)
+          run_pin_fall = $realtime;
+        run_pin_falls++;
+        if (run_pin_rises != 0) begin
+          if ($realtime - run_pin_high_since > run_pin_longest)
+            run_pin_longest = $realtime - run_pin_high_since;
+          if ($realtime - run_pin_high_since > (RUN_PIN_PULSE_CYCLES + 0.5) * period_ns)
+            run_pin_long++;
+        end
+      end else begin
+        if (run_pin_rises == 0)
+          run_pin_rise = $realtime;
+        run_pin_rises++;
+        run_pin_high_since = $realtime;
+      end
+    end
+    run_pin_last = status[0];
+  end
+
+  task automatic watch_run_pin();
+    run_pin_rises   = 0;
+    run_pin_falls   = 0;
+    run_pin_long    = 0;
+    run_pin_fall    = 0.0;
+    run_pin_rise    = 0.0;
+    run_pin_longest = 0.0;
+    run_pin_watch   = 1;
+  endtask
+
+  task automatic expect_run_pin_low(string where);
+    if (status[0] === 1'b1 && run_pin_rises != 0
+        && $realtime - run_pin_high_since > (RUN_PIN_PULSE_CYCLES + 0.5) * period_ns)
+      run_pin_long++;
+    if (run_pin_long != 0)
+      fail($sformatf("status[0] rose %0d times for over %0d core cycles %s, first %0.1f ns after it fell",
+                     run_pin_long, RUN_PIN_PULSE_CYCLES, where, run_pin_rise - run_pin_fall));
+    if (run_pin_rises != 0)
+      $display("run pin: %0d rises %s, the longest %0.1f ns, first %0.1f ns after the fall",
+               run_pin_rises, where, run_pin_longest, run_pin_rise - run_pin_fall);
+    run_pin_watch = 0;
+  endtask
+
+  // A command is executed a few core cycles after spi_cs_n rises
+  function automatic real execute_margin();
+    return 20 * period_ns;
+  endfunction
+
+  task automatic drain_pairs_setup(inout bit [31:0] base);
+    bit stored;
+    stored = 0;
+    foreach (model.engine[pair])
+      if (model.engine[pair].ring.size() != 0)
+        stored = 1;
+    if (stored)
+      datapath_reset();
+    for (int pair = 0; pair < NUM_PAIRS; pair++)
+      if (model.engine[pair].channels_value() != {23'd1, 1'b0, 3'(RUN_PIN_STOP[pair]), 1'b0, 3'(RUN_PIN_START[pair])}
+          || model.engine[pair].offset != 0 || model.engine[pair].width != 3)
+        configure_pair(pair, RUN_PIN_START[pair], RUN_PIN_STOP[pair], 1, 0, 3);
+    start_run();
+    restart_cursor();
+    for (int stop = 0; stop < RUN_PIN_STOPS; stop++) begin
+      void'(send(make_event(6, base + 16 * stop)));
+      void'(send(make_event(2, base + 16 * stop + 1)));
+    end
+    settle(1000.0);
+    base += 16 * RUN_PIN_STOPS + 16;
+  endtask
+
+  // Every engine gets starts in the last microsecond before RUN falls, more
+  // than it can finish by then. Starts that still wait in a port FIFO at the
+  // stop are discarded.
+  task automatic stop_with_queues(inout bit [31:0] base, ref xch_event starts [$], ref int owners [$],
+                                  output realtime stop_end);
+    stop_end       = next_frame_end();
+    traffic.cursor = stop_end - 60.0 * RUN_PIN_ROUNDS - 200.0;
+    for (int round = 0; round < RUN_PIN_ROUNDS; round++)
+      foreach (RUN_PIN_ORDER[index]) begin
+        xch_event start;
+        start = make_event(RUN_PIN_START[RUN_PIN_ORDER[index]], base);
+        void'(send(start, 0.0, 0));
+        starts.push_back(start);
+        owners.push_back(RUN_PIN_ORDER[index]);
+        base += 4;
+      end
+    watch_run_pin();
+    write_register(ADDR_CONTROL, 0);
+    stop_end    = last_frame_end;
+    model.busy  = 1;
+    model.drain = 1;
+  endtask
+
+  // The model takes each pair's first starts, as many as the chip counted.
+  // Every start counts in EVENTS, processed or discarded.
+  task automatic adopt_starts(xch_event starts [$], int owners [$], bit [31:0] counted [NUM_PAIRS],
+                              bit feed, output int processed [NUM_PAIRS]);
+    int sent [NUM_PAIRS];
+    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
+      processed[pair] = counted[pair] - model.engine[pair].starts;
+      sent[pair]      = 0;
+      expect_range($sformatf("starts of pair %0d around the stop", pair), processed[pair], 1, RUN_PIN_ROUNDS);
+    end
+    foreach (starts[index]) begin
+      model.run = feed && sent[owners[index]] < processed[owners[index]];
+      model.take(starts[index]);
+      sent[owners[index]]++;
+    end
+    model.run = 0;
+    for (int pair = 0; pair < NUM_PAIRS; pair++)
+      model.engine[pair].starts = counted[pair];
+  endtask
+
+  task automatic idle_stop();
+    if (!model.run)
+      start_run();
+    settle(500.0);
+    spi_expect(xch_spi_codec::command(OP_READ, ADDR_ID), ST_OK, '1, "ID while running");
+    check_pins("running before an idle stop");
+
+    watch_run_pin();
+    write_register(ADDR_CONTROL, 0);
+    #(execute_margin());
+    if (run_pin_falls != 1)
+      fail($sformatf("status[0] fell %0d times within %0.1f ns of a stop with idle engines", run_pin_falls,
+                     execute_margin()));
+
+    spi_expect(xch_spi_codec::command(OP_READ, ADDR_STATUS), ST_OK, '1, "STATUS after an idle stop");
+    spi_expect(xch_spi_codec::command(OP_READ, ADDR_ID), ST_OK, '1, "ID after an idle stop");
+    nop();
+    expect_run_pin_low("after a stop with idle engines");
+    check_pins("after an idle stop");
+  endtask
+
+  // The host waits for status[0] to fall and then reads the histograms,
+  // which must hold every start that the chip counted
+  task automatic drain_stop(inout bit [31:0] base);
+    xch_event  starts [$];
+    int        owners [$];
+    bit [13:0] addresses [$];
+    bit [31:0] values [$];
+    bit [31:0] counted [NUM_PAIRS];
+    int        processed [NUM_PAIRS];
+    realtime   stop_end;
+    real       longest;
+
+    drain_pairs_setup(base);
+    stop_with_queues(base, starts, owners, stop_end);
+    wait_frame_gap();
+    if (run_pin_falls == 0) begin
+      spi_expect(xch_spi_codec::command(OP_READ, ADDR_STATUS), ST_OK, '1, "STATUS while draining");
+      if (run_pin_falls != 0)
+        fail($sformatf("status[0] fell %0.1f ns after the stop, before the frame that meets the drain",
+                       run_pin_fall - stop_end));
+    end
+
+    while (run_pin_falls == 0 && $realtime < stop_end + RUN_PIN_LIMIT)
+      @(negedge clk_core);
+    if (run_pin_falls == 0)
+      fail($sformatf("status[0] still high %0.0f ns after the stop", RUN_PIN_LIMIT));
+    model.busy  = 0;
+    model.drain = 0;
+
+    // histograms right after the fall
+    for (int pair = 0; pair < NUM_PAIRS; pair++)
+      addresses.push_back(hist_address(pair, 128 + pair));
+    addresses.push_back(ADDR_STATUS);
+    for (int pair = 0; pair < NUM_PAIRS; pair++)
+      addresses.push_back(pair_address(pair, PAIR_STARTS));
+    foreach (addresses[index]) begin
+      spi(xch_spi_codec::command(OP_READ, addresses[index]), addresses[index] == ADDR_STATUS ? '1 : 0,
+          $sformatf("read 0x%04h once status[0] fell", addresses[index]), 1, ST_OK);
+      if (index > 0)
+        values.push_back(last_out[31:0]);
+    end
+    nop();
+    values.push_back(last_out[31:0]);
+    for (int pair = 0; pair < NUM_PAIRS; pair++)
+      counted[pair] = values[NUM_PAIRS + 1 + pair];
+    adopt_starts(starts, owners, counted, 1, processed);
+
+    longest = 0.0;
+    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
+      if (processed[pair] < 3)
+        fail($sformatf("pair %0d took only %0d starts, so its engine had no queue at the stop", pair,
+                       processed[pair]));
+      if (values[pair] != model.hist(pair, 128 + pair))
+        fail($sformatf("HIST pair %0d bin %0d read once status[0] fell is %0d, expected %0d", pair, 128 + pair,
+                       values[pair], model.hist(pair, 128 + pair)));
+      if (processed[pair] * (RUN_PIN_STOPS + 17) * period_ns > longest)
+        longest = processed[pair] * (RUN_PIN_STOPS + 17) * period_ns;
+    end
+    if (run_pin_fall - stop_end > longest + execute_margin())
+      fail($sformatf("status[0] fell %0.1f ns after the stop, later than the %0.1f ns that the queued starts take",
+                     run_pin_fall - stop_end, longest));
+    $display("drain: status[0] fell %0.1f ns after the stop, starts %0d %0d %0d %0d", run_pin_fall - stop_end,
+             processed[0], processed[1], processed[2], processed[3]);
+
+    // first and last bins of every pair
+    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
+      int low;
+      int high;
+      low  = NUM_BINS;
+      high = 0;
+      for (int bin = 0; bin < NUM_BINS; bin++)
+        if (model.hist(pair, bin) != 0) begin
+          if (bin < low)
+            low = bin;
+          high = bin;
+        end
+      spi(xch_spi_codec::command(OP_READ, hist_address(pair, low)), '1, $sformatf("HIST pair %0d bin %0d", pair, low));
+      spi(xch_spi_codec::command(OP_READ, hist_address(pair, high)), '1, $sformatf("HIST pair %0d bin %0d", pair, high));
+    end
+    nop();
+    expect_run_pin_low("after the drain");
+    check_counters("after the drain");
+  endtask
+
+  // The datapath reset meets the drain, so status[0] falls with it and stays
+  // low through the histogram clear
+  task automatic drain_datapath_reset(inout bit [31:0] base);
+    xch_event  starts [$];
+    int        owners [$];
+    bit [13:0] addresses [$];
+    bit [31:0] values [$];
+    bit [31:0] counted [NUM_PAIRS];
+    int        processed [NUM_PAIRS];
+    realtime   stop_end;
+
+    drain_pairs_setup(base);
+    stop_with_queues(base, starts, owners, stop_end);
+    spi_expect(xch_spi_codec::command(OP_WRITE, ADDR_COMMAND, COMMAND_RESET_DP), ST_OK, '1, "RESET_DP while draining");
+    if (run_pin_falls != 0)
+      fail($sformatf("status[0] fell %0.1f ns after the stop, before the datapath reset that meets the drain",
+                     run_pin_fall - stop_end));
+    #(execute_margin());
+    if (run_pin_falls != 1)
+      fail($sformatf("status[0] fell %0d times within %0.1f ns of a datapath reset during a drain", run_pin_falls,
+                     execute_margin()));
+    model.busy  = 0;
+    model.drain = 0;
+
+    // ID in the frame shifted across the reset and its clear
+    addresses = '{ADDR_ID, ADDR_STATUS, hist_address(0, 130), hist_address(3, 131)};
+    for (int pair = 0; pair < NUM_PAIRS; pair++)
+      addresses.push_back(pair_address(pair, PAIR_STARTS));
+    foreach (addresses[index]) begin
+      spi(xch_spi_codec::command(OP_READ, addresses[index]), index < 4 ? '1 : 0,
+          $sformatf("read 0x%04h after a datapath reset during a drain", addresses[index]), 1, ST_OK);
+      if (index > 4)
+        values.push_back(last_out[31:0]);
+    end
+    nop();
+    values.push_back(last_out[31:0]);
+    for (int pair = 0; pair < NUM_PAIRS; pair++)
+      counted[pair] = values[pair];
+    adopt_starts(starts, owners, counted, 0, processed);
+    expect_run_pin_low("through a datapath reset during a drain");
+  endtask
+
+  // A chip reset of the minimum length early in the drain, with no frame
+  // open
+  task automatic drain_chip_reset(inout bit [31:0] base);
+    xch_event starts [$];
+    int       owners [$];
+    realtime  stop_end;
+    realtime  reset_start;
+
+    drain_pairs_setup(base);
+    stop_with_queues(base, starts, owners, stop_end);
+    #(stop_end + 400.0 - $realtime);
+    @(posedge clk_core);
+    #(1.0);
+    if (run_pin_falls != 0 || status[0] !== 1'b1)
+      fail($sformatf("status[0] fell %0.1f ns after the stop, before the chip reset that meets the drain",
+                     run_pin_fall - stop_end));
+    rst_n = 0;
+    model.chip_reset();
+    reset_start = $realtime;
+    #(1.0);
+    check_pins("1 ns into a chip reset during a drain");
+    #(RESET_LOW - 1.0);
+    rst_n = 1;
+    model.spi_reset();
+    if (run_pin_falls != 1 || run_pin_fall > reset_start + period_ns)
+      fail($sformatf("status[0] fell %0d times in a chip reset during a drain, first %0.1f ns after it began",
+                     run_pin_falls, run_pin_fall - reset_start));
+
+    spi_expect(xch_spi_codec::command(OP_READ, ADDR_ID), ST_OK, '1, "ID after a chip reset during a drain");
+    if (last_out !== 48'h00_A5_0000_0000)
+      fail($sformatf("first frame after a chip reset during a drain shifted out 0x%012h", last_out));
+    spi_expect(xch_spi_codec::command(OP_READ, ADDR_STATUS), ST_OK, '1, "STATUS after a chip reset during a drain");
+    nop();
+    expect_run_pin_low("after a chip reset during a drain");
+  endtask
+
+  // An ID read whose frame ends while rst_n is low is not executed
+  task automatic reset_frame_id();
+    realtime frame_end;
+    frame_end = next_frame_end();
+    reset_pulse_at(frame_end - 1000.0, 1200.0);
+    spi(xch_spi_codec::command(OP_READ, ADDR_ID));
+    if (!frame_in_reset)
+      fail("bench: the ID read did not end in reset");
+    spi_expect(xch_spi_codec::command(OP_READ, ADDR_ID), ST_OK, '1, "ID after an ID read that ended in reset");
+    if (last_out !== 48'h00_A5_0000_0000)
+      fail($sformatf("frame after an ID read that ended in reset shifted out 0x%012h", last_out));
+    nop();
+  endtask
+
+  // Each port is held in reset by its stopped clock while ID and STATUS are
+  // read, with the acquisition running
+  task automatic port_reset_id();
+    if (!model.run)
+      start_run();
+    for (int port = 0; port < 2; port++) begin
+      settle(200.0);
+      port_clock_on[port] = 0;
+      #(2 * PORT_PERIOD);
+      write_register(ADDR_COMMAND, port ? COMMAND_RESET_B : COMMAND_RESET_A);
+      model.port_reset[port] = 1;
+      spi_expect(xch_spi_codec::command(OP_READ, ADDR_ID), ST_OK, '1,
+                 $sformatf("ID with port %0d held in reset", port));
+      spi_expect(xch_spi_codec::command(OP_READ, ADDR_STATUS), ST_OK, '1,
+                 $sformatf("STATUS with port %0d held in reset", port));
+      check_pins($sformatf("port %0d held in reset", port));
+
+      port_clock_on[port] = 1;
+      #(10 * PORT_PERIOD);
+      model.port_reset[port] = 0;
+      spi_expect(xch_spi_codec::command(OP_READ, ADDR_ID), ST_OK, '1,
+                 $sformatf("ID after port %0d left reset", port));
+      spi_expect(xch_spi_codec::command(OP_READ, ADDR_STATUS), ST_OK, '1,
+                 $sformatf("STATUS after port %0d left reset", port));
+      nop();
+      check_pins($sformatf("port %0d out of reset", port));
+    end
+    stop_run();
+  endtask
+
+  task automatic run_pin_access();
+    bit [31:0] base;
+    base = 32'h7800_0000;
+    idle_stop();
+    drain_stop(base);
+  endtask
+
+  task automatic run_pin_resets();
+    bit [31:0] base;
+    base = 32'h7800_0000;
+    drain_datapath_reset(base);
+    drain_chip_reset(base);
+    reset_frame_id();
+    port_reset_id();
+    check_counters("end of the run pin cases");
+  endtask
+
+  // --------------------------------------------------------------------------
   // Run
   // --------------------------------------------------------------------------
 
