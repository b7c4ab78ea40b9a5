// Contention-triggered cache fill and sweep writes to every selector's RAMs.
module lfe_fill #(
  parameter int NUM_SELECTORS = 12,
  parameter int NUM_PARTITIONS = 8,
  parameter int PARTITION_LATENCY = 8,
  parameter int COLUMN_PAIRS = (NUM_SELECTORS + 3) / 4
) (
  input  logic                                     clk,
  input  logic                                     reset,

  // arbiters, registered grant and contention
  input  logic [NUM_PARTITIONS*NUM_SELECTORS-1:0]  grant_q,
  input  logic [NUM_PARTITIONS-1:0]                contention_q,

  // selector issue registers
  input  logic [NUM_SELECTORS*64-1:0]              issue_key,
  input  logic [NUM_SELECTORS*8-1:0]               issue_set,
  input  logic [NUM_SELECTORS*7-1:0]               issue_epoch,
  input  logic [NUM_SELECTORS-1:0]                 issue_victim,
  input  logic [NUM_SELECTORS*64-1:0]              issue_kept_tag,
  input  logic [NUM_SELECTORS*32-1:0]              issue_kept_result,

  // partition results at the east edge (R1)
  input  logic [NUM_PARTITIONS-1:0]                pres_q_valid,
  input  logic [NUM_PARTITIONS*24-1:0]             pres_q_next_hop,

  // epoch unit
  input  logic [6:0]                               epoch,
  input  logic                                     sweep_reset,
  input  logic                                     sweep_request,
  input  logic [7:0]                               sweep_set,
  output logic                                     sweep_accept,

  // cache write, one copy per column pair (selector s uses copy s / 4)
  output logic [COLUMN_PAIRS-1:0]                  cache_write,
  output logic [COLUMN_PAIRS-1:0]                  cache_write_soon,
  output logic [COLUMN_PAIRS*8-1:0]                cache_write_set,
  output logic [COLUMN_PAIRS*128-1:0]              cache_write_tag_row,
  output logic [COLUMN_PAIRS*64-1:0]               cache_write_result_row,

  // events
  output logic                                     ev_fill_written,
  output logic [3:0]                               ev_fill_dropped     // number dropped this cycle
);

  localparam int CONTEXTS = (PARTITION_LATENCY + 5) / 4;

  // FILL DECISION
  // A write slot is free when no job was accepted in the three cycles before, so the writes
  // reach the RAMs at least four cycles apart.
  logic [2:0]                recent_jobs;
  logic                      slot_free;
  logic                      fill_accept;
  logic                      sweep_job;
  logic                      job_accept;
  logic [NUM_PARTITIONS-1:0] priority_mask;
  logic [NUM_PARTITIONS-1:0] masked;
  logic [NUM_PARTITIONS-1:0] chosen;
  logic [NUM_SELECTORS-1:0]  winner;
  logic [3:0]                contention_count;
  logic [3:0]                decision_drops;

  assign slot_free = ~|recent_jobs;
  assign fill_accept = slot_free & ~sweep_reset & ~sweep_request & (|contention_q);
  assign sweep_job = slot_free & sweep_request;
  assign job_accept = fill_accept | sweep_job;
  assign sweep_accept = sweep_reset | sweep_job;

  // rotating priority, lowest partition at or above the pointer first
  assign masked = contention_q & ~(priority_mask - NUM_PARTITIONS'(1));

  always_comb begin
    if (masked != '0) begin
      chosen = masked & (~masked + NUM_PARTITIONS'(1));
    end
    else begin
      chosen = contention_q & (~contention_q + NUM_PARTITIONS'(1));
    end
  end

  always_comb begin
    winner = '0;
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      if (chosen[p]) begin
        winner = winner | grant_q[NUM_SELECTORS*p +: NUM_SELECTORS];
      end
    end
  end

  always_comb begin
    contention_count = '0;
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      contention_count = contention_count + {3'b000, contention_q[p]};
    end
    decision_drops = contention_count - {3'b000, fill_accept};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      recent_jobs <= '0;
      priority_mask <= NUM_PARTITIONS'(1);
    end
    else begin
      recent_jobs <= {recent_jobs[1:0], job_accept};
      if (fill_accept) begin
        priority_mask <= {chosen[NUM_PARTITIONS-2:0], chosen[NUM_PARTITIONS-1]};
      end
    end
  end

  // WINNER ISSUE REGISTER
  logic [55:0] winner_key_tag;
  logic [7:0]  winner_set;
  logic [6:0]  winner_epoch;
  logic        winner_victim;
  logic [63:0] winner_kept_tag;
  logic [31:0] winner_kept_result;

  always_comb begin
    winner_key_tag = '0;
    winner_set = '0;
    winner_epoch = '0;
    winner_victim = 1'b0;
    winner_kept_tag = '0;
    winner_kept_result = '0;
    for (int s = 0; s < NUM_SELECTORS; s++) begin
      if (winner[s]) begin
        winner_key_tag = winner_key_tag | issue_key[64*s+8 +: 56];
        winner_set = winner_set | issue_set[8*s +: 8];
        winner_epoch = winner_epoch | issue_epoch[7*s +: 7];
        winner_victim = winner_victim | issue_victim[s];
        winner_kept_tag = winner_kept_tag | issue_kept_tag[64*s +: 64];
        winner_kept_result = winner_kept_result | issue_kept_result[32*s +: 32];
      end
    end
  end

  // FILL CONTEXTS
  // Jobs are due in the order they were accepted, so a write and a read pointer cycle through
  // the contexts. Each is held from its decision until the result is on pres_q, L + 2 cycles.
  logic                      context_sweep [CONTEXTS];
  logic [NUM_PARTITIONS-1:0] context_partition [CONTEXTS];
  logic [7:0]                context_set [CONTEXTS];
  logic [55:0]               context_key_tag [CONTEXTS];
  logic [6:0]                context_epoch [CONTEXTS];
  logic                      context_victim [CONTEXTS];
  logic [63:0]               context_kept_tag [CONTEXTS];
  logic [31:0]               context_kept_result [CONTEXTS];
  logic [CONTEXTS-1:0]       write_pointer;
  logic [CONTEXTS-1:0]       read_pointer;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (job_accept && write_pointer[c]) begin
        context_sweep[c] <= sweep_job;
        context_partition[c] <= chosen;
        context_set[c] <= sweep_job ? sweep_set : winner_set;
        context_key_tag[c] <= winner_key_tag;
        context_epoch[c] <= winner_epoch;
        context_victim[c] <= winner_victim;
        context_kept_tag[c] <= winner_kept_tag;
        context_kept_result[c] <= winner_kept_result;
      end
    end
  end

  // JOB DELAY LINE
  logic [PARTITION_LATENCY:0] pending;
  logic                       due;
  logic                       due_reset_row;
  logic [7:0]                 due_reset_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      due <= 1'b0;
      due_reset_row <= 1'b0;
      write_pointer <= CONTEXTS'(1);
      read_pointer <= CONTEXTS'(1);
    end
    else begin
      pending <= {pending[PARTITION_LATENCY-1:0], job_accept};
      due <= pending[PARTITION_LATENCY] | sweep_reset;
      due_reset_row <= sweep_reset;
      if (job_accept) begin
        write_pointer <= {write_pointer[CONTEXTS-2:0], write_pointer[CONTEXTS-1]};
      end
      if (due && !due_reset_row) begin
        read_pointer <= {read_pointer[CONTEXTS-2:0], read_pointer[CONTEXTS-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    due_reset_set <= sweep_set;
  end

  // cache_write_soon is the due stage, copied for each column pair
  always_ff @(posedge clk) begin
    if (reset) begin
      cache_write_soon <= '0;
    end
    else begin
      cache_write_soon <= {COLUMN_PAIRS{pending[PARTITION_LATENCY] | sweep_reset}};
    end
  end

  // ROW ASSEMBLY (F2)
  logic                      job_sweep;
  logic [NUM_PARTITIONS-1:0] job_partition;
  logic [7:0]                job_set;
  logic [55:0]               job_key_tag;
  logic [6:0]                job_epoch;
  logic                      job_victim;
  logic [63:0]               job_kept_tag;
  logic [31:0]               job_kept_result;
  logic                      result_valid;
  logic [23:0]               result_next_hop;
  logic                      new_valid;
  logic                      kept_valid;
  logic [63:0]               new_way;
  logic [63:0]               kept_way;
  logic                      fill_due;

  always_comb begin
    job_sweep = 1'b0;
    job_partition = '0;
    job_set = '0;
    job_key_tag = '0;
    job_epoch = '0;
    job_victim = 1'b0;
    job_kept_tag = '0;
    job_kept_result = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (read_pointer[c]) begin
        job_sweep = job_sweep | context_sweep[c];
        job_partition = job_partition | context_partition[c];
        job_set = job_set | context_set[c];
        job_key_tag = job_key_tag | context_key_tag[c];
        job_epoch = job_epoch | context_epoch[c];
        job_victim = job_victim | context_victim[c];
        job_kept_tag = job_kept_tag | context_kept_tag[c];
        job_kept_result = job_kept_result | context_kept_result[c];
      end
    end
  end

  always_comb begin
    result_valid = 1'b0;
    result_next_hop = '0;
    for (int p = 0; p < NUM_PARTITIONS; p++) begin
      if (job_partition[p]) begin
        result_valid = result_valid | pres_q_valid[p];
        result_next_hop = result_next_hop | pres_q_next_hop[24*p +: 24];
      end
    end
  end

  // A fill without its result, or asked under an older epoch, writes its new way invalid.
  assign fill_due = due & ~due_reset_row & ~job_sweep;
  assign new_valid = result_valid & (job_epoch == epoch);
  assign kept_valid = job_kept_tag[63] & (job_kept_tag[62:56] == epoch);
  assign new_way = {new_valid, job_epoch, job_key_tag};
  assign kept_way = {kept_valid, job_kept_tag[62:0]};

  logic         row_write;
  logic [7:0]   row_set;
  logic [127:0] row_tag;
  logic [63:0]  row_result;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_write <= 1'b0;
    end
    else begin
      row_write <= due;
    end
  end

  always_ff @(posedge clk) begin
    if (due_reset_row) begin
      row_set <= due_reset_set;
    end
    else begin
      row_set <= job_set;
    end
    if (!fill_due) begin
      row_tag <= '0;
      row_result <= '0;
    end
    else if (job_victim) begin
      row_tag <= {new_way, kept_way};
      row_result <= {8'd0, result_next_hop, job_kept_result};
    end
    else begin
      row_tag <= {kept_way, new_way};
      row_result <= {job_kept_result, 8'd0, result_next_hop};
    end
  end

  assign ev_fill_written = fill_due & new_valid;
  assign ev_fill_dropped = decision_drops + {3'b000, fill_due & ~new_valid};

  // COLUMN STAGING (F3)
  always_ff @(posedge clk) begin
    if (reset) begin
      cache_write <= '0;
    end
    else begin
      cache_write <= {COLUMN_PAIRS{row_write}};
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < COLUMN_PAIRS; pair++) begin
      cache_write_set[8*pair +: 8] <= row_set;
      cache_write_tag_row[128*pair +: 128] <= row_tag;
      cache_write_result_row[64*pair +: 64] <= row_result;
    end
  end

endmodule
