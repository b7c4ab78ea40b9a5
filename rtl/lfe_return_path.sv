// Record of outstanding partition requests and steering of their results.
module lfe_return_path #(
  parameter int NUM_SELECTORS = 12,
  parameter int NUM_PARTITIONS = 8,
  parameter int PARTITION_LATENCY = 8
) (
  input  logic                                             clk,
  input  logic                                             reset,

  // requests as they leave the east edge
  input  logic [NUM_PARTITIONS-1:0]                        preq_valid,
  input  logic [NUM_PARTITIONS*8-1:0]                      preq_tag,
  input  logic [NUM_PARTITIONS*$clog2(NUM_SELECTORS)-1:0]  preq_source,

  // east edge
  input  logic [NUM_PARTITIONS-1:0]                        pres_valid,
  input  logic [NUM_PARTITIONS*24-1:0]                     pres_next_hop,

  // registered results (R1), also to the fill unit
  output logic [NUM_PARTITIONS-1:0]                        pres_q_valid,
  output logic [NUM_PARTITIONS*24-1:0]                     pres_q_next_hop,

  // results steered to the selectors (R2)
  output logic [NUM_SELECTORS-1:0]                         ret_valid,
  output logic [NUM_SELECTORS*8-1:0]                       ret_tag,
  output logic [NUM_SELECTORS*24-1:0]                      ret_next_hop,

  output logic [3:0]                                       ev_result_missing,      // number this cycle
  output logic [3:0]                                       ev_result_unexpected    // number this cycle
);

  localparam int SELECTOR_BITS = $clog2(NUM_SELECTORS);

  // R1
  always_ff @(posedge clk) begin
    if (reset) begin
      pres_q_valid <= '0;
    end else begin
      pres_q_valid <= pres_valid;
    end
  end

  always_ff @(posedge clk) begin
    pres_q_next_hop <= pres_next_hop;
  end

  // DELAY LINES
  // A request leaves the port register one edge before its record enters the line, and
  // its result is registered one edge after it arrives, so the record that lines up with
  // the registered result is PARTITION_LATENCY + 1 stages down.
  logic [NUM_PARTITIONS-1:0]     due;
  logic [SELECTOR_BITS-1:0]      due_source [NUM_PARTITIONS];
  logic [7:0]                    due_tag [NUM_PARTITIONS];

  for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_line
    logic [PARTITION_LATENCY:0] expected_q;
    logic [SELECTOR_BITS-1:0]   source_q [PARTITION_LATENCY+1];
    logic [7:0]                 tag_q [PARTITION_LATENCY+1];

    always_ff @(posedge clk) begin
      if (reset) begin
        expected_q <= '0;
      end else begin
        expected_q <= {expected_q[PARTITION_LATENCY-1:0], preq_valid[p]};
      end
    end

    always_ff @(posedge clk) begin
      source_q[0] <= preq_source[SELECTOR_BITS*p +: SELECTOR_BITS];
      tag_q[0] <= preq_tag[8*p +: 8];
      for (int k = 1; k <= PARTITION_LATENCY; k++) begin
        source_q[k] <= source_q[k-1];
        tag_q[k] <= tag_q[k-1];
      end
    end

    assign due[p] = expected_q[PARTITION_LATENCY];
    assign due_source[p] = source_q[PARTITION_LATENCY];
    assign due_tag[p] = tag_q[PARTITION_LATENCY];
  end

  // STEERING
  // A selector has at most one request granted a cycle, so at most one partition
  // returns to it in any cycle.
  logic [NUM_PARTITIONS-1:0] answered;

  assign answered = pres_q_valid & due;

  for (genvar s = 0; s < NUM_SELECTORS; s++) begin : g_steer
    logic        valid;
    logic [7:0]  tag;
    logic [23:0] next_hop;

    always_comb begin
      valid = 1'b0;
      tag = '0;
      next_hop = '0;
      for (int p = 0; p < NUM_PARTITIONS; p++) begin
        if (answered[p] && due_source[p] == SELECTOR_BITS'(s)) begin
          valid = 1'b1;
          tag = tag | due_tag[p];
          next_hop = next_hop | pres_q_next_hop[24*p +: 24];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        ret_valid[s] <= 1'b0;
      end else begin
        ret_valid[s] <= valid;
      end
    end

    always_ff @(posedge clk) begin
      ret_tag[8*s +: 8] <= tag;
      ret_next_hop[24*s +: 24] <= next_hop;
    end
  end

  // EVENTS
  // Several partitions can miss or surprise in one cycle, so the events are counts.
  logic [3:0] missing_count;
  logic [3:0] unexpected_count;

  always_comb begin
    missing_count = '0;
    unexpected_count = '0;
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      missing_count = missing_count + {3'b000, due[p] & ~pres_q_valid[p]};
      unexpected_count = unexpected_count + {3'b000, pres_q_valid[p] & ~due[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_result_missing <= '0;
      ev_result_unexpected <= '0;
    end else begin
      ev_result_missing <= missing_count;
      ev_result_unexpected <= unexpected_count;
    end
  end

endmodule
