// AHB-Lite register slave on hclk with the hclk side of the clock crossings.
module lfe_regs #(
  parameter int NUM_SELECTORS = 12,
  parameter int NUM_PARTITIONS = 8,
  parameter int PARTITION_LATENCY = 8
) (
  input  logic           hclk,
  input  logic           hresetn,

  // AHB-Lite slave (hburst, hprot and hmastlock are not needed)
  input  logic           hsel,
  input  logic [11:0]    haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]     htrans,        // only NONSEQ and SEQ matter
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           hwrite,
  input  logic [2:0]     hsize,
  input  logic [31:0]    hwdata,
  input  logic           hready,
  output logic [31:0]    hrdata,
  output logic           hreadyout,
  output logic           hresp,

  // to the clk side, all hclk flops
  output logic           link_hclk_reset,     // hclk side in reset
  output logic           commit_toggle,
  output logic           read_toggle,
  output logic [7:0]     read_address,        // word address, held while the read is open
  output logic [7*64-1:0] shadow_boundaries,  // no reset

  // from the clk side, all clk flops
  input  logic           link_clk_reset,      // clk side in reset, stretched
  input  logic           link_echo,           // clk side's view of the hclk reset
  input  logic           commit_ack_toggle,
  input  logic           read_ack_toggle,
  input  logic [31:0]    read_data,           // held until acknowledged
  input  logic           status_sweep_active,
  input  logic           status_table_ready
);

  localparam logic [31:0] ID_VALUE = 32'h4C46_4501;
  localparam logic [1:0]  LINK_SETTLE = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    CLK_WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } bus_state_t;

  typedef enum logic [1:0] {
    WAIT_READ,
    WAIT_COMMIT_READ,
    WAIT_COMMIT_WRITE
  } wait_kind_t;

  logic hreset;

  assign hreset = ~hresetn;

  // OWN RESET TO THE CLK SIDE
  always_ff @(posedge hclk) begin
    link_hclk_reset <= hreset;
  end

  // CLK SIDE VIEWS
  logic clk_reset_seen;
  logic echo_seen;
  logic commit_ack_seen;
  logic read_ack_seen;
  logic sweep_active_seen;
  logic table_ready_seen;

  lfe_sync #(
    .WIDTH (6)
  ) u_clk_sync (
    .clk (hclk),
    .d   ({link_clk_reset, link_echo, commit_ack_toggle, read_ack_toggle, status_sweep_active, status_table_ready}),
    .q   ({clk_reset_seen, echo_seen, commit_ack_seen, read_ack_seen, sweep_active_seen, table_ready_seen})
  );

  // LINK READY
  // After the flag falls the clk side still follows the request toggles for a while. Two settle
  // cycles let a stale view from an earlier hresetn pass, then the view must be seen high and low.
  logic [1:0] link_settle;
  logic       link_echo_high;
  logic       link_ready;

  always_ff @(posedge hclk) begin
    if (hreset || link_hclk_reset) begin
      link_settle <= LINK_SETTLE;
      link_echo_high <= 1'b0;
      link_ready <= 1'b0;
    end
    else if (link_settle != 2'd0) begin
      link_settle <= link_settle - 2'd1;
    end
    else begin
      if (echo_seen) begin
        link_echo_high <= 1'b1;
      end
      if (link_echo_high && !echo_seen) begin
        link_ready <= 1'b1;
      end
    end
  end

  // ACKNOWLEDGES
  logic follow;
  logic commit_ack_reference;
  logic read_ack_reference;
  logic commit_ack_event;
  logic read_ack_event;

  assign follow = hreset | ~link_ready | clk_reset_seen;
  assign commit_ack_event = (commit_ack_seen != commit_ack_reference) & ~follow;
  assign read_ack_event = (read_ack_seen != read_ack_reference) & ~follow;

  always_ff @(posedge hclk) begin
    commit_ack_reference <= commit_ack_seen;
    read_ack_reference <= read_ack_seen;
  end

  // ADDRESS DECODE
  logic       accept;
  logic       is_id;
  logic       is_config;
  logic       is_status;
  logic       is_commit;
  logic       is_epoch;
  logic       is_bound;
  logic       is_counter;
  logic [5:0] counter_index;
  logic       read_only;
  logic       needs_clk;
  logic       mapped;
  logic       pending_now;
  logic       error;

  assign accept = hsel & htrans[1] & hready & ~hreset;
  assign is_id = haddr == 12'h000;
  assign is_config = haddr == 12'h004;
  assign is_status = haddr == 12'h008;
  assign is_commit = haddr == 12'h00C;
  assign is_epoch = haddr == 12'h010;
  assign is_bound = (haddr[11:8] == 4'h1) && (haddr[7:2] < 6'd14) && (haddr[1:0] == 2'b00);
  assign counter_index = haddr[7:2];

  always_comb begin
    is_counter = 1'b0;
    if (haddr[11:8] == 4'h2 && haddr[1:0] == 2'b00) begin
      if (counter_index < 6'(NUM_SELECTORS)) begin
        is_counter = 1'b1;
      end
      if (counter_index >= 6'd16 && counter_index < 6'(16 + NUM_SELECTORS)) begin
        is_counter = 1'b1;
      end
      if (counter_index >= 6'd32 && counter_index < 6'(32 + NUM_PARTITIONS)) begin
        is_counter = 1'b1;
      end
      if (counter_index >= 6'd40 && counter_index < 6'(40 + NUM_PARTITIONS)) begin
        is_counter = 1'b1;
      end
      if (counter_index >= 6'd48 && counter_index < 6'd52) begin
        is_counter = 1'b1;
      end
    end
  end

  assign read_only = is_id | is_config | is_status | is_epoch | is_counter;
  assign needs_clk = is_commit | is_epoch | is_counter;
  assign mapped = read_only | is_commit | is_bound;

  // DATA PHASE OF WRITES
  logic       commit_pending;
  logic       bound_write;
  logic       commit_write;
  logic [3:0] bound_index;
  logic       commit_now;

  assign commit_now = commit_write & hwdata[0] & ~clk_reset_seen;

  // A commit in its data phase already counts as pending for the transfer behind it.
  assign pending_now = commit_pending | commit_now;

  assign error = (hsize != 3'b010) | ~mapped | (hwrite & read_only) | (hwrite & (is_bound | is_commit) & pending_now) | (needs_clk & clk_reset_seen);

  // SHADOW BOUNDARIES
  logic [31:0] shadow [14];   // no reset, so hresetn never changes a commit in flight

  always_ff @(posedge hclk) begin
    if (bound_write) begin
      shadow[bound_index] <= hwdata;
    end
  end

  for (genvar i = 0; i < 7; i++) begin : g_shadow
    assign shadow_boundaries[64*i +: 64] = {shadow[2*i+1], shadow[2*i]};
  end

  // LOCAL READ DATA
  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    if (is_id) begin
      local_data = ID_VALUE;
    end
    if (is_config) begin
      local_data = {8'd0, 8'(PARTITION_LATENCY), 8'(NUM_PARTITIONS), 8'(NUM_SELECTORS)};
    end
    if (is_status) begin
      local_data = {27'd0, link_ready, table_ready_seen, sweep_active_seen, clk_reset_seen, pending_now};
    end
    if (is_bound) begin
      local_data = shadow[haddr[5:2]];
    end
    // A read right behind a write to the same boundary word returns the new value, which the
    // shadow only takes at the end of this cycle.
    if (is_bound && bound_write && bound_index == haddr[5:2]) begin
      local_data = hwdata;
    end
  end

  // BUS STATE
  bus_state_t state;
  wait_kind_t wait_kind;
  logic       read_issued;

  always_ff @(posedge hclk) begin
    if (hreset) begin
      state <= IDLE;
      wait_kind <= WAIT_READ;
      read_issued <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      bound_write <= 1'b0;
      commit_write <= 1'b0;
      bound_index <= '0;
    end
    else begin
      bound_write <= 1'b0;
      commit_write <= 1'b0;
      case (state)
        CLK_WAIT: begin
          if (clk_reset_seen) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end
          else if (wait_kind == WAIT_READ) begin
            if (read_issued && read_ack_event) begin
              state <= IDLE;
              hreadyout <= 1'b1;
              hrdata <= read_data;
            end
            if (!read_issued && link_ready) begin
              read_issued <= 1'b1;
            end
          end
          else if (link_ready) begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hrdata <= '0;
            commit_write <= wait_kind == WAIT_COMMIT_WRITE;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end
        default: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          state <= IDLE;
          if (accept && error) begin
            state <= ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end
          else if (accept && needs_clk && (!link_ready || (!hwrite && !is_commit))) begin
            state <= CLK_WAIT;
            hreadyout <= 1'b0;
            read_issued <= 1'b0;
            if (is_commit && hwrite) begin
              wait_kind <= WAIT_COMMIT_WRITE;
            end
            else if (is_commit) begin
              wait_kind <= WAIT_COMMIT_READ;
            end
            else begin
              wait_kind <= WAIT_READ;
            end
          end
          else if (accept && hwrite) begin
            bound_write <= is_bound;
            commit_write <= is_commit;
            bound_index <= haddr[5:2];
          end
          else if (accept) begin
            hrdata <= local_data;
          end
        end
      endcase
    end
  end

  // REQUEST TOGGLES
  // The toggles are cleared one cycle after the flag leaves, so the clk side always follows
  // the change instead of taking it for a request.
  logic read_start;

  assign read_start = (state == CLK_WAIT) & (wait_kind == WAIT_READ) & ~read_issued & link_ready & ~clk_reset_seen;

  always_ff @(posedge hclk) begin
    if (link_hclk_reset) begin
      commit_toggle <= 1'b0;
      read_toggle <= 1'b0;
    end
    else if (!hreset) begin
      if (commit_now) begin
        commit_toggle <= ~commit_toggle;
      end
      if (read_start) begin
        read_toggle <= ~read_toggle;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (accept && needs_clk && !hwrite && !is_commit) begin
      read_address <= haddr[9:2];
    end
  end

  // COMMIT PENDING
  always_ff @(posedge hclk) begin
    if (hreset || clk_reset_seen) begin
      commit_pending <= 1'b0;
    end
    else if (commit_now) begin
      commit_pending <= 1'b1;
    end
    else if (commit_ack_event) begin
      commit_pending <= 1'b0;
    end
  end

endmodule
