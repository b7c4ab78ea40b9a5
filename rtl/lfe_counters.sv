// Event counters of the clk domain with a read port for the register block.
module lfe_counters #(
  parameter int NUM_SELECTORS = 12,
  parameter int NUM_PARTITIONS = 8
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_enable,

  // events, one count per bit and cycle unless noted
  input  logic [NUM_SELECTORS-1:0]  ev_lookup,
  input  logic [NUM_SELECTORS-1:0]  ev_hit,
  input  logic [NUM_PARTITIONS-1:0] ev_request,
  input  logic [NUM_PARTITIONS-1:0] ev_contention,
  input  logic                      ev_fill_written,
  input  logic [3:0]                ev_fill_dropped,      // number dropped this cycle
  input  logic [3:0]                ev_result_missing,    // number this cycle
  input  logic [3:0]                ev_result_unexpected, // number this cycle

  // read port from the clk side of the register block
  input  logic                      read_request,
  input  logic [5:0]                read_index,           // word offset from 0x200
  output logic [31:0]               read_data
);

  localparam int COUNTERS = 2 * NUM_SELECTORS + 2 * NUM_PARTITIONS + 4;
  localparam int HIT_BASE = NUM_SELECTORS;
  localparam int REQUEST_BASE = 2 * NUM_SELECTORS;
  localparam int CONTENTION_BASE = 2 * NUM_SELECTORS + NUM_PARTITIONS;
  localparam int FILL_WRITTEN = 2 * NUM_SELECTORS + 2 * NUM_PARTITIONS;
  localparam int FILL_DROPPED = FILL_WRITTEN + 1;
  localparam int RESULT_MISSING = FILL_WRITTEN + 2;
  localparam int RESULT_UNEXPECTED = FILL_WRITTEN + 3;

  // EVENT REGISTERS
  logic [NUM_SELECTORS-1:0]  lookup_q;
  logic [NUM_SELECTORS-1:0]  hit_q;
  logic [NUM_PARTITIONS-1:0] request_q;
  logic [NUM_PARTITIONS-1:0] contention_q;
  logic                      fill_written_q;
  logic [3:0]                fill_dropped_q;
  logic [3:0]                result_missing_q;
  logic [3:0]                result_unexpected_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_q <= '0;
      hit_q <= '0;
      request_q <= '0;
      contention_q <= '0;
      fill_written_q <= 1'b0;
      fill_dropped_q <= '0;
      result_missing_q <= '0;
      result_unexpected_q <= '0;
    end
    else begin
      lookup_q <= ev_lookup;
      hit_q <= ev_hit;
      request_q <= ev_request;
      contention_q <= ev_contention;
      fill_written_q <= ev_fill_written;
      fill_dropped_q <= ev_fill_dropped;
      result_missing_q <= ev_result_missing;
      result_unexpected_q <= ev_result_unexpected;
    end
  end

  logic [3:0] increment [COUNTERS];

  always_comb begin
    for (int s = 0; s < NUM_SELECTORS; s++) begin
      increment[s] = {3'b000, lookup_q[s]};
      increment[HIT_BASE + s] = {3'b000, hit_q[s]};
    end
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      increment[REQUEST_BASE + p] = {3'b000, request_q[p]};
      increment[CONTENTION_BASE + p] = {3'b000, contention_q[p]};
    end
    increment[FILL_WRITTEN] = {3'b000, fill_written_q};
    increment[FILL_DROPPED] = fill_dropped_q;
    increment[RESULT_MISSING] = result_missing_q;
    increment[RESULT_UNEXPECTED] = result_unexpected_q;
  end

  // GATED COUNTERS
  // Each counter clocks only with an event or in reset. The event registers above keep the
  // gate enables local, since the events come from across the block.
  logic [31:0] count [COUNTERS];

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        counter_clk;
    logic        counter_enable;
    logic [31:0] value;

    assign counter_enable = reset | (|increment[c]);

    lfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_enable),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        value <= '0;
      end
      else begin
        value <= value + 32'(increment[c]);
      end
    end

    assign count[c] = value;
  end

  // READ MUX
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    for (int s = 0; s < NUM_SELECTORS; s++) begin
      if (read_index == 6'(s)) begin
        read_value = count[s];
      end
      if (read_index == 6'(16 + s)) begin
        read_value = count[HIT_BASE + s];
      end
    end
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      if (read_index == 6'(32 + p)) begin
        read_value = count[REQUEST_BASE + p];
      end
      if (read_index == 6'(40 + p)) begin
        read_value = count[CONTENTION_BASE + p];
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (read_index == 6'(48 + c)) begin
        read_value = count[FILL_WRITTEN + c];
      end
    end
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      read_data <= '0;
    end
    else if (read_request) begin
      read_data <= read_value;
    end
  end

endmodule
