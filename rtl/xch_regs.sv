// ============================================================================
// xch_regs.sv: register file, command execution and soft resets
// ============================================================================

module xch_regs #(
  parameter int NUM_PAIRS = 4
) (
  input  logic                          clk,
  input  logic                          clk_free,
  input  logic                          rst_n,
  input  logic                          test_enable,
  output logic                          gate_enable,

  input  logic                          spi_cs_n,
  input  logic [47:0]                   spi_frame,
  output logic                          resp_valid,
  output logic [39:0]                   resp_data,

  input  logic [1:0]                    port_release,
  output logic [1:0]                    port_soft_n,
  output logic [1:0]                    port_core_rst_n,
  output logic                          dp_rst_n,

  output logic                          cfg_run,
  output logic [7:0]                    cfg_merge_wait,
  output logic [31:0]                   cfg_flush,
  output logic [NUM_PAIRS-1:0]          cfg_enable,
  output logic [NUM_PAIRS-1:0][2:0]     cfg_start_ch,
  output logic [NUM_PAIRS-1:0][2:0]     cfg_stop_ch,
  output logic [NUM_PAIRS-1:0][31:0]    cfg_offset,
  output logic [NUM_PAIRS-1:0][4:0]     cfg_width,

  input  logic [1:0]                    event_pulse,
  input  logic [1:0]                    flagged_pulse,
  input  logic [1:0]                    framing_pulse,
  input  logic [1:0]                    drop_pulse,
  input  logic [NUM_PAIRS-1:0]          start_pulse,
  input  logic [NUM_PAIRS-1:0]          overflow_pulse,
  input  logic [2*NUM_PAIRS-1:0]        sat_pulse,
  input  logic                          datapath_busy,

  output logic                          hist_read,
  output logic                          hist_write,
  output logic                          hist_all,
  output logic [1:0]                    hist_pair,
  output logic                          hist_odd,
  output logic [7:0]                    hist_addr,
  output logic [31:0]                   hist_wdata,
  input  logic                          hist_rvalid,
  input  logic [31:0]                   hist_rdata,

  output logic [1:0]                    status
);

  // ==========================================================================
  // Codes and reset values
  // ==========================================================================

  localparam logic [31:0] ID_VALUE          = 32'h5843_4803;
  localparam logic [7:0]  MERGE_WAIT_RESET  = 8'd16;
  localparam logic [31:0] FLUSH_RESET       = 32'h0100_0000;

  localparam logic [1:0]  OP_NOP            = 2'd0;
  localparam logic [1:0]  OP_READ           = 2'd1;
  localparam logic [1:0]  OP_WRITE          = 2'd2;

  localparam logic [7:0]  STATUS_OK         = 8'hA0;
  localparam logic [7:0]  STATUS_BUSY       = 8'hA1;
  localparam logic [7:0]  STATUS_RUNNING    = 8'hA2;
  localparam logic [7:0]  STATUS_BAD_VALUE  = 8'hA3;
  localparam logic [7:0]  STATUS_BAD_ADDR   = 8'hA4;

  localparam logic [5:0]  PORT_RESET_CYCLES = 6'd32;
  localparam logic [4:0]  DP_RESET_CYCLES   = 5'd16;
  localparam logic [4:0]  WIDTH_MAX         = 5'd22;
  localparam logic [32:0] RANGE_LIMIT       = 33'h0_8000_0000;

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_DECODE,
    STEP_CHECK,
    STEP_EXECUTE,
    STEP_READ
  } step_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic                       cs_n_sync;
  logic                       cs_n_last;
  logic                       cs_rise;
  logic [1:0]                 port_released;

  step_t                      step;
  logic [1:0]                 cmd_op;
  logic [13:0]                cmd_addr;
  logic [31:0]                cmd_data;
  logic [7:0]                 status_code;
  logic [31:0]                read_word;
  logic                       check_range;
  logic [31:0]                new_offset;
  logic [4:0]                 new_width;

  logic                       run;
  logic [15:0]                errors;
  logic [1:0][31:0]           events;
  logic [1:0][15:0]           framing;
  logic [1:0][15:0]           dropped;
  logic [1:0][15:0]           flagged;
  logic [NUM_PAIRS-1:0][31:0] starts;
  logic [NUM_PAIRS-1:0][15:0] overflows;

  logic [1:0][5:0]            port_count;
  logic [4:0]                 dp_count;
  logic                       clear_active;
  logic [7:0]                 clear_addr;

  logic                       sel_global;
  logic [2:0]                 pair_group;
  logic [1:0]                 reg_pair;
  logic                       sel_pair;
  logic                       sel_hist;
  logic                       sel_id;
  logic                       sel_control;
  logic                       sel_status;
  logic                       sel_command;
  logic                       sel_errors;
  logic                       sel_merge_wait;
  logic                       sel_flush;
  logic                       sel_counter;
  logic                       sel_channels;
  logic                       sel_offset;
  logic                       sel_width;
  logic                       sel_readable;
  logic                       sel_config;
  logic                       command_clears;

  logic                       drain;
  logic                       busy;
  logic [7:0]                 state_status;
  logic [7:0]                 decode_status;
  logic [31:0]                status_word;
  logic [31:0]                global_word;
  logic [31:0]                pair_word;
  logic [32:0]                range_end;
  logic                       bad_value;

  logic                       execute;
  logic                       write_ok;
  logic                       hist_read_start;
  logic                       hist_write_start;
  logic [1:0]                 port_start;
  logic                       dp_start;
  logic                       clear_hist_start;
  logic                       clear_count;
  logic [15:0]                error_set;
  logic [15:0]                error_clear;
  logic                       pulse_any;
  logic                       port_update;
  logic                       response_done;

  // ==========================================================================
  // Synchronizers on the free clock
  // ==========================================================================

  xch_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_cs_n (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_n_sync)
  );

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      cs_n_last <= 1'b1;
    end else begin
      cs_n_last <= cs_n_sync;
    end
  end

  // The frame register is stable here, because spi_sclk has stopped
  assign cs_rise = cs_n_sync & ~cs_n_last;

  // Release of each port's own reset, seen from the core
  for (genvar i = 0; i < 2; i++) begin : u_port_release
    xch_sync u_sync (
      .clk   (clk_free),
      .rst_n (rst_n),
      .d     (port_release[i]),
      .q     (port_released[i])
    );
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign sel_global = (cmd_addr[13:4] == 10'd0);
  assign pair_group = cmd_addr[5:3] - 3'd2;
  assign reg_pair   = pair_group[1:0];
  assign sel_pair   = (cmd_addr[13:6] == 8'd0) && (cmd_addr[5:4] != 2'd0)
                      && (int'(pair_group) < NUM_PAIRS) && (cmd_addr[2:0] <= 3'd4);
  assign sel_hist   = (cmd_addr[13:11] == 3'b100) && (int'(cmd_addr[10:9]) < NUM_PAIRS);

  assign sel_id         = sel_global && (cmd_addr[3:0] == 4'h0);
  assign sel_control    = sel_global && (cmd_addr[3:0] == 4'h1);
  assign sel_status     = sel_global && (cmd_addr[3:0] == 4'h2);
  assign sel_command    = sel_global && (cmd_addr[3:0] == 4'h3);
  assign sel_errors     = sel_global && (cmd_addr[3:0] == 4'h4);
  assign sel_merge_wait = sel_global && (cmd_addr[3:0] == 4'h5);
  assign sel_flush      = sel_global && (cmd_addr[3:0] == 4'h6);
  assign sel_counter    = sel_global && cmd_addr[3];
  assign sel_channels   = sel_pair && (cmd_addr[2:0] == 3'd0);
  assign sel_offset     = sel_pair && (cmd_addr[2:0] == 3'd1);
  assign sel_width      = sel_pair && (cmd_addr[2:0] == 3'd2);

  assign sel_readable   = sel_id | sel_control | sel_status | sel_command | sel_errors
                          | sel_merge_wait | sel_flush | sel_counter | sel_pair;
  assign sel_config     = sel_merge_wait | sel_flush | sel_channels | sel_offset | sel_width;
  assign command_clears = cmd_data[4] | cmd_data[5];

  // ==========================================================================
  // Access outcome
  // ==========================================================================

  // The clear and the datapath reset keep the banks and engines busy on
  // their own, so neither counts as a drain.
  assign drain = ~run & dp_rst_n & ~clear_active & datapath_busy;
  assign busy  = clear_active | ~dp_rst_n | drain;

  assign state_status = run  ? STATUS_RUNNING :
                        busy ? STATUS_BUSY    :
                               STATUS_OK;

  always_comb begin
    decode_status = STATUS_BAD_ADDR;
    case (cmd_op)
      OP_NOP: begin
        decode_status = STATUS_OK;
      end
      OP_READ: begin
        if (sel_hist) begin
          decode_status = state_status;
        end else if (sel_readable) begin
          decode_status = STATUS_OK;
        end
      end
      OP_WRITE: begin
        if (sel_hist || sel_config) begin
          decode_status = state_status;
        end else if (sel_control) begin
          decode_status = busy ? STATUS_BUSY : STATUS_OK;
        end else if (sel_command) begin
          decode_status = command_clears ? state_status : STATUS_OK;
        end else if (sel_errors) begin
          decode_status = STATUS_OK;
        end
      end
      default: begin
        decode_status = STATUS_BAD_ADDR;
      end
    endcase
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  assign status_word = {25'd0, drain, ~dp_rst_n, ~port_core_rst_n[1], ~port_core_rst_n[0],
                        busy, |errors, run};

  always_comb begin
    case (cmd_addr[3:0])
      4'h0:    global_word = ID_VALUE;
      4'h1:    global_word = {31'd0, run};
      4'h2:    global_word = status_word;
      4'h4:    global_word = {16'd0, errors};
      4'h5:    global_word = {24'd0, cfg_merge_wait};
      4'h6:    global_word = cfg_flush;
      4'h8:    global_word = events[0];
      4'h9:    global_word = events[1];
      4'hA:    global_word = {16'd0, framing[0]};
      4'hB:    global_word = {16'd0, framing[1]};
      4'hC:    global_word = {16'd0, dropped[0]};
      4'hD:    global_word = {16'd0, dropped[1]};
      4'hE:    global_word = {16'd0, flagged[0]};
      4'hF:    global_word = {16'd0, flagged[1]};
      default: global_word = 32'd0;
    endcase
  end

  always_comb begin
    pair_word = 32'd0;
    for (int p = 0; p < NUM_PAIRS; p++) begin
      if (reg_pair == 2'(p)) begin
        case (cmd_addr[2:0])
          3'd0:    pair_word = {23'd0, cfg_enable[p], 1'b0, cfg_stop_ch[p], 1'b0, cfg_start_ch[p]};
          3'd1:    pair_word = cfg_offset[p];
          3'd2:    pair_word = {27'd0, cfg_width[p]};
          3'd3:    pair_word = starts[p];
          3'd4:    pair_word = {16'd0, overflows[p]};
          default: pair_word = 32'd0;
        endcase
      end
    end
  end

  // ==========================================================================
  // Range check
  // ==========================================================================

  assign range_end = {1'b0, new_offset} + (33'd1 << (6'd9 + {1'b0, new_width}));
  assign bad_value = (new_width > WIDTH_MAX) || (range_end > RANGE_LIMIT);

  // ==========================================================================
  // Command sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else if (cs_rise) begin
      step <= STEP_DECODE;
    end else begin
      case (step)
        STEP_DECODE:  step <= STEP_CHECK;
        STEP_CHECK:   step <= STEP_EXECUTE;
        STEP_EXECUTE: step <= hist_read_start ? STEP_READ : STEP_IDLE;
        STEP_READ:    step <= hist_rvalid ? STEP_IDLE : STEP_READ;
        default:      step <= STEP_IDLE;
      endcase
    end
  end

  // Each register gate also opens while rst_n is low, so that its registers
  // clear on a clock edge from any start state.
  logic clk_command;

  xch_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (cs_rise || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (clk_command)
  );

  always_ff @(posedge clk_command or negedge rst_n) begin
    if (!rst_n) begin
      cmd_op   <= OP_NOP;
      cmd_addr <= 14'd0;
      cmd_data <= 32'd0;
    end else begin
      cmd_op   <= spi_frame[47:46];
      cmd_addr <= spi_frame[45:32];
      cmd_data <= spi_frame[31:0];
    end
  end

  // Decode results
  // status_code keeps its load multiplexer, because its second load waits
  // for the range adder, which is too deep for a gate enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_code <= STATUS_OK;
    end else if (step == STEP_DECODE) begin
      status_code <= decode_status;
    end else if (step == STEP_CHECK) begin
      if (check_range && bad_value) begin
        status_code <= STATUS_BAD_VALUE;
      end
    end
  end

  logic clk_decode;

  xch_clock_gate u_gate_decode (
    .clk         (clk),
    .enable      (step == STEP_DECODE || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (clk_decode)
  );

  always_ff @(posedge clk_decode or negedge rst_n) begin
    if (!rst_n) begin
      read_word   <= 32'd0;
      check_range <= 1'b0;
      new_offset  <= 32'd0;
      new_width   <= 5'd0;
    end else begin
      read_word   <= (cmd_op == OP_READ && sel_readable) ? (sel_global ? global_word : pair_word)
                                                         : 32'd0;
      check_range <= (cmd_op == OP_WRITE) && (sel_offset || sel_width)
                     && (decode_status == STATUS_OK);
      new_offset  <= sel_offset ? cmd_data : pair_offset(reg_pair);
      new_width   <= sel_width ? cmd_data[4:0] : pair_width(reg_pair);
    end
  end

  // Config of a pair that does not exist reads as zero
  function automatic logic [31:0] pair_offset(input logic [1:0] index);
    pair_offset = 32'd0;
    for (int p = 0; p < NUM_PAIRS; p++) begin
      if (index == 2'(p)) begin
        pair_offset = cfg_offset[p];
      end
    end
  endfunction

  function automatic logic [4:0] pair_width(input logic [1:0] index);
    pair_width = 5'd0;
    for (int p = 0; p < NUM_PAIRS; p++) begin
      if (index == 2'(p)) begin
        pair_width = cfg_width[p];
      end
    end
  endfunction

  // ==========================================================================
  // Execution strobes
  // ==========================================================================

  assign execute          = (step == STEP_EXECUTE);
  assign write_ok         = execute && (cmd_op == OP_WRITE) && (status_code == STATUS_OK);
  assign hist_read_start  = execute && (cmd_op == OP_READ) && sel_hist && (status_code == STATUS_OK);
  assign hist_write_start = write_ok && sel_hist;
  assign port_start       = (write_ok && sel_command) ? cmd_data[1:0] : 2'b00;
  assign dp_start         = write_ok && sel_command && cmd_data[2];
  assign clear_hist_start = write_ok && sel_command && cmd_data[4];
  assign clear_count      = write_ok && sel_command && cmd_data[5];

  // ==========================================================================
  // Response
  // ==========================================================================

  // resp_valid falls when the next frame ends and rises when its command has
  // completed, so resp_data is stable whenever the SPI side sees it high.
  assign response_done = (execute && !hist_read_start) || (step == STEP_READ && hist_rvalid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else if (cs_rise) begin
      resp_valid <= 1'b0;
    end else if (response_done) begin
      resp_valid <= 1'b1;
    end
  end

  logic clk_resp_data;

  xch_clock_gate u_gate_resp_data (
    .clk         (clk),
    .enable      ((!cs_rise && response_done) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (clk_resp_data)
  );

  always_ff @(posedge clk_resp_data or negedge rst_n) begin
    if (!rst_n) begin
      resp_data <= 40'd0;
    end else if (execute) begin
      resp_data <= {status_code, read_word};
    end else begin
      resp_data <= {STATUS_OK, hist_rdata};
    end
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (dp_start) begin
      run <= 1'b0;
    end else if (write_ok && sel_control) begin
      run <= cmd_data[0];
    end
  end

  assign cfg_run = run;

  logic clk_merge_wait;

  xch_clock_gate u_gate_merge_wait (
    .clk         (clk),
    .enable      ((write_ok && sel_merge_wait) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (clk_merge_wait)
  );

  always_ff @(posedge clk_merge_wait or negedge rst_n) begin
    if (!rst_n) begin
      cfg_merge_wait <= MERGE_WAIT_RESET;
    end else begin
      cfg_merge_wait <= cmd_data[7:0];
    end
  end

  logic clk_flush;

  xch_clock_gate u_gate_flush (
    .clk         (clk),
    .enable      ((write_ok && sel_flush) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (clk_flush)
  );

  always_ff @(posedge clk_flush or negedge rst_n) begin
    if (!rst_n) begin
      cfg_flush <= FLUSH_RESET;
    end else begin
      cfg_flush <= cmd_data;
    end
  end

  // Channels and width of a pair are under eight bits each, so they keep
  // their load multiplexers.
  for (genvar p = 0; p < NUM_PAIRS; p++) begin : u_pair_config
    logic pair_write;

    assign pair_write = write_ok && reg_pair == 2'(p);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_enable[p]   <= 1'b0;
        cfg_start_ch[p] <= 3'd0;
        cfg_stop_ch[p]  <= 3'd0;
        cfg_width[p]    <= 5'd0;
      end else if (pair_write) begin
        if (sel_channels) begin
          cfg_enable[p]   <= cmd_data[8];
          cfg_start_ch[p] <= cmd_data[2:0];
          cfg_stop_ch[p]  <= cmd_data[6:4];
        end
        if (sel_width) begin
          cfg_width[p] <= cmd_data[4:0];
        end
      end
    end

    logic clk_offset;

    xch_clock_gate u_gate_offset (
      .clk         (clk),
      .enable      ((pair_write && sel_offset) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (clk_offset)
    );

    always_ff @(posedge clk_offset or negedge rst_n) begin
      if (!rst_n) begin
        cfg_offset[p] <= 32'd0;
      end else begin
        cfg_offset[p] <= cmd_data;
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // A clear in the cycle of an increment wins, so the counter reads 0
  for (genvar i = 0; i < 2; i++) begin : u_port_counters
    logic clk_events;

    xch_clock_gate u_gate_events (
      .clk         (clk),
      .enable      (clear_count || event_pulse[i] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (clk_events)
    );

    always_ff @(posedge clk_events or negedge rst_n) begin
      if (!rst_n) begin
        events[i] <= 32'd0;
      end else begin
        events[i] <= clear_count ? 32'd0 : events[i] + 32'd1;
      end
    end

    logic clk_framing;

    xch_clock_gate u_gate_framing (
      .clk         (clk),
      .enable      (clear_count || (framing_pulse[i] && framing[i] != 16'hFFFF) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (clk_framing)
    );

    always_ff @(posedge clk_framing or negedge rst_n) begin
      if (!rst_n) begin
        framing[i] <= 16'd0;
      end else begin
        framing[i] <= clear_count ? 16'd0 : framing[i] + 16'd1;
      end
    end

    logic clk_dropped;

    xch_clock_gate u_gate_dropped (
      .clk         (clk),
      .enable      (clear_count || (drop_pulse[i] && dropped[i] != 16'hFFFF) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (clk_dropped)
    );

    always_ff @(posedge clk_dropped or negedge rst_n) begin
      if (!rst_n) begin
        dropped[i] <= 16'd0;
      end else begin
        dropped[i] <= clear_count ? 16'd0 : dropped[i] + 16'd1;
      end
    end

    logic clk_flagged;

    xch_clock_gate u_gate_flagged (
      .clk         (clk),
      .enable      (clear_count || (flagged_pulse[i] && flagged[i] != 16'hFFFF) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (clk_flagged)
    );

    always_ff @(posedge clk_flagged or negedge rst_n) begin
      if (!rst_n) begin
        flagged[i] <= 16'd0;
      end else begin
        flagged[i] <= clear_count ? 16'd0 : flagged[i] + 16'd1;
      end
    end
  end

  for (genvar p = 0; p < NUM_PAIRS; p++) begin : u_pair_counters
    logic clk_starts;

    xch_clock_gate u_gate_starts (
      .clk         (clk),
      .enable      (clear_count || start_pulse[p] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (clk_starts)
    );

    always_ff @(posedge clk_starts or negedge rst_n) begin
      if (!rst_n) begin
        starts[p] <= 32'd0;
      end else begin
        starts[p] <= clear_count ? 32'd0 : starts[p] + 32'd1;
      end
    end

    logic clk_overflows;

    xch_clock_gate u_gate_overflows (
      .clk         (clk),
      .enable      (clear_count || (overflow_pulse[p] && overflows[p] != 16'hFFFF) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (clk_overflows)
    );

    always_ff @(posedge clk_overflows or negedge rst_n) begin
      if (!rst_n) begin
        overflows[p] <= 16'd0;
      end else begin
        overflows[p] <= clear_count ? 16'd0 : overflows[p] + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Error flags
  // ==========================================================================

  always_comb begin
    error_set        = 16'd0;
    error_set[1:0]   = framing_pulse;
    error_set[3:2]   = drop_pulse;
    for (int p = 0; p < NUM_PAIRS; p++) begin
      error_set[4 + p]     = overflow_pulse[p];
      error_set[8 + 2 * p] = sat_pulse[2 * p];
      error_set[9 + 2 * p] = sat_pulse[2 * p + 1];
    end
  end

  assign error_clear = (write_ok && sel_errors) ? cmd_data[15:0] : 16'd0;

  // A hardware set and a write-1 clear in one cycle leave the bit set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= 16'd0;
    end else begin
      errors <= (errors & ~error_clear) | error_set;
    end
  end

  // The status pins are registers on the free core clock, which runs in
  // every state in which a pin can change, so that no decode glitch reaches
  // a pad. Each follows its condition one core cycle later. The run pin
  // stays high through the drain that follows a stop, so that the host can
  // wait on it until the histograms can be read; a drain that a histogram
  // access or a clear starts while stopped does not raise it, because the
  // pin holds only while it was already high.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      status <= 2'b00;
    end else begin
      status <= {|errors, run | (drain & status[0])};
    end
  end

  // ==========================================================================
  // Port soft resets
  // ==========================================================================

  // The read side of a port's FIFO stays in reset until the port's own reset
  // synchronizer has released the write side.
  for (genvar i = 0; i < 2; i++) begin : u_port_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_count[i]      <= 6'd0;
        port_soft_n[i]     <= 1'b1;
        port_core_rst_n[i] <= 1'b0;
      end else begin
        if (port_start[i]) begin
          port_count[i] <= PORT_RESET_CYCLES;
        end else if (port_count[i] != 6'd0) begin
          port_count[i] <= port_count[i] - 6'd1;
        end
        port_soft_n[i]     <= !port_start[i] && (port_count[i] <= 6'd1);
        port_core_rst_n[i] <= !port_start[i] && port_soft_n[i] && port_released[i];
      end
    end
  end

  // ==========================================================================
  // Datapath reset and histogram clear
  // ==========================================================================

  // The chip reset leaves dp_rst_n low and the clear pending, so the clear
  // after a chip reset runs the same way as after a datapath reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_count <= 5'd0;
      dp_rst_n <= 1'b0;
    end else begin
      if (dp_start) begin
        dp_count <= DP_RESET_CYCLES;
      end else if (dp_count != 5'd0) begin
        dp_count <= dp_count - 5'd1;
      end
      dp_rst_n <= !dp_start && (dp_count <= 5'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
    end else if (dp_start) begin
      clear_active <= 1'b0;
    end else if (clear_active) begin
      if (clear_addr == 8'hFF) begin
        clear_active <= 1'b0;
      end
    end else if (dp_count == 5'd1 || clear_hist_start) begin
      clear_active <= 1'b1;
    end
  end

  logic clk_clear_addr;

  xch_clock_gate u_gate_clear_addr (
    .clk         (clk),
    .enable      (dp_start || clear_active || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (clk_clear_addr)
  );

  always_ff @(posedge clk_clear_addr or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr <= 8'd0;
    end else begin
      clear_addr <= dp_start ? 8'd0 : clear_addr + 8'd1;
    end
  end

  // ==========================================================================
  // Histogram requests
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_read  <= 1'b0;
      hist_write <= 1'b0;
      hist_all   <= 1'b0;
      hist_pair  <= 2'd0;
      hist_odd   <= 1'b0;
    end else begin
      hist_read  <= hist_read_start;
      hist_write <= hist_write_start || clear_active;
      hist_all   <= clear_active;
      if (!clear_active && (hist_read_start || hist_write_start)) begin
        hist_pair <= cmd_addr[10:9];
        hist_odd  <= cmd_addr[0];
      end
    end
  end

  logic clk_request;

  xch_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (clear_active || hist_read_start || hist_write_start || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (clk_request)
  );

  always_ff @(posedge clk_request or negedge rst_n) begin
    if (!rst_n) begin
      hist_addr  <= 8'd0;
      hist_wdata <= 32'd0;
    end else if (clear_active) begin
      hist_addr  <= clear_addr;
      hist_wdata <= 32'd0;
    end else begin
      hist_addr  <= cmd_addr[8:1];
      hist_wdata <= cmd_data;
    end
  end

  // ==========================================================================
  // Clock gate enable
  // ==========================================================================

  assign pulse_any   = (|event_pulse) | (|flagged_pulse) | (|framing_pulse) | (|drop_pulse)
                       | (|start_pulse) | (|overflow_pulse) | (|sat_pulse);
  assign port_update = (port_count[0] != 6'd0) | (port_count[1] != 6'd0)
                       | (|(port_core_rst_n ^ (port_soft_n & port_released)));

  assign gate_enable = ~rst_n | cs_rise | (step != STEP_IDLE) | hist_read | hist_write | pulse_any
                       | port_update | ~dp_rst_n | clear_active;

endmodule
