// ============================================================================
// trg_record_out.sv : trigger acceptance and record output register
// ============================================================================

module trg_record_out
  import trg_pkg::*;
(
  input  logic                   clk_smp,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   trg_arm,
  input  logic                   trg_holdoff,
  input  logic [15:0]            holdoff_cycles,
  input  logic                   fire,
  input  logic [POS_BITS-1:0]    fire_pos,
  input  logic [1:0]             fire_channel,
  input  logic [CLASS_BITS-1:0]  fire_class,
  input  logic                   fire_slow,
  input  logic                   fire_mode,
  input  logic [STAMP_BITS-1:0]  stamp,
  output logic                   rec_valid,
  output logic [RECORD_BITS-1:0] rec_data
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic arm;
  logic holdoff;

  // No reset, so that each port reaches its register without a gate
  always_ff @(posedge clk_smp) begin
    arm     <= trg_arm;
    holdoff <= trg_holdoff;
  end

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  logic [15:0] holdoff_left;
  logic        accept;

  assign accept = fire && arm && !holdoff && holdoff_left == '0;

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      holdoff_left <= '0;
    end else if (accept) begin
      holdoff_left <= holdoff_cycles;
    end else if (holdoff_left != '0) begin
      holdoff_left <= holdoff_left - 16'd1;
    end
  end

  // ==========================================================================
  // Record register (stage 13)
  // ==========================================================================

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= accept;
    end
  end

  logic record_clk;

  clock_gate u_record_gate (
    .clk       (clk_smp),
    .enable    (accept | rst),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (rst) begin
      rec_data <= '0;
    end else begin
      rec_data <= {2'b00, fire_mode, fire_slow, fire_class, fire_channel, fire_pos, stamp};
    end
  end

endmodule
