// ============================================================================
// xch_readout.sv: histogram access fan-out and read-data gather
// ============================================================================

module xch_readout #(
  parameter int NUM_PAIRS = 4
) (
  input  logic                           clk,
  input  logic [NUM_PAIRS-1:0]           clk_pair,
  input  logic                           rst_n,
  input  logic                           test_enable,

  input  logic                           req_read,
  input  logic                           req_write,
  input  logic                           req_all,
  input  logic [1:0]                     req_pair,
  input  logic                           req_odd,
  input  logic [7:0]                     req_addr,
  input  logic [31:0]                    req_wdata,

  output logic [NUM_PAIRS-1:0]           even_read,
  output logic [NUM_PAIRS-1:0]           even_write,
  output logic [NUM_PAIRS-1:0]           odd_read,
  output logic [NUM_PAIRS-1:0]           odd_write,
  output logic [NUM_PAIRS-1:0][7:0]      acc_addr,
  output logic [NUM_PAIRS-1:0][31:0]     acc_wdata,
  input  logic [NUM_PAIRS-1:0][31:0]     even_rdata,
  input  logic [NUM_PAIRS-1:0][31:0]     odd_rdata,

  output logic [NUM_PAIRS-1:0]           pair_active,
  output logic                           rdata_valid,
  output logic [31:0]                    rdata
);

  // The banks register their read data at the pins and return it exactly
  // three cycles after the read strobe.
  localparam int BANK_LATENCY = 3;

  logic [NUM_PAIRS-1:0]              pair_hit;
  logic [NUM_PAIRS-1:0]              pair_valid;
  logic [NUM_PAIRS-1:0][31:0]        pair_data;
  logic [31:0]                       gather;

  // Each register gate also opens while rst_n is low, so that its registers
  // clear on a clock edge from any start state.
  for (genvar p = 0; p < NUM_PAIRS; p++) begin : u_pair

    logic                    read_even;
    logic                    read_odd;
    logic                    write_even;
    logic                    write_odd;
    logic [7:0]              addr;
    logic [31:0]             wdata;
    logic [BANK_LATENCY-1:0] read_tag;
    logic [BANK_LATENCY-1:0] odd_tag;
    logic                    access_now;
    logic                    select_valid;
    logic [31:0]             select_data;

    assign pair_hit[p] = (req_read | req_write) & (req_all | (req_pair == 2'(p)));
    assign access_now  = read_even | read_odd | write_even | write_odd;

    // ========================================================================
    // Request stage beside the pair
    // ========================================================================

    always_ff @(posedge clk_pair[p] or negedge rst_n) begin
      if (!rst_n) begin
        read_even  <= 1'b0;
        read_odd   <= 1'b0;
        write_even <= 1'b0;
        write_odd  <= 1'b0;
      end else begin
        read_even  <= pair_hit[p] & req_read & ~req_odd;
        read_odd   <= pair_hit[p] & req_read & req_odd;
        write_even <= pair_hit[p] & req_write & (req_all | ~req_odd);
        write_odd  <= pair_hit[p] & req_write & (req_all | req_odd);
      end
    end

    logic clk_request;

    xch_clock_gate u_gate_request (
      .clk         (clk_pair[p]),
      .enable      (pair_hit[p] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (clk_request)
    );

    always_ff @(posedge clk_request or negedge rst_n) begin
      if (!rst_n) begin
        addr  <= 8'd0;
        wdata <= 32'd0;
      end else begin
        addr  <= req_addr;
        wdata <= req_wdata;
      end
    end

    assign even_read[p]  = read_even;
    assign odd_read[p]   = read_odd;
    assign even_write[p] = write_even;
    assign odd_write[p]  = write_odd;
    assign acc_addr[p]   = addr;
    assign acc_wdata[p]  = wdata;

    // ========================================================================
    // Read tags and bank select
    // ========================================================================

    always_ff @(posedge clk_pair[p] or negedge rst_n) begin
      if (!rst_n) begin
        read_tag <= '0;
        odd_tag  <= '0;
      end else begin
        read_tag <= {read_tag[BANK_LATENCY-2:0], read_even | read_odd};
        odd_tag  <= {odd_tag[BANK_LATENCY-2:0], read_odd};
      end
    end

    always_ff @(posedge clk_pair[p] or negedge rst_n) begin
      if (!rst_n) begin
        select_valid <= 1'b0;
      end else begin
        select_valid <= read_tag[BANK_LATENCY-1];
      end
    end

    logic clk_select;

    xch_clock_gate u_gate_select (
      .clk         (clk_pair[p]),
      .enable      (read_tag[BANK_LATENCY-1] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (clk_select)
    );

    always_ff @(posedge clk_select or negedge rst_n) begin
      if (!rst_n) begin
        select_data <= 32'd0;
      end else begin
        select_data <= odd_tag[BANK_LATENCY-1] ? odd_rdata[p] : even_rdata[p];
      end
    end

    assign pair_valid[p]  = select_valid;
    assign pair_data[p]   = select_data;
    // The banks' own busy flags cover their pipelines after an access
    assign pair_active[p] = pair_hit[p] | access_now | (|read_tag) | select_valid;

  end

  // ==========================================================================
  // Pair select beside the SPI logic
  // ==========================================================================

  // At most one read is in flight, so pair_valid is one-hot
  always_comb begin
    gather = 32'd0;
    for (int p = 0; p < NUM_PAIRS; p++) begin
      gather = gather | (pair_valid[p] ? pair_data[p] : 32'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_valid <= 1'b0;
    end else begin
      rdata_valid <= |pair_valid;
    end
  end

  logic clk_rdata;

  xch_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      ((|pair_valid) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (clk_rdata)
  );

  always_ff @(posedge clk_rdata or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= 32'd0;
    end else begin
      rdata <= gather;
    end
  end

endmodule
