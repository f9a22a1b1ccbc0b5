// ============================================================================
// xch_core.sv: core units, resets, clock gates and event bus
// ============================================================================

module xch_core #(
  parameter int NUM_PAIRS = 4
) (
  input  logic        clk_core,
  input  logic        clk_porta,
  input  logic        clk_portb,
  input  logic        clk_spi,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        porta_frame,
  input  logic [11:0] porta_data,
  input  logic        portb_frame,
  input  logic [11:0] portb_data,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic [1:0]  status
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Resets
  logic                          core_rst_n;
  logic [1:0]                    port_rst_n;
  logic                          porta_release;
  logic                          portb_release;
  logic [1:0]                    port_soft_n;
  logic [1:0]                    port_core_rst_n;
  logic [1:0]                    port_read_rst_n;
  logic                          dp_rst_n;
  logic                          dp_rst_n_regs;

  // Gated clocks
  logic                          clk_regs;
  logic                          clk_merge;
  logic [NUM_PAIRS-1:0]          clk_engine;
  logic                          regs_gate_enable;
  logic                          merge_gate_enable;
  logic                          merge_clock_enable;
  logic [NUM_PAIRS-1:0]          engine_gate_enable;

  // Receivers and FIFOs
  logic [1:0]                    rx_push;
  logic [1:0][35:0]              rx_push_data;
  logic [1:0]                    fifo_full;
  logic [1:0]                    framing_toggle;
  logic [1:0]                    drop_toggle;
  logic [1:0]                    framing_level;
  logic [1:0]                    drop_level;
  logic [1:0]                    framing_last;
  logic [1:0]                    drop_last;
  logic [1:0]                    framing_pulse;
  logic [1:0]                    drop_pulse;
  logic [1:0]                    fifo_valid;
  logic [1:0][35:0]              fifo_data;
  logic [1:0][11:0]              fifo_arrival;
  logic [1:0]                    fifo_pop;
  logic [11:0]                   now;

  // Merge and event bus
  logic                          cfg_run;
  logic [7:0]                    cfg_merge_wait;
  logic [31:0]                   cfg_flush;
  logic                          bus_valid;
  logic [2:0]                    bus_channel;
  logic [31:0]                   bus_time;
  logic                          bus_ready;
  logic [1:0]                    event_pulse;
  logic [1:0]                    flagged_pulse;
  logic                          merge_busy;
  logic [31:0]                   flush_count;
  logic                          flush_req;

  // Engines and banks
  logic [NUM_PAIRS-1:0]          cfg_enable;
  logic [NUM_PAIRS-1:0][2:0]     cfg_start_ch;
  logic [NUM_PAIRS-1:0][2:0]     cfg_stop_ch;
  logic [NUM_PAIRS-1:0][31:0]    cfg_offset;
  logic [NUM_PAIRS-1:0][4:0]     cfg_width;
  logic [NUM_PAIRS-1:0]          engine_ready;
  logic [NUM_PAIRS-1:0]          engine_busy;
  logic [NUM_PAIRS-1:0]          engine_live;
  logic [NUM_PAIRS-1:0]          engine_event;
  logic [NUM_PAIRS-1:0]          start_pulse;
  logic [NUM_PAIRS-1:0]          overflow_pulse;
  logic [2*NUM_PAIRS-1:0]        bank_busy;
  logic [2*NUM_PAIRS-1:0]        sat_pulse;
  logic                          datapath_busy;

  // Histogram access
  logic                          hist_read;
  logic                          hist_write;
  logic                          hist_all;
  logic [1:0]                    hist_pair;
  logic                          hist_odd;
  logic [7:0]                    hist_addr;
  logic [31:0]                   hist_wdata;
  logic                          hist_rvalid;
  logic [31:0]                   hist_rdata;
  logic [NUM_PAIRS-1:0]          even_read;
  logic [NUM_PAIRS-1:0]          even_write;
  logic [NUM_PAIRS-1:0]          odd_read;
  logic [NUM_PAIRS-1:0]          odd_write;
  logic [NUM_PAIRS-1:0][7:0]     acc_addr;
  logic [NUM_PAIRS-1:0][31:0]    acc_wdata;
  logic [NUM_PAIRS-1:0][31:0]    even_rdata;
  logic [NUM_PAIRS-1:0][31:0]    odd_rdata;
  logic [NUM_PAIRS-1:0]          access_active;

  // SPI
  logic [47:0]                   spi_frame;
  logic                          resp_valid;
  logic [39:0]                   resp_data;

  // ==========================================================================
  // Resets
  // ==========================================================================

  xch_reset_sync u_rst_core (
    .clk         (clk_core),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .rst_n       (core_rst_n)
  );

  // A port soft reset asserts at once on the port side and is released by
  // the port's own clock, so a port without a clock stays in reset.
  xch_reset_sync u_rst_porta (
    .clk         (clk_porta),
    .rst_async_n (rst_n & port_soft_n[0]),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .rst_n       (port_rst_n[0])
  );

  xch_reset_sync u_rst_portb (
    .clk         (clk_portb),
    .rst_async_n (rst_n & port_soft_n[1]),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .rst_n       (port_rst_n[1])
  );

  // The core sees a port leave reset through a flop of the port's own clock
  always_ff @(posedge clk_porta or negedge port_rst_n[0]) begin
    if (!port_rst_n[0]) begin
      porta_release <= 1'b0;
    end else begin
      porta_release <= 1'b1;
    end
  end

  always_ff @(posedge clk_portb or negedge port_rst_n[1]) begin
    if (!port_rst_n[1]) begin
      portb_release <= 1'b0;
    end else begin
      portb_release <= 1'b1;
    end
  end

  // Soft resets of the core domain come from register outputs, which scan
  // cannot control, so test mode takes the reset pin instead.
  xch_reset_mux u_select_read_a (
    .rst_func_n (port_core_rst_n[0]),
    .rst_test_n (rst_n),
    .test_mode  (test_mode),
    .rst_n      (port_read_rst_n[0])
  );

  xch_reset_mux u_select_read_b (
    .rst_func_n (port_core_rst_n[1]),
    .rst_test_n (rst_n),
    .test_mode  (test_mode),
    .rst_n      (port_read_rst_n[1])
  );

  xch_reset_mux u_select_dp (
    .rst_func_n (dp_rst_n_regs),
    .rst_test_n (rst_n),
    .test_mode  (test_mode),
    .rst_n      (dp_rst_n)
  );

  // ==========================================================================
  // Root clock gates
  // ==========================================================================

  xch_clock_gate u_gate_regs (
    .clk         (clk_core),
    .enable      (regs_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_regs)
  );

  // Gated registers also clear while their reset is held, so each gate stays
  // open for the datapath reset.
  assign merge_clock_enable = merge_gate_enable | ~dp_rst_n;

  xch_clock_gate u_gate_merge (
    .clk         (clk_core),
    .enable      (merge_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_merge)
  );

  // ==========================================================================
  // Receivers and port FIFOs
  // ==========================================================================

  xch_rx u_rx_a (
    .clk            (clk_porta),
    .rst_n          (port_rst_n[0]),
    .test_enable    (scan_en),
    .frame          (porta_frame),
    .data           (porta_data),
    .push           (rx_push[0]),
    .push_data      (rx_push_data[0]),
    .full           (fifo_full[0]),
    .framing_toggle (framing_toggle[0]),
    .drop_toggle    (drop_toggle[0])
  );

  xch_rx u_rx_b (
    .clk            (clk_portb),
    .rst_n          (port_rst_n[1]),
    .test_enable    (scan_en),
    .frame          (portb_frame),
    .data           (portb_data),
    .push           (rx_push[1]),
    .push_data      (rx_push_data[1]),
    .full           (fifo_full[1]),
    .framing_toggle (framing_toggle[1]),
    .drop_toggle    (drop_toggle[1])
  );

  xch_async_fifo #(
    .WIDTH (36),
    .DEPTH (16)
  ) u_fifo_a (
    .wr_clk      (clk_porta),
    .wr_rst_n    (port_rst_n[0]),
    .wr_push     (rx_push[0]),
    .wr_data     (rx_push_data[0]),
    .wr_full     (fifo_full[0]),
    .rd_clk      (clk_core),
    .rd_rst_n    (port_read_rst_n[0]),
    .rd_pop      (fifo_pop[0]),
    .rd_valid    (fifo_valid[0]),
    .rd_data     (fifo_data[0]),
    .rd_arrival  (fifo_arrival[0]),
    .rd_now      (now),
    .test_enable (scan_en)
  );

  xch_async_fifo #(
    .WIDTH (36),
    .DEPTH (16)
  ) u_fifo_b (
    .wr_clk      (clk_portb),
    .wr_rst_n    (port_rst_n[1]),
    .wr_push     (rx_push[1]),
    .wr_data     (rx_push_data[1]),
    .wr_full     (fifo_full[1]),
    .rd_clk      (clk_core),
    .rd_rst_n    (port_read_rst_n[1]),
    .rd_pop      (fifo_pop[1]),
    .rd_valid    (fifo_valid[1]),
    .rd_data     (fifo_data[1]),
    .rd_arrival  (fifo_arrival[1]),
    .rd_now      (now),
    .test_enable (scan_en)
  );

  // ==========================================================================
  // Receiver error toggles
  // ==========================================================================

  // The toggles reset with the receiver, so the synchronizers reset with the
  // port's read side and never count that return to zero.
  for (genvar i = 0; i < 2; i++) begin : u_port_toggle
    xch_sync u_sync_framing (
      .clk   (clk_core),
      .rst_n (port_read_rst_n[i]),
      .d     (framing_toggle[i]),
      .q     (framing_level[i])
    );

    xch_sync u_sync_drop (
      .clk   (clk_core),
      .rst_n (port_read_rst_n[i]),
      .d     (drop_toggle[i]),
      .q     (drop_level[i])
    );

    always_ff @(posedge clk_core or negedge port_read_rst_n[i]) begin
      if (!port_read_rst_n[i]) begin
        framing_last[i] <= 1'b0;
        drop_last[i]    <= 1'b0;
      end else begin
        framing_last[i] <= framing_level[i];
        drop_last[i]    <= drop_level[i];
      end
    end

    assign framing_pulse[i] = framing_level[i] ^ framing_last[i];
    assign drop_pulse[i]    = drop_level[i] ^ drop_last[i];
  end

  // ==========================================================================
  // Cycle count for arrival stamps
  // ==========================================================================

  // Only differences of this count are used, so it stops while no event
  // waits in a FIFO or in the merge.
  logic clk_now;

  xch_clock_gate u_gate_now (
    .clk         (clk_core),
    .enable      (fifo_valid[0] | fifo_valid[1] | merge_busy | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_now)
  );

  always_ff @(posedge clk_now or negedge core_rst_n) begin
    if (!core_rst_n) begin
      now <= 12'd0;
    end else begin
      now <= now + 12'd1;
    end
  end

  // ==========================================================================
  // Merge
  // ==========================================================================

  xch_merge u_merge (
    .clk             (clk_merge),
    .clk_free        (clk_core),
    .rst_n           (dp_rst_n),
    .test_enable     (scan_en),
    .pulse_rst_n     (core_rst_n),
    .cfg_run         (cfg_run),
    .cfg_merge_wait  (cfg_merge_wait),
    .a_valid         (fifo_valid[0]),
    .a_data          (fifo_data[0]),
    .a_arrival       (fifo_arrival[0]),
    .a_absent        (~port_core_rst_n[0]),
    .a_pop           (fifo_pop[0]),
    .b_valid         (fifo_valid[1]),
    .b_data          (fifo_data[1]),
    .b_arrival       (fifo_arrival[1]),
    .b_absent        (~port_core_rst_n[1]),
    .b_pop           (fifo_pop[1]),
    .now             (now),
    .bus_valid       (bus_valid),
    .bus_channel     (bus_channel),
    .bus_time        (bus_time),
    .bus_ready       (bus_ready),
    .a_event_pulse   (event_pulse[0]),
    .b_event_pulse   (event_pulse[1]),
    .a_flagged_pulse (flagged_pulse[0]),
    .b_flagged_pulse (flagged_pulse[1]),
    .busy            (merge_busy),
    .gate_enable     (merge_gate_enable)
  );

  assign bus_ready = &engine_ready;

  // ==========================================================================
  // Flush timer
  // ==========================================================================

  // One down-counter on the free clock serves every engine. It restarts on
  // each issued event and stops after it fires, and FLUSH = 0 never loads it.
  logic clk_flush;

  xch_clock_gate u_gate_flush (
    .clk         (clk_core),
    .enable      (bus_valid | (flush_count != 32'd0) | ~dp_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_flush)
  );

  always_ff @(posedge clk_flush or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      flush_count <= 32'd0;
    end else if (bus_valid) begin
      flush_count <= cfg_flush;
    end else begin
      flush_count <= flush_count - 32'd1;
    end
  end

  always_ff @(posedge clk_core or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      flush_req <= 1'b0;
    end else begin
      flush_req <= !bus_valid && (flush_count == 32'd1);
    end
  end

  // ==========================================================================
  // Pair engines and histogram banks
  // ==========================================================================

  for (genvar p = 0; p < NUM_PAIRS; p++) begin : u_engine

    logic        ring_men;
    logic        ring_wen;
    logic        ring_ren;
    logic [5:0]  ring_addr;
    logic [63:0] ring_din;
    logic [63:0] ring_bm;
    logic [63:0] ring_dout;
    logic        even_valid;
    logic [7:0]  even_addr;
    logic        odd_valid;
    logic [7:0]  odd_addr;

    // An idle engine takes the clock for an event of its own channels, or
    // for any event while its ring holds stops. The engine's and the banks'
    // own busy flags cover their counter pulses.
    assign engine_event[p] = bus_valid & cfg_enable[p]
                           & ((bus_channel == cfg_start_ch[p]) | (bus_channel == cfg_stop_ch[p]) | engine_live[p]);

    assign engine_gate_enable[p] = engine_event[p] | flush_req | ~dp_rst_n | engine_busy[p]
                                   | bank_busy[2*p] | bank_busy[2*p+1] | access_active[p];

    xch_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (engine_gate_enable[p]),
      .test_enable (scan_en),
      .gated_clk   (clk_engine[p])
    );

    xch_engine u_scan (
      .clk            (clk_engine[p]),
      .rst_n          (dp_rst_n),
      .test_enable    (scan_en),
      .cfg_enable     (cfg_enable[p]),
      .cfg_start_ch   (cfg_start_ch[p]),
      .cfg_stop_ch    (cfg_stop_ch[p]),
      .cfg_offset     (cfg_offset[p]),
      .cfg_width      (cfg_width[p]),
      .bus_valid      (bus_valid),
      .bus_channel    (bus_channel),
      .bus_time       (bus_time),
      .bus_ready      (engine_ready[p]),
      .flush_req      (flush_req),
      .ring_men       (ring_men),
      .ring_wen       (ring_wen),
      .ring_ren       (ring_ren),
      .ring_addr      (ring_addr),
      .ring_din       (ring_din),
      .ring_bm        (ring_bm),
      .ring_dout      (ring_dout),
      .even_valid     (even_valid),
      .even_addr      (even_addr),
      .odd_valid      (odd_valid),
      .odd_addr       (odd_addr),
      .busy           (engine_busy[p]),
      .ring_live      (engine_live[p]),
      .start_pulse    (start_pulse[p]),
      .overflow_pulse (overflow_pulse[p])
    );

    xch_sram_ring u_ring (
      .clk  (clk_engine[p]),
      .men  (ring_men),
      .wen  (ring_wen),
      .ren  (ring_ren),
      .addr (ring_addr),
      .din  (ring_din),
      .bm   (ring_bm),
      .dout (ring_dout)
    );

    xch_hist_bank u_bank_even (
      .clk         (clk_engine[p]),
      .rst_n       (dp_rst_n),
      .test_enable (scan_en),
      .inc_valid   (even_valid),
      .inc_addr    (even_addr),
      .acc_read    (even_read[p]),
      .acc_write   (even_write[p]),
      .acc_addr    (acc_addr[p]),
      .acc_wdata   (acc_wdata[p]),
      .acc_rdata   (even_rdata[p]),
      .busy        (bank_busy[2*p]),
      .sat_pulse   (sat_pulse[2*p])
    );

    xch_hist_bank u_bank_odd (
      .clk         (clk_engine[p]),
      .rst_n       (dp_rst_n),
      .test_enable (scan_en),
      .inc_valid   (odd_valid),
      .inc_addr    (odd_addr),
      .acc_read    (odd_read[p]),
      .acc_write   (odd_write[p]),
      .acc_addr    (acc_addr[p]),
      .acc_wdata   (acc_wdata[p]),
      .acc_rdata   (odd_rdata[p]),
      .busy        (bank_busy[2*p+1]),
      .sat_pulse   (sat_pulse[2*p+1])
    );

  end

  assign datapath_busy = merge_busy | (|engine_busy) | (|bank_busy);

  // ==========================================================================
  // Histogram readout
  // ==========================================================================

  xch_readout #(
    .NUM_PAIRS (NUM_PAIRS)
  ) u_readout (
    .clk         (clk_regs),
    .clk_pair    (clk_engine),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .req_read    (hist_read),
    .req_write   (hist_write),
    .req_all     (hist_all),
    .req_pair    (hist_pair),
    .req_odd     (hist_odd),
    .req_addr    (hist_addr),
    .req_wdata   (hist_wdata),
    .even_read   (even_read),
    .even_write  (even_write),
    .odd_read    (odd_read),
    .odd_write   (odd_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .even_rdata  (even_rdata),
    .odd_rdata   (odd_rdata),
    .pair_active (access_active),
    .rdata_valid (hist_rvalid),
    .rdata       (hist_rdata)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  xch_regs #(
    .NUM_PAIRS (NUM_PAIRS)
  ) u_regs (
    .clk             (clk_regs),
    .clk_free        (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .gate_enable     (regs_gate_enable),
    .spi_cs_n        (spi_cs_n),
    .spi_frame       (spi_frame),
    .resp_valid      (resp_valid),
    .resp_data       (resp_data),
    .port_release    ({portb_release, porta_release}),
    .port_soft_n     (port_soft_n),
    .port_core_rst_n (port_core_rst_n),
    .dp_rst_n        (dp_rst_n_regs),
    .cfg_run         (cfg_run),
    .cfg_merge_wait  (cfg_merge_wait),
    .cfg_flush       (cfg_flush),
    .cfg_enable      (cfg_enable),
    .cfg_start_ch    (cfg_start_ch),
    .cfg_stop_ch     (cfg_stop_ch),
    .cfg_offset      (cfg_offset),
    .cfg_width       (cfg_width),
    .event_pulse     (event_pulse),
    .flagged_pulse   (flagged_pulse),
    .framing_pulse   (framing_pulse),
    .drop_pulse      (drop_pulse),
    .start_pulse     (start_pulse),
    .overflow_pulse  (overflow_pulse),
    .sat_pulse       (sat_pulse),
    .datapath_busy   (datapath_busy),
    .hist_read       (hist_read),
    .hist_write      (hist_write),
    .hist_all        (hist_all),
    .hist_pair       (hist_pair),
    .hist_odd        (hist_odd),
    .hist_addr       (hist_addr),
    .hist_wdata      (hist_wdata),
    .hist_rvalid     (hist_rvalid),
    .hist_rdata      (hist_rdata),
    .status          (status)
  );

  // ==========================================================================
  // SPI slave
  // ==========================================================================

  xch_spi u_spi (
    .clk        (clk_spi),
    .rst_n      (rst_n),
    .cs_n       (spi_cs_n),
    .mosi       (spi_mosi),
    .test_mode  (test_mode),
    .miso       (spi_miso),
    .frame      (spi_frame),
    .resp_valid (resp_valid),
    .resp_data  (resp_data)
  );

endmodule
