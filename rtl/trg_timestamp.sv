// ============================================================================
// trg_timestamp.sv : sample cycle counter for STAMP
// ============================================================================

module trg_timestamp
  import trg_pkg::*;
(
  input  logic                  clk_smp,
  input  logic                  rst,
  output logic [STAMP_BITS-1:0] stamp,
  output logic [STAMP_BITS-1:0] event_stamp
);

  // stamp is the number of the bus cycle now at the ports. The trigger
  // decision for bus cycle n is made in cycle n + 12, and event_stamp trails
  // stamp by that much: 11 in the subtraction and one in its register.
  localparam logic [STAMP_BITS-1:0] DECISION_LAG = STAMP_BITS'(11);

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + STAMP_BITS'(1);
    end
  end

  always_ff @(posedge clk_smp) begin
    event_stamp <= stamp - DECISION_LAG;
  end

endmodule
