// ============================================================================
// xch_rx.sv: event port capture and deframer
// ============================================================================

module xch_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        frame,
  input  logic [11:0] data,
  output logic        push,
  output logic [35:0] push_data,
  input  logic        full,
  output logic        framing_toggle,
  output logic        drop_toggle
);

  logic        frame_q;
  logic [11:0] data_q;
  logic        want_beat1;
  logic        want_beat2;
  logic        deframe_enable;
  logic        deframe_clk;
  logic [2:0]  beat_load;

  // ==========================================================================
  // Pad capture
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q <= 1'b0;
      data_q  <= '0;
    end else begin
      frame_q <= frame;
      data_q  <= data;
    end
  end

  // ==========================================================================
  // Deframer clock gate
  // ==========================================================================

  // The deframer only runs while a beat waits in the capture flops or a
  // push must be written and cleared. This gate and the beat gates below
  // also open while rst_n is low, so that their registers clear on a clock
  // edge from any start state.
  assign deframe_enable = frame_q | want_beat1 | want_beat2 | push | ~rst_n;

  xch_clock_gate u_gate (
    .clk         (clk),
    .enable      (deframe_enable),
    .test_enable (test_enable),
    .gated_clk   (deframe_clk)
  );

  // ==========================================================================
  // Deframer
  // ==========================================================================

  always_ff @(posedge deframe_clk or negedge rst_n) begin
    if (!rst_n) begin
      want_beat1 <= 1'b0;
      want_beat2 <= 1'b0;
    end else if (frame_q) begin
      want_beat1 <= 1'b1;
      want_beat2 <= 1'b0;
    end else if (want_beat1) begin
      want_beat1 <= 1'b0;
      want_beat2 <= 1'b1;
    end else if (want_beat2) begin
      want_beat2 <= 1'b0;
    end
  end

  // Beat registers
  // Beat 0 of the next event may land in the same edge that the FIFO takes
  // push_data, which is safe because the FIFO samples the old value.
  assign beat_load[0] = frame_q;
  assign beat_load[1] = !frame_q & want_beat1;
  assign beat_load[2] = !frame_q & !want_beat1 & want_beat2;

  for (genvar beat = 0; beat < 3; beat++) begin : g_beat
    logic clk_beat;

    xch_clock_gate u_gate (
      .clk         (deframe_clk),
      .enable      (beat_load[beat] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (clk_beat)
    );

    always_ff @(posedge clk_beat or negedge rst_n) begin
      if (!rst_n) begin
        push_data[35-12*beat -: 12] <= '0;
      end else begin
        push_data[35-12*beat -: 12] <= data_q;
      end
    end
  end

  // Push and error toggles
  always_ff @(posedge deframe_clk or negedge rst_n) begin
    if (!rst_n) begin
      push           <= 1'b0;
      framing_toggle <= 1'b0;
      drop_toggle    <= 1'b0;
    end else begin
      push           <= want_beat2 & !frame_q;
      framing_toggle <= framing_toggle ^ (frame_q & (want_beat1 | want_beat2));
      drop_toggle    <= drop_toggle ^ (push & full);
    end
  end

endmodule
