// ============================================================================
// trg_interp.sv : crossing positions by restoring division
// ============================================================================

module trg_interp
  import trg_pkg::*;
#(
  parameter  int GROUP_LANES = 4,
  localparam int GROUPS      = LANES / GROUP_LANES,
  localparam int GROUP_BITS  = (GROUP_LANES + 1) * SAMPLE_BITS
) (
  input  logic                           clk_smp,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           in_restart,
  input  logic [LANES-1:0]               in_low,
  input  logic [LANES-1:0]               in_high,
  input  logic [LANES-1:0]               in_fall,
  input  logic [GROUPS*GROUP_BITS-1:0]   in_samples,
  input  logic [GROUPS*8-1:0]            in_level_low,
  input  logic [GROUPS*8-1:0]            in_level_high,
  output logic                           out_restart,
  output logic [LANES-1:0]               out_low,
  output logic [LANES-1:0]               out_high,
  output logic [LANES-1:0]               out_fall,
  output logic [3*LANES-1:0]             eighth_low,
  output logic [3*LANES-1:0]             eighth_high
);

  // One step of the division: the quotient bit above the new remainder. The
  // remainder never exceeds the divisor, so it stays within eight bits. A
  // rising crossing right at the later sample has a dividend equal to the
  // divisor, and every step then subtracts it exactly, which gives the
  // eighth 7 without a separate limit.
  function automatic logic [SAMPLE_BITS:0] divide_step(
    input logic [SAMPLE_BITS-1:0] remainder,
    input logic [SAMPLE_BITS-1:0] step_divisor
  );
    logic [SAMPLE_BITS+1:0] trial;
    trial = {1'b0, remainder, 1'b0} - {2'b00, step_divisor};
    if (trial[SAMPLE_BITS+1]) begin
      return {1'b0, remainder[SAMPLE_BITS-2:0], 1'b0};
    end else begin
      return {1'b1, trial[SAMPLE_BITS-1:0]};
    end
  endfunction

  // ==========================================================================
  // Lane flags
  // ==========================================================================

  logic             mid_restart;
  logic [LANES-1:0] mid_low;
  logic [LANES-1:0] mid_high;

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      mid_restart <= 1'b0;
      mid_low     <= '0;
      mid_high    <= '0;
      out_restart <= 1'b0;
      out_low     <= '0;
      out_high    <= '0;
    end else begin
      mid_restart <= in_restart;
      mid_low     <= in_low;
      mid_high    <= in_high;
      out_restart <= mid_restart;
      out_low     <= mid_low;
      out_high    <= mid_high;
    end
  end

  // ==========================================================================
  // Division per lane
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int GROUP = l / GROUP_LANES;
    localparam int INDEX = l % GROUP_LANES;

    logic [SAMPLE_BITS-1:0] earlier;
    logic [SAMPLE_BITS-1:0] later;
    logic [7:0]             level_low;
    logic [7:0]             level_high;
    logic [SAMPLE_BITS-1:0] lane_divisor;
    logic [SAMPLE_BITS-1:0] dividend_low;
    logic [SAMPLE_BITS-1:0] dividend_high;
    logic [SAMPLE_BITS:0]   first_low;
    logic [SAMPLE_BITS:0]   first_high;
    logic                   mid_clk;
    logic                   mid_fall;
    logic [SAMPLE_BITS-1:0] mid_divisor;
    logic [SAMPLE_BITS:0]   mid_step_low;
    logic [SAMPLE_BITS:0]   mid_step_high;
    logic [SAMPLE_BITS:0]   second_low;
    logic [SAMPLE_BITS:0]   second_high;
    logic [SAMPLE_BITS:0]   third_low;
    logic [SAMPLE_BITS:0]   third_high;
    logic                   out_clk;
    logic                   out_fall_q;
    logic [2:0]             eighth_low_q;
    logic [2:0]             eighth_high_q;

    // Stage 4: operands, taken in the direction of the lane so that both are
    // positive, and the first quotient bit
    assign earlier    = in_samples[GROUP*GROUP_BITS + INDEX*SAMPLE_BITS +: SAMPLE_BITS];
    assign later      = in_samples[GROUP*GROUP_BITS + (INDEX+1)*SAMPLE_BITS +: SAMPLE_BITS];
    assign level_low  = in_level_low[GROUP*8 +: 8];
    assign level_high = in_level_high[GROUP*8 +: 8];

    always_comb begin
      if (in_fall[l]) begin
        lane_divisor  = earlier - later;
        dividend_low  = earlier - level_low;
        dividend_high = earlier - level_high;
      end else begin
        lane_divisor  = later - earlier;
        dividend_low  = level_low - earlier;
        dividend_high = level_high - earlier;
      end
    end

    assign first_low  = divide_step(dividend_low, lane_divisor);
    assign first_high = divide_step(dividend_high, lane_divisor);

    clock_gate u_mid_gate (
      .clk       (clk_smp),
      .enable    (in_low[l] | in_high[l]),
      .scan_en   (scan_en),
      .gated_clk (mid_clk)
    );

    always_ff @(posedge mid_clk) begin
      mid_fall      <= in_fall[l];
      mid_divisor   <= lane_divisor;
      mid_step_low  <= first_low;
      mid_step_high <= first_high;
    end

    // Stage 5: second and third quotient bits
    assign second_low  = divide_step(mid_step_low[SAMPLE_BITS-1:0], mid_divisor);
    assign second_high = divide_step(mid_step_high[SAMPLE_BITS-1:0], mid_divisor);
    assign third_low   = divide_step(second_low[SAMPLE_BITS-1:0], mid_divisor);
    assign third_high  = divide_step(second_high[SAMPLE_BITS-1:0], mid_divisor);

    clock_gate u_out_gate (
      .clk       (clk_smp),
      .enable    (mid_low[l] | mid_high[l]),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_fall_q    <= mid_fall;
      eighth_low_q  <= {mid_step_low[SAMPLE_BITS], second_low[SAMPLE_BITS], third_low[SAMPLE_BITS]};
      eighth_high_q <= {mid_step_high[SAMPLE_BITS], second_high[SAMPLE_BITS], third_high[SAMPLE_BITS]};
    end

    assign out_fall[l]           = out_fall_q;
    assign eighth_low[3*l +: 3]  = eighth_low_q;
    assign eighth_high[3*l +: 3] = eighth_high_q;
  end

endmodule
