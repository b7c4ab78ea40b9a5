`timescale 1ns/1ps

module xprop_tb;

  localparam int N = 12;
  localparam int P = 8;
  localparam int L = 8;
  localparam int RUN_CYCLES = 2000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  real clk_half_ns = 0.46295;

  initial begin
    string period_text;
    if ($value$plusargs("period_ns=%s", period_text)) clk_half_ns = period_text.atoreal() / 2.0;
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #1.25;
      hclk = ~hclk;
    end
  end

  // DUT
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
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [15:0] scan_out;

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
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0011),
    .ahb_hmastlock(1'b0),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  int errors = 0;
  int clk_cycles = 0;
  int hclk_cycles = 0;
  int results = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $realtime, message);
  endfunction

  // CONTROL OUTPUTS
  // Judged from the third clk edge with rst_n low and the first hclk edge
  // with hresetn low, when both domains have taken their reset values.
  always @(negedge clk) begin
    clk_cycles++;
    if (clk_cycles > 3) begin
      if ($isunknown(ing_ready)) fail($sformatf("ing_ready %b", ing_ready));
      if ($isunknown(preq_valid)) fail($sformatf("preq_valid %b", preq_valid));
      if ($isunknown(res_valid)) fail($sformatf("res_valid %b", res_valid));
      for (int s = 0; s < N; s++) begin
        if (res_valid[s] === 1'b1) begin
          if ($isunknown(res_tag[s*8 +: 8])) fail($sformatf("res_tag[%0d] unknown", s));
          if ($isunknown(res_next_hop[s*24 +: 24])) fail($sformatf("res_next_hop[%0d] unknown", s));
          results++;
        end
      end
      for (int p = 0; p < P; p++) begin
        if (preq_valid[p] === 1'b1 && $isunknown(preq_key[p*64 +: 64])) fail($sformatf("preq_key[%0d] unknown", p));
      end
    end
  end

  always @(negedge hclk) begin
    hclk_cycles++;
    if (hclk_cycles > 1) begin
      if ($isunknown(ahb_hreadyout)) fail("ahb_hreadyout unknown");
      if ($isunknown(ahb_hresp)) fail("ahb_hresp unknown");
    end
  end

  // PARTITIONS
  // Every request is answered L cycles later, and pres_next_hop is unknown
  // whenever pres_valid is 0.
  logic [P-1:0] answer_valid [L];
  logic [P*24-1:0] answer_next_hop [L];

  always @(negedge clk) begin
    pres_valid = answer_valid[L - 1];
    for (int p = 0; p < P; p++) begin
      pres_next_hop[p*24 +: 24] = pres_valid[p] ? answer_next_hop[L - 1][p*24 +: 24] : 24'bx;
    end
    for (int i = L - 1; i > 0; i--) begin
      answer_valid[i] = answer_valid[i - 1];
      answer_next_hop[i] = answer_next_hop[i - 1];
    end
    answer_valid[0] = (clk_cycles > 3) ? preq_valid : '0;
    for (int p = 0; p < P; p++) answer_next_hop[0][p*24 +: 24] = preq_key[p*64 +: 24];
  end

  // AHB
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    @(negedge hclk);
    ahb_hwdata = 'x;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hwdata = write ? data : 'x;
    for (int i = 0; i < 200 && ahb_hreadyout !== 1'b1; i++) @(negedge hclk);
    if (ahb_hreadyout !== 1'b1) fail($sformatf("access at %h never ended", address));
    read_data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  // INGRESS
  // A key is held until taken and is unknown while ing_valid is 0.
  int offered = 0;
  int accepted = 0;
  bit traffic = 1'b0;
  bit pending [N];
  logic [63:0] pending_key [N];

  always @(negedge clk) begin
    for (int s = 0; s < N; s++) begin
      if (!pending[s] && traffic) begin
        pending[s] = 1'b1;
        pending_key[s] = {offered[7:0], 24'h5A5A5A, offered[15:0], s[7:0], offered[7:0]} ^ (64'(offered % 23) << 59);
        offered++;
      end
      ing_valid[s] = pending[s];
      ing_key[s*64 +: 64] = pending[s] ? pending_key[s] : 64'bx;
      ing_tag[s*8 +: 8] = pending[s] ? pending_key[s][7:0] : 8'bx;
      if (pending[s] && ing_ready[s] === 1'b1) begin
        accepted++;
        pending[s] = 1'b0;
      end
    end
  end

  initial begin
    logic [31:0] data;
    bit error;
    for (int s = 0; s < N; s++) pending[s] = 1'b0;
    ing_valid = '0;
    ing_key = 'x;
    ing_tag = 'x;
    pres_valid = '0;
    pres_next_hop = 'x;
    for (int i = 0; i < L; i++) answer_valid[i] = '0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 3'b010;
    ahb_hwdata = 'x;

    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    // boundaries, commit, and traffic once the table is ready
    for (int i = 0; i < 7; i++) begin
      ahb_access(1'b1, 12'h100 + 12'(8 * i), 32'h0, data, error);
      ahb_access(1'b1, 12'h104 + 12'(8 * i), 32'(i + 1) << 29, data, error);
    end
    do begin
      ahb_access(1'b0, 12'h008, 32'h0, data, error);
    end while (data[1] !== 1'b0);
    ahb_access(1'b1, 12'h00C, 32'h1, data, error);
    if (error) fail("commit refused");
    traffic = 1'b1;
    repeat (RUN_CYCLES / 2) @(negedge clk);

    // a counter read and an error response on the way
    ahb_access(1'b0, 12'h200, 32'h0, data, error);
    if (error || $isunknown(data)) fail($sformatf("LOOKUPS[0] reads %h, error %0d", data, error));
    ahb_access(1'b0, 12'h7F0, 32'h0, data, error);
    if (!error) fail("unmapped read answered OKAY");
    repeat (RUN_CYCLES / 2) @(negedge clk);
    traffic = 1'b0;
    repeat (40) @(negedge clk);

    $display("xprop: %0d keys accepted, %0d results", accepted, results);
    if (accepted == 0 || results != accepted) fail("not every accepted key got a result");
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL (%0d errors)", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    fail("watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
