// ============================================================================
// trg_hist_levels.sv : mid level and reference levels in use
// ============================================================================

module trg_hist_levels (
  input  logic        clk_smp,
  input  logic        rst,
  input  logic        clear,
  input  logic        lane_valid,
  input  logic [7:0]  lane_sample,
  input  logic        auto_level,
  input  logic [7:0]  manual_low,
  input  logic [7:0]  manual_high,
  input  logic [7:0]  fraction_low,
  input  logic [7:0]  fraction_high,
  input  logic [31:0] mode_min,
  input  logic        walk_busy,
  input  logic [7:0]  base_mode,
  input  logic [7:0]  top_mode,
  input  logic [31:0] base_count,
  input  logic [31:0] top_count,
  output logic [7:0]  mid_level,
  output logic [7:0]  level_low,
  output logic [7:0]  level_high,
  output logic        auto_in_use
);

  localparam int          WINDOW_BITS   = 12;
  localparam logic [7:0]  MID_RESET     = 8'd128;
  localparam logic [7:0]  LOW_RESET     = 8'h40;
  localparam logic [7:0]  HIGH_RESET    = 8'hC0;

  logic [WINDOW_BITS-1:0] window_cycle;
  logic                   window_end;
  logic                   lane_seen;
  logic [7:0]             lane_min;
  logic [7:0]             lane_max;
  logic [7:0]             lowest;
  logic [7:0]             highest;
  logic [7:0]             midpoint;
  logic                   eligible;
  logic                   refresh_eligible;
  logic [7:0]             refresh_base;
  logic [7:0]             refresh_span;
  logic [3:0]             product_step;
  logic                   levels_ready;
  logic [7:0]             low_fraction_bits;
  logic [7:0]             high_fraction_bits;
  logic [7:0]             low_addend;
  logic [7:0]             high_addend;
  logic [15:0]            low_product;
  logic [15:0]            high_product;
  logic                   auto_next;

  // Window timing
  always_ff @(posedge clk_smp) begin
    if (rst || clear) begin
      window_cycle <= '0;
    end else begin
      window_cycle <= window_cycle + 1'b1;
    end
  end

  assign window_end = &window_cycle;

  // Extremes at the chosen lane
  always_comb begin
    lowest = lane_min;
    highest = lane_max;
    if (lane_valid && (!lane_seen || lane_sample < lane_min)) begin
      lowest = lane_sample;
    end
    if (lane_valid && (!lane_seen || lane_sample > lane_max)) begin
      highest = lane_sample;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (rst || clear) begin
      lane_seen <= 1'b0;
    end else begin
      lane_seen <= (lane_seen | lane_valid) & ~window_end;
    end
  end

  always_ff @(posedge clk_smp) begin
    lane_min <= lowest;
    lane_max <= highest;
  end

  // Mid level, kept when the window saw no valid cycle
  assign midpoint = 8'(({1'b0, lowest} + {1'b0, highest} + 9'd1) >> 1);

  always_ff @(posedge clk_smp) begin
    if (rst || clear) begin
      mid_level <= MID_RESET;
    end else if (window_end && (lane_seen || lane_valid)) begin
      mid_level <= midpoint;
    end
  end

  // Auto level check at the window end
  assign eligible = auto_level
                  & ~walk_busy
                  & (top_count >= mode_min)
                  & (base_count >= mode_min)
                  & (top_mode > base_mode);

  always_ff @(posedge clk_smp) begin
    if (window_end) begin
      refresh_eligible <= eligible;
      refresh_base <= base_mode;
      refresh_span <= top_mode - base_mode;
    end
  end

  // Fractions of the amplitude, one fraction bit a cycle from the lowest
  always_ff @(posedge clk_smp) begin
    if (rst || clear) begin
      product_step <= '0;
      levels_ready <= 1'b0;
    end else begin
      levels_ready <= product_step == 4'd1;
      if (window_end) begin
        product_step <= 4'd8;
      end else if (product_step != '0) begin
        product_step <= product_step - 1'b1;
      end
    end
  end

  assign low_addend = low_fraction_bits[0] ? refresh_span : 8'd0;
  assign high_addend = high_fraction_bits[0] ? refresh_span : 8'd0;

  always_ff @(posedge clk_smp) begin
    if (window_end) begin
      low_fraction_bits <= fraction_low;
      high_fraction_bits <= fraction_high;
      low_product <= '0;
      high_product <= '0;
    end else if (product_step != '0) begin
      low_fraction_bits <= low_fraction_bits >> 1;
      high_fraction_bits <= high_fraction_bits >> 1;
      low_product <= 16'(({1'b0, low_product} + {1'b0, low_addend, 8'd0}) >> 1);
      high_product <= 16'(({1'b0, high_product} + {1'b0, high_addend, 8'd0}) >> 1);
    end
  end

  // Levels in use
  assign auto_next = auto_level & (levels_ready ? refresh_eligible : auto_in_use);

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      auto_in_use <= 1'b0;
      level_low <= LOW_RESET;
      level_high <= HIGH_RESET;
    end else if (clear || !auto_next) begin
      auto_in_use <= 1'b0;
      level_low <= manual_low;
      level_high <= manual_high;
    end else if (levels_ready) begin
      auto_in_use <= 1'b1;
      level_low <= refresh_base + low_product[15:8];
      level_high <= refresh_base + high_product[15:8];
    end
  end

endmodule
