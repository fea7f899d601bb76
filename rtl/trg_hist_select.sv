// ============================================================================
// trg_hist_select.sv : lane search for the top and base histograms
// ============================================================================

module trg_hist_select
  import trg_pkg::*;
(
  input  logic                         clk_smp,
  input  logic                         rst,
  input  logic                         smp_valid,
  input  logic [LANES*SAMPLE_BITS-1:0] smp_data,
  input  logic [7:0]                   mid_level,
  output logic                         top_valid,
  output logic [7:0]                   top_bin,
  output logic                         base_valid,
  output logic [7:0]                   base_bin,
  output logic                         lane_valid,
  output logic [7:0]                   lane_sample
);

  // x^16 + x^14 + x^13 + x^11 + 1, maximal length
  localparam logic [15:0] LFSR_TAPS = 16'hB400;
  localparam logic [15:0] LFSR_SEED = 16'hACE1;

  logic [15:0]      lfsr;
  logic [LANES-1:0] upper_lanes;
  logic [LANES-1:0] start_lane;
  logic [LANES-1:0] above;
  logic [LANES-1:0] top_lane;
  logic [LANES-1:0] base_lane;
  logic [7:0]       top_sample;
  logic [7:0]       base_sample;
  logic [7:0]       start_sample;

  // First requesting lane at or after the start lane, wrapping at lane 15
  function automatic logic [LANES-1:0] first_from_start(
    input logic [LANES-1:0] request,
    input logic [LANES-1:0] upper
  );
    logic [2*LANES-1:0] doubled;
    logic [2*LANES-1:0] first;
    logic               seen;
    doubled = {request, request & upper};
    seen = 1'b0;
    for (int lane = 0; lane < 2*LANES; lane++) begin
      first[lane] = doubled[lane] & ~seen;
      seen = seen | doubled[lane];
    end
    return first[LANES-1:0] | first[2*LANES-1:LANES];
  endfunction

  // Start lane
  always_ff @(posedge clk_smp) begin
    if (rst) begin
      lfsr <= LFSR_SEED;
    end else begin
      lfsr <= {1'b0, lfsr[15:1]} ^ (lfsr[0] ? LFSR_TAPS : 16'h0000);
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      upper_lanes[lane] = lane >= int'(lfsr[3:0]);
      start_lane[lane] = lane == int'(lfsr[3:0]);
    end
  end

  // Search
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      above[lane] = smp_data[SAMPLE_BITS*lane +: SAMPLE_BITS] >= mid_level;
    end
  end

  assign top_lane = first_from_start(above, upper_lanes);
  assign base_lane = first_from_start(~above, upper_lanes);

  always_comb begin
    top_sample = '0;
    base_sample = '0;
    start_sample = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      top_sample |= {SAMPLE_BITS{top_lane[lane]}} & smp_data[SAMPLE_BITS*lane +: SAMPLE_BITS];
      base_sample |= {SAMPLE_BITS{base_lane[lane]}} & smp_data[SAMPLE_BITS*lane +: SAMPLE_BITS];
      start_sample |= {SAMPLE_BITS{start_lane[lane]}} & smp_data[SAMPLE_BITS*lane +: SAMPLE_BITS];
    end
  end

  // Selected samples
  always_ff @(posedge clk_smp) begin
    if (rst) begin
      top_valid <= 1'b0;
      base_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      top_valid <= smp_valid & (|above);
      base_valid <= smp_valid & ~(&above);
      lane_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk_smp) begin
    top_bin <= top_sample;
    base_bin <= base_sample;
    lane_sample <= start_sample;
  end

endmodule
