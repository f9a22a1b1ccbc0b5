// ============================================================================
// xch_async_fifo.sv: Gray-pointer event FIFO with arrival stamps
// ============================================================================

module xch_async_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 16
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic [11:0]      rd_arrival,
  input  logic [11:0]      rd_now,
  input  logic             test_enable
);

  // DEPTH must be a power of two for the Gray pointers to wrap cleanly.
  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int PTR_WIDTH  = ADDR_WIDTH + 1;

  typedef logic [PTR_WIDTH-1:0] pointer_t;

  // Pointer coding
  function automatic pointer_t to_gray(pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t gray);
    pointer_t binary;
    binary[PTR_WIDTH-1] = gray[PTR_WIDTH-1];
    for (int index = PTR_WIDTH - 2; index >= 0; index--) begin
      binary[index] = binary[index+1] ^ gray[index];
    end
    return binary;
  endfunction

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [WIDTH-1:0] storage [DEPTH];
  pointer_t         wr_ptr;
  pointer_t         wr_ptr_next;
  pointer_t         wr_gray;
  pointer_t         rd_gray;
  pointer_t         rd_gray_sync;
  logic             wr_accept;

  for (genvar bit_index = 0; bit_index < PTR_WIDTH; bit_index++) begin : g_rd_gray_sync
    xch_sync u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[bit_index]),
      .q     (rd_gray_sync[bit_index])
    );
  end

  // Full when the write pointer is one lap ahead of the read pointer
  assign wr_full     = (wr_gray == {~rd_gray_sync[PTR_WIDTH-1:PTR_WIDTH-2], rd_gray_sync[PTR_WIDTH-3:0]});
  assign wr_accept   = wr_push & !wr_full;
  assign wr_ptr_next = wr_ptr + 1'b1;

  // Storage clock
  // The storage clock runs only in a cycle that writes an entry, so the
  // idle port clock drives no storage flop. The write pointer moves on the
  // same edges. Each gate also opens while its reset is held, so that its
  // registers clear on a clock edge from any start state.
  logic storage_clk;

  xch_clock_gate u_gate_storage (
    .clk         (wr_clk),
    .enable      (wr_accept | ~wr_rst_n),
    .test_enable (test_enable),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else begin
      wr_ptr  <= wr_ptr_next;
      wr_gray <= to_gray(wr_ptr_next);
    end
  end

  // Storage entries
  // The entry gates sit below the storage gate, so the write address alone
  // selects the entry.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_write;
    logic clk_entry;

    assign entry_write = (wr_ptr[ADDR_WIDTH-1:0] == ADDR_WIDTH'(entry));

    xch_clock_gate u_gate (
      .clk         (storage_clk),
      .enable      (entry_write | ~wr_rst_n),
      .test_enable (test_enable),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        storage[entry] <= '0;
      end else begin
        storage[entry] <= wr_data;
      end
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  pointer_t         wr_gray_sync;
  pointer_t         wr_sync_ptr;
  pointer_t         seen_ptr;
  pointer_t         seen_count;
  pointer_t         fetch_ptr;
  pointer_t         rd_ptr;
  pointer_t         rd_ptr_next;
  logic [11:0]      stamp [DEPTH];
  logic [DEPTH-1:0] stamp_write;
  logic             load;
  logic             read_enable;
  logic             read_clk;

  for (genvar bit_index = 0; bit_index < PTR_WIDTH; bit_index++) begin : g_wr_gray_sync
    xch_sync u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[bit_index]),
      .q     (wr_gray_sync[bit_index])
    );
  end

  assign wr_sync_ptr = from_gray(wr_gray_sync);

  // Arrival stamps
  // Entries that the synchronized write pointer has just passed take the
  // current cycle count together, whatever their write order.
  assign seen_count = wr_sync_ptr - seen_ptr;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      stamp_write[entry] = {1'b0, ADDR_WIDTH'(entry) - seen_ptr[ADDR_WIDTH-1:0]} < seen_count;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      seen_ptr <= '0;
    end else begin
      seen_ptr <= wr_sync_ptr;
    end
  end

  // Read clock
  // The read side takes a clock only while entries arrive, the head loads
  // or the head is popped, and while its reset is held.
  assign read_enable = (wr_sync_ptr != seen_ptr) | load | rd_pop | ~rd_rst_n;

  xch_clock_gate u_gate_read (
    .clk         (rd_clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // Each stamp has its own gate on the write decode, which settles within
  // the pointer conversion and subtractor, well inside a core cycle.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_stamp
    logic clk_stamp;

    xch_clock_gate u_gate (
      .clk         (read_clk),
      .enable      (stamp_write[entry] | ~rd_rst_n),
      .test_enable (test_enable),
      .gated_clk   (clk_stamp)
    );

    always_ff @(posedge clk_stamp or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        stamp[entry] <= '0;
      end else begin
        stamp[entry] <= rd_now;
      end
    end
  end

  // Head register
  // The head stays in storage until it is popped, so the write side sees
  // exactly DEPTH entries. fetch_ptr runs one entry ahead of rd_ptr while
  // the head is valid. rd_pop is not checked against rd_valid, because the
  // merge only pops a valid head.
  assign load = (!rd_valid | rd_pop) & (fetch_ptr != wr_sync_ptr);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= load | (rd_valid & !rd_pop);
    end
  end

  logic clk_head;

  xch_clock_gate u_gate_head (
    .clk         (read_clk),
    .enable      (load | ~rd_rst_n),
    .test_enable (test_enable),
    .gated_clk   (clk_head)
  );

  // An entry made visible in this cycle has no stamp yet, so it takes the
  // cycle count directly.
  always_ff @(posedge clk_head or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      fetch_ptr  <= '0;
      rd_data    <= '0;
      rd_arrival <= '0;
    end else begin
      fetch_ptr  <= fetch_ptr + 1'b1;
      rd_data    <= storage[fetch_ptr[ADDR_WIDTH-1:0]];
      rd_arrival <= (fetch_ptr == seen_ptr) ? rd_now : stamp[fetch_ptr[ADDR_WIDTH-1:0]];
    end
  end

  // Read pointer
  logic clk_rd_ptr;

  assign rd_ptr_next = rd_ptr + 1'b1;

  xch_clock_gate u_gate_rd_ptr (
    .clk         (read_clk),
    .enable      (rd_pop | ~rd_rst_n),
    .test_enable (test_enable),
    .gated_clk   (clk_rd_ptr)
  );

  always_ff @(posedge clk_rd_ptr or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else begin
      rd_ptr  <= rd_ptr_next;
      rd_gray <= to_gray(rd_ptr_next);
    end
  end

endmodule
