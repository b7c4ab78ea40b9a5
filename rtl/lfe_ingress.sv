// Two-entry skid buffer of one ingress port at the west edge.
module lfe_ingress (
  input  logic        clk,
  input  logic        reset,
  input  logic        table_ready,

  // west edge
  input  logic        ing_valid,
  input  logic [63:0] ing_key,
  input  logic [7:0]  ing_tag,
  output logic        ing_ready,

  // key held for the selector (E1)
  output logic        lookup_valid,
  output logic [63:0] lookup_key,
  output logic [7:0]  lookup_tag,
  input  logic        lookup_take,

  output logic        ev_lookup
);

  logic        accept;
  logic        main_free;
  logic        skid_valid_q;
  logic        skid_valid_next;
  logic [63:0] skid_key_q;
  logic [7:0]  skid_tag_q;

  assign accept = ing_valid & ing_ready;
  assign main_free = ~lookup_valid | lookup_take;
  assign skid_valid_next = ~main_free & (skid_valid_q | accept);

  // CONTROL
  // Ready is a flop of its own because the port has only a third of the period outside.
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      skid_valid_q <= 1'b0;
      ing_ready <= 1'b0;
      ev_lookup <= 1'b0;
    end else begin
      lookup_valid <= ~main_free | skid_valid_q | accept;
      skid_valid_q <= skid_valid_next;
      ing_ready <= table_ready & ~skid_valid_next;
      ev_lookup <= accept;
    end
  end

  // PAYLOAD
  always_ff @(posedge clk) begin
    if (main_free) begin
      lookup_key <= skid_valid_q ? skid_key_q : ing_key;
      lookup_tag <= skid_valid_q ? skid_tag_q : ing_tag;
    end
    if (~main_free & ~skid_valid_q) begin
      skid_key_q <= ing_key;
      skid_tag_q <= ing_tag;
    end
  end

endmodule
