// Rotating-priority arbiter of one partition across the selectors.
module lfe_arbiter #(
  parameter int NUM_SELECTORS = 12
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic [NUM_SELECTORS-1:0] request,
  output logic [NUM_SELECTORS-1:0] grant,        // this cycle, back to the selectors
  output logic [NUM_SELECTORS-1:0] grant_q,
  output logic                     contention_q
);

  // PRIORITY
  // The top priority moves on by one selector every cycle whatever was granted, so a held
  // request waits at most NUM_SELECTORS - 1 cycles. It is kept as a thermometer mask of the
  // selectors at or above the top, so the grant needs no decode. The last selector is always
  // at or above the top and has no mask bit.
  logic [NUM_SELECTORS-2:0] upper_q;
  logic [NUM_SELECTORS-1:0] upper;

  always_ff @(posedge clk) begin
    if (reset) begin
      upper_q <= '1;
    end else if (upper_q[NUM_SELECTORS-2]) begin
      upper_q <= upper_q << 1;
    end else begin
      upper_q <= '1;
    end
  end

  assign upper = {1'b1, upper_q};

  // GRANT
  logic [NUM_SELECTORS-1:0] request_upper;
  logic [NUM_SELECTORS-1:0] first_upper;
  logic [NUM_SELECTORS-1:0] first_any;
  logic                     any_upper;

  assign request_upper = request & upper;
  assign any_upper = |request_upper;

  for (genvar s = 0; s < NUM_SELECTORS; s++) begin : g_first
    if (s == 0) begin : g_lowest
      assign first_upper[s] = request_upper[s];
      assign first_any[s] = request[s];
    end else begin : g_higher
      assign first_upper[s] = request_upper[s] & ~|request_upper[s-1:0];
      assign first_any[s] = request[s] & ~|request[s-1:0];
    end
  end

  assign grant = any_upper ? first_upper : first_any;

  // REGISTERED GRANT AND CONTENTION
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_q <= '0;
      contention_q <= 1'b0;
    end else begin
      grant_q <= grant;
      contention_q <= |(request & ~first_any);
    end
  end

endmodule
