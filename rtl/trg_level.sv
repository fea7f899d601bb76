// ============================================================================
// trg_level.sv : level comparisons and crossing flags
// ============================================================================

module trg_level
  import trg_pkg::*;
#(
  parameter  int GROUP_LANES = 4,
  localparam int GROUPS      = LANES / GROUP_LANES,
  localparam int GROUP_BITS  = (GROUP_LANES + 1) * SAMPLE_BITS
) (
  input  logic                         clk_smp,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         smp_valid,
  input  logic [LANES*SAMPLE_BITS-1:0] smp_data,
  input  logic [7:0]                   level_low,
  input  logic [7:0]                   level_high,
  output logic                         cross_restart,
  output logic [LANES-1:0]             cross_low,
  output logic [LANES-1:0]             cross_high,
  output logic [LANES-1:0]             cross_fall,
  output logic [GROUPS*GROUP_BITS-1:0] cross_samples,
  output logic [GROUPS*8-1:0]          cross_level_low,
  output logic [GROUPS*8-1:0]          cross_level_high
);

  // ==========================================================================
  // Previous sample and levels of the last valid cycle
  // ==========================================================================

  logic                   previous_known;
  logic [SAMPLE_BITS-1:0] previous_sample;
  logic [7:0]             last_low;
  logic [7:0]             last_high;
  logic                   history_clk;
  logic                   previous_usable;

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      previous_known <= 1'b0;
    end else begin
      previous_known <= smp_valid;
    end
  end

  clock_gate u_history_gate (
    .clk       (clk_smp),
    .enable    (smp_valid),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    previous_sample <= smp_data[LANES*SAMPLE_BITS-1 -: SAMPLE_BITS];
    last_low        <= level_low;
    last_high       <= level_high;
  end

  assign previous_usable = previous_known & (last_low == level_low) & (last_high == level_high);

  // ==========================================================================
  // Comparisons
  // ==========================================================================

  // Sample 0 is the held previous sample, sample i is lane i-1 of this cycle.
  logic [SAMPLE_BITS-1:0] sample [LANES+1];
  logic [LANES:0]         above_low;
  logic [LANES:0]         above_high;

  always_comb begin
    sample[0] = previous_sample;
    for (int i = 1; i <= LANES; i++) begin
      sample[i] = smp_data[(i-1)*SAMPLE_BITS +: SAMPLE_BITS];
    end
  end

  always_comb begin
    for (int i = 0; i <= LANES; i++) begin
      above_low[i]  = sample[i] >= level_low;
      above_high[i] = sample[i] >= level_high;
    end
  end

  // ==========================================================================
  // Crossing flags
  // ==========================================================================

  logic [LANES-1:0] lane_low;
  logic [LANES-1:0] lane_high;
  logic [LANES-1:0] lane_fall;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_low[l]  = above_low[l] ^ above_low[l+1];
      lane_high[l] = above_high[l] ^ above_high[l+1];
      lane_fall[l] = (above_low[l] & ~above_low[l+1]) | (above_high[l] & ~above_high[l+1]);
    end
    if (!smp_valid) begin
      lane_low  = '0;
      lane_high = '0;
    end else if (!previous_usable) begin
      lane_low[0]  = 1'b0;
      lane_high[0] = 1'b0;
    end
  end

  // ==========================================================================
  // Stage 3 registers
  // ==========================================================================

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      cross_restart <= 1'b0;
      cross_low     <= '0;
      cross_high    <= '0;
    end else begin
      cross_restart <= smp_valid & ~previous_usable;
      cross_low     <= lane_low;
      cross_high    <= lane_high;
    end
  end

  // Each group of lanes keeps its own samples, one beyond its last lane, and
  // its own copy of the levels. A group is clocked only when one of its lanes
  // crosses a level, and the copies keep the fanout of the levels local.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                   group_clk;
    logic [GROUP_LANES-1:0] fall_q;
    logic [GROUP_BITS-1:0]  samples_q;
    logic [7:0]             low_q;
    logic [7:0]             high_q;

    clock_gate u_group_gate (
      .clk       (clk_smp),
      .enable    (|{lane_low[g*GROUP_LANES +: GROUP_LANES], lane_high[g*GROUP_LANES +: GROUP_LANES]}),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      fall_q <= lane_fall[g*GROUP_LANES +: GROUP_LANES];
      low_q  <= level_low;
      high_q <= level_high;
      for (int i = 0; i <= GROUP_LANES; i++) begin
        samples_q[i*SAMPLE_BITS +: SAMPLE_BITS] <= sample[g*GROUP_LANES + i];
      end
    end

    assign cross_fall[g*GROUP_LANES +: GROUP_LANES]  = fall_q;
    assign cross_samples[g*GROUP_BITS +: GROUP_BITS] = samples_q;
    assign cross_level_low[g*8 +: 8]                 = low_q;
    assign cross_level_high[g*8 +: 8]                = high_q;
  end

endmodule
