// ============================================================================
// trg_ingress.sv : ingress register row of the sample bus
// ============================================================================

module trg_ingress
  import trg_pkg::*;
(
  input  logic                                 clk_smp,
  input  logic                                 rst,
  input  logic [CHANNELS-1:0]                  smp_valid,
  input  logic [CHANNELS*LANES*SAMPLE_BITS-1:0] smp_data,
  output logic [CHANNELS-1:0]                  valid_q,
  output logic [CHANNELS*LANES*SAMPLE_BITS-1:0] data_q
);

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= smp_valid;
    end
  end

  always_ff @(posedge clk_smp) begin
    data_q <= smp_data;
  end

endmodule
