// Committed boundaries, table epoch, staged commit and cache sweeps.
module lfe_epoch (
  input  logic           clk,
  input  logic           reset,

  // commit from the clk side of the register block
  input  logic           commit_request,      // a commit waits for the staged slot
  output logic           commit_capture,      // staged copy taken this cycle
  input  logic [7*64-1:0] shadow_boundaries,  // AHB side, held while the commit is pending

  // sweep rows to the fill unit
  output logic           sweep_request,       // commit sweep wants a write slot
  output logic [7:0]     sweep_set,
  input  logic           sweep_accept,

  // table state to the selectors
  output logic [6:0]     epoch,
  output logic [7*64-1:0] boundaries,
  output logic           table_ready,
  output logic           sweep_reset,         // reset sweep, lookups off

  // status
  output logic           sweep_active,
  output logic           commit_staged
);

  // STAGED COMMIT
  logic [7*64-1:0] staged_boundaries;   // no reset, read only when staged
  logic            apply;

  assign commit_capture = commit_request & ~commit_staged;

  always_ff @(posedge clk) begin
    if (commit_capture) begin
      staged_boundaries <= shadow_boundaries;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_staged <= 1'b0;
    end
    else if (commit_capture) begin
      commit_staged <= 1'b1;
    end
    else if (apply) begin
      commit_staged <= 1'b0;
    end
  end

  // A staged commit waits for the running sweep, so no row keeps an epoch value until it comes round again.
  assign apply = commit_staged & ~sweep_active;

  // COMMITTED TABLE
  always_ff @(posedge clk) begin
    if (reset) begin
      epoch <= '0;
      boundaries <= '0;
      table_ready <= 1'b0;
    end
    else if (apply) begin
      epoch <= epoch + 7'd1;
      boundaries <= staged_boundaries;
      table_ready <= 1'b1;
    end
  end

  // SWEEPS
  logic [7:0] sweep_row;
  logic       last_row;
  logic       reset_sweep_done;
  logic       commit_sweep_done;

  assign sweep_set = sweep_row;
  assign last_row = sweep_accept & (sweep_row == 8'hFF);
  assign reset_sweep_done = sweep_reset & last_row;
  assign commit_sweep_done = sweep_request & last_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_row <= '0;
    end
    else if (sweep_accept) begin
      sweep_row <= sweep_row + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_reset <= 1'b1;
      sweep_request <= 1'b0;
      sweep_active <= 1'b1;
    end
    else begin
      if (reset_sweep_done) begin
        sweep_reset <= 1'b0;
      end
      if (apply) begin
        sweep_request <= 1'b1;
      end
      else if (commit_sweep_done) begin
        sweep_request <= 1'b0;
      end
      sweep_active <= apply | (sweep_active & ~reset_sweep_done & ~commit_sweep_done);
    end
  end

endmodule
