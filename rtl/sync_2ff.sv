// ============================================================================
// sync_2ff.sv : two-flop synchronizer for one level
// ============================================================================

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;

  always_ff @(posedge clk) begin
    first <= d;
    q     <= first;
  end

endmodule
