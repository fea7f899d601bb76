// Front end before the reset mend, kept as a bad input for the reset split check
// ============================================================================
// trg_reset.sv : reset synchronizers and distribution of both domains
// ============================================================================

module trg_reset (
  input  logic clk_smp,
  input  logic clk_reg,
  input  logic rst_smp_n,
  input  logic rst_reg_n,
  output logic smp_rst,
  output logic smp_rst_late,
  output logic smp_reg_rst,
  output logic reg_rst,
  output logic reg_smp_rst
);

  // Release delay of the late group behind the early one. The slices add two
  // stages of their own behind smp_rst, and the ingress row and the register
  // bus master must stay in reset until those stages have released.
  localparam int LATE_STAGES = 4;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic smp_sync_n;
  logic reg_in_smp_sync_n;
  logic reg_sync_n;
  logic smp_in_reg_sync_n;

  reset_sync u_smp_sync (
    .clk         (clk_smp),
    .rst_n_async (rst_smp_n),
    .rst_n_sync  (smp_sync_n)
  );

  reset_sync u_reg_in_smp_sync (
    .clk         (clk_smp),
    .rst_n_async (rst_reg_n),
    .rst_n_sync  (reg_in_smp_sync_n)
  );

  reset_sync u_reg_sync (
    .clk         (clk_reg),
    .rst_n_async (rst_reg_n),
    .rst_n_sync  (reg_sync_n)
  );

  reset_sync u_smp_in_reg_sync (
    .clk         (clk_reg),
    .rst_n_async (rst_smp_n),
    .rst_n_sync  (smp_in_reg_sync_n)
  );

  // ==========================================================================
  // Sample domain distribution
  // ==========================================================================

  // Every stage of a chain is set together from the synchronizer, and the
  // stages release one cycle apart, so the last stage enters reset with the
  // first and leaves it LATE_STAGES - 1 cycles later.
  logic [LATE_STAGES-1:0] smp_chain;
  logic [LATE_STAGES-1:0] reg_in_smp_chain;

  always_ff @(posedge clk_smp) begin
    smp_chain[0]        <= ~smp_sync_n;
    reg_in_smp_chain[0] <= ~reg_in_smp_sync_n;
    for (int stage = 1; stage < LATE_STAGES; stage++) begin
      smp_chain[stage]        <= smp_chain[stage-1] | ~smp_sync_n;
      reg_in_smp_chain[stage] <= reg_in_smp_chain[stage-1] | ~reg_in_smp_sync_n;
    end
  end

  assign smp_rst      = smp_chain[0];
  assign smp_rst_late = smp_chain[LATE_STAGES-1];
  assign smp_reg_rst  = reg_in_smp_chain[LATE_STAGES-1];

  // ==========================================================================
  // Register domain distribution
  // ==========================================================================

  // The synchronizer outputs act at once, so that reg_ack cannot rise in the
  // first register cycle of either reset. The registered copies hold each
  // reset one cycle past the synchronizer's release.
  logic reg_rst_held;
  logic reg_smp_rst_held;

  always_ff @(posedge clk_reg) begin
    reg_rst_held     <= ~reg_sync_n;
    reg_smp_rst_held <= ~smp_in_reg_sync_n;
  end

  assign reg_rst     = reg_rst_held | ~reg_sync_n;
  assign reg_smp_rst = reg_smp_rst_held | ~smp_in_reg_sync_n;

endmodule
