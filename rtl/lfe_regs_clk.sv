// Clk side of the register block crossings.
module lfe_regs_clk (
  input  logic        clk,
  input  logic        reset,

  // from the AHB side, all hclk flops
  input  logic        link_hclk_reset,
  input  logic        commit_toggle,
  input  logic        read_toggle,
  input  logic [7:0]  read_address,

  // to the AHB side, all clk flops
  output logic        link_clk_reset,
  output logic        link_echo,
  output logic        commit_ack_toggle,
  output logic        read_ack_toggle,
  output logic [31:0] read_data,

  // epoch unit
  output logic        commit_request,
  input  logic        commit_capture,
  input  logic [6:0]  epoch,
  input  logic        commit_staged,

  // counters
  output logic        counter_read_request,
  output logic [5:0]  counter_read_index,
  input  logic [31:0] counter_read_data
);

  localparam logic [3:0] RESET_STRETCH = 4'd12;
  localparam logic [3:0] ACK_CLEAR_COUNT = 4'd9;
  localparam logic [3:0] VIEW_STRETCH = 4'd8;

  // OWN RESET TO THE AHB SIDE
  // CLK_IN_RESET is held 12 cycles after reset, long enough that a request toggled on the AHB
  // side just before it saw the flag still arrives while this side follows.
  logic [3:0] stretch_count;
  logic       clear_toggles;

  always_ff @(posedge clk) begin
    if (reset) begin
      stretch_count <= RESET_STRETCH;
      link_clk_reset <= 1'b1;
    end
    else begin
      if (stretch_count != 4'd0) begin
        stretch_count <= stretch_count - 4'd1;
      end
      link_clk_reset <= stretch_count > 4'd1;
    end
  end

  // The acknowledge toggles are cleared on the fourth edge after reset, once the AHB side
  // already sees CLK_IN_RESET, so their change is never taken for an acknowledge.
  assign clear_toggles = ~reset & (stretch_count == ACK_CLEAR_COUNT);

  // AHB SIDE RESET VIEW
  // The view outlasts the synchronized flag by eight cycles so that the AHB side, which waits
  // for it to rise and fall, always sees it high.
  logic       hclk_reset_seen;
  logic [3:0] view_count;       // no reset, loaded by every hresetn
  logic       hclk_view;
  logic       follow;

  lfe_sync u_hclk_reset_sync (
    .clk (clk),
    .d   (link_hclk_reset),
    .q   (hclk_reset_seen)
  );

  always_ff @(posedge clk) begin
    if (hclk_reset_seen) begin
      view_count <= VIEW_STRETCH;
      hclk_view <= 1'b1;
    end
    else begin
      if (view_count != 4'd0) begin
        view_count <= view_count - 4'd1;
      end
      hclk_view <= view_count > 4'd1;
    end
  end

  assign link_echo = hclk_view;
  assign follow = reset | link_clk_reset | hclk_reset_seen | hclk_view;

  // REQUEST TOGGLES
  logic commit_seen;
  logic read_seen;
  logic commit_reference;
  logic read_reference;
  logic read_event;

  lfe_sync #(
    .WIDTH (2)
  ) u_toggle_sync (
    .clk (clk),
    .d   ({commit_toggle, read_toggle}),
    .q   ({commit_seen, read_seen})
  );

  // While either side is in reset the references follow the toggles, so a toggle that a reset
  // moves is never taken for a request.
  assign commit_request = (commit_seen != commit_reference) & ~follow;
  assign read_event = (read_seen != read_reference) & ~follow;

  always_ff @(posedge clk) begin
    if (follow || commit_capture) begin
      commit_reference <= commit_seen;
    end
    if (follow || read_event) begin
      read_reference <= read_seen;
    end
  end

  // COMMIT ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (clear_toggles) begin
      commit_ack_toggle <= 1'b0;
    end
    else if (commit_capture) begin
      commit_ack_toggle <= ~commit_ack_toggle;
    end
  end

  // READ PIPELINE
  logic [5:0] counter_index;
  logic       epoch_selected;
  logic       read_issue;
  logic       read_return;

  // Word address 0x04 is EPOCH, the counters start at 0x80.
  always_ff @(posedge clk) begin
    if (read_event) begin
      counter_index <= read_address[5:0];
      epoch_selected <= read_address == 8'h04;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issue <= 1'b0;
      read_return <= 1'b0;
    end
    else begin
      read_issue <= read_event;
      read_return <= read_issue;
    end
  end

  assign counter_read_request = read_issue;
  assign counter_read_index = counter_index;

  // The read data has no reset. An acknowledge sent just before rst_n can still reach the AHB
  // side ahead of CLK_IN_RESET, and the word it qualifies must not change under it.
  always_ff @(posedge clk) begin
    if (read_return) begin
      if (epoch_selected) begin
        read_data <= {23'd0, commit_staged, 1'b0, epoch};
      end
      else begin
        read_data <= counter_read_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_toggles) begin
      read_ack_toggle <= 1'b0;
    end
    else if (read_return) begin
      read_ack_toggle <= ~read_ack_toggle;
    end
  end

endmodule
