`timescale 1ns/1ps

module daisy_lfe_tb;

  // PARAMETERS
  localparam int N = 12;                   // the dut's defaults, never overridden
  localparam int P = 8;
  localparam int L = 8;
  localparam int VERSIONS = 4;
  localparam int BOUNDS = 7;
  localparam int TAGS = 256;
  localparam int SLOTS = 16;
  localparam int COOKIES = 8192;
  localparam int DIRECTED_ROWS = 2442;
  localparam int WORKLOAD_ROWS = 65536;
  localparam int WORKLOAD_DRAWS = 122000;
  localparam logic [23:0] NO_ROUTE = 24'hFFFFFF;
  localparam real HCLK_HALF_NS = 1.25;

  // directed key rows
  localparam int POOL = 64;
  localparam int SAME_SET_ROW = 512;
  localparam int MOVER_ROW = 516;
  localparam int CROWD5_ROW = 532;
  localparam int CROWD2_ROW = 1012;
  localparam int BOUNDARY_ROW = 1172;
  localparam int BOUNDARY_KEYS = 113;
  localparam int EVICT_ROW = 1285;
  localparam int EVICT_KEYS = 5;
  localparam int EVICTION_STEPS = 9;
  localparam int RIVAL_ROW = 1290;
  localparam int RIVAL_KEYS = 1152;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_COMMIT = 12'h00C;
  localparam logic [11:0] REG_EPOCH = 12'h010;
  localparam logic [11:0] REG_BOUND = 12'h100;
  localparam logic [11:0] REG_LOOKUPS = 12'h200;
  localparam logic [11:0] REG_HITS = 12'h240;
  localparam logic [11:0] REG_REQUESTS = 12'h280;
  localparam logic [11:0] REG_CONTENTION = 12'h2A0;
  localparam logic [11:0] REG_FILLS_WRITTEN = 12'h2C0;
  localparam logic [11:0] REG_FILLS_DROPPED = 12'h2C4;
  localparam logic [11:0] REG_RESULT_MISSING = 12'h2C8;
  localparam logic [11:0] REG_RESULT_UNEXPECTED = 12'h2CC;

  localparam logic [31:0] ID_VALUE = 32'h4C46_4501;
  localparam logic [31:0] CONFIG_VALUE = 32'h0008_080C;

  localparam int STATUS_COMMIT_PENDING = 0;
  localparam int STATUS_CLK_IN_RESET = 1;
  localparam int STATUS_SWEEP_ACTIVE = 2;
  localparam int STATUS_TABLE_READY = 3;
  localparam int STATUS_LINK_READY = 4;

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABANDONED = 2;
  localparam int AHB_HUNG = 3;
  localparam int AHB_ANY = 4;
  localparam int AHB_HANG_LIMIT = 400;
  localparam int CLK_READ_WAIT_LIMIT = 7;
  localparam int CLK_IN_RESET_RISE_LIMIT = 3;     // hclk edges after the clk domain's first reset edge
  localparam int LINK_READY_LIMIT = 9;            // hclk edges after the first that samples hresetn high
  localparam int COMMIT_PENDING_LIMIT = 5;        // hclk edges after the COMMIT data phase
  // A STATUS read shows what the edge before it left, so a bound of N edges after the COMMIT
  // data phase takes N + 2 back-to-back reads.
  localparam int COMMIT_PENDING_READS = COMMIT_PENDING_LIMIT + 2;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_HIT = 1;
  localparam int EXPECT_MISS = 2;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  real clk_half_ns = 0.46295;
  string test_name;

  initial begin
    string period_text;
    if ($value$plusargs("period_ns=%s", period_text)) begin
      clk_half_ns = period_text.atoreal() / 2.0;
    end
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  // hclk starts out of phase with clk, as the two are asynchronous
  initial begin
    #0.37;
    forever begin
      #(HCLK_HALF_NS);
      hclk = ~hclk;
    end
  end

  // DUT PORTS
  logic [N-1:0] ing_valid;
  logic [N*64-1:0] ing_key;
  logic [N*8-1:0] ing_tag;
  logic [N-1:0] ing_ready;
  logic [P-1:0] preq_valid;
  logic [P*64-1:0] preq_key;
  logic [P*8-1:0] preq_tag;
  logic [P-1:0] pres_valid;
  logic [P*24-1:0] pres_next_hop;
  logic [N-1:0] res_valid;
  logic [N*8-1:0] res_tag;
  logic [N*24-1:0] res_next_hop;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic other_slave_wait = 1'b0;           // another slave stretches its data phase

  assign ahb_hready = other_slave_wait ? 1'b0 : ahb_hreadyout;

  daisy_lfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ing_valid(ing_valid),
    .ing_key(ing_key),
    .ing_tag(ing_tag),
    .ing_ready(ing_ready),
    .preq_valid(preq_valid),
    .preq_key(preq_key),
    .preq_tag(preq_tag),
    .pres_valid(pres_valid),
    .pres_next_hop(pres_next_hop),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_next_hop(res_next_hop),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // VECTORS
  logic [183:0] directed_rows [0:DIRECTED_ROWS-1];
  logic [91:0] workload_rows [0:WORKLOAD_ROWS-1];
  logic [15:0] workload_stream [0:WORKLOAD_DRAWS-1];
  logic [63:0] table_bounds [0:VERSIONS*BOUNDS-1];
  logic [11:0] replacement [0:3];          // per fill: keys that must hit, keys that may, hits
  logic [15:0] eviction [0:EVICTION_STEPS-1];   // per fill: key, alternating bit, keys that hit

  function automatic logic [63:0] row_key(int row);
    if (row < DIRECTED_ROWS) return directed_rows[row][183:120];
    return workload_rows[row - DIRECTED_ROWS][91:28];
  endfunction

  function automatic int row_part(int row, int version);
    if (row < DIRECTED_ROWS) return int'(directed_rows[row][96 + 4 * version +: 4]);
    if (version == 0) return int'(workload_rows[row - DIRECTED_ROWS][27:24]);
    return -1;
  endfunction

  function automatic logic [23:0] row_next_hop(int row, int version);
    if (row < DIRECTED_ROWS) return directed_rows[row][24 * version +: 24];
    if (version == 0) return workload_rows[row - DIRECTED_ROWS][23:0];
    return NO_ROUTE;
  endfunction

  function automatic int pool_row(int part, int index);
    return part * POOL + index;
  endfunction

  int fresh_index [P];

  function automatic int fresh_row(int part);
    if (fresh_index[part] >= POOL) $fatal(1, "pool of partition %0d used up", part);
    fresh_index[part]++;
    return pool_row(part, fresh_index[part] - 1);
  endfunction

  function automatic void fresh_from(int index);
    for (int p = 0; p < P; p++) fresh_index[p] = index;
  endfunction

  // RUN STATE
  int errors = 0;
  longint cycle = 0;
  int watchdog_cycles = 12000;
  logic [2:0] rst_samples = 3'b111;        // newest sample in bit 0
  bit in_reset = 1'b0;
  bit clk_checks_on = 1'b0;
  longint last_reset_cycle = -1;
  longint reset_entry_cycle = -1;
  longint reset_exit_cycle = -1;
  int reset_entries = 0;
  bit hreset_sampled_low = 1'b0;
  bit hreset_seen = 1'b0;
  int noise_state = 32'h1234_5678;
  int traffic_state = 32'h0BAD_F00D;
  event cycle_done;
  event tests_go;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int next_noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >>> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  function automatic int next_traffic();
    traffic_state = traffic_state ^ (traffic_state << 13);
    traffic_state = traffic_state ^ (traffic_state >>> 17);
    traffic_state = traffic_state ^ (traffic_state << 5);
    return traffic_state & 32'h7FFF_FFFF;
  endfunction

  // SCOREBOARD STATE
  // Tags are unique among all keys in flight, so a request or a result names its key.
  int free_tags[$];
  bit ent_busy [TAGS];
  int ent_sel [TAGS];
  int ent_row [TAGS];
  int ent_cookie [TAGS];
  int ent_expect [TAGS];
  longint ent_accept [TAGS];
  logic [VERSIONS-1:0] ent_mask [TAGS];
  bit ent_requested [TAGS];
  bit ent_dropped [TAGS];
  longint ent_request_cycle [TAGS];
  longint ent_answer_cycle [TAGS];
  logic [23:0] ent_answer [TAGS];

  // completed keys of directed tests, by cookie
  int next_cookie = 0;
  bit done_valid [COOKIES];
  bit done_hit [COOKIES];
  longint done_accept [COOKIES];
  longint done_request [COOKIES];
  longint done_result [COOKIES];

  // Offers wait in a ring per selector. An array of queues would be simpler,
  // but in Verilator 5.046 a push_back on one through an index argument keeps
  // only a single entry.
  localparam int RING = 128;
  int ring_row [N][RING];
  int ring_cookie [N][RING];
  int ring_expect [N][RING];
  longint ring_not_before [N][RING];
  int ring_head [N];
  int ring_count [N];
  bit offer_valid [N];
  int offer_row [N];
  int offer_cookie [N];
  int offer_expect [N];
  logic [7:0] offer_tag [N];
  bit workload_on = 1'b0;
  int stream_position = 0;
  bit traffic_on = 1'b0;
  bit [N-1:0] traffic_mask = '0;
  int traffic_percent = 100;
  int traffic_rows[$];

  // partition model
  logic sched_valid [P][SLOTS];
  logic sched_drop [P][SLOTS];
  logic [23:0] sched_next_hop [P][SLOTS];
  longint sched_request [P][SLOTS];
  int sched_tag [P][SLOTS];
  int drop_next [P];
  longint inject_cycle [P];
  int retire_tags[$];
  longint retire_cycles[$];

  // table versions: the partitions load a version when its COMMIT is written
  int load_history[$];
  int commit_versions[$];
  longint commit_cycles[$];
  int oldest_live_commit = 0;
  logic [VERSIONS-1:0] live_mask = '0;
  bit commit_since_reset = 1'b0;
  int expected_epoch = 0;

  // counts since the last clk reset, as the counters should hold them
  longint lookups [N];
  longint hits [N];
  longint requests [P];
  longint expected_missing = 0;
  longint expected_unexpected = 0;
  longint results_since_reset = 0;
  longint last_hit_accept [N];
  longint last_miss_request [N];
  longint misses [N];                      // the selector's alternating bit is their parity
  longint keys_lost = 0;
  int clk_reads_okay = 0;                  // its parity is the read acknowledge toggle

  // measurements
  longint ready_low [N];
  longint tag_starved = 0;
  int request_latency_min = 1000;
  int request_latency_max = 0;
  bit window_on = 1'b0;
  longint window_cycles = 0;
  longint window_results = 0;
  int watch_row = -1;
  longint watch_request = -1;
  bit log_on = 1'b0;
  int log_partition = 0;
  longint log_cycle[$];
  int log_sel[$];

  // ROW AND VERSION HELPERS
  function automatic void recompute_live_mask();
    live_mask = '0;
    for (int i = oldest_live_commit; i < commit_versions.size(); i++) begin
      live_mask[commit_versions[i]] = 1'b1;
    end
  endfunction

  function automatic logic [VERSIONS-1:0] allowed_versions(int tag);
    logic [VERSIONS-1:0] mask;
    mask = ent_mask[tag];
    for (int i = 0; i < commit_versions.size(); i++) begin
      if (commit_cycles[i] >= ent_accept[tag]) mask[commit_versions[i]] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [23:0] partition_answer(int row, int port);
    for (int i = load_history.size() - 1; i >= 0; i--) begin
      if (row_part(row, load_history[i]) == port) return row_next_hop(row, load_history[i]);
    end
    return NO_ROUTE;
  endfunction

  function automatic void release_tag(int tag);
    ent_busy[tag] = 1'b0;
    free_tags.push_back(tag);
  endfunction

  function automatic int keys_in_flight();
    int count;
    count = 0;
    for (int t = 0; t < TAGS; t++) begin
      if (ent_busy[t] && !ent_dropped[t]) count++;
    end
    return count;
  endfunction

  // CLK DOMAIN RESET VIEW
  // The dut synchronizes rst_n with two flops, so the domain is in reset in
  // cycle c when the edge two before it sampled rst_n low.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_samples <= {rst_samples[1:0], rst_n};
  end

  always @(posedge hclk) begin
    hreset_sampled_low <= !hresetn;
    if (!hresetn) hreset_seen <= 1'b1;
  end

  function automatic void flush_clk_domain();
    for (int t = 0; t < TAGS; t++) begin
      if (ent_busy[t]) begin
        if (!ent_dropped[t]) keys_lost++;
        release_tag(t);
      end
    end
    retire_tags.delete();
    retire_cycles.delete();
    for (int s = 0; s < N; s++) begin
      lookups[s] = 0;
      hits[s] = 0;
      last_hit_accept[s] = 0;
      last_miss_request[s] = 0;
      misses[s] = 0;
    end
    for (int p = 0; p < P; p++) begin
      requests[p] = 0;
    end
    expected_missing = 0;
    expected_unexpected = 0;
    results_since_reset = 0;
    clk_reads_okay = 0;
    commit_since_reset = 1'b0;
    oldest_live_commit = commit_versions.size();
    recompute_live_mask();
    expected_epoch = 0;
  endfunction

  // PARTITION REQUESTS
  task automatic monitor_requests();
    bit [N-1:0] senders;
    logic [7:0] tag;
    logic [63:0] key;
    logic [23:0] answer;
    logic [VERSIONS-1:0] versions;
    bit matched;
    bit routed;
    int sel;
    int slot;
    senders = '0;
    for (int p = 0; p < P; p++) begin
      if (preq_valid[p] === 1'bx || preq_valid[p] === 1'bz) begin
        fail($sformatf("preq_valid[%0d] unknown", p));
        continue;
      end
      if (preq_valid[p] !== 1'b1) continue;
      if (in_reset) begin
        fail($sformatf("preq_valid[%0d] during clk reset", p));
        continue;
      end
      requests[p]++;
      tag = preq_tag[p*8 +: 8];
      key = preq_key[p*64 +: 64];
      answer = NO_ROUTE;
      matched = 1'b0;
      if (!ent_busy[tag] || row_key(ent_row[tag]) !== key) begin
        fail($sformatf("request on partition %0d for key %h tag %0d, which is not in flight", p, key, tag));
      end else if (ent_requested[tag]) begin
        fail($sformatf("second request for key %h tag %0d (partition %0d, first in cycle %0d)",
                       key, tag, p, ent_request_cycle[tag]));
      end else begin
        versions = allowed_versions(tag);
        routed = 1'b0;
        sel = ent_sel[tag];
        matched = 1'b1;
        for (int v = 0; v < VERSIONS; v++) begin
          if (versions[v] && row_part(ent_row[tag], v) == p) routed = 1'b1;
        end
        if (!routed) begin
          fail($sformatf("key %h sent to partition %0d, table versions %b route it elsewhere",
                         key, p, versions));
        end
        if (senders[sel]) fail($sformatf("selector %0d sent two requests in one cycle", sel));
        senders[sel] = 1'b1;
        if (ent_expect[tag] == EXPECT_HIT) begin
          fail($sformatf("key %h on selector %0d should hit but was requested", key, sel));
        end
        ent_requested[tag] = 1'b1;
        ent_request_cycle[tag] = cycle;
        misses[sel]++;
        if (int'(cycle - ent_accept[tag]) < request_latency_min) request_latency_min = int'(cycle - ent_accept[tag]);
        if (int'(cycle - ent_accept[tag]) > request_latency_max) request_latency_max = int'(cycle - ent_accept[tag]);
        answer = partition_answer(ent_row[tag], p);
        if (ent_row[tag] == watch_row && watch_request < 0) watch_request = cycle;
        if (log_on && p == log_partition) begin
          log_cycle.push_back(cycle);
          log_sel.push_back(sel);
        end
      end

      // answer L cycles later
      slot = int'((cycle + L) % SLOTS);
      if (sched_valid[p][slot] || sched_drop[p][slot]) fail("partition model slot overrun");
      sched_request[p][slot] = cycle;
      sched_tag[p][slot] = tag;
      if (matched && drop_next[p] > 0) begin
        drop_next[p]--;
        ent_dropped[tag] = 1'b1;
        sched_drop[p][slot] = 1'b1;
      end else begin
        sched_valid[p][slot] = 1'b1;
        sched_next_hop[p][slot] = answer;
        if (matched) begin
          ent_answer[tag] = answer;
          ent_answer_cycle[tag] = cycle + L;
        end
      end
    end
  endtask

  // PARTITION RESULTS
  task automatic drive_results();
    int slot;
    int tag;
    bit due;
    slot = int'(cycle % SLOTS);
    for (int p = 0; p < P; p++) begin
      due = (last_reset_cycle < sched_request[p][slot]);
      pres_valid[p] = 1'b0;
      pres_next_hop[p*24 +: 24] = 24'(next_noise());
      if (sched_valid[p][slot]) begin
        pres_valid[p] = 1'b1;
        pres_next_hop[p*24 +: 24] = sched_next_hop[p][slot];
        if (!in_reset && !due) expected_unexpected++;
      end else if (sched_drop[p][slot]) begin
        if (!in_reset && due) expected_missing++;
        retire_tags.push_back(sched_tag[p][slot]);
        retire_cycles.push_back(cycle + 6);
      end else if (inject_cycle[p] == cycle) begin
        pres_valid[p] = 1'b1;
        if (!in_reset) expected_unexpected++;
      end
      sched_valid[p][slot] = 1'b0;
      sched_drop[p][slot] = 1'b0;
    end

    // a withheld answer's key is retired once its result could have come
    while (retire_cycles.size() > 0 && retire_cycles[0] <= cycle) begin
      tag = retire_tags.pop_front();
      void'(retire_cycles.pop_front());
      if (ent_busy[tag] && ent_dropped[tag]) release_tag(tag);
    end
  endtask

  // RESULTS
  task automatic monitor_results();
    logic [7:0] tag;
    logic [23:0] next_hop;
    logic [VERSIONS-1:0] versions;
    bit known;
    int cookie;
    for (int s = 0; s < N; s++) begin
      if (res_valid[s] === 1'bx || res_valid[s] === 1'bz) begin
        fail($sformatf("res_valid[%0d] unknown", s));
        continue;
      end
      if (res_valid[s] !== 1'b1) continue;
      if (in_reset) begin
        fail($sformatf("res_valid[%0d] during clk reset", s));
        continue;
      end
      tag = res_tag[s*8 +: 8];
      next_hop = res_next_hop[s*24 +: 24];
      if (!ent_busy[tag]) begin
        fail($sformatf("result on selector %0d for tag %0d, which is not in flight", s, tag));
        continue;
      end
      if (ent_sel[tag] != s) begin
        fail($sformatf("result for tag %0d on selector %0d, accepted by selector %0d", tag, s, ent_sel[tag]));
        continue;
      end
      if (ent_dropped[tag]) begin
        fail($sformatf("result on selector %0d for tag %0d, whose partition answer was withheld", s, tag));
        continue;
      end
      if (ent_requested[tag]) begin
        if (cycle != ent_answer_cycle[tag] + 3) begin
          fail($sformatf("miss result for tag %0d in cycle %0d, answer was in cycle %0d", tag, cycle,
                         ent_answer_cycle[tag]));
        end
        if (next_hop !== ent_answer[tag]) begin
          fail($sformatf("miss result for key %h: next hop %h, partition answered %h",
                         row_key(ent_row[tag]), next_hop, ent_answer[tag]));
        end
        if (ent_request_cycle[tag] < last_miss_request[s]) begin
          fail($sformatf("miss results of selector %0d out of request order", s));
        end
        last_miss_request[s] = ent_request_cycle[tag];
      end else begin
        versions = allowed_versions(tag);
        known = 1'b0;
        for (int v = 0; v < VERSIONS; v++) begin
          if (versions[v] && row_next_hop(ent_row[tag], v) === next_hop) known = 1'b1;
        end
        if (!known) begin
          fail($sformatf("hit for key %h on selector %0d gave %h, not a next hop of table versions %b",
                         row_key(ent_row[tag]), s, next_hop, versions));
        end
        if (ent_expect[tag] == EXPECT_MISS) begin
          fail($sformatf("key %h on selector %0d should miss but hit", row_key(ent_row[tag]), s));
        end
        if (ent_accept[tag] < last_hit_accept[s]) fail($sformatf("hits of selector %0d out of acceptance order", s));
        if (cycle - ent_accept[tag] < 4) begin
          fail($sformatf("hit on selector %0d after %0d cycles", s, cycle - ent_accept[tag]));
        end
        last_hit_accept[s] = ent_accept[tag];
        hits[s]++;
      end
      if (ent_cookie[tag] >= 0) begin
        cookie = ent_cookie[tag];
        done_valid[cookie] = 1'b1;
        done_hit[cookie] = !ent_requested[tag];
        done_accept[cookie] = ent_accept[tag];
        done_request[cookie] = ent_request_cycle[tag];
        done_result[cookie] = cycle;
      end
      results_since_reset++;
      if (window_on) window_results++;
      release_tag(tag);
    end
  endtask

  // INGRESS
  function automatic void load_offer(int s);
    int row;
    int cookie;
    int expect_kind;
    if (ring_count[s] > 0) begin
      if (ring_not_before[s][ring_head[s]] > cycle) return;
    end else if (!workload_on && !(traffic_on && traffic_mask[s])) begin
      return;
    end
    if (free_tags.size() == 0) begin
      tag_starved++;
      return;
    end
    if (ring_count[s] > 0) begin
      row = ring_row[s][ring_head[s]];
      cookie = ring_cookie[s][ring_head[s]];
      expect_kind = ring_expect[s][ring_head[s]];
      ring_head[s] = (ring_head[s] + 1) % RING;
      ring_count[s]--;
    end else if (workload_on) begin
      if (stream_position >= WORKLOAD_DRAWS) begin
        fail("workload stream exhausted");
        workload_on = 1'b0;
        return;
      end
      row = DIRECTED_ROWS + int'(workload_stream[stream_position]);
      stream_position++;
      cookie = -1;
      expect_kind = EXPECT_ANY;
    end else begin
      if (next_traffic() % 100 >= traffic_percent) return;
      row = traffic_rows[next_traffic() % traffic_rows.size()];
      cookie = -1;
      expect_kind = EXPECT_ANY;
    end
    offer_valid[s] = 1'b1;
    offer_row[s] = row;
    offer_cookie[s] = cookie;
    offer_expect[s] = expect_kind;
    offer_tag[s] = 8'(free_tags.pop_front());
  endfunction

  task automatic drive_ingress();
    int tag;
    for (int s = 0; s < N; s++) begin
      if (!offer_valid[s] && clk_checks_on) load_offer(s);
      ing_valid[s] = offer_valid[s];
      ing_key[s*64 +: 64] = offer_valid[s] ? row_key(offer_row[s]) : {next_noise(), next_noise()};
      ing_tag[s*8 +: 8] = offer_valid[s] ? offer_tag[s] : 8'(next_noise());
      if (!clk_checks_on) continue;
      if (ing_ready[s] === 1'bx || ing_ready[s] === 1'bz) begin
        fail($sformatf("ing_ready[%0d] unknown", s));
        continue;
      end
      if (ing_ready[s] === 1'b1 && in_reset) fail($sformatf("ing_ready[%0d] during clk reset", s));
      if (ing_ready[s] === 1'b1 && !commit_since_reset) fail($sformatf("ing_ready[%0d] before a commit", s));
      if (offer_valid[s] && ing_ready[s] === 1'b1 && !in_reset) begin
        tag = offer_tag[s];
        ent_busy[tag] = 1'b1;
        ent_sel[tag] = s;
        ent_row[tag] = offer_row[s];
        ent_cookie[tag] = offer_cookie[s];
        ent_expect[tag] = offer_expect[s];
        ent_accept[tag] = cycle;
        ent_mask[tag] = live_mask;
        ent_requested[tag] = 1'b0;
        ent_dropped[tag] = 1'b0;
        lookups[s]++;
        offer_valid[s] = 1'b0;
      end else if (offer_valid[s]) begin
        ready_low[s]++;
      end
    end
  endtask

  // CYCLE PROCESS
  // Outputs are sampled and inputs driven at the falling edge, half a cycle
  // away from the edge at which the dut samples them.
  always @(negedge clk) begin
    bit was_in_reset;
    was_in_reset = in_reset;
    in_reset = !rst_samples[2];
    if (in_reset) begin
      last_reset_cycle = cycle;
      clk_checks_on = 1'b1;
    end
    if (in_reset && !was_in_reset) begin
      reset_entry_cycle = cycle;
      reset_entries++;
      flush_clk_domain();
    end
    if (!in_reset && was_in_reset) reset_exit_cycle = cycle;
    if (clk_checks_on) begin
      monitor_requests();
      monitor_results();
    end
    drive_results();
    drive_ingress();
    if (window_on) window_cycles++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
    ->cycle_done;
  end

  // AHB MASTER
  bit ahb_owned = 1'b0;                  // from our address phase to the end of its data phase
  bit ahb_owned_edge = 1'b0;             // the same, as the last rising hclk edge saw it

  always @(posedge hclk) ahb_owned_edge <= ahb_owned;
  realtime ahb_last_end = -1.0;

  // hreadyout is 1 and hresp OKAY whenever the slave has no data phase of its own
  always @(negedge hclk) begin
    if (hreset_seen) begin
      if (ahb_hreadyout === 1'bx || ahb_hresp === 1'bx) fail("ahb_hreadyout or ahb_hresp unknown");
      if (hreset_sampled_low || !ahb_owned_edge) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail($sformatf("slave drives hreadyout %b hresp %b with no data phase%s", ahb_hreadyout, ahb_hresp,
                         hreset_sampled_low ? " during hresetn" : ""));
        end
      end
    end
  end

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr = 12'(next_noise());
    ahb_hwrite = 1'(next_noise());
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 1'b0;
  endtask

  task automatic ahb_align();
    if ($realtime != ahb_last_end) @(negedge hclk);
  endtask

  // One transfer, started at a falling hclk edge. It returns at the falling
  // edge of its last data-phase cycle, where the next address phase may start.
  task automatic ahb_run(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                         input logic [2:0] size, input logic [1:0] trans,
                         output logic [31:0] read_data, output int status, output int waits);
    bit error_cycle;
    error_cycle = 1'b0;
    waits = 0;
    read_data = 'x;
    ahb_hsel = 1'b1;
    ahb_htrans = trans;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 1'b0;
    ahb_owned = trans[1] && !other_slave_wait;
    @(negedge hclk);

    // an address phase at an edge that resets the slave is not taken
    if (hreset_sampled_low || other_slave_wait) begin
      ahb_idle();
      ahb_owned = 1'b0;
      status = AHB_ABANDONED;
      ahb_last_end = $realtime;
      return;
    end

    ahb_idle();
    ahb_hwdata = write ? write_data : 32'(next_noise());
    forever begin
      if (hreset_sampled_low) begin
        status = AHB_ABANDONED;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        read_data = ahb_hrdata;
        status = (ahb_hresp === 1'b1) ? AHB_ERROR : AHB_OKAY;
        if (status == AHB_ERROR && !error_cycle) fail($sformatf("ERROR at %h took one cycle", address));
        if (status == AHB_OKAY && error_cycle) fail($sformatf("ERROR at %h ended with OKAY", address));
        break;
      end
      if (ahb_hresp === 1'b1) begin
        if (error_cycle) fail($sformatf("ERROR at %h held hreadyout low for two cycles", address));
        error_cycle = 1'b1;
      end else begin
        if (error_cycle) fail($sformatf("ERROR at %h followed by a wait state", address));
        waits++;
      end
      if (waits > AHB_HANG_LIMIT) begin
        fail($sformatf("bus hang: access at %h has waited %0d cycles", address, waits));
        status = AHB_HUNG;
        break;
      end
      @(negedge hclk);
    end
    ahb_owned = 1'b0;
    ahb_last_end = $realtime;
  endtask

  // Every transfer runs in this one process and the tests only post requests.
  // Called directly, the transfer would be expanded at each of its many call
  // sites, which makes the compiled bench very slow to build.
  bit ahb_request = 1'b0;
  bit ahb_request_write;
  logic [11:0] ahb_request_address;
  logic [31:0] ahb_request_data;
  logic [2:0] ahb_request_size;
  logic [1:0] ahb_request_trans;
  logic [31:0] ahb_reply_data;
  int ahb_reply_status;
  int ahb_reply_waits;

  initial begin
    forever begin
      wait (ahb_request);
      ahb_run(ahb_request_write, ahb_request_address, ahb_request_data, ahb_request_size, ahb_request_trans,
              ahb_reply_data, ahb_reply_status, ahb_reply_waits);
      ahb_request = 1'b0;
    end
  end

  // starts at once, so the caller must be at a falling hclk edge
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, input logic [1:0] trans,
                              output logic [31:0] read_data, output int status, output int waits);
    ahb_request_write = write;
    ahb_request_address = address;
    ahb_request_data = write_data;
    ahb_request_size = size;
    ahb_request_trans = trans;
    ahb_request = 1'b1;
    wait (!ahb_request);
    read_data = ahb_reply_data;
    status = ahb_reply_status;
    waits = ahb_reply_waits;
    if (!write && status == AHB_OKAY && waits_allowed(address) && address != REG_COMMIT) clk_reads_okay++;
  endtask

  function automatic bit waits_allowed(logic [11:0] address);
    return address == REG_COMMIT || address == REG_EPOCH
           || (address >= REG_LOOKUPS && address <= REG_RESULT_UNEXPECTED);
  endfunction

  function automatic string status_name(int status);
    case (status)
      AHB_OKAY: return "OKAY";
      AHB_ERROR: return "ERROR";
      AHB_ABANDONED: return "abandoned";
      default: return "hung";
    endcase
  endfunction

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                        input int expected, output logic [31:0] read_data, output int status);
    int waits;
    ahb_align();
    ahb_transfer(write, address, write_data, 3'b010, HTRANS_NONSEQ, read_data, status, waits);
    if (expected != AHB_ANY && status != expected) begin
      fail($sformatf("%s at %h: %s, expected %s", write ? "write" : "read", address, status_name(status),
                     status_name(expected)));
    end
    if (waits > 0 && !waits_allowed(address)) fail($sformatf("wait states on %h", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input int expected);
    logic [31:0] unused;
    int status;
    access(1'b1, address, data, expected, unused, status);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input int expected);
    int status;
    access(1'b0, address, 32'h0, expected, data, status);
  endtask

  // read through the clk domain, with the link up and the clk domain out of reset
  task automatic read_counter(input logic [11:0] address, output logic [31:0] data);
    int status;
    int waits;
    ahb_align();
    ahb_transfer(1'b0, address, 32'h0, 3'b010, HTRANS_NONSEQ, data, status, waits);
    if (status != AHB_OKAY) fail($sformatf("read of %h: %s", address, status_name(status)));
    if (waits > CLK_READ_WAIT_LIMIT) fail($sformatf("read of %h took %0d wait states", address, waits));
  endtask

  task automatic poll_status(input int bit_index, input bit value, input int limit);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      reg_read(REG_STATUS, data, AHB_OKAY);
      if (data[STATUS_CLK_IN_RESET] && data[STATUS_COMMIT_PENDING]) begin
        fail($sformatf("STATUS reads %h: COMMIT_PENDING with CLK_IN_RESET", data));
      end
      if (data[31:5] !== '0) fail($sformatf("STATUS reads %h", data));
      if (data[bit_index] === value) return;
    end
    fail($sformatf("STATUS bit %0d did not reach %0d within %0d reads", bit_index, value, limit));
  endtask

  task automatic read_epoch(output int epoch, output bit staged);
    logic [31:0] data;
    read_counter(REG_EPOCH, data);
    epoch = int'(data[6:0]);
    staged = data[8];
    if (data[31:9] !== '0 || data[7] !== 1'b0) fail($sformatf("EPOCH reads %h", data));
  endtask

  // TABLE HELPERS
  task automatic program_table(input int version);
    for (int i = 0; i < BOUNDS; i++) begin
      reg_write(REG_BOUND + 12'(8 * i), table_bounds[version * BOUNDS + i][31:0], AHB_OKAY);
      reg_write(REG_BOUND + 12'(8 * i + 4), table_bounds[version * BOUNDS + i][63:32], AHB_OKAY);
    end
  endtask

  task automatic check_shadow(input int version);
    logic [31:0] data;
    for (int i = 0; i < BOUNDS; i++) begin
      reg_read(REG_BOUND + 12'(8 * i), data, AHB_OKAY);
      if (data !== table_bounds[version * BOUNDS + i][31:0]) fail($sformatf("BOUND_LO[%0d] reads %h", i, data));
      reg_read(REG_BOUND + 12'(8 * i + 4), data, AHB_OKAY);
      if (data !== table_bounds[version * BOUNDS + i][63:32]) fail($sformatf("BOUND_HI[%0d] reads %h", i, data));
    end
  endtask

  // the neighbor holds the new table before software commits it
  function automatic void note_commit(int version);
    load_history.push_back(version);
    commit_versions.push_back(version);
    commit_cycles.push_back(cycle);
    commit_since_reset = 1'b1;
    recompute_live_mask();
  endfunction

  task automatic commit_write(input int version, input int expected);
    logic [31:0] unused;
    int status;
    int waits;
    ahb_align();
    ahb_transfer(1'b1, REG_COMMIT, 32'h1, 3'b010, HTRANS_NONSEQ, unused, status, waits);
    if (status != expected) fail($sformatf("COMMIT write: %s, expected %s", status_name(status), status_name(expected)));
    if (waits > 0) fail($sformatf("COMMIT write with the link up took %0d wait states", waits));
    if (status == AHB_OKAY) note_commit(version);
  endtask

  // Wait for the epoch with nothing staged. The applied commit is the last
  // one written, or the one `later` commits before it when those were lost.
  task automatic settle_epoch(input int epoch_wanted, input int limit, input int later = 0);
    int epoch;
    bit staged;
    for (int i = 0; i < limit; i++) begin
      read_epoch(epoch, staged);
      if (epoch == epoch_wanted && !staged) begin
        expected_epoch = epoch_wanted;
        oldest_live_commit = commit_versions.size() - 1 - later;
        recompute_live_mask();
        return;
      end
    end
    fail($sformatf("EPOCH did not reach %0d with nothing staged (reads %0d, staged %0d)", epoch_wanted, epoch, staged));
  endtask

  task automatic commit_table(input int version);
    program_table(version);
    commit_write(version, AHB_OKAY);
    poll_status(STATUS_COMMIT_PENDING, 1'b0, COMMIT_PENDING_READS);
  endtask

  task automatic bring_up(input int version);
    poll_status(STATUS_CLK_IN_RESET, 1'b0, 200);
    commit_table(version);
    poll_status(STATUS_TABLE_READY, 1'b1, 400);
    settle_epoch(expected_epoch + 1, 20);
  endtask

  task automatic wait_sweep_done();
    poll_status(STATUS_SWEEP_ACTIVE, 1'b0, 1000);
  endtask

  // TRAFFIC HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  function automatic int offer(int s, int row, int expect_kind, longint not_before);
    int cookie;
    int slot;
    cookie = next_cookie;
    next_cookie++;
    if (next_cookie >= COOKIES) $fatal(1, "out of cookies");
    if (ring_count[s] >= RING) $fatal(1, "offer ring of selector %0d full", s);
    done_valid[cookie] = 1'b0;
    slot = (ring_head[s] + ring_count[s]) % RING;
    ring_row[s][slot] = row;
    ring_cookie[s][slot] = cookie;
    ring_expect[s][slot] = expect_kind;
    ring_not_before[s][slot] = not_before;
    ring_count[s]++;
    return cookie;
  endfunction

  function automatic bit drained();
    for (int s = 0; s < N; s++) begin
      if (offer_valid[s] || ring_count[s] > 0) return 1'b0;
    end
    return keys_in_flight() == 0;
  endfunction

  task automatic wait_drained(input int limit);
    int shown;
    for (int i = 0; i < limit; i++) begin
      if (drained()) return;
      @(cycle_done);
    end
    fail($sformatf("%0d keys still without a result after %0d cycles", keys_in_flight(), limit));
    shown = 0;
    for (int t = 0; t < TAGS && shown < 8; t++) begin
      if (ent_busy[t] && !ent_dropped[t]) begin
        $display("  in flight: tag %0d selector %0d key %h accepted %0d requested %0d", t, ent_sel[t],
                 row_key(ent_row[t]), ent_accept[t], ent_requested[t]);
        shown++;
      end
    end
  endtask

  // drained, and L + 6 cycles past the last arbitration, so the counters are still
  task automatic wait_quiet();
    wait_drained(4000);
    wait_cycles(L + 8);
  endtask

  // two selectors miss one key in the same cycle, so its result is filled
  task automatic fill_key(input int row, input int first, input int second);
    int a;
    int b;
    a = offer(first, row, EXPECT_MISS, cycle + 2);
    b = offer(second, row, EXPECT_MISS, cycle + 2);
    wait_drained(200);
    if (done_accept[a] != done_accept[b]) begin
      fail($sformatf("fill of %h: selectors %0d and %0d not accepted together", row_key(row), first, second));
    end
    wait_cycles(6);
  endtask

  task automatic probe(input int row, input int s, input int expect_kind, output bit hit);
    int cookie;
    cookie = offer(s, row, expect_kind, cycle + 1);
    wait_drained(200);
    hit = done_hit[cookie];
  endtask

  task automatic expect_hit(input int row, input int s);
    bit hit;
    probe(row, s, EXPECT_HIT, hit);
  endtask

  // one more miss of its own gives a selector the alternating bit wanted
  task automatic set_alternating_bit(input int s, input bit value, input int part);
    if (misses[s] % 2 == longint'(value)) return;
    void'(offer(s, fresh_row(part), EXPECT_MISS, cycle + 1));
    wait_drained(100);
  endtask

  // COUNTERS
  task automatic check_counters(input int contention_expected[P], input longint fills_written_expected,
                                input longint fills_dropped_expected);
    logic [31:0] data;
    longint lookups_sum;
    longint hits_sum;
    longint requests_sum;
    longint contention_sum;
    longint fills_written;
    longint fills_dropped;
    lookups_sum = 0;
    hits_sum = 0;
    requests_sum = 0;
    contention_sum = 0;
    for (int s = 0; s < N; s++) begin
      read_counter(REG_LOOKUPS + 12'(4 * s), data);
      if (data != 32'(lookups[s])) begin
        fail($sformatf("LOOKUPS[%0d] reads %0d, %0d keys were accepted", s, data, lookups[s]));
      end
      lookups_sum += data;
      read_counter(REG_HITS + 12'(4 * s), data);
      if (data != 32'(hits[s])) fail($sformatf("HITS[%0d] reads %0d, %0d keys hit", s, data, hits[s]));
      hits_sum += data;
    end
    for (int p = 0; p < P; p++) begin
      read_counter(REG_REQUESTS + 12'(4 * p), data);
      if (data != 32'(requests[p])) fail($sformatf("REQUESTS[%0d] reads %0d, %0d were sent", p, data, requests[p]));
      requests_sum += data;
      read_counter(REG_CONTENTION + 12'(4 * p), data);
      if (contention_expected[p] >= 0 && data != 32'(contention_expected[p])) begin
        fail($sformatf("CONTENTION[%0d] reads %0d, expected %0d", p, data, contention_expected[p]));
      end
      if (data > 32'(requests[p])) fail($sformatf("CONTENTION[%0d] reads %0d with %0d requests", p, data, requests[p]));
      contention_sum += data;
    end
    read_counter(REG_FILLS_WRITTEN, data);
    fills_written = data;
    if (fills_written_expected >= 0 && fills_written != fills_written_expected) begin
      fail($sformatf("FILLS_WRITTEN reads %0d, expected %0d", fills_written, fills_written_expected));
    end
    read_counter(REG_FILLS_DROPPED, data);
    fills_dropped = data;
    if (fills_dropped_expected >= 0 && fills_dropped != fills_dropped_expected) begin
      fail($sformatf("FILLS_DROPPED reads %0d, expected %0d", fills_dropped, fills_dropped_expected));
    end
    read_counter(REG_RESULT_MISSING, data);
    if (data != 32'(expected_missing)) begin
      fail($sformatf("RESULT_MISSING reads %0d, expected %0d", data, expected_missing));
    end
    read_counter(REG_RESULT_UNEXPECTED, data);
    if (data != 32'(expected_unexpected)) begin
      fail($sformatf("RESULT_UNEXPECTED reads %0d, expected %0d", data, expected_unexpected));
    end

    // identities that hold whenever the block is quiet
    if (requests_sum != lookups_sum - hits_sum) begin
      fail($sformatf("REQUESTS sum %0d, LOOKUPS - HITS %0d", requests_sum, lookups_sum - hits_sum));
    end
    if (fills_written + fills_dropped != contention_sum) begin
      fail($sformatf("FILLS_WRITTEN %0d + FILLS_DROPPED %0d differ from CONTENTION sum %0d",
                     fills_written, fills_dropped, contention_sum));
    end
    if (results_since_reset != lookups_sum - expected_missing) begin
      fail($sformatf("%0d results for %0d lookups", results_since_reset, lookups_sum));
    end
    $display("counters: lookups %0d, hits %0d, requests %0d, contention %0d, fills written %0d, dropped %0d",
             lookups_sum, hits_sum, requests_sum, contention_sum, fills_written, fills_dropped);
  endtask

  task automatic check_counters_loose();
    int any[P];
    for (int p = 0; p < P; p++) any[p] = -1;
    check_counters(any, -1, -1);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    real rate;
    longint hits_all;
    longint lookups_all;
    hits_all = 0;
    lookups_all = 0;
    bring_up(0);
    workload_on = 1'b1;

    // warm-up: the first commit sweep and 1,000 cycles more
    wait_sweep_done();
    wait_cycles(1000);
    window_on = 1'b1;
    wait_cycles(8000);
    window_on = 1'b0;
    workload_on = 1'b0;
    wait_quiet();
    check_counters_loose();

    for (int s = 0; s < N; s++) begin
      hits_all += hits[s];
      lookups_all += lookups[s];
    end
    rate = real'(window_results) / real'(window_cycles);
    $display("workload: %0d results in %0d cycles, %0d draws, hit ratio %0.3f, tag pool empty %0d times",
             window_results, window_cycles, stream_position, real'(hits_all) / real'(lookups_all), tag_starved);
    $display("FIGURE lookups_per_cycle %0.2f", rate);
  endtask

  // TEST: LATENCY
  task automatic test_latency();
    int cookies[N];
    int cookie;
    int row;
    int a;
    int b;
    longint answer_cycle;
    longint accept_at;
    int fill_latency;
    bit all_hit[7];
    bit none_hit[7];
    fill_latency = 0;
    bring_up(0);
    wait_sweep_done();

    // request latency, one selector at a time
    request_latency_min = 1000;
    request_latency_max = 0;
    for (int s = 0; s < N; s++) begin
      cookie = offer(s, pool_row(s % P, s), EXPECT_MISS, cycle + 1);
      wait_drained(100);
      if (done_result[cookie] - done_accept[cookie] != 5 + L + 3) begin
        fail($sformatf("selector %0d: miss result %0d cycles after the key",
                       s, done_result[cookie] - done_accept[cookie]));
      end
    end
    if (request_latency_min != 5 || request_latency_max != 5) begin
      fail($sformatf("request latency %0d to %0d cycles, specified 5", request_latency_min, request_latency_max));
    end
    $display("FIGURE request_latency_cycles %0d", request_latency_max);

    // fill latency through hits: try each acceptance offset after the result
    for (int d = 1; d <= 6; d++) begin
      row = pool_row(d % P, 16 + d);
      watch_row = row;
      watch_request = -1;
      a = offer(2 * d % N, row, EXPECT_MISS, cycle + 2);
      b = offer((2 * d + 1) % N, row, EXPECT_MISS, cycle + 2);

      // the winner's answer is the fill; every selector looks the key up once
      for (int i = 0; i < 40 && watch_request < 0; i++) @(cycle_done);
      answer_cycle = watch_request + L;
      accept_at = answer_cycle + d - 2;
      for (int s = 0; s < N; s++) cookies[s] = offer(s, row, EXPECT_ANY, accept_at);
      wait_drained(200);
      if (done_accept[a] != done_accept[b]) fail("fill latency: contending keys not accepted together");
      if (done_request[a] - done_request[b] != 1 && done_request[b] - done_request[a] != 1) begin
        fail($sformatf("fill latency: contending requests in cycles %0d and %0d", done_request[a], done_request[b]));
      end
      all_hit[d] = 1'b1;
      none_hit[d] = 1'b1;
      for (int s = 0; s < N; s++) begin
        if (done_accept[cookies[s]] != accept_at) begin
          fail($sformatf("fill latency: selector %0d accepted in %0d, not %0d", s, done_accept[cookies[s]], accept_at));
        end
        if (done_hit[cookies[s]]) none_hit[d] = 1'b0;
        else all_hit[d] = 1'b0;
      end
      if (!all_hit[d] && !none_hit[d]) fail($sformatf("fill latency: offset %0d hits in some selectors only", d));
      if (all_hit[d] && fill_latency == 0) fill_latency = d;
      wait_cycles(30);
    end
    for (int d = 1; d <= 6; d++) begin
      if (fill_latency != 0 && d >= fill_latency && !all_hit[d]) begin
        fail($sformatf("fill latency: offset %0d misses after a hit at %0d", d, fill_latency));
      end
    end
    if (fill_latency != 4) fail($sformatf("fill latency %0d cycles, specified 4", fill_latency));
    $display("FIGURE fill_latency_cycles %0d", fill_latency);

    // a hit with the output queue empty
    cookie = offer(0, pool_row(4 % P, 16 + 4), EXPECT_HIT, cycle + 1);
    wait_drained(100);
    if (done_result[cookie] - done_accept[cookie] != 4) begin
      fail($sformatf("hit result %0d cycles after the key, specified 4", done_result[cookie] - done_accept[cookie]));
    end
    wait_quiet();
    check_counters_loose();
  endtask

  // TEST: RANGES
  // Keys at every boundary, one below and above it, and 2^32 either side, on every
  // selector under each table version. They are looked up while the commit sweep runs,
  // when no fill is written, so every lookup misses and its partition is checked.
  task automatic test_ranges();
    logic [31:0] data;
    bring_up(0);
    for (int version = 0; version < VERSIONS; version++) begin
      if (version > 0) begin
        program_table(version);
        commit_write(version, AHB_OKAY);
        settle_epoch(version + 1, 200);
      end
      for (int s = 0; s < N; s++) begin
        for (int i = 0; i < BOUNDARY_KEYS; i++) begin
          void'(offer(s, BOUNDARY_ROW + (i + 9 * s) % BOUNDARY_KEYS, EXPECT_MISS, cycle + 1));
        end
      end
      wait_drained(2000);
      reg_read(REG_STATUS, data, AHB_OKAY);
      if (!data[STATUS_SWEEP_ACTIVE]) fail($sformatf("ranges: table %0d keys not done within its sweep", version));
    end
    wait_quiet();
    check_counters_loose();
  endtask

  // TEST: ONE PARTITION
  task automatic check_retry_window(input int part, input bit [N-1:0] group, input bit full);
    longint first;
    longint last;
    longint last_seen [N];
    bit [N-1:0] seen;
    int s;
    if (log_cycle.size() == 0) begin
      fail($sformatf("no requests logged on partition %0d", part));
      return;
    end
    first = log_cycle[0];
    last = log_cycle[log_cycle.size() - 1];

    // a backlogged selector is granted within N - 1 cycles of its previous grant
    for (int s = 0; s < N; s++) last_seen[s] = -1;
    for (int i = 0; i < log_cycle.size(); i++) begin
      s = log_sel[i];
      if (!group[s]) fail($sformatf("selector %0d sent a request on partition %0d", s, part));
      if (last_seen[s] >= 0 && log_cycle[i] - last_seen[s] > N) begin
        fail($sformatf("selector %0d waited %0d cycles on partition %0d", s, log_cycle[i] - last_seen[s] - 1, part));
      end
      last_seen[s] = log_cycle[i];
    end

    // no idle cycle while requests wait, and any N cycles serve N selectors
    for (int i = 0; i < log_cycle.size(); i++) begin
      if (log_cycle[i] < first + N || log_cycle[i] > last - 2 * N) continue;
      if (log_cycle[i + 1] != log_cycle[i] + 1) begin
        fail($sformatf("partition %0d idle in cycle %0d with requests waiting", part, log_cycle[i] + 1));
      end
      if (full && i + N <= log_cycle.size()) begin
        seen = '0;
        for (int j = 0; j < N; j++) seen[log_sel[i + j]] = 1'b1;
        if (seen != {N{1'b1}}) begin
          fail($sformatf("cycles %0d to %0d on partition %0d serve selectors %b",
                         log_cycle[i], log_cycle[i] + N - 1, part, seen));
        end
      end
    end
  endtask

  task automatic test_one_partition();
    int contention[P];
    logic [31:0] data;
    bit [N-1:0] group;
    int crowd_sel[5];
    int part;
    int k;
    crowd_sel = '{0, 3, 4, 8, 11};
    bring_up(0);
    wait_sweep_done();

    // every selector misses on partition 5
    log_partition = 5;
    log_cycle.delete();
    log_sel.delete();
    log_on = 1'b1;
    for (int s = 0; s < N; s++) begin
      for (int j = 0; j < 40; j++) void'(offer(s, CROWD5_ROW + 40 * s + j, EXPECT_MISS, cycle + 2));
    end
    wait_drained(1000);
    log_on = 1'b0;
    check_retry_window(5, {N{1'b1}}, 1'b1);
    $display("one_partition: %0d requests on partition 5 in cycles %0d to %0d", log_cycle.size(), log_cycle[0],
             log_cycle[log_cycle.size() - 1]);
    wait_quiet();
    read_counter(REG_CONTENTION + 12'(4 * 5), data);
    if (data < 32'(log_cycle.size() - 3 * N)) begin
      fail($sformatf("CONTENTION[5] reads %0d for %0d saturated requests", data, log_cycle.size()));
    end

    // five selectors on partition 2 while the rest load other partitions
    group = '0;
    foreach (crowd_sel[i]) group[crowd_sel[i]] = 1'b1;
    log_partition = 2;
    log_cycle.delete();
    log_sel.delete();
    log_on = 1'b1;
    foreach (crowd_sel[i]) begin
      for (int j = 0; j < 32; j++) void'(offer(crowd_sel[i], CROWD2_ROW + 32 * i + j, EXPECT_MISS, cycle + 2));
    end
    k = 0;
    for (int s = 0; s < N; s++) begin
      if (group[s]) continue;
      for (int j = 0; j < 24; j++) begin
        part = (s + j) % P;
        if (part == 2) part = 6;
        void'(offer(s, pool_row(part, 8 + (k % 56)), EXPECT_ANY, cycle + 2));
        k++;
      end
    end
    wait_drained(1000);
    log_on = 1'b0;
    check_retry_window(2, group, 1'b0);
    wait_quiet();
    for (int p = 0; p < P; p++) contention[p] = -1;
    check_counters(contention, -1, -1);
  endtask

  // TEST: DR1
  task automatic test_dr1();
    int next_index[P];
    int rows[$];
    int hits_seen;
    int part;
    int row;
    bit hit;
    hits_seen = 0;
    bring_up(0);
    wait_sweep_done();
    for (int p = 0; p < P; p++) next_index[p] = 8;

    // miss A for partition 3 then B for partition 6 on selector 0, with two rivals for 3
    void'(offer(0, pool_row(3, 0), EXPECT_MISS, cycle + 2));
    void'(offer(0, pool_row(6, 0), EXPECT_MISS, cycle + 2));
    void'(offer(1, pool_row(3, 1), EXPECT_MISS, cycle + 2));
    void'(offer(2, pool_row(3, 2), EXPECT_MISS, cycle + 2));
    rows.push_back(pool_row(3, 0));
    rows.push_back(pool_row(6, 0));
    rows.push_back(pool_row(3, 1));
    rows.push_back(pool_row(3, 2));
    wait_drained(200);

    // pairs of selectors walk the partitions together, so every step contends
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < N; s++) begin
        for (int j = 0; j < 6; j++) begin
          part = (s / 2 + j + round) % P;
          row = pool_row(part, next_index[part]);
          next_index[part]++;
          void'(offer(s, row, EXPECT_MISS, cycle + 2));
          rows.push_back(row);
        end
      end
      wait_drained(400);
    end

    // look every key up again, one at a time: a hit must give the key's own next hop
    foreach (rows[i]) begin
      probe(rows[i], (i * 5) % N, EXPECT_ANY, hit);
      if (hit) hits_seen++;
    end
    $display("dr1: %0d of %0d keys hit after the contended pass", hits_seen, rows.size());
    if (hits_seen == 0) fail("dr1: no key was filled, so no fill was checked");
    wait_quiet();
    check_counters_loose();
  endtask

  // TEST: DR2
  task automatic test_dr2();
    int hit_rows[8];
    int behind[8];
    int holds[3];
    int miss_part;
    int contended_index;
    int present;
    int cookies[N];
    longint first;
    longint last;
    bit hit;
    int kind;
    int first_selector;
    int evict_cookies[EVICT_KEYS];
    behind = '{EXPECT_HIT, EXPECT_ANY, EXPECT_HIT, EXPECT_HIT, EXPECT_ANY, EXPECT_HIT, EXPECT_ANY, EXPECT_HIT};
    holds = '{1, 2, 11};
    miss_part = 0;
    contended_index = 0;
    bring_up(0);
    wait_sweep_done();
    fresh_from(30);

    // keys that will hit, in sets 0 to 7
    for (int i = 0; i < 8; i++) begin
      hit_rows[i] = pool_row(0, i);
      fill_key(hit_rows[i], 10, 11);
    end
    for (int i = 0; i < 8; i++) expect_hit(hit_rows[i], 9);

    // k + 1 selectors meet on partition 1, each with hits and misses behind
    foreach (holds[h]) begin
      first = -1;
      last = -1;
      for (int s = 0; s <= holds[h]; s++) begin
        cookies[s] = offer(s, pool_row(1, contended_index), EXPECT_MISS, cycle + 2);
        contended_index++;
        for (int j = 0; j < 8; j++) begin
          if (behind[j] == EXPECT_HIT) begin
            void'(offer(s, hit_rows[(s + j) % 8], EXPECT_HIT, cycle + 2));
          end else begin
            void'(offer(s, fresh_row(2 + miss_part % 6), EXPECT_ANY, cycle + 2));
            miss_part++;
          end
        end
      end
      wait_drained(400);
      for (int s = 0; s <= holds[h]; s++) begin
        if (first < 0 || done_request[cookies[s]] < first) first = done_request[cookies[s]];
        if (done_request[cookies[s]] > last) last = done_request[cookies[s]];
      end
      if (last - first != holds[h]) begin
        fail($sformatf("dr2: %0d contenders granted over %0d cycles", holds[h] + 1, last - first + 1));
      end
      wait_cycles(20);
    end

    // way replacement: after each fill of one set, the keys that hit are those
    // the model allows, so a third key evicts exactly one of the first two
    for (int i = 0; i < 4; i++) begin
      fill_key(SAME_SET_ROW + i, 4 + i, 5 + i);
      present = 0;
      for (int j = 0; j <= i; j++) begin
        if (replacement[i][8 + j]) kind = EXPECT_HIT;
        else if (!replacement[i][4 + j]) kind = EXPECT_MISS;
        else kind = EXPECT_ANY;
        probe(SAME_SET_ROW + j, 2, kind, hit);
        if (hit) present++;
      end
      if (present != int'(replacement[i][3:0])) begin
        fail($sformatf("dr2: %0d keys of one set hit after %0d fills, the model gives %0d", present, i + 1,
                       replacement[i][3:0]));
      end
    end

    // EVICTION ORDER
    // Keys of one set are filled one at a time. Both contenders are first given the
    // scripted alternating bit, so the winner picks the model's victim, and exactly
    // the model's keys hit after each fill.
    for (int step = 0; step < EVICTION_STEPS; step++) begin
      first_selector = 4 + (2 * step) % 8;
      set_alternating_bit(first_selector, eviction[step][8], step % 2);
      set_alternating_bit(first_selector + 1, eviction[step][8], step % 2);
      fill_key(EVICT_ROW + int'(eviction[step][15:12]), first_selector, first_selector + 1);
      for (int i = 0; i < EVICT_KEYS; i++) begin
        evict_cookies[i] = offer(i, EVICT_ROW + i, eviction[step][i] ? EXPECT_HIT : EXPECT_MISS, cycle + 1);
      end
      wait_drained(200);
      present = 0;
      for (int i = 0; i < EVICT_KEYS; i++) begin
        if (done_hit[evict_cookies[i]]) present++;
      end
      if (present != 2 - int'(step == 0)) begin
        fail($sformatf("dr2: %0d keys of one set hit after fill %0d", present, step));
      end
    end
    wait_quiet();
    hit_behind_held_misses();
    wait_quiet();
    check_counters_loose();
  endtask

  // A HIT BEHIND TWO HELD MISSES
  // The selector just below keeps partition 5 busy with keys of its own, so each of a
  // selector's two misses for it waits up to eleven cycles. A read still goes ahead with
  // two misses queued and none in flight, so a hit behind them leaves 4 cycles after its
  // key, or 5 when a cache write takes its read edge. Three starting phases of the
  // rotating priority make sure that in one of them the first miss is still held two
  // cycles after the hit is taken.
  task automatic hit_behind_held_misses();
    int hit_rows[3];
    int miss_rows[$];
    int held;
    int held_all;
    int rival;
    int cookie_first;
    int cookie_second;
    int cookie_hit;
    int rival_row;
    longint start;
    longint taken;

    // hits in sets 252 to 254, which none of the partition 5 keys below use
    for (int j = 0; j < 3; j++) begin
      hit_rows[j] = pool_row(3, 60 + j);
      fill_key(hit_rows[j], 2 * j, 2 * j + 1);
    end
    for (int j = 0; j < 3; j++) expect_hit(hit_rows[j], 8 + j);
    for (int i = 0; i < 480; i++) begin
      if (i % 256 < 252) miss_rows.push_back(CROWD5_ROW + i);
    end
    rival_row = RIVAL_ROW;
    held_all = 0;

    for (int s = 0; s < N; s++) begin
      rival = (s + N - 1) % N;
      held = 0;
      for (int k = 0; k < 3; k++) begin
        start = cycle + 10;
        while (start % N != 4 * k) start++;
        if (rival_row + 32 > RIVAL_ROW + RIVAL_KEYS) $fatal(1, "keys for partition 5 used up");
        for (int i = 0; i < 32; i++) void'(offer(rival, rival_row + i, EXPECT_MISS, start - 6));
        rival_row += 32;
        cookie_first = offer(s, miss_rows.pop_front(), EXPECT_MISS, start);
        cookie_second = offer(s, miss_rows.pop_front(), EXPECT_MISS, start + 1);
        cookie_hit = offer(s, hit_rows[k], EXPECT_HIT, start + 5);
        wait_drained(200);
        if (!done_valid[cookie_first] || !done_valid[cookie_second] || !done_valid[cookie_hit]) continue;
        taken = done_accept[cookie_hit];
        if (done_accept[cookie_second] + 4 > taken || done_request[cookie_first] < taken + 4) continue;
        held++;
        if (done_result[cookie_hit] - taken > 5) begin
          fail($sformatf("dr2: selector %0d, hit behind two held misses left %0d cycles after its key",
                         s, done_result[cookie_hit] - taken));
        end
      end
      if (held == 0) fail($sformatf("dr2: selector %0d never held two misses behind a hit", s));
      held_all += held;
    end
    $display("dr2: in %0d of %0d rounds a hit was taken behind two held misses", held_all, 3 * N);
  endtask

  // TEST: DR5
  task automatic test_dr5();
    int hit_rows[12];
    bring_up(0);
    wait_sweep_done();
    fresh_from(20);
    for (int i = 0; i < 12; i++) begin
      hit_rows[i] = pool_row(0, 8 + i);
      fill_key(hit_rows[i], 10, 11);
    end
    for (int i = 0; i < 12; i++) expect_hit(hit_rows[i], 9);
    for (int s = 0; s < N; s++) ready_low[s] = 0;

    // one selector: bursts of 12 misses and 12 hits at full rate
    for (int round = 0; round < 4; round++) begin
      for (int j = 0; j < 12; j++) begin
        void'(offer(0, fresh_row(j % P), EXPECT_MISS, cycle + 2));
      end
      for (int j = 0; j < 12; j++) void'(offer(0, hit_rows[j], EXPECT_HIT, cycle + 2));
    end
    wait_drained(600);
    $display("dr5: selector 0 had ing_ready low in %0d cycles with a key waiting", ready_low[0]);

    // four selectors at once, misses on different partitions
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < 4; s++) begin
        for (int j = 0; j < 8; j++) begin
          void'(offer(s, fresh_row((2 * s + j) % P), EXPECT_MISS, cycle + 2));
        end
        for (int j = 0; j < 8; j++) void'(offer(s, hit_rows[(s + j) % 12], EXPECT_HIT, cycle + 2));
      end
    end
    wait_drained(800);
    $display("dr5: ing_ready low with a key waiting, selectors 0 to 3: %0d %0d %0d %0d cycles",
             ready_low[0], ready_low[1], ready_low[2], ready_low[3]);
    wait_quiet();
    check_counters_loose();
  endtask

  // TEST: COMMIT
  task automatic start_hot_traffic();
    traffic_rows.delete();
    for (int p = 0; p < P; p++) begin
      for (int j = 32; j < 38; j++) traffic_rows.push_back(pool_row(p, j));
    end
    for (int i = 0; i < 16; i++) traffic_rows.push_back(MOVER_ROW + i);
    traffic_mask = {N{1'b1}};
    traffic_percent = 70;
    traffic_on = 1'b1;
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait_quiet();
  endtask

  // keys that change partition at every version, on three selectors every cycle
  task automatic crowd_movers(input int count);
    for (int i = 0; i < count; i++) begin
      for (int s = 9; s < N; s++) void'(offer(s, MOVER_ROW + (i % 4), EXPECT_ANY, cycle + 1));
    end
  endtask

  task automatic test_commit();
    int epoch;
    bit staged;
    logic [31:0] data;
    bring_up(0);
    start_hot_traffic();
    wait_sweep_done();
    wait_cycles(300);

    // commit in mid-traffic
    program_table(1);
    crowd_movers(120);
    commit_write(1, AHB_OKAY);
    poll_status(STATUS_COMMIT_PENDING, 1'b0, COMMIT_PENDING_READS);
    settle_epoch(2, 20);
    poll_status(STATUS_SWEEP_ACTIVE, 1'b1, 4);

    // a commit during the sweep is staged and acknowledged at once
    program_table(2);
    commit_write(2, AHB_OKAY);
    poll_status(STATUS_COMMIT_PENDING, 1'b0, COMMIT_PENDING_READS);
    read_epoch(epoch, staged);
    if (epoch != 2 || !staged) fail($sformatf("commit during a sweep: EPOCH %0d staged %0d", epoch, staged));

    // a further commit waits on the AHB side, and the shadow is locked
    program_table(3);
    commit_write(3, AHB_OKAY);
    wait_cycles(100);
    reg_read(REG_STATUS, data, AHB_OKAY);
    if (!data[STATUS_COMMIT_PENDING]) fail("second commit behind a staged one was acknowledged");
    reg_write(REG_BOUND, 32'hDEAD_BEEF, AHB_ERROR);
    reg_write(REG_BOUND + 12'h4, 32'hDEAD_BEEF, AHB_ERROR);
    reg_write(REG_COMMIT, 32'h1, AHB_ERROR);
    check_shadow(3);

    // the staged commit applies when the sweep ends, then the pending one is staged
    for (int i = 0; i < 400; i++) begin
      read_epoch(epoch, staged);
      if (epoch == 3) break;
    end
    if (epoch != 3) fail($sformatf("staged commit not applied: EPOCH %0d", epoch));
    crowd_movers(40);
    poll_status(STATUS_COMMIT_PENDING, 1'b0, 16);
    settle_epoch(4, 600);
    crowd_movers(40);
    wait_sweep_done();
    wait_cycles(500);
    stop_traffic();
    settle_epoch(4, 2);
    check_counters_loose();
    staged_keeps_boundaries();
    walk_epochs(2);
    fill_by_every_winner();
    victim_through_slots(2);
  endtask

  // TEST: RESETS
  longint rst_release_cycle = -1;
  int reset_entries_before_pulse = 0;

  // driven at a falling edge, so the domain runs again three cycles later
  task automatic pulse_rst_n(input int low_cycles);
    @(negedge clk);
    reset_entries_before_pulse = reset_entries;
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    rst_release_cycle = cycle;
  endtask

  task automatic wait_clk_reset_entered();
    while (reset_entries == reset_entries_before_pulse) @(cycle_done);
  endtask

  // ing_ready stays low and the epoch stays 0 with no commit after rst_n
  task automatic check_no_phantom_commit(input int cycles_to_watch);
    int epoch;
    bit staged;
    logic [31:0] data;

    // CLK_IN_RESET rises within 3 hclk cycles of the reset and is stretched
    repeat (8) @(negedge hclk);
    poll_status(STATUS_CLK_IN_RESET, 1'b0, 200);
    reg_read(REG_STATUS, data, AHB_OKAY);
    if (data[STATUS_COMMIT_PENDING] || data[STATUS_TABLE_READY]) fail($sformatf("after rst_n STATUS reads %h", data));
    wait_cycles(cycles_to_watch);
    reg_read(REG_STATUS, data, AHB_OKAY);
    if (data[STATUS_TABLE_READY] || (data[STATUS_SWEEP_ACTIVE] && cycles_to_watch > 300)) begin
      fail($sformatf("%0d cycles after rst_n with no commit, STATUS reads %h", cycles_to_watch, data));
    end
    read_epoch(epoch, staged);
    if (epoch != 0 || staged) fail($sformatf("after rst_n with no commit, EPOCH %0d staged %0d", epoch, staged));
  endtask

  // a one-cycle hresetn pulse k + 1 clk cycles on, returning at the falling hclk edge that ends it
  task automatic pulse_hresetn_at_phase(input int k);
    repeat (k + 1) @(negedge clk);
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // An edge at the same instant as the given time still samples the old values, so only
  // later edges count.
  task automatic edge_after(input bit on_hclk, input int count, input realtime after, output realtime at);
    int edges;
    edges = 0;
    while (edges < count) begin
      if (on_hclk) @(posedge hclk);
      else @(posedge clk);
      if ($realtime > after) edges++;
    end
    at = $realtime;
  endtask

  // The view of hresetn that the clk side sends back runs out at the tenth clk edge after
  // the first hclk edge that samples hresetn high, at the earliest, and LINK_READY can follow
  // at the third hclk edge after that.
  task automatic time_link_ready(output realtime earliest);
    realtime released;
    realtime view_end;
    @(posedge hclk);
    released = $realtime;
    edge_after(1'b0, 10, released, view_end);
    edge_after(1'b1, 3, view_end, earliest);
  endtask

  // Called before the clk domain enters reset, or at the falling clk edge after its first reset
  // edge. STATUS is read in every cycle, and the first read that shows CLK_IN_RESET must be
  // sampled no later than the edge after the bound, since a read shows what the edge before left.
  task automatic check_clk_in_reset_rise();
    realtime reset_edge;
    realtime latest;
    realtime sampled;
    realtime first_seen;
    logic [31:0] data;
    int status;
    int waits;
    while (!in_reset) @(cycle_done);
    reset_edge = $realtime - clk_half_ns;
    first_seen = -1.0;
    fork
      edge_after(1'b1, CLK_IN_RESET_RISE_LIMIT + 1, reset_edge, latest);
      begin
        ahb_align();
        for (int i = 0; i < CLK_IN_RESET_RISE_LIMIT + 2 && first_seen < 0.0; i++) begin
          sampled = $realtime + HCLK_HALF_NS;
          ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'b010, HTRANS_NONSEQ, data, status, waits);
          if (status != AHB_OKAY || waits != 0) fail($sformatf("STATUS read after rst_n: %s", status_name(status)));
          if (data[STATUS_CLK_IN_RESET]) first_seen = sampled;
        end
      end
    join
    if (first_seen < 0.0 || first_seen > latest) begin
      fail($sformatf("CLK_IN_RESET not shown within %0d hclk cycles of the reset edge at %0.3f ns",
                     CLK_IN_RESET_RISE_LIMIT, reset_edge));
    end
  endtask

  // STATUS in every cycle from the first edge that samples hresetn high, giving the edge that
  // sampled the first read with LINK_READY
  task automatic poll_link_ready(output realtime first_ready);
    logic [31:0] data;
    int status;
    int waits;
    realtime sampled;
    first_ready = -1.0;
    for (int i = 0; i < LINK_READY_LIMIT + 2 && first_ready < 0.0; i++) begin
      sampled = $realtime + HCLK_HALF_NS;
      ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'b010, HTRANS_NONSEQ, data, status, waits);
      if (status != AHB_OKAY || waits != 0) begin
        fail($sformatf("STATUS read after hresetn: %s with %0d wait states", status_name(status), waits));
      end
      if (data[STATUS_LINK_READY]) first_ready = sampled;
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int status;
    int waits;
    int epoch;
    bit staged;
    longint count_before;
    longint count_after;
    longint expected_count;
    int ended_okay;
    bit read_started;
    realtime ready_earliest;
    realtime ready_seen;

    // POWER-UP: keys offered from the start, none may be taken before a commit
    traffic_rows.delete();
    for (int p = 0; p < P; p++) begin
      for (int j = 32; j < 38; j++) traffic_rows.push_back(pool_row(p, j));
    end
    traffic_mask = {N{1'b1}};
    traffic_percent = 60;
    traffic_on = 1'b1;

    // the first transfer after hresetn lands on the first edge that samples it high
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_transfer(1'b1, REG_BOUND, 32'hA5A5_0001, 3'b010, HTRANS_NONSEQ, data, status, waits);
    if (status != AHB_OKAY) fail($sformatf("first write after power-up hresetn: %s", status_name(status)));
    @(negedge hclk);
    reg_read(REG_BOUND, data, AHB_OKAY);
    if (data !== 32'hA5A5_0001) fail($sformatf("write first after power-up hresetn reads back %h", data));
    @(negedge clk);
    rst_n = 1'b1;
    check_no_phantom_commit(400);
    bring_up(0);
    wait_cycles(300);

    // RST_N ALONE IN MID-TRAFFIC, IN MID-READ
    fork
      begin
        ahb_align();
        ahb_transfer(1'b0, REG_LOOKUPS, 32'h0, 3'b010, HTRANS_NONSEQ, data, status, waits);
      end
      begin
        @(negedge hclk);
        @(negedge hclk);
        pulse_rst_n(L + 12);

        // a result offered in the first cycle after the reset counts as unexpected
        inject_cycle[3] = rst_release_cycle + 3;
      end
    join
    if (status == AHB_HUNG || status == AHB_ABANDONED) fail("read in flight at rst_n did not end");
    $display("resets: read in flight at rst_n ended with %s", status_name(status));
    check_no_phantom_commit(1200);
    read_counter(REG_RESULT_UNEXPECTED, data);
    if (data != 32'(expected_unexpected) || expected_unexpected != 1) begin
      fail($sformatf("RESULT_UNEXPECTED reads %0d, expected %0d", data, expected_unexpected));
    end
    for (int s = 0; s < N; s++) begin
      read_counter(REG_LOOKUPS + 12'(4 * s), data);
      if (data != 0) fail($sformatf("LOOKUPS[%0d] reads %0d after rst_n with no commit", s, data));
    end

    // software commits again without rewriting the shadow
    commit_write(0, AHB_OKAY);
    poll_status(STATUS_TABLE_READY, 1'b1, 400);
    settle_epoch(1, 20);
    wait_cycles(300);

    // RST_N IN MID-COMMIT: a staged commit and one just written are both dropped
    wait_sweep_done();
    program_table(1);
    commit_write(1, AHB_OKAY);
    poll_status(STATUS_COMMIT_PENDING, 1'b0, COMMIT_PENDING_READS);
    program_table(2);
    commit_write(2, AHB_OKAY);
    poll_status(STATUS_COMMIT_PENDING, 1'b0, COMMIT_PENDING_READS);
    read_epoch(epoch, staged);
    if (!staged) fail("rst_n mid-commit: no commit staged");
    program_table(3);
    commit_write(3, AHB_OKAY);
    pulse_rst_n(4);
    wait_clk_reset_entered();
    check_no_phantom_commit(1400);

    // RST_N LOW FOR ONE CYCLE IS A FULL RESET
    commit_write(3, AHB_OKAY);
    poll_status(STATUS_TABLE_READY, 1'b1, 400);
    settle_epoch(1, 20);
    wait_cycles(200);
    pulse_rst_n(1);
    wait_clk_reset_entered();
    reg_read(REG_EPOCH, data, AHB_ANY);
    check_no_phantom_commit(400);
    commit_write(3, AHB_OKAY);
    poll_status(STATUS_TABLE_READY, 1'b1, 400);
    settle_epoch(1, 20);

    // ACCESSES WHILE THE CLK DOMAIN IS IN RESET
    fork
      pulse_rst_n(80);
      begin
        wait_clk_reset_entered();
        check_clk_in_reset_rise();
        reg_read(REG_EPOCH, data, AHB_ERROR);
        reg_read(REG_LOOKUPS + 12'h4, data, AHB_ERROR);
        reg_write(REG_COMMIT, 32'h1, AHB_ERROR);
        reg_read(REG_ID, data, AHB_OKAY);
        if (data !== ID_VALUE) fail($sformatf("ID reads %h during clk reset", data));
        reg_write(REG_BOUND + 12'h8, table_bounds[3 * BOUNDS + 1][31:0], AHB_OKAY);
        reg_read(REG_BOUND + 12'h8, data, AHB_OKAY);
        if (data !== table_bounds[3 * BOUNDS + 1][31:0]) fail("BOUND write during clk reset not kept");
      end
    join

    // an RO clk read in the first hclk cycle after the clk domain leaves reset
    while (reset_exit_cycle < reset_entry_cycle) @(cycle_done);
    ahb_align();
    ahb_transfer(1'b0, REG_EPOCH, 32'h0, 3'b010, HTRANS_NONSEQ, data, status, waits);
    if (status == AHB_OKAY && data[6:0] !== 7'd0) fail($sformatf("EPOCH reads %h at the end of rst_n", data));
    if (status != AHB_OKAY && status != AHB_ERROR) fail("EPOCH read at the end of rst_n did not end");
    check_no_phantom_commit(300);
    commit_write(3, AHB_OKAY);
    poll_status(STATUS_TABLE_READY, 1'b1, 400);
    settle_epoch(1, 20);
    wait_cycles(200);

    // HRESETN ALONE IN MID-TRAFFIC: one-cycle pulse, then a counter read at once
    @(negedge hclk);
    hresetn = 1'b0;
    ahb_transfer(1'b1, REG_BOUND + 12'h10, 32'hBAD0_0002, 3'b010, HTRANS_NONSEQ, data, status, waits);
    if (status != AHB_ABANDONED) fail("write during hresetn was taken");
    hresetn = 1'b1;
    count_before = lookups[5];
    ahb_transfer(1'b0, REG_LOOKUPS + 12'(4 * 5), 32'h0, 3'b010, HTRANS_NONSEQ, data, status, waits);
    count_after = lookups[5];
    if (status != AHB_OKAY) fail($sformatf("counter read first after hresetn: %s", status_name(status)));
    if (waits > LINK_READY_LIMIT + CLK_READ_WAIT_LIMIT) fail($sformatf("counter read first after hresetn waited %0d cycles", waits));
    if (data + 4 < 32'(count_before) || data > 32'(count_after)) begin
      fail($sformatf("LOOKUPS[5] reads %0d, between %0d and %0d expected", data, count_before, count_after));
    end
    reg_read(REG_STATUS, data, AHB_OKAY);
    if (!data[STATUS_LINK_READY] || data[STATUS_COMMIT_PENDING]) fail($sformatf("after hresetn STATUS reads %h", data));
    check_shadow(3);
    settle_epoch(1, 2);

    // HRESETN: write and read back as the first accesses after it
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    ahb_transfer(1'b1, REG_BOUND + 12'h30, table_bounds[2 * BOUNDS + 6][31:0], 3'b010, HTRANS_NONSEQ, data, status,
                 waits);
    if (status != AHB_OKAY) fail("write first after hresetn failed");
    @(negedge hclk);
    reg_read(REG_BOUND + 12'h30, data, AHB_OKAY);
    if (data !== table_bounds[2 * BOUNDS + 6][31:0]) fail($sformatf("write first after hresetn reads back %h", data));

    // HRESETN: a commit and a read as the first accesses after it both end,
    // and the commit is applied exactly once (model counterexample CE1)
    program_table(2);
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_transfer(1'b1, REG_COMMIT, 32'h1, 3'b010, HTRANS_NONSEQ, data, status, waits);
    if (status != AHB_OKAY) fail($sformatf("commit first after hresetn: %s", status_name(status)));
    else note_commit(2);
    ahb_transfer(1'b0, REG_LOOKUPS + 12'h8, 32'h0, 3'b010, HTRANS_NONSEQ, data, status, waits);
    if (status != AHB_OKAY) fail($sformatf("read behind the commit first after hresetn: %s", status_name(status)));
    settle_epoch(2, 200);
    poll_status(STATUS_COMMIT_PENDING, 1'b0, 16);

    // HRESETN WITH A COMMIT STAGED AND ONE PENDING
    // The staged commit is applied with its own values although the shadow is
    // rewritten after the reset, and the pending one is cancelled.
    program_table(1);
    commit_write(1, AHB_OKAY);
    poll_status(STATUS_COMMIT_PENDING, 1'b0, COMMIT_PENDING_READS);
    read_epoch(epoch, staged);
    if (epoch != 2 || !staged) fail($sformatf("hresetn mid-commit: EPOCH %0d staged %0d", epoch, staged));
    program_table(3);
    commit_write(3, AHB_OKAY);
    wait_cycles(40);
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'b010, HTRANS_NONSEQ, data, status, waits);
    if (data[STATUS_COMMIT_PENDING]) fail("COMMIT_PENDING survived hresetn");
    program_table(0);
    settle_epoch(3, 600, 1);
    wait_sweep_done();
    wait_cycles(200);
    read_epoch(epoch, staged);
    if (epoch != 3 || staged) begin
      fail($sformatf("a commit cancelled by hresetn was applied: EPOCH %0d staged %0d", epoch, staged));
    end

    // HRESETN IN MID-READ: the next read returns its own data
    traffic_on = 1'b0;
    wait_quiet();
    for (int i = 0; i < 7; i++) void'(offer(0, pool_row(i, 40), EXPECT_ANY, cycle + 1));
    wait_quiet();
    fork
      begin
        ahb_align();
        ahb_transfer(1'b0, REG_LOOKUPS, 32'h0, 3'b010, HTRANS_NONSEQ, data, status, waits);
      end
      begin
        @(negedge hclk);
        @(negedge hclk);
        hresetn = 1'b0;
      end
    join
    if (status != AHB_ABANDONED) $display("resets: read at hresetn ended with %s", status_name(status));
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_transfer(1'b0, REG_LOOKUPS + 12'h4, 32'h0, 3'b010, HTRANS_NONSEQ, data, status, waits);
    if (status != AHB_OKAY || data != 32'(lookups[1])) begin
      fail($sformatf("LOOKUPS[1] first after hresetn: %s %0d, expected %0d (LOOKUPS[0] is %0d)",
                     status_name(status), data, lookups[1], lookups[0]));
    end
    check_counters_loose();

    // RST_N AT TWELVE PHASES OF A COUNTER READ (model counterexample CE2)
    // A read that ends OKAY returns the count it was captured with, never zero
    // from a cleared register and never the data of the read before it.
    ended_okay = 0;
    for (int k = 0; k < 12; k++) begin
      for (int i = 0; i <= k % 5; i++) void'(offer(k % 10, pool_row(i, 41), EXPECT_ANY, cycle + 1));
      for (int i = 0; i < 20; i++) void'(offer(11, pool_row(i % P, 42 + i / P), EXPECT_ANY, cycle + 1));
      wait_quiet();
      expected_count = lookups[k % 10];
      read_started = 1'b0;
      fork
        begin
          ahb_align();
          ahb_transfer(1'b0, REG_LOOKUPS + 12'(4 * 11), 32'h0, 3'b010, HTRANS_NONSEQ, data, status, waits);
          read_started = 1'b1;
          ahb_transfer(1'b0, REG_LOOKUPS + 12'(4 * (k % 10)), 32'h0, 3'b010, HTRANS_NONSEQ, data, status, waits);
        end
        begin
          wait (read_started);
          repeat (k) @(negedge clk);
          pulse_rst_n(1);
        end
      join
      if (status == AHB_OKAY && data != 32'(expected_count)) begin
        fail($sformatf("LOOKUPS[%0d] read with rst_n %0d cycles in gave %0d, expected %0d or ERROR",
                       k % 10, k, data, expected_count));
      end
      if (status == AHB_OKAY) ended_okay++;
      if (status != AHB_OKAY && status != AHB_ERROR) begin
        fail($sformatf("LOOKUPS[%0d] read across rst_n did not end", k % 10));
      end
      recommit_after_rst_n(0, k % 10);
    end
    $display("resets: of 12 counter reads across rst_n, %0d ended OKAY and %0d with ERROR", ended_okay,
             12 - ended_okay);

    // A COUNTER READ 0 TO 4 HCLK CYCLES AFTER RST_N (model counterexample CE3)
    for (int k = 0; k < 5; k++) begin
      pulse_rst_n(1);
      repeat (k) @(negedge hclk);
      ahb_align();
      ahb_transfer(1'b0, REG_EPOCH, 32'h0, 3'b010, HTRANS_NONSEQ, data, status, waits);
      if (status == AHB_OKAY && data !== 32'h0 && data !== 32'h1) begin
        fail($sformatf("EPOCH read %0d hclk cycles after rst_n gave %h", k, data));
      end
      if (status != AHB_OKAY && status != AHB_ERROR) begin
        fail($sformatf("EPOCH read %0d hclk cycles after rst_n did not end", k));
      end
      recommit_after_rst_n(0, k);
    end

    // TWO HRESETN PULSES 3, 4 AND 5 HCLK CYCLES APART, THEN COMMIT (model counterexample CE5)
    for (int gap = 3; gap <= 5; gap++) begin
      wait_sweep_done();
      @(negedge hclk);
      hresetn = 1'b0;
      @(negedge hclk);
      hresetn = 1'b1;
      repeat (gap - 1) @(negedge hclk);
      hresetn = 1'b0;
      @(negedge hclk);
      hresetn = 1'b1;
      ahb_transfer(1'b1, REG_COMMIT, 32'h1, 3'b010, HTRANS_NONSEQ, data, status, waits);
      if (status != AHB_OKAY) begin
        fail($sformatf("commit after two hresetn pulses %0d apart: %s", gap, status_name(status)));
      end
      else note_commit(0);
      settle_epoch(expected_epoch + 1, 200);
      poll_status(STATUS_COMMIT_PENDING, 1'b0, 16);
    end

    // RST_N WITH THE READ ACKNOWLEDGE TOGGLED, THEN READS AS SOON AS ALLOWED
    // An odd number of counter reads leaves the read acknowledge toggled, and the last
    // word read is not zero. After rst_n the first read that the slave takes, and every
    // later one, must return its own count of zero. Odd rounds poll STATUS and read in
    // the first cycle after CLK_IN_RESET is seen low, or up to two cycles later. Even
    // rounds read back to back through the ERROR responses. Each round starts at
    // another phase of clk against hclk.
    for (int k = 0; k < 8; k++) begin
      wait_sweep_done();
      for (int i = 0; i <= k; i++) void'(offer(0, pool_row(i % P, 43), EXPECT_ANY, cycle + 1));
      wait_quiet();
      if (clk_reads_okay % 2 == 1) read_counter(REG_LOOKUPS, data);
      read_counter(REG_LOOKUPS, data);
      if (clk_reads_okay % 2 != 1 || data == 0) fail($sformatf("resets: setup before rst_n round %0d", k));
      repeat (k) @(negedge clk);
      pulse_rst_n(1);
      wait_clk_reset_entered();
      if (k % 2 == 1) begin
        check_clk_in_reset_rise();
        poll_status(STATUS_CLK_IN_RESET, 1'b0, 200);
        repeat (k / 2 % 3) @(negedge hclk);
        ahb_transfer(1'b0, REG_LOOKUPS + 12'h4, 32'h0, 3'b010, HTRANS_NONSEQ, data, status, waits);
        if (status != AHB_OKAY || data != 0) begin
          fail($sformatf("resets: LOOKUPS[1] read %0d cycles after CLK_IN_RESET fell: %s %0d", k / 2 % 3,
                         status_name(status), data));
        end
      end else begin
        status = AHB_ERROR;
        ahb_align();
        for (int i = 0; i < 200 && status == AHB_ERROR; i++) begin
          ahb_transfer(1'b0, REG_LOOKUPS + 12'h4, 32'h0, 3'b010, HTRANS_NONSEQ, data, status, waits);
        end
        if (status != AHB_OKAY || data != 0) begin
          fail($sformatf("resets: first LOOKUPS[1] read taken after rst_n: %s %0d", status_name(status), data));
        end
      end
      ahb_transfer(1'b0, REG_LOOKUPS + 12'h8, 32'h0, 3'b010, HTRANS_NONSEQ, data, status, waits);
      if (status != AHB_OKAY || data != 0) begin
        fail($sformatf("resets: second read after rst_n: %s %0d", status_name(status), data));
      end
      recommit_after_rst_n(0, 0);
    end

    // ONE-CYCLE HRESETN PULSES AT EIGHT PHASES, EACH FOLLOWED AT ONCE BY A COUNTER READ
    // Odd rounds put a COMMIT first, which must be applied exactly once.
    wait_sweep_done();
    for (int s = 0; s < N; s++) void'(offer(s, pool_row(s % P, 44), EXPECT_ANY, cycle + 1 + s));
    wait_quiet();
    for (int k = 0; k < 8; k++) begin
      pulse_hresetn_at_phase(k);
      if (k % 2 == 1) begin
        ahb_transfer(1'b1, REG_COMMIT, 32'h1, 3'b010, HTRANS_NONSEQ, data, status, waits);
        if (status != AHB_OKAY) begin
          fail($sformatf("resets: COMMIT first after hresetn round %0d: %s", k, status_name(status)));
        end
        else note_commit(0);
      end
      ahb_transfer(1'b0, REG_LOOKUPS + 12'(4 * k), 32'h0, 3'b010, HTRANS_NONSEQ, data, status, waits);
      if (status != AHB_OKAY || data != 32'(lookups[k])) begin
        fail($sformatf("resets: LOOKUPS[%0d] first after hresetn round %0d: %s %0d, expected %0d", k, k,
                       status_name(status), data, lookups[k]));
      end
      if (waits > LINK_READY_LIMIT + CLK_READ_WAIT_LIMIT) fail($sformatf("resets: read after hresetn waited %0d cycles", waits));
      if (k % 2 == 1) begin
        settle_epoch(expected_epoch + 1, 200);
        wait_sweep_done();
      end
    end

    // LINK_READY AFTER ONE-CYCLE HRESETN PULSES AT EIGHT PHASES
    // A STATUS read shows LINK_READY as an earlier edge set it, so the first read that shows
    // it must be sampled after the earliest edge, and within LINK_READY_LIMIT cycles of the release.
    for (int k = 0; k < 8; k++) begin
      pulse_hresetn_at_phase(k);
      fork
        time_link_ready(ready_earliest);
        poll_link_ready(ready_seen);
      join
      if (ready_seen < 0.0) begin
        fail($sformatf("resets: LINK_READY not set within %0d hclk cycles of hresetn, round %0d", LINK_READY_LIMIT, k));
      end
      else if (ready_seen <= ready_earliest) begin
        fail($sformatf("resets: STATUS sampled at %0.3f ns shows LINK_READY set before %0.3f ns, round %0d",
                       ready_seen, ready_earliest, k));
      end
    end

    for (int k = 0; k < 8; k++) time_clk_reset_fall(k);
    recommit_after_rst_n(0, 0);
    sweep_clears_last_row();
    reset_with_held_heads();
    for (int shift = 0; shift < 8; shift++) begin
      for (int delay = 0; delay < 2; delay++) read_across_rst_n(shift, delay);
    end
  endtask

  // after rst_n: no commit of its own, the next reads return their own data,
  // and software commits the shadow again
  task automatic recommit_after_rst_n(input int version, input int s);
    logic [31:0] data;
    wait_clk_reset_entered();
    check_no_phantom_commit(40);
    read_counter(REG_LOOKUPS + 12'(4 * s), data);
    if (data != 0) fail($sformatf("LOOKUPS[%0d] reads %0d after rst_n", s, data));
    commit_write(version, AHB_OKAY);
    poll_status(STATUS_TABLE_READY, 1'b1, 400);
    settle_epoch(1, 20);
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    logic [31:0] data;
    int status;
    int waits;
    int contention[P];
    longint written;
    longint dropped;
    logic [11:0] unmapped[10];
    logic [11:0] read_only[6];
    logic [31:0] pattern;
    written = 0;
    dropped = 0;
    unmapped = '{12'h014, 12'h0FC, 12'h138, 12'h13C, 12'h230, 12'h27C, 12'h2D0, 12'h3FC, 12'h800, 12'hFFC};
    read_only = '{REG_ID, REG_CONFIG, REG_STATUS, REG_EPOCH, REG_LOOKUPS, REG_RESULT_UNEXPECTED};

    // identification
    poll_status(STATUS_CLK_IN_RESET, 1'b0, 200);
    poll_status(STATUS_LINK_READY, 1'b1, 20);
    reg_read(REG_ID, data, AHB_OKAY);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
    reg_read(REG_CONFIG, data, AHB_OKAY);
    if (data !== CONFIG_VALUE) fail($sformatf("CONFIG reads %h", data));
    reg_read(REG_COMMIT, data, AHB_OKAY);
    if (data !== 32'h0) fail($sformatf("COMMIT reads %h", data));

    // shadow boundaries, each read back in the address phase after its write
    for (int i = 0; i < 2 * BOUNDS; i++) begin
      pattern = 32'h0100_0001 << (i % 8) ^ 32'(i * 32'h1111_0000);
      reg_write(REG_BOUND + 12'(4 * i), pattern, AHB_OKAY);
      reg_read(REG_BOUND + 12'(4 * i), data, AHB_OKAY);
      if (data !== pattern) fail($sformatf("BOUND %0d reads %h after writing %h", i, data, pattern));
      reg_write(REG_BOUND + 12'(4 * i), ~pattern, AHB_OKAY);
    end
    for (int i = 0; i < 2 * BOUNDS; i++) begin
      pattern = 32'h0100_0001 << (i % 8) ^ 32'(i * 32'h1111_0000);
      reg_read(REG_BOUND + 12'(4 * i), data, AHB_OKAY);
      if (data !== ~pattern) fail($sformatf("BOUND %0d reads %h, expected %h", i, data, ~pattern));
    end

    bring_up(0);
    reg_read(REG_STATUS, data, AHB_OKAY);
    if (data[STATUS_COMMIT_PENDING] || data[STATUS_CLK_IN_RESET] || !data[STATUS_TABLE_READY]
        || !data[STATUS_LINK_READY] || data[31:5] !== '0) begin
      fail($sformatf("STATUS reads %h after bring-up", data));
    end
    wait_sweep_done();

    // error responses, none with an effect
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, AHB_ERROR);
      reg_write(unmapped[i], 32'hFFFF_FFFF, AHB_ERROR);
    end
    foreach (read_only[i]) reg_write(read_only[i], 32'h0000_0001, AHB_ERROR);
    reg_read(REG_ID, data, AHB_OKAY);
    if (data !== ID_VALUE) fail("ID changed by a write");
    reg_read(REG_BOUND + 12'h2, data, AHB_ERROR);
    reg_write(REG_BOUND + 12'h1, 32'h0, AHB_ERROR);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_align();
      ahb_transfer(1'b1, REG_BOUND, 32'h5555_5555, 3'(size), HTRANS_NONSEQ, data, status, waits);
      if (status != AHB_ERROR) fail($sformatf("write with hsize %0d: %s", size, status_name(status)));
      ahb_transfer(1'b0, REG_LOOKUPS, 32'h0, 3'(size), HTRANS_NONSEQ, data, status, waits);
      if (status != AHB_ERROR) fail($sformatf("read with hsize %0d: %s", size, status_name(status)));
    end
    check_shadow(0);

    // IDLE and BUSY transfers, an unselected slave and a stalled bus take nothing
    ahb_align();
    ahb_transfer(1'b1, REG_BOUND, 32'h1234_5678, 3'b010, HTRANS_IDLE, data, status, waits);
    if (status != AHB_OKAY || waits != 0) fail($sformatf("IDLE transfer: %s after %0d waits", status_name(status), waits));
    ahb_transfer(1'b1, REG_BOUND, 32'h1234_5678, 3'b010, HTRANS_BUSY, data, status, waits);
    if (status != AHB_OKAY || waits != 0) fail($sformatf("BUSY transfer: %s after %0d waits", status_name(status), waits));
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = REG_BOUND;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_idle();
    ahb_hwdata = 32'h1234_5678;
    @(negedge hclk);
    other_slave_wait = 1'b1;
    ahb_transfer(1'b1, REG_BOUND, 32'h1234_5678, 3'b010, HTRANS_NONSEQ, data, status, waits);
    other_slave_wait = 1'b0;
    check_shadow(0);

    // a SEQ transfer is taken like NONSEQ
    ahb_align();
    ahb_transfer(1'b1, REG_BOUND, 32'h1357_9BDF, 3'b010, HTRANS_SEQ, data, status, waits);
    @(negedge hclk);
    reg_read(REG_BOUND, data, AHB_OKAY);
    if (data !== 32'h1357_9BDF) fail($sformatf("SEQ write not taken, BOUND_LO[0] reads %h", data));
    reg_write(REG_BOUND, table_bounds[0][31:0], AHB_OKAY);

    // COUNTERS WITH KNOWN CONTENTION
    for (int p = 0; p < P; p++) contention[p] = 0;

    // lookups on every selector, and hits of a filled key
    for (int s = 0; s < N; s++) begin
      for (int j = 0; j <= s % 4; j++) void'(offer(s, pool_row((s + j) % P, 48 + j), EXPECT_ANY, cycle + 1 + 6 * j));
      wait_drained(100);
    end

    // isolated pairs: one contention each, and each becomes a fill
    for (int p = 0; p < P; p++) begin
      fill_key(pool_row(p, 56), p, p + 4);
      contention[p]++;
      written++;
      expect_hit(pool_row(p, 56), 11 - p);
    end

    // two partitions contend in one cycle: one fill, one dropped
    void'(offer(0, pool_row(1, 57), EXPECT_MISS, cycle + 2));
    void'(offer(1, pool_row(1, 57), EXPECT_MISS, cycle + 2));
    void'(offer(2, pool_row(2, 57), EXPECT_MISS, cycle + 2));
    void'(offer(3, pool_row(2, 57), EXPECT_MISS, cycle + 2));
    wait_drained(100);
    contention[1]++;
    contention[2]++;
    written++;
    dropped++;

    // a second contention two cycles after an accepted fill is dropped
    void'(offer(4, pool_row(3, 58), EXPECT_MISS, cycle + 2));
    void'(offer(5, pool_row(3, 58), EXPECT_MISS, cycle + 2));
    void'(offer(6, pool_row(4, 58), EXPECT_MISS, cycle + 4));
    void'(offer(7, pool_row(4, 58), EXPECT_MISS, cycle + 4));
    wait_drained(100);
    contention[3]++;
    contention[4]++;
    written++;
    dropped++;

    // a withheld answer: no result, RESULT_MISSING, and its fill dropped
    drop_next[5] = 1;
    void'(offer(8, pool_row(5, 58), EXPECT_MISS, cycle + 2));
    void'(offer(9, pool_row(5, 58), EXPECT_MISS, cycle + 2));
    wait_drained(100);
    wait_cycles(20);
    contention[5]++;
    dropped++;

    // the same at every partition, and the key still misses afterwards
    for (int p = 0; p < P; p++) begin
      drop_next[p] = 1;
      void'(offer(p, pool_row(p, 59), EXPECT_MISS, cycle + 2));
      void'(offer(p + 4, pool_row(p, 59), EXPECT_MISS, cycle + 2));
      wait_drained(100);
      wait_cycles(20);
      void'(offer((p + 8) % N, pool_row(p, 59), EXPECT_MISS, cycle + 1));
      wait_drained(100);
      contention[p]++;
      dropped++;
    end

    // results nobody asked for
    inject_cycle[6] = cycle + 3;
    inject_cycle[7] = cycle + 5;
    wait_cycles(10);
    inject_cycle[6] = cycle + 3;
    wait_quiet();
    if (expected_missing != 1 + P || expected_unexpected != 3) fail("registers: partition model miscounted");
    check_counters(contention, written, dropped);

    // writes to BOUND and COMMIT while a commit is pending
    program_table(1);
    commit_write(1, AHB_OKAY);
    poll_status(STATUS_COMMIT_PENDING, 1'b0, COMMIT_PENDING_READS);
    commit_write(1, AHB_OKAY);
    poll_status(STATUS_COMMIT_PENDING, 1'b0, COMMIT_PENDING_READS);
    program_table(2);
    commit_write(2, AHB_OKAY);
    reg_read(REG_STATUS, data, AHB_OKAY);
    if (!data[STATUS_COMMIT_PENDING]) fail("COMMIT_PENDING not set behind a staged commit");
    reg_write(REG_BOUND + 12'h18, 32'h0, AHB_ERROR);
    reg_write(REG_COMMIT, 32'h1, AHB_ERROR);
    check_shadow(2);
    settle_epoch(4, 1200);
    count_unexpected_results();
    count_pair_contention();
    fill_priority_rounds();
  endtask

  // TEST: EPOCH WRAP
  // Commits advance EPOCH through every value up to 127 and round to 0. At 127 and again at 0
  // two keys of one set are filled, so each way of every selector compares an epoch of all
  // ones and one of all zeros. Selector 0 takes part in both fills to keep the winner's
  // number low, because the fill unit passes a low winner's epoch through every stage of its
  // select. A key filled at 127 must miss at 0 before the sweep clears it.
  task automatic fill_set_and_hit();
    wait_sweep_done();
    fill_key(SAME_SET_ROW, 0, 1);
    fill_key(SAME_SET_ROW + 1, 0, 2);
    for (int s = 0; s < N; s++) begin
      expect_hit(SAME_SET_ROW, s);
      expect_hit(SAME_SET_ROW + 1, s);
    end
  endtask

  task automatic walk_epochs(input int version);
    int epoch;
    bit staged;
    bit hit;
    while (expected_epoch != 0) begin
      wait_sweep_done();
      commit_write(version, AHB_OKAY);
      poll_status(STATUS_COMMIT_PENDING, 1'b0, 16);
      settle_epoch((expected_epoch + 1) % 128, 20);
      if (expected_epoch == 127) fill_set_and_hit();
      if (expected_epoch == 0) begin
        for (int s = 0; s < N; s++) probe(SAME_SET_ROW + s % 2, s, EXPECT_MISS, hit);
      end
    end
    read_epoch(epoch, staged);
    if (epoch != 0 || staged) fail($sformatf("after the epoch wrap EPOCH %0d staged %0d", epoch, staged));
    fill_set_and_hit();
  endtask

  // TEST: FILLS WON BY EVERY SELECTOR
  // Each selector wins fills until the keys it won have carried a one and a zero in every
  // tag bit, and each filled key must then hit. The winner is the selector whose request
  // leaves first. Every entry but the last two fills is stale after the wrap, so each pool
  // key misses once, and the next key is the first unused one that shows a bit value not
  // yet seen.
  function automatic int next_tag_row(logic [55:0] seen_one, logic [55:0] seen_zero);
    logic [55:0] tag;
    int fallback;
    fallback = -1;
    for (int k = 0; k < P * POOL; k++) begin
      if (tag_row_used[k]) continue;
      if (fallback < 0) fallback = k;
      tag = row_key(k)[63:8];
      if (((tag & ~seen_one) | (~tag & ~seen_zero)) != '0) return k;
    end
    return fallback;
  endfunction

  bit tag_row_used [P * POOL];

  task automatic fill_by_every_winner();
    logic [55:0] seen_one;
    logic [55:0] seen_zero;
    int row;
    int partner;
    int first;
    int second;
    wait_sweep_done();
    for (int w = 0; w < N; w++) begin
      seen_one = '0;
      seen_zero = '0;
      for (int attempt = 0; attempt < 40 && (~seen_one != '0 || ~seen_zero != '0); attempt++) begin
        row = next_tag_row(seen_one, seen_zero);
        if (row < 0) begin
          fail("fill winners: pool keys used up");
          return;
        end
        tag_row_used[row] = 1'b1;
        partner = (w + 1 + attempt % (N - 1)) % N;
        first = offer(w, row, EXPECT_MISS, cycle + 2);
        second = offer(partner, row, EXPECT_MISS, cycle + 2);
        wait_drained(200);
        wait_cycles(6);
        expect_hit(row, (w + 6) % N);
        if (done_request[first] < done_request[second]) begin
          seen_one = seen_one | row_key(row)[63:8];
          seen_zero = seen_zero | ~row_key(row)[63:8];
        end
      end
      if (~seen_one != '0 || ~seen_zero != '0) begin
        fail($sformatf("fills won by selector %0d left tag bits %h unseen at one and %h at zero", w, ~seen_one,
                       ~seen_zero));
      end
    end
  endtask

  // TEST: VICTIM CARRIED THROUGH EVERY REQUEST SLOT
  // In a set holding A in way 0 and nothing current in way 1, selectors 0 and 1 miss on B.
  // Selector 0 wins unless the top priority is at selector 1, and B must go to way 1. A third key filled by two selectors with
  // alternating bit b then evicts way b, which tells the ways apart: A is lost for b = 0
  // and B for b = 1. Each round starts with a commit, so the set is stale again. Selector
  // 0's misses rotate through its three request slots, and the rounds go on until it has
  // won with its miss in each of them.
  task automatic victim_through_slots(input int version);
    int first;
    int second;
    int slot;
    bit [2:0] slots_won;
    bit alternating;
    bit hit;
    slots_won = '0;
    for (int round = 0; round < 12 && slots_won != 3'b111; round++) begin
      wait_sweep_done();
      commit_write(version, AHB_OKAY);
      poll_status(STATUS_COMMIT_PENDING, 1'b0, 16);
      settle_epoch((expected_epoch + 1) % 128, 20);
      wait_sweep_done();
      fill_key(SAME_SET_ROW, 5, 6);
      slot = int'(misses[0] % 3);
      first = offer(0, SAME_SET_ROW + 1, EXPECT_MISS, cycle + 2);
      second = offer(1, SAME_SET_ROW + 1, EXPECT_MISS, cycle + 2);
      wait_drained(200);
      wait_cycles(6);
      if (done_request[first] > done_request[second]) continue;
      slots_won[slot] = 1'b1;
      alternating = 1'(round);
      set_alternating_bit(8, alternating, 0);
      set_alternating_bit(9, alternating, 0);
      fill_key(SAME_SET_ROW + 2, 8, 9);
      probe(SAME_SET_ROW, 10, alternating ? EXPECT_HIT : EXPECT_MISS, hit);
      probe(SAME_SET_ROW + 1, 10, alternating ? EXPECT_MISS : EXPECT_HIT, hit);
    end
    if (slots_won != 3'b111) fail($sformatf("victim rounds: selector 0 won from request slots %b only", slots_won));
  endtask

  // TEST: UNEXPECTED RESULTS AT EVERY PARTITION
  // RESULT_UNEXPECTED counts one for a result at each partition alone, and eight when all
  // partitions return one in the same cycle.
  task automatic count_unexpected_results();
    logic [31:0] count_before;
    logic [31:0] count_after;
    int rise;
    wait_quiet();
    for (int round = 0; round <= P; round++) begin
      read_counter(REG_RESULT_UNEXPECTED, count_before);
      for (int p = 0; p < P; p++) begin
        if (round == P || round == p) inject_cycle[p] = cycle + 3;
      end
      wait_cycles(12);
      read_counter(REG_RESULT_UNEXPECTED, count_after);
      rise = (round == P) ? P : 1;
      if (count_after - count_before != 32'(rise)) begin
        fail($sformatf("RESULT_UNEXPECTED rose by %0d for %s, expected %0d", count_after - count_before,
                       round == P ? "all partitions at once" : $sformatf("partition %0d", round), rise));
      end
    end
  endtask

  // TEST: CONTENTION OF TWO SELECTORS
  // Selector 0 and one other selector miss on one partition in the same cycle. Every such pair
  // is a contention and counts once in CONTENTION of that partition. The pool keys lie in
  // their partitions under table 0, so it is committed first.
  task automatic count_pair_contention();
    logic [31:0] count_before;
    logic [31:0] count_after;
    wait_sweep_done();
    commit_table(0);
    settle_epoch(expected_epoch + 1, 20);
    wait_sweep_done();
    for (int p = 0; p < P; p++) begin
      wait_quiet();
      read_counter(REG_CONTENTION + 12'(4 * p), count_before);
      for (int s = 1; s < N; s++) fill_key(pool_row(p, s - 1), 0, s);
      wait_quiet();
      read_counter(REG_CONTENTION + 12'(4 * p), count_after);
      if (count_after - count_before != 32'(N - 1)) begin
        fail($sformatf("CONTENTION[%0d] rose by %0d for %0d pairs with selector 0", p, count_after - count_before,
                       N - 1));
      end
    end
  endtask

  // TEST: FILL PRIORITY ACROSS PARTITIONS
  // Partitions a and a + 1 contend in the same cycle, twice. The fill unit's rotating priority
  // fills one of the two keys the first time and the other partition's key the second time.
  task automatic fill_priority_rounds();
    int parts[2];
    int rows[2];
    int filled;
    int filled_before;
    bit hit[2];
    wait_sweep_done();
    for (int a = 0; a < P; a++) begin
      parts[0] = a;
      parts[1] = (a + 1) % P;
      filled_before = -1;
      for (int round = 0; round < 2; round++) begin
        rows[0] = pool_row(parts[0], 11 + round);
        rows[1] = pool_row(parts[1], 13 + round);
        wait_quiet();
        for (int i = 0; i < 2; i++) begin
          void'(offer(2 + 2 * i, rows[i], EXPECT_MISS, cycle + 2));
          void'(offer(3 + 2 * i, rows[i], EXPECT_MISS, cycle + 2));
        end
        wait_drained(200);
        wait_cycles(6);
        for (int i = 0; i < 2; i++) probe(rows[i], 7 + i, EXPECT_ANY, hit[i]);
        if (hit[0] == hit[1]) begin
          fail($sformatf("fill priority: partitions %0d and %0d contended, %0d of their keys filled", parts[0],
                         parts[1], int'(hit[0]) + int'(hit[1])));
        end
        filled = hit[0] ? parts[0] : parts[1];
        if (filled == filled_before) begin
          fail($sformatf("fill priority: partition %0d filled twice in a row against partition %0d", filled,
                         hit[0] ? parts[1] : parts[0]));
        end
        filled_before = filled;
      end
    end
  endtask

  // TEST: RESET SWEEP REACHES THE LAST ROW
  // A key of set 0xFF is cached under epoch 1, then rst_n comes and the first commit after it
  // brings epoch 1 back. The key waits at the ingress port through the reset, so it is taken
  // in the first cycle of ing_ready, read before the commit sweep reaches its row, and must
  // still miss because the reset sweep cleared it.
  task automatic sweep_clears_last_row();
    int row;
    row = pool_row(3, POOL - 1);
    wait_sweep_done();
    fill_key(row, 0, 1);
    expect_hit(row, 5);
    pulse_rst_n(4);
    wait_clk_reset_entered();
    void'(offer(4, row, EXPECT_MISS, cycle + 1));
    poll_status(STATUS_CLK_IN_RESET, 1'b1, 8);
    poll_status(STATUS_CLK_IN_RESET, 1'b0, 200);
    commit_write(0, AHB_OKAY);
    poll_status(STATUS_TABLE_READY, 1'b1, 400);
    settle_epoch(1, 20);
    wait_drained(200);
  endtask

  // TEST: STAGED COMMIT KEEPS THE OLD BOUNDARIES
  // Table 1 is applied, and table 2 is committed during its sweep, so it is staged. Keys that
  // the two tables route apart must reach the partitions of table 1 until the sweep ends,
  // which the REQUESTS counters show.
  task automatic staged_keeps_boundaries();
    int epoch;
    bit staged;
    int rows[$];
    int wanted[P];
    logic [31:0] counts_before[P];
    logic [31:0] count_after;
    wait_sweep_done();
    commit_table(1);
    settle_epoch(expected_epoch + 1, 20);
    program_table(2);
    commit_write(2, AHB_OKAY);
    poll_status(STATUS_COMMIT_PENDING, 1'b0, 16);
    read_epoch(epoch, staged);
    if (!staged) fail("commit during a sweep was not staged");

    for (int row = 0; row < P * POOL && rows.size() < 2 * P; row++) begin
      if (row_part(row, 1) != row_part(row, 2)) rows.push_back(row);
    end
    for (int p = 0; p < P; p++) begin
      wanted[p] = 0;
      read_counter(REG_REQUESTS + 12'(4 * p), counts_before[p]);
    end
    foreach (rows[i]) begin
      void'(offer(i % N, rows[i], EXPECT_MISS, cycle + 1 + i / N));
      wanted[row_part(rows[i], 1)]++;
    end
    wait_quiet();
    for (int p = 0; p < P; p++) begin
      read_counter(REG_REQUESTS + 12'(4 * p), count_after);
      if (count_after - counts_before[p] != 32'(wanted[p])) begin
        fail($sformatf("with table 2 staged, REQUESTS[%0d] rose by %0d, table 1 gives %0d", p,
                       count_after - counts_before[p], wanted[p]));
      end
    end
    read_epoch(epoch, staged);
    if (!staged) fail("staged commit applied before the sweep ended");
    settle_epoch(expected_epoch + 1, 200);
  endtask

  // TEST: RST_N WHILE HEAD REQUESTS ARE HELD
  // All twelve selectors miss on one partition, so all but one hold a head request in every
  // cycle. A one-cycle rst_n then must leave no request behind: nothing may reach preq_ after
  // the reset but the keys offered again.
  task automatic reset_with_held_heads();
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < N; s++) begin
        void'(offer(s, pool_row(5 + round % 2, 2 * s + 24 * (round / 2)), EXPECT_MISS, cycle + 1));
        void'(offer(s, pool_row(5 + round % 2, 2 * s + 1 + 24 * (round / 2)), EXPECT_MISS, cycle + 1));
      end
      wait_cycles(8 + 3 * round);
      pulse_rst_n(1);
      recommit_after_rst_n(0, 0);
      wait_drained(400);
    end
  endtask

  // TEST: COUNTER READ ACROSS RST_N AT SHIFTED PHASES
  // A read of LOOKUPS[11] leaves its count in the read data register, then a read of another
  // selector's count is cut by a one-cycle rst_n. Ending OKAY, it must return its own count.
  // The reads start `shift` clk cycles late, and eight such shifts move clk against hclk in
  // steps of about 0.3 ns over the whole hclk period, so the crossings meet the reset at
  // every phase whatever came before in the run.
  task automatic read_across_rst_n(input int shift, input int delay);
    int s;
    longint count_wanted;
    bit read_started;
    logic [31:0] data;
    int status;
    int waits;
    s = (shift + delay) % 10;
    for (int i = 0; i <= delay; i++) void'(offer(s, pool_row(i, 45), EXPECT_ANY, cycle + 1));
    for (int i = 0; i < 20; i++) void'(offer(11, pool_row(i % P, 46 + i / P), EXPECT_ANY, cycle + 1));
    wait_quiet();
    count_wanted = lookups[s];
    read_started = 1'b0;
    repeat (shift) @(negedge clk);
    fork
      begin
        ahb_align();
        ahb_transfer(1'b0, REG_LOOKUPS + 12'(4 * 11), 32'h0, 3'b010, HTRANS_NONSEQ, data, status, waits);
        read_started = 1'b1;
        ahb_transfer(1'b0, REG_LOOKUPS + 12'(4 * s), 32'h0, 3'b010, HTRANS_NONSEQ, data, status, waits);
      end
      begin
        wait (read_started);
        repeat (delay) @(negedge clk);
        pulse_rst_n(1);
      end
    join
    if (status == AHB_OKAY && data != 32'(count_wanted)) begin
      fail($sformatf("LOOKUPS[%0d] read across rst_n, shift %0d delay %0d: %0d, expected %0d or ERROR", s, shift,
                     delay, data, count_wanted));
    end
    if (status != AHB_OKAY && status != AHB_ERROR) fail("LOOKUPS read across rst_n did not end");
    recommit_after_rst_n(0, s);
  endtask

  // TEST: CLK_IN_RESET STRETCH
  // The stretch counter holds 12 up to the last reset edge m + 1, so the flag falls at edge
  // m + 13. The simulator has no metastability, so the first STATUS read that shows it low is
  // sampled at the third hclk edge after that (two synchronizer flops, then the read). Each
  // round releases rst_n at another phase of clk against hclk.
  task automatic time_clk_reset_fall(input int round);
    realtime released;
    realtime flag_low;
    realtime expected;
    realtime sampled;
    realtime first_low;
    logic [31:0] data;
    int status;
    int waits;
    pulse_rst_n(10 + round);
    released = $realtime;
    first_low = -1.0;
    fork
      begin
        edge_after(1'b0, 14, released, flag_low);
        edge_after(1'b1, 3, flag_low, expected);
      end
      begin
        ahb_align();
        for (int i = 0; i < 16 && first_low < 0.0; i++) begin
          sampled = $realtime + HCLK_HALF_NS;
          ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'b010, HTRANS_NONSEQ, data, status, waits);
          if (status != AHB_OKAY || waits != 0) fail("STATUS read after rst_n did not end at once");
          if (!data[STATUS_CLK_IN_RESET]) first_low = sampled;
        end
      end
    join
    if (first_low < 0.0) begin
      fail($sformatf("resets: CLK_IN_RESET still high 16 reads after rst_n, round %0d", round));
    end
    else if (first_low < expected - 0.001 || first_low > expected + 0.001) begin
      fail($sformatf("resets: CLK_IN_RESET first read low at %0.3f ns, expected at %0.3f ns, round %0d",
                     first_low, expected, round));
    end
  endtask

  // FINISH
  task automatic finish_run();
    if (keys_lost > 0) $display("%0d keys lost to clk resets", keys_lost);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // MAIN
  initial begin
    $readmemh("tests/cases/directed_keys.hex", directed_rows);
    $readmemh("tests/cases/tables.hex", table_bounds);
    $readmemh("tests/cases/replacement.hex", replacement);
    $readmemh("tests/cases/eviction.hex", eviction);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (test_name == "workload") begin
      $readmemh("tests/cases/workload_keys.hex", workload_rows);
      $readmemh("tests/cases/workload_stream.hex", workload_stream);
    end
    if (^directed_rows[DIRECTED_ROWS - 1] === 1'bx || ^table_bounds[VERSIONS * BOUNDS - 1] === 1'bx
        || ^replacement[3] === 1'bx || replacement[3] == '0
        || ^eviction[EVICTION_STEPS - 1] === 1'bx || eviction[EVICTION_STEPS - 1] == '0
        || directed_rows[DIRECTED_ROWS - 1] == '0) begin
      fail("vector files in tests/cases are missing or short");
      finish_run();
    end

    for (int t = 0; t < TAGS; t++) begin
      free_tags.push_back(t);
      ent_busy[t] = 1'b0;
    end
    for (int s = 0; s < N; s++) begin
      offer_valid[s] = 1'b0;
      ring_head[s] = 0;
      ring_count[s] = 0;
      ready_low[s] = 0;
      lookups[s] = 0;
      hits[s] = 0;
      last_hit_accept[s] = 0;
      last_miss_request[s] = 0;
      misses[s] = 0;
    end
    for (int p = 0; p < P; p++) begin
      drop_next[p] = 0;
      inject_cycle[p] = -1;
      requests[p] = 0;
      for (int i = 0; i < SLOTS; i++) begin
        sched_valid[p][i] = 1'b0;
        sched_drop[p][i] = 1'b0;
        sched_request[p][i] = -1;
      end
    end
    ing_valid = '0;
    ing_key = '0;
    ing_tag = '0;
    pres_valid = '0;
    pres_next_hop = '0;
    ahb_hwdata = '0;
    ahb_idle();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (test_name != "workload" && test_name != "latency" && test_name != "one_partition" && test_name != "dr1"
        && test_name != "dr2" && test_name != "dr5" && test_name != "commit" && test_name != "resets"
        && test_name != "registers" && test_name != "ranges") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end

    case (test_name)
      "workload": watchdog_cycles = 40000;
      "resets": watchdog_cycles = 60000;
      "commit": watchdog_cycles = 180000;
      "registers": watchdog_cycles = 20000;
      "ranges": watchdog_cycles = 20000;
      "dr2": watchdog_cycles = 20000;
      default: watchdog_cycles = 12000;
    endcase

    // power-up: both resets, the resets run releases them itself
    repeat (4) @(negedge hclk);
    if (test_name != "resets") begin
      hresetn = 1'b1;
      repeat (6) @(negedge clk);
      rst_n = 1'b1;
    end

    ->tests_go;
  end

  // each run in a process of its own, which keeps the compiled code in pieces
  initial begin
    @(tests_go);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    @(tests_go);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    @(tests_go);
    if (test_name == "ranges") begin
      test_ranges();
      finish_run();
    end
  end

  initial begin
    @(tests_go);
    if (test_name == "one_partition") begin
      test_one_partition();
      finish_run();
    end
  end

  initial begin
    @(tests_go);
    if (test_name == "dr1") begin
      test_dr1();
      finish_run();
    end
  end

  initial begin
    @(tests_go);
    if (test_name == "dr2") begin
      test_dr2();
      finish_run();
    end
  end

  initial begin
    @(tests_go);
    if (test_name == "dr5") begin
      test_dr5();
      finish_run();
    end
  end

  initial begin
    @(tests_go);
    if (test_name == "commit") begin
      test_commit();
      finish_run();
    end
  end

  initial begin
    @(tests_go);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    @(tests_go);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

endmodule
