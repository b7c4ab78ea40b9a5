// Simulation model of the 256x64 result RAM macro.
module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0] memory [256];

  // An unknown address or enable while the macro may be selected leaves every row unknown.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0 && (^{ce_in, we_in, addr_in}) === 1'bx) begin
      for (int row = 0; row < 256; row++) begin
        memory[row] <= 'x;
      end
      rd_out <= 'x;
    end
    else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end
    else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
