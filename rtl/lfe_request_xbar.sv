// Request crossbar from the selectors' issue registers to the partition ports.
module lfe_request_xbar #(
  parameter int NUM_SELECTORS = 12,
  parameter int NUM_PARTITIONS = 8
) (
  input  logic                                              clk,
  input  logic                                              reset,
  input  logic [NUM_PARTITIONS*NUM_SELECTORS-1:0]           grant_q,
  input  logic [NUM_SELECTORS*64-1:0]                       issue_key,
  input  logic [NUM_SELECTORS*8-1:0]                        issue_tag,

  // east edge
  output logic [NUM_PARTITIONS-1:0]                         preq_valid,
  output logic [NUM_PARTITIONS*64-1:0]                      preq_key,
  output logic [NUM_PARTITIONS*8-1:0]                       preq_tag,

  // requesting selector, for the return path
  output logic [NUM_PARTITIONS*$clog2(NUM_SELECTORS)-1:0]   preq_source
);

  localparam int SELECTOR_BITS = $clog2(NUM_SELECTORS);

  for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_partition
    logic [NUM_SELECTORS-1:0] granted;
    logic [63:0]              key;
    logic [7:0]               tag;
    logic [SELECTOR_BITS-1:0] source;

    assign granted = grant_q[p*NUM_SELECTORS +: NUM_SELECTORS];

    // GRANTED ENTRY
    always_comb begin
      key = '0;
      tag = '0;
      source = '0;
      for (int s = 0; s < NUM_SELECTORS; s++) begin
        key = key | ({64{granted[s]}} & issue_key[64*s +: 64]);
        tag = tag | ({8{granted[s]}} & issue_tag[8*s +: 8]);
        source = source | ({SELECTOR_BITS{granted[s]}} & SELECTOR_BITS'(s));
      end
    end

    // PORT REGISTERS
    always_ff @(posedge clk) begin
      if (reset) begin
        preq_valid[p] <= 1'b0;
      end else begin
        preq_valid[p] <= |granted;
      end
    end

    always_ff @(posedge clk) begin
      preq_key[64*p +: 64] <= key;
      preq_tag[8*p +: 8] <= tag;
      preq_source[SELECTOR_BITS*p +: SELECTOR_BITS] <= source;
    end
  end

endmodule
