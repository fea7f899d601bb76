// ============================================================================
// reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic first;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      first      <= 1'b0;
      rst_n_sync <= 1'b0;
    end else begin
      first      <= 1'b1;
      rst_n_sync <= first;
    end
  end

endmodule
