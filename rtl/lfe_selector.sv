// Cache lookup, miss request queue and result slot of one selector.
module lfe_selector #(
  parameter int NUM_PARTITIONS = 8
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              test_enable,

  // lookup from the skid buffer and range select (E1)
  input  logic                              lookup_valid,
  input  logic [63:0]                       lookup_key,
  input  logic [7:0]                        lookup_tag,
  input  logic [7:0]                        lookup_set,
  input  logic [NUM_PARTITIONS-2:0]         lookup_high_above,
  input  logic [NUM_PARTITIONS-2:0]         lookup_high_equal,
  input  logic [NUM_PARTITIONS-2:0]         lookup_low_at_or_above,
  output logic                              lookup_take,
  input  logic [6:0]                        epoch,

  // cache writes from the fill unit
  input  logic                              cache_write,
  input  logic                              cache_write_soon,
  input  logic [7:0]                        cache_write_set,
  input  logic [127:0]                      cache_write_tag_row,
  input  logic [63:0]                       cache_write_result_row,

  // head request to the arbiters
  output logic                              head_valid,
  output logic [NUM_PARTITIONS-1:0]         head_part,             // one-hot
  input  logic                              grant,

  // issue register, read with the registered grant
  output logic [63:0]                       issue_key,
  output logic [7:0]                        issue_tag,
  output logic [7:0]                        issue_set,
  output logic [6:0]                        issue_epoch,
  output logic                              issue_victim,
  output logic [63:0]                       issue_kept_tag,
  output logic [31:0]                       issue_kept_result,

  // miss results from the return path
  input  logic                              ret_valid,
  input  logic [7:0]                        ret_tag,
  input  logic [23:0]                       ret_next_hop,

  // north edge
  output logic                              res_valid,
  output logic [7:0]                        res_tag,
  output logic [23:0]                       res_next_hop,

  output logic                              ev_hit
);

  localparam int PARTITION_BITS = $clog2(NUM_PARTITIONS);
  localparam int REQUEST_DEPTH = 3;
  localparam int OUTPUT_DEPTH = 4;

  typedef struct packed {
    logic [63:0] key;
    logic [7:0]  tag;
    logic [7:0]  set;
    logic [6:0]  epoch;
    logic        victim;
    logic [63:0] kept_tag;
    logic [31:0] kept_result;
  } request_entry_t;

  typedef struct packed {
    logic [7:0]  tag;
    logic [23:0] next_hop;
  } result_entry_t;

  logic                    e2_valid_q;
  logic [1:0]              request_free_q;
  logic [2:0]              output_count_q;
  logic                    write_next_q;
  logic                    write_now_q;

  // WRITE SLOT
  // The read decision uses a local copy of the fill unit's write cycle, built from its
  // two-cycle notice, so that the skid buffer's ready path stays on flops near this selector.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_next_q <= 1'b0;
      write_now_q <= 1'b0;
    end else begin
      write_next_q <= cache_write_soon;
      write_now_q <= write_next_q;
    end
  end

  // READ ISSUE
  // Every read issued may end in either queue, so a read goes ahead only when both can
  // still take it together with the read already in flight (e2_valid_q).
  logic request_room;
  logic output_room;

  assign request_room = request_free_q > {1'b0, e2_valid_q};
  assign output_room = output_count_q + {2'b00, e2_valid_q} < 3'(OUTPUT_DEPTH);
  assign lookup_take = lookup_valid & ~write_now_q & request_room & output_room;

  // RAM PORT
  logic         ram_enable;
  logic [7:0]   ram_set;
  logic [127:0] tag_row;
  logic [63:0]  result_row;

  assign ram_enable = lookup_take | cache_write;
  assign ram_set = cache_write ? cache_write_set : lookup_set;

  lfe_tag_ram u_tag_ram (
    .clk   (clk),
    .ce    (ram_enable),
    .we    (cache_write),
    .addr  (ram_set),
    .wdata (cache_write_tag_row),
    .rdata (tag_row)
  );

  lfe_result_ram u_result_ram (
    .clk   (clk),
    .ce    (ram_enable),
    .we    (cache_write),
    .addr  (ram_set),
    .wdata (cache_write_result_row),
    .rdata (result_row)
  );

  // E2 LOOKUP REGISTER
  logic                      e2_clk;
  logic [63:0]               e2_key_q;
  logic [7:0]                e2_tag_q;
  logic [7:0]                e2_set_q;
  logic [NUM_PARTITIONS-2:0] e2_high_above_q;
  logic [NUM_PARTITIONS-2:0] e2_high_equal_q;
  logic [NUM_PARTITIONS-2:0] e2_low_at_or_above_q;
  logic [6:0]                e2_epoch_q;        // request epoch, sampled with the boundaries

  always_ff @(posedge clk) begin
    if (reset) begin
      e2_valid_q <= 1'b0;
    end else begin
      e2_valid_q <= lookup_take;
    end
  end

  lfe_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (lookup_take),
    .test_enable (test_enable),
    .gated_clk   (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_key_q <= lookup_key;
    e2_tag_q <= lookup_tag;
    e2_set_q <= lookup_set;
    e2_high_above_q <= lookup_high_above;
    e2_high_equal_q <= lookup_high_equal;
    e2_low_at_or_above_q <= lookup_low_at_or_above;
    e2_epoch_q <= epoch;
  end

  // TAG COMPARE
  // Read data is valid only in this cycle, so everything taken from the row is
  // registered at E3 in the queues.
  logic [1:0]                way_current;
  logic [1:0]                way_hit;
  logic                      hit;
  logic                      push;
  logic                      alternate_q;
  logic                      victim;
  logic [NUM_PARTITIONS-1:0] lookup_part;
  request_entry_t            miss_entry;
  result_entry_t             hit_entry;

  for (genvar w = 0; w < 2; w++) begin : g_way
    assign way_current[w] = tag_row[64*w+63] & (tag_row[64*w+56 +: 7] == epoch);
    assign way_hit[w] = way_current[w] & (tag_row[64*w +: 56] == e2_key_q[63:8]);
  end

  assign hit = e2_valid_q & |way_hit;
  assign push = e2_valid_q & ~|way_hit;

  // Stale or invalid ways are replaced first, way 0 before way 1.
  assign victim = way_current[0] & (~way_current[1] | alternate_q);

  // PARTITION
  // The partition is the number of boundaries at or below the key, which holds whether
  // or not software wrote them in order. It is finished here, beside the RAM read.
  logic [NUM_PARTITIONS-2:0] at_or_above;
  logic [PARTITION_BITS-1:0] partition;

  assign at_or_above = e2_high_above_q | (e2_high_equal_q & e2_low_at_or_above_q);

  always_comb begin
    partition = '0;
    for (int i = 0; i < NUM_PARTITIONS - 1; i++) begin
      partition = partition + PARTITION_BITS'(at_or_above[i]);
    end
  end

  for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_lookup_part
    assign lookup_part[p] = partition == PARTITION_BITS'(p);
  end

  assign miss_entry.key = e2_key_q;
  assign miss_entry.tag = e2_tag_q;
  assign miss_entry.set = e2_set_q;
  assign miss_entry.epoch = e2_epoch_q;
  assign miss_entry.victim = victim;
  assign miss_entry.kept_tag = victim ? tag_row[63:0] : tag_row[127:64];
  assign miss_entry.kept_result = victim ? result_row[31:0] : result_row[63:32];

  assign hit_entry.tag = e2_tag_q;
  assign hit_entry.next_hop = way_hit[0] ? result_row[23:0] : result_row[55:32];

  always_ff @(posedge clk) begin
    if (reset) begin
      alternate_q <= 1'b0;
      ev_hit <= 1'b0;
    end else begin
      alternate_q <= alternate_q ^ push;
      ev_hit <= hit;
    end
  end

  // REQUEST QUEUE
  // Every lookup is written into the slot at the write pointer, which the read issue rule
  // keeps free, and only a miss moves the pointer. The slot clock enable then comes from
  // flops instead of the tag compare.
  logic [REQUEST_DEPTH-1:0]  request_write_q;         // one-hot
  logic [REQUEST_DEPTH-1:0]  request_head_q;          // one-hot
  logic [REQUEST_DEPTH-1:0]  following_head;
  request_entry_t            request_slot [REQUEST_DEPTH];
  logic [NUM_PARTITIONS-1:0] request_slot_part [REQUEST_DEPTH];

  for (genvar i = 0; i < REQUEST_DEPTH; i++) begin : g_request_slot
    logic                      slot_clk;
    request_entry_t            entry_q;
    logic [NUM_PARTITIONS-1:0] part_q;

    lfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (e2_valid_q & request_write_q[i]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry_q <= miss_entry;
      part_q <= lookup_part;
    end

    assign request_slot[i] = entry_q;
    assign request_slot_part[i] = part_q;
  end

  assign following_head = {request_head_q[REQUEST_DEPTH-2:0], request_head_q[REQUEST_DEPTH-1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      request_write_q <= REQUEST_DEPTH'(1);
      request_free_q <= 2'(REQUEST_DEPTH);
    end else begin
      if (push) begin
        request_write_q <= {request_write_q[REQUEST_DEPTH-2:0], request_write_q[REQUEST_DEPTH-1]};
      end
      request_free_q <= request_free_q - {1'b0, push} + {1'b0, grant};
    end
  end

  // HEAD REQUEST
  // The head request and the head pointer are the only state on the grant loop. Their
  // next values for a grant and for a hold come from registered state, and the grant
  // only picks one at the end of the loop. The partition bits follow the lookup at E3
  // whether it hits or not, so the tag compare reaches the valid bit alone.
  logic                      more_waiting;
  logic [NUM_PARTITIONS-1:0] following_part;
  logic [NUM_PARTITIONS-1:0] pop_part;
  logic [NUM_PARTITIONS-1:0] hold_part;

  always_comb begin
    following_part = '0;
    for (int i = 0; i < REQUEST_DEPTH; i++) begin
      following_part = following_part | ({NUM_PARTITIONS{following_head[i]}} & request_slot_part[i]);
    end
  end

  assign more_waiting = request_free_q < 2'(REQUEST_DEPTH - 1);
  assign pop_part = more_waiting ? following_part : lookup_part;
  assign hold_part = head_valid ? head_part : lookup_part;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      request_head_q <= REQUEST_DEPTH'(1);
    end else if (grant) begin
      head_valid <= more_waiting | push;
      request_head_q <= following_head;
    end else begin
      head_valid <= head_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      head_part <= pop_part;
    end else begin
      head_part <= hold_part;
    end
  end

  // ISSUE REGISTER
  // Copies the head entry every cycle with no enable, so that in the cycle after a grant
  // it still holds the entry that won even though the head has moved on.
  request_entry_t issue_next;
  request_entry_t issue_q;

  always_comb begin
    issue_next = '0;
    for (int i = 0; i < REQUEST_DEPTH; i++) begin
      issue_next = issue_next | ({$bits(request_entry_t){request_head_q[i]}} & request_slot[i]);
    end
  end

  always_ff @(posedge clk) begin
    issue_q <= issue_next;
  end

  assign issue_key = issue_q.key;
  assign issue_tag = issue_q.tag;
  assign issue_set = issue_q.set;
  assign issue_epoch = issue_q.epoch;
  assign issue_victim = issue_q.victim;
  assign issue_kept_tag = issue_q.kept_tag;
  assign issue_kept_result = issue_q.kept_result;

  // OUTPUT QUEUE
  // Written like the request queue, with a pointer that only a hit moves.
  logic [OUTPUT_DEPTH-1:0] output_write_q;      // one-hot
  logic [OUTPUT_DEPTH-1:0] output_read_q;       // one-hot
  logic                    output_waiting;
  logic                    output_pop;
  result_entry_t           output_slot [OUTPUT_DEPTH];
  result_entry_t           output_head;

  for (genvar i = 0; i < OUTPUT_DEPTH; i++) begin : g_output_slot
    logic          slot_clk;
    result_entry_t entry_q;

    lfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (e2_valid_q & output_write_q[i]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry_q <= hit_entry;
    end

    assign output_slot[i] = entry_q;
  end

  always_comb begin
    output_head = '0;
    for (int i = 0; i < OUTPUT_DEPTH; i++) begin
      output_head = output_head | ({$bits(result_entry_t){output_read_q[i]}} & output_slot[i]);
    end
  end

  // A returning miss result always takes the result slot, and hits wait for a free cycle.
  assign output_waiting = output_count_q != 3'd0;
  assign output_pop = output_waiting & ~ret_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_write_q <= OUTPUT_DEPTH'(1);
      output_read_q <= OUTPUT_DEPTH'(1);
      output_count_q <= 3'd0;
    end else begin
      if (hit) begin
        output_write_q <= {output_write_q[OUTPUT_DEPTH-2:0], output_write_q[OUTPUT_DEPTH-1]};
      end
      if (output_pop) begin
        output_read_q <= {output_read_q[OUTPUT_DEPTH-2:0], output_read_q[OUTPUT_DEPTH-1]};
      end
      output_count_q <= output_count_q + {2'b00, hit} - {2'b00, output_pop};
    end
  end

  // RESULT REGISTER
  logic result_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= ret_valid | output_waiting;
    end
  end

  lfe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (ret_valid | output_waiting),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (ret_valid) begin
      res_tag <= ret_tag;
      res_next_hop <= ret_next_hop;
    end else begin
      res_tag <= output_head.tag;
      res_next_hop <= output_head.next_hop;
    end
  end

  // CHECKS
  // The flops hold their power-up values until the reset synchronizer has passed rst_n, so
  // the checks start once reset has been seen high and then low.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // A lookup at E3 writes the slot at each write pointer, so both must be free.
  a_request_room : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) e2_valid_q |-> request_free_q != 2'd0);
  a_output_room : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) e2_valid_q |-> output_count_q != 3'(OUTPUT_DEPTH));
  a_write_slot : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) write_now_q == cache_write);
`endif

endmodule
