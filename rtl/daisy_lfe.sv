// Route lookup front end with per-selector caches and partition arbitration.
module daisy_lfe #(
  parameter int NUM_SELECTORS = 12,
  parameter int NUM_PARTITIONS = 8,
  parameter int PARTITION_LATENCY = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             hclk,
  input  logic                             hresetn,

  // west: ingress keys
  input  logic [NUM_SELECTORS-1:0]         ing_valid,
  input  logic [NUM_SELECTORS*64-1:0]      ing_key,
  input  logic [NUM_SELECTORS*8-1:0]       ing_tag,
  output logic [NUM_SELECTORS-1:0]         ing_ready,

  // east: partition requests and results
  output logic [NUM_PARTITIONS-1:0]        preq_valid,
  output logic [NUM_PARTITIONS*64-1:0]     preq_key,
  output logic [NUM_PARTITIONS*8-1:0]      preq_tag,
  input  logic [NUM_PARTITIONS-1:0]        pres_valid,
  input  logic [NUM_PARTITIONS*24-1:0]     pres_next_hop,

  // north: results
  output logic [NUM_SELECTORS-1:0]         res_valid,
  output logic [NUM_SELECTORS*8-1:0]       res_tag,
  output logic [NUM_SELECTORS*24-1:0]      res_next_hop,

  // south: AHB-Lite slave
  input  logic                             ahb_hsel,
  input  logic [11:0]                      ahb_haddr,
  input  logic [1:0]                       ahb_htrans,
  input  logic                             ahb_hwrite,
  input  logic [2:0]                       ahb_hsize,
  input  logic [2:0]                       ahb_hburst,
  input  logic [3:0]                       ahb_hprot,
  input  logic                             ahb_hmastlock,
  input  logic [31:0]                      ahb_hwdata,
  input  logic                             ahb_hready,
  output logic [31:0]                      ahb_hrdata,
  output logic                             ahb_hreadyout,
  output logic                             ahb_hresp,

  // test
  input  logic                             scan_en,
  input  logic                             test_mode,
  input  logic [15:0]                      scan_in,
  output logic [15:0]                      scan_out       // chains are stitched in the layout
);

  localparam int SELECTOR_BITS = $clog2(NUM_SELECTORS);
  localparam int COLUMN_PAIRS = (NUM_SELECTORS + 3) / 4;

  // RESET AND TEST
  logic reset;
  logic test_enable;

  lfe_reset_sync u_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (reset)
  );

  assign test_enable = scan_en | test_mode;
  assign scan_out = '0;

  // TABLE STATE
  logic [6:0]                               epoch;
  logic [(NUM_PARTITIONS-1)*64-1:0]         boundaries;
  logic                                     table_ready;
  logic                                     sweep_reset;
  logic                                     sweep_active;
  logic                                     commit_staged;
  logic                                     commit_request;
  logic                                     commit_capture;
  logic [(NUM_PARTITIONS-1)*64-1:0]         shadow_boundaries;
  logic                                     sweep_request;
  logic [7:0]                               sweep_set;
  logic                                     sweep_accept;

  // CACHE WRITES
  logic [COLUMN_PAIRS-1:0]                  cache_write;
  logic [COLUMN_PAIRS-1:0]                  cache_write_soon;
  logic [COLUMN_PAIRS*8-1:0]                cache_write_set;
  logic [COLUMN_PAIRS*128-1:0]              cache_write_tag_row;
  logic [COLUMN_PAIRS*64-1:0]               cache_write_result_row;

  // GRANT LOOP
  logic [NUM_SELECTORS-1:0]                 head_valid;
  logic [NUM_SELECTORS*NUM_PARTITIONS-1:0]  head_part;
  logic [NUM_PARTITIONS*NUM_SELECTORS-1:0]  partition_grant;
  logic [NUM_SELECTORS-1:0]                 grant;
  logic [NUM_PARTITIONS*NUM_SELECTORS-1:0]  grant_q;
  logic [NUM_PARTITIONS-1:0]                contention_q;

  // ISSUE REGISTERS
  logic [NUM_SELECTORS*64-1:0]              issue_key;
  logic [NUM_SELECTORS*8-1:0]               issue_tag;
  logic [NUM_SELECTORS*8-1:0]               issue_set;
  logic [NUM_SELECTORS*7-1:0]               issue_epoch;
  logic [NUM_SELECTORS-1:0]                 issue_victim;
  logic [NUM_SELECTORS*64-1:0]              issue_kept_tag;
  logic [NUM_SELECTORS*32-1:0]              issue_kept_result;

  // RESULTS
  logic [NUM_PARTITIONS*SELECTOR_BITS-1:0]  preq_source;
  logic [NUM_PARTITIONS-1:0]                pres_q_valid;
  logic [NUM_PARTITIONS*24-1:0]             pres_q_next_hop;
  logic [NUM_SELECTORS-1:0]                 ret_valid;
  logic [NUM_SELECTORS*8-1:0]               ret_tag;
  logic [NUM_SELECTORS*24-1:0]              ret_next_hop;

  // EVENTS
  logic [NUM_SELECTORS-1:0]                 ev_lookup;
  logic [NUM_SELECTORS-1:0]                 ev_hit;
  logic                                     ev_fill_written;
  logic [3:0]                               ev_fill_dropped;
  logic [3:0]                               ev_result_missing;
  logic [3:0]                               ev_result_unexpected;

  // SELECTORS
  for (genvar s = 0; s < NUM_SELECTORS; s++) begin : g_selector
    logic                      lookup_valid;
    logic [63:0]               lookup_key;
    logic [7:0]                lookup_tag;
    logic [7:0]                lookup_set;
    logic [NUM_PARTITIONS-2:0] lookup_high_above;
    logic [NUM_PARTITIONS-2:0] lookup_high_equal;
    logic [NUM_PARTITIONS-2:0] lookup_low_at_or_above;
    logic                      lookup_take;

    lfe_ingress u_ingress (
      .clk          (clk),
      .reset        (reset),
      .table_ready  (table_ready),
      .ing_valid    (ing_valid[s]),
      .ing_key      (ing_key[64*s +: 64]),
      .ing_tag      (ing_tag[8*s +: 8]),
      .ing_ready    (ing_ready[s]),
      .lookup_valid (lookup_valid),
      .lookup_key   (lookup_key),
      .lookup_tag   (lookup_tag),
      .lookup_take  (lookup_take),
      .ev_lookup    (ev_lookup[s])
    );

    lfe_range_select #(
      .NUM_PARTITIONS (NUM_PARTITIONS)
    ) u_range_select (
      .key             (lookup_key),
      .boundaries      (boundaries),
      .set             (lookup_set),
      .high_above      (lookup_high_above),
      .high_equal      (lookup_high_equal),
      .low_at_or_above (lookup_low_at_or_above)
    );

    lfe_selector #(
      .NUM_PARTITIONS (NUM_PARTITIONS)
    ) u_selector (
      .clk                    (clk),
      .reset                  (reset),
      .test_enable            (test_enable),
      .lookup_valid           (lookup_valid),
      .lookup_key             (lookup_key),
      .lookup_tag             (lookup_tag),
      .lookup_set             (lookup_set),
      .lookup_high_above      (lookup_high_above),
      .lookup_high_equal      (lookup_high_equal),
      .lookup_low_at_or_above (lookup_low_at_or_above),
      .lookup_take            (lookup_take),
      .epoch                  (epoch),
      .cache_write            (cache_write[s/4]),
      .cache_write_soon       (cache_write_soon[s/4]),
      .cache_write_set        (cache_write_set[8*(s/4) +: 8]),
      .cache_write_tag_row    (cache_write_tag_row[128*(s/4) +: 128]),
      .cache_write_result_row (cache_write_result_row[64*(s/4) +: 64]),
      .head_valid             (head_valid[s]),
      .head_part              (head_part[NUM_PARTITIONS*s +: NUM_PARTITIONS]),
      .grant                  (grant[s]),
      .issue_key              (issue_key[64*s +: 64]),
      .issue_tag              (issue_tag[8*s +: 8]),
      .issue_set              (issue_set[8*s +: 8]),
      .issue_epoch            (issue_epoch[7*s +: 7]),
      .issue_victim           (issue_victim[s]),
      .issue_kept_tag         (issue_kept_tag[64*s +: 64]),
      .issue_kept_result      (issue_kept_result[32*s +: 32]),
      .ret_valid              (ret_valid[s]),
      .ret_tag                (ret_tag[8*s +: 8]),
      .ret_next_hop           (ret_next_hop[24*s +: 24]),
      .res_valid              (res_valid[s]),
      .res_tag                (res_tag[8*s +: 8]),
      .res_next_hop           (res_next_hop[24*s +: 24]),
      .ev_hit                 (ev_hit[s])
    );
  end

  // ARBITERS
  for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_arbiter
    logic [NUM_SELECTORS-1:0] request;

    for (genvar s = 0; s < NUM_SELECTORS; s++) begin : g_request
      assign request[s] = head_valid[s] & head_part[NUM_PARTITIONS*s + p];
    end

    lfe_arbiter #(
      .NUM_SELECTORS (NUM_SELECTORS)
    ) u_arbiter (
      .clk          (clk),
      .reset        (reset),
      .request      (request),
      .grant        (partition_grant[NUM_SELECTORS*p +: NUM_SELECTORS]),
      .grant_q      (grant_q[NUM_SELECTORS*p +: NUM_SELECTORS]),
      .contention_q (contention_q[p])
    );
  end

  for (genvar s = 0; s < NUM_SELECTORS; s++) begin : g_grant
    logic [NUM_PARTITIONS-1:0] granted;

    for (genvar p = 0; p < NUM_PARTITIONS; p++) begin : g_partition
      assign granted[p] = partition_grant[NUM_SELECTORS*p + s];
    end

    assign grant[s] = |granted;
  end

  // REQUEST CROSSBAR
  lfe_request_xbar #(
    .NUM_SELECTORS  (NUM_SELECTORS),
    .NUM_PARTITIONS (NUM_PARTITIONS)
  ) u_request_xbar (
    .clk         (clk),
    .reset       (reset),
    .grant_q     (grant_q),
    .issue_key   (issue_key),
    .issue_tag   (issue_tag),
    .preq_valid  (preq_valid),
    .preq_key    (preq_key),
    .preq_tag    (preq_tag),
    .preq_source (preq_source)
  );

  // RETURN PATH
  lfe_return_path #(
    .NUM_SELECTORS     (NUM_SELECTORS),
    .NUM_PARTITIONS    (NUM_PARTITIONS),
    .PARTITION_LATENCY (PARTITION_LATENCY)
  ) u_return_path (
    .clk                  (clk),
    .reset                (reset),
    .preq_valid           (preq_valid),
    .preq_tag             (preq_tag),
    .preq_source          (preq_source),
    .pres_valid           (pres_valid),
    .pres_next_hop        (pres_next_hop),
    .pres_q_valid         (pres_q_valid),
    .pres_q_next_hop      (pres_q_next_hop),
    .ret_valid            (ret_valid),
    .ret_tag              (ret_tag),
    .ret_next_hop         (ret_next_hop),
    .ev_result_missing    (ev_result_missing),
    .ev_result_unexpected (ev_result_unexpected)
  );

  // FILL UNIT
  lfe_fill #(
    .NUM_SELECTORS     (NUM_SELECTORS),
    .NUM_PARTITIONS    (NUM_PARTITIONS),
    .PARTITION_LATENCY (PARTITION_LATENCY)
  ) u_fill (
    .clk                    (clk),
    .reset                  (reset),
    .grant_q                (grant_q),
    .contention_q           (contention_q),
    .issue_key              (issue_key),
    .issue_set              (issue_set),
    .issue_epoch            (issue_epoch),
    .issue_victim           (issue_victim),
    .issue_kept_tag         (issue_kept_tag),
    .issue_kept_result      (issue_kept_result),
    .pres_q_valid           (pres_q_valid),
    .pres_q_next_hop        (pres_q_next_hop),
    .epoch                  (epoch),
    .sweep_reset            (sweep_reset),
    .sweep_request          (sweep_request),
    .sweep_set              (sweep_set),
    .sweep_accept           (sweep_accept),
    .cache_write            (cache_write),
    .cache_write_soon       (cache_write_soon),
    .cache_write_set        (cache_write_set),
    .cache_write_tag_row    (cache_write_tag_row),
    .cache_write_result_row (cache_write_result_row),
    .ev_fill_written        (ev_fill_written),
    .ev_fill_dropped        (ev_fill_dropped)
  );

  // EPOCH AND BOUNDARIES
  lfe_epoch u_epoch (
    .clk               (clk),
    .reset             (reset),
    .commit_request    (commit_request),
    .commit_capture    (commit_capture),
    .shadow_boundaries (shadow_boundaries),
    .sweep_request     (sweep_request),
    .sweep_set         (sweep_set),
    .sweep_accept      (sweep_accept),
    .epoch             (epoch),
    .boundaries        (boundaries),
    .table_ready       (table_ready),
    .sweep_reset       (sweep_reset),
    .sweep_active      (sweep_active),
    .commit_staged     (commit_staged)
  );

  // REGISTER BLOCK AND CROSSINGS
  logic                                     link_hclk_reset;
  logic                                     commit_toggle;
  logic                                     read_toggle;
  logic [7:0]                               read_address;
  logic                                     link_clk_reset;
  logic                                     link_echo;
  logic                                     commit_ack_toggle;
  logic                                     read_ack_toggle;
  logic [31:0]                              read_data;
  logic                                     counter_read_request;
  logic [5:0]                               counter_read_index;
  logic [31:0]                              counter_read_data;

  lfe_regs #(
    .NUM_SELECTORS     (NUM_SELECTORS),
    .NUM_PARTITIONS    (NUM_PARTITIONS),
    .PARTITION_LATENCY (PARTITION_LATENCY)
  ) u_regs (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hsel                (ahb_hsel),
    .haddr               (ahb_haddr),
    .htrans              (ahb_htrans),
    .hwrite              (ahb_hwrite),
    .hsize               (ahb_hsize),
    .hwdata              (ahb_hwdata),
    .hready              (ahb_hready),
    .hrdata              (ahb_hrdata),
    .hreadyout           (ahb_hreadyout),
    .hresp               (ahb_hresp),
    .link_hclk_reset     (link_hclk_reset),
    .commit_toggle       (commit_toggle),
    .read_toggle         (read_toggle),
    .read_address        (read_address),
    .shadow_boundaries   (shadow_boundaries),
    .link_clk_reset      (link_clk_reset),
    .link_echo           (link_echo),
    .commit_ack_toggle   (commit_ack_toggle),
    .read_ack_toggle     (read_ack_toggle),
    .read_data           (read_data),
    .status_sweep_active (sweep_active),
    .status_table_ready  (table_ready)
  );

  lfe_regs_clk u_regs_clk (
    .clk                  (clk),
    .reset                (reset),
    .link_hclk_reset      (link_hclk_reset),
    .commit_toggle        (commit_toggle),
    .read_toggle          (read_toggle),
    .read_address         (read_address),
    .link_clk_reset       (link_clk_reset),
    .link_echo            (link_echo),
    .commit_ack_toggle    (commit_ack_toggle),
    .read_ack_toggle      (read_ack_toggle),
    .read_data            (read_data),
    .commit_request       (commit_request),
    .commit_capture       (commit_capture),
    .epoch                (epoch),
    .commit_staged        (commit_staged),
    .counter_read_request (counter_read_request),
    .counter_read_index   (counter_read_index),
    .counter_read_data    (counter_read_data)
  );

  // COUNTERS
  lfe_counters #(
    .NUM_SELECTORS  (NUM_SELECTORS),
    .NUM_PARTITIONS (NUM_PARTITIONS)
  ) u_counters (
    .clk                  (clk),
    .reset                (reset),
    .test_enable          (test_enable),
    .ev_lookup            (ev_lookup),
    .ev_hit               (ev_hit),
    .ev_request           (preq_valid),
    .ev_contention        (contention_q),
    .ev_fill_written      (ev_fill_written),
    .ev_fill_dropped      (ev_fill_dropped),
    .ev_result_missing    (ev_result_missing),
    .ev_result_unexpected (ev_result_unexpected),
    .read_request         (counter_read_request),
    .read_index           (counter_read_index),
    .read_data            (counter_read_data)
  );

endmodule
