// ============================================================================
// xch_merge.sv: timestamp-order merge of both ports
// ============================================================================

module xch_merge (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        pulse_rst_n,
  input  logic        cfg_run,
  input  logic [7:0]  cfg_merge_wait,
  input  logic        a_valid,
  input  logic [35:0] a_data,
  input  logic [11:0] a_arrival,
  input  logic        a_absent,
  output logic        a_pop,
  input  logic        b_valid,
  input  logic [35:0] b_data,
  input  logic [11:0] b_arrival,
  input  logic        b_absent,
  output logic        b_pop,
  input  logic [11:0] now,
  output logic        bus_valid,
  output logic [2:0]  bus_channel,
  output logic [31:0] bus_time,
  input  logic        bus_ready,
  output logic        a_event_pulse,
  output logic        b_event_pulse,
  output logic        a_flagged_pulse,
  output logic        b_flagged_pulse,
  output logic        busy,
  output logic        gate_enable
);

  // Out of reset, on the free clock
  logic        active;

  // FIFO heads
  logic        a_flagged;
  logic        b_flagged;
  logic        a_candidate;
  logic        b_candidate;
  logic        a_candidate_matured;
  logic        b_candidate_matured;

  // Merge heads
  logic        head_a_valid;
  logic [1:0]  head_a_channel;
  logic [31:0] head_a_time;
  logic [11:0] head_a_arrival;
  logic        head_a_matured;
  logic        head_b_valid;
  logic [1:0]  head_b_channel;
  logic [31:0] head_b_time;
  logic [11:0] head_b_arrival;
  logic        head_b_matured;

  // Order
  logic        b_older;
  logic        issue_a;
  logic        issue_b;
  logic        load_a;
  logic        load_b;

  // ==========================================================================
  // Waiting time
  // ==========================================================================

  function automatic logic waited(logic [11:0] count, logic [11:0] arrival, logic [7:0] limit);
    logic [11:0] age;
    age = count - arrival;
    return age >= {4'd0, limit};
  endfunction

  assign a_flagged           = a_data[33:32] != 2'b00;
  assign b_flagged           = b_data[33:32] != 2'b00;
  assign a_candidate         = a_valid & !a_flagged;
  assign b_candidate         = b_valid & !b_flagged;
  assign a_candidate_matured = waited(now, a_arrival, cfg_merge_wait);
  assign b_candidate_matured = waited(now, b_arrival, cfg_merge_wait);

  // ==========================================================================
  // Issue and pop
  // ==========================================================================

  // A lone head goes once it has waited, or at once if the other port is in
  // reset. A port whose FIFO head is about to enter the merge is not lone.
  assign issue_a = cfg_run & bus_ready & head_a_valid
                 & (head_b_valid ? !b_older : (!b_candidate & (head_a_matured | b_absent)));
  assign issue_b = cfg_run & bus_ready & head_b_valid
                 & (head_a_valid ? b_older : (!a_candidate & (head_b_matured | a_absent)));

  // Flagged heads and every head while stopped are popped and discarded.
  assign a_pop  = active & a_valid & (!cfg_run | a_flagged | !head_a_valid | issue_a);
  assign b_pop  = active & b_valid & (!cfg_run | b_flagged | !head_b_valid | issue_b);
  assign load_a = a_pop & cfg_run & !a_flagged;
  assign load_b = b_pop & cfg_run & !b_flagged;

  // ==========================================================================
  // Order compare, one cycle ahead
  // ==========================================================================

  // b_older always describes the heads now held. It is computed for every
  // pair that the next edge can form, so the 32-bit subtractors stay out of
  // the issue and pop path.
  // Strictly older, so that equal timestamps leave port A first
  function automatic logic older(logic [31:0] time_x, logic [31:0] time_y);
    logic signed [31:0] difference;
    difference = time_x - time_y;
    return difference < 0;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_older <= 1'b0;
    end else if (load_a & load_b) begin
      b_older <= older(b_data[31:0], a_data[31:0]);
    end else if (load_a) begin
      b_older <= older(head_b_time, a_data[31:0]);
    end else if (load_b) begin
      b_older <= older(b_data[31:0], head_a_time);
    end
  end

  // ==========================================================================
  // Merge heads
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_a_valid   <= 1'b0;
      head_a_matured <= 1'b0;
    end else begin
      head_a_valid <= load_a | (head_a_valid & cfg_run & !issue_a);
      if (load_a) begin
        head_a_matured <= a_candidate_matured;
      end else if (head_a_valid) begin
        head_a_matured <= head_a_matured | waited(now, head_a_arrival, cfg_merge_wait);
      end
    end
  end

  // Each register gate also opens while rst_n is low, so that its registers
  // clear on a clock edge from any start state.
  logic clk_head_a;

  xch_clock_gate u_gate_head_a (
    .clk         (clk),
    .enable      (load_a | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (clk_head_a)
  );

  always_ff @(posedge clk_head_a or negedge rst_n) begin
    if (!rst_n) begin
      head_a_channel <= '0;
      head_a_time    <= '0;
      head_a_arrival <= '0;
    end else begin
      head_a_channel <= a_data[35:34];
      head_a_time    <= a_data[31:0];
      head_a_arrival <= a_arrival;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_b_valid   <= 1'b0;
      head_b_matured <= 1'b0;
    end else begin
      head_b_valid <= load_b | (head_b_valid & cfg_run & !issue_b);
      if (load_b) begin
        head_b_matured <= b_candidate_matured;
      end else if (head_b_valid) begin
        head_b_matured <= head_b_matured | waited(now, head_b_arrival, cfg_merge_wait);
      end
    end
  end

  logic clk_head_b;

  xch_clock_gate u_gate_head_b (
    .clk         (clk),
    .enable      (load_b | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (clk_head_b)
  );

  always_ff @(posedge clk_head_b or negedge rst_n) begin
    if (!rst_n) begin
      head_b_channel <= '0;
      head_b_time    <= '0;
      head_b_arrival <= '0;
    end else begin
      head_b_channel <= b_data[35:34];
      head_b_time    <= b_data[31:0];
      head_b_arrival <= b_arrival;
    end
  end

  // ==========================================================================
  // Event bus register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= issue_a | issue_b;
    end
  end

  logic clk_bus;

  xch_clock_gate u_gate_bus (
    .clk         (clk),
    .enable      (issue_a | issue_b | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (clk_bus)
  );

  always_ff @(posedge clk_bus or negedge rst_n) begin
    if (!rst_n) begin
      bus_channel <= '0;
      bus_time    <= '0;
    end else if (issue_a) begin
      bus_channel <= {1'b0, head_a_channel};
      bus_time    <= head_a_time;
    end else begin
      bus_channel <= {1'b1, head_b_channel};
      bus_time    <= head_b_time;
    end
  end

  // ==========================================================================
  // Activity and counter pulses
  // ==========================================================================

  // No FIFO entry is popped while the datapath reset holds the merge.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  // The pulses run on the free clock, so that they clear without holding
  // the merge gate open. They take the counters' reset rather than the
  // datapath reset, so that a pop just before a datapath reset is counted.
  always_ff @(posedge clk_free or negedge pulse_rst_n) begin
    if (!pulse_rst_n) begin
      a_event_pulse   <= 1'b0;
      b_event_pulse   <= 1'b0;
      a_flagged_pulse <= 1'b0;
      b_flagged_pulse <= 1'b0;
    end else begin
      a_event_pulse   <= a_pop;
      b_event_pulse   <= b_pop;
      a_flagged_pulse <= a_pop & a_flagged;
      b_flagged_pulse <= b_pop & b_flagged;
    end
  end

  assign busy        = head_a_valid | head_b_valid | bus_valid;
  assign gate_enable = busy | a_valid | b_valid;

endmodule
