// Set hash and boundary compares of one lookup key.
module lfe_range_select #(
  parameter int NUM_PARTITIONS = 8
) (
  input  logic [63:0]                        key,
  input  logic [(NUM_PARTITIONS-1)*64-1:0]   boundaries,         // committed
  output logic [7:0]                         set,
  output logic [NUM_PARTITIONS-2:0]          high_above,         // key[63:32] above the boundary's
  output logic [NUM_PARTITIONS-2:0]          high_equal,         // key[63:32] equal to the boundary's
  output logic [NUM_PARTITIONS-2:0]          low_at_or_above     // key[31:0] at or above the boundary's
);

  // SET HASH
  always_comb begin
    set = '0;
    for (int b = 0; b < 8; b++) begin
      set = set ^ key[8*b +: 8];
    end
  end

  // BOUNDARY COMPARES
  // Each 64-bit compare is cut into two 32-bit halves here and joined after the E2
  // register, which keeps this cycle short enough for the boundaries to cross the die.
  for (genvar i = 0; i < NUM_PARTITIONS - 1; i++) begin : g_boundary
    assign high_above[i] = key[63:32] > boundaries[64*i+32 +: 32];
    assign high_equal[i] = key[63:32] == boundaries[64*i+32 +: 32];
    assign low_at_or_above[i] = key[31:0] >= boundaries[64*i +: 32];
  end

endmodule
