// ============================================================================
// trg_histogram.sv : top and base histograms with reference levels
// ============================================================================

module trg_histogram
  import trg_pkg::*;
(
  input  logic                         clk_smp,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         smp_valid,
  input  logic [LANES*SAMPLE_BITS-1:0] smp_data,
  input  logic                         auto_level,
  input  logic                         clear,
  input  logic [7:0]                   manual_low,
  input  logic [7:0]                   manual_high,
  input  logic [7:0]                   fraction_low,
  input  logic [7:0]                   fraction_high,
  input  logic [31:0]                  mode_min,
  input  logic [31:0]                  aging_threshold,
  input  logic                         bin_read_req,
  input  logic                         bin_read_top,
  input  logic [7:0]                   bin_read_index,
  output logic                         bin_read_done,
  output logic [31:0]                  bin_read_count,
  output logic [7:0]                   level_low,
  output logic [7:0]                   level_high,
  output logic                         auto_in_use,
  output logic                         walk_busy,
  output logic [7:0]                   base_mode,
  output logic [7:0]                   top_mode,
  output logic [7:0]                   mid_level,
  output logic [31:0]                  base_count,
  output logic [31:0]                  top_count
);

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_DRAIN,
    WALK_RUN,
    WALK_TAIL
  } walk_state_t;

  walk_state_t walk_state;
  logic        walk_zero;
  logic [6:0]  walk_index;
  logic        walk_issue;
  logic        mode_halve;
  logic        admit;
  logic        read_taken;
  logic        read_issue;
  logic        top_read;
  logic        base_read;
  logic        top_valid;
  logic [7:0]  top_bin;
  logic        base_valid;
  logic [7:0]  base_bin;
  logic        lane_valid;
  logic [7:0]  lane_sample;
  logic [7:0]  top_op_bin;
  logic [7:0]  base_op_bin;
  logic        top_pending;
  logic        base_pending;
  logic        top_aging_hit;
  logic        base_aging_hit;
  logic        top_read_done;
  logic        base_read_done;
  logic [31:0] top_read_count;
  logic [31:0] base_read_count;

  // Lane search
  trg_hist_select u_select (
    .clk_smp     (clk_smp),
    .rst         (rst),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .mid_level   (mid_level),
    .top_valid   (top_valid),
    .top_bin     (top_bin),
    .base_valid  (base_valid),
    .base_bin    (base_bin),
    .lane_valid  (lane_valid),
    .lane_sample (lane_sample)
  );

  // Walk control
  // Reset and clear start the zeroing walk at once and cancel every
  // operation in flight. An aging walk first lets the operations in flight
  // finish, so that no write-back lands behind the walk.
  always_ff @(posedge clk_smp) begin
    if (rst || clear) begin
      walk_state <= WALK_RUN;
      walk_zero <= 1'b1;
      walk_index <= '0;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (top_aging_hit || base_aging_hit) begin
            walk_state <= WALK_DRAIN;
            walk_zero <= 1'b0;
          end
        end
        WALK_DRAIN: begin
          if (!top_pending && !base_pending) begin
            walk_state <= WALK_RUN;
          end
        end
        WALK_RUN: begin
          walk_index <= walk_index + 1'b1;
          if (&walk_index) begin
            walk_state <= WALK_TAIL;
          end
        end
        WALK_TAIL: begin
          if (!top_pending && !base_pending) begin
            walk_state <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  assign walk_busy = walk_state != WALK_IDLE;
  assign walk_issue = walk_state == WALK_RUN;
  assign mode_halve = (walk_state == WALK_DRAIN) & ~top_pending & ~base_pending;

  // Bin reads
  // A read is taken once and not again while its request stays high, since
  // the register block lowers the request only after seeing the answer.
  assign admit = walk_state == WALK_IDLE;
  assign read_issue = admit & bin_read_req & ~read_taken;
  assign top_read = read_issue & bin_read_top;
  assign base_read = read_issue & ~bin_read_top;

  always_ff @(posedge clk_smp) begin
    if (rst || clear) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= bin_read_req & (read_taken | read_issue);
    end
  end

  assign bin_read_done = top_read_done | base_read_done;
  assign bin_read_count = top_read_done ? top_read_count : base_read_count;

  // Histograms
  always_comb begin
    if (walk_issue) begin
      top_op_bin = {walk_index, 1'b0};
      base_op_bin = {walk_index, 1'b0};
    end else begin
      top_op_bin = top_read ? bin_read_index : top_bin;
      base_op_bin = base_read ? bin_read_index : base_bin;
    end
  end

  trg_hist_bank u_top (
    .clk_smp         (clk_smp),
    .rst             (rst),
    .scan_en         (scan_en),
    .cancel          (clear),
    .op_update       (admit & top_valid & ~top_read),
    .op_read         (top_read),
    .op_halve        (walk_issue & ~walk_zero),
    .op_zero         (walk_issue & walk_zero),
    .op_bin          (top_op_bin),
    .mode_halve      (mode_halve),
    .aging_threshold (aging_threshold),
    .pending         (top_pending),
    .aging_hit       (top_aging_hit),
    .read_done       (top_read_done),
    .read_count      (top_read_count),
    .mode_bin        (top_mode),
    .mode_count      (top_count)
  );

  trg_hist_bank u_base (
    .clk_smp         (clk_smp),
    .rst             (rst),
    .scan_en         (scan_en),
    .cancel          (clear),
    .op_update       (admit & base_valid & ~base_read),
    .op_read         (base_read),
    .op_halve        (walk_issue & ~walk_zero),
    .op_zero         (walk_issue & walk_zero),
    .op_bin          (base_op_bin),
    .mode_halve      (mode_halve),
    .aging_threshold (aging_threshold),
    .pending         (base_pending),
    .aging_hit       (base_aging_hit),
    .read_done       (base_read_done),
    .read_count      (base_read_count),
    .mode_bin        (base_mode),
    .mode_count      (base_count)
  );

  // Levels
  trg_hist_levels u_levels (
    .clk_smp       (clk_smp),
    .rst           (rst),
    .clear         (clear),
    .lane_valid    (lane_valid),
    .lane_sample   (lane_sample),
    .auto_level    (auto_level),
    .manual_low    (manual_low),
    .manual_high   (manual_high),
    .fraction_low  (fraction_low),
    .fraction_high (fraction_high),
    .mode_min      (mode_min),
    .walk_busy     (walk_busy),
    .base_mode     (base_mode),
    .top_mode      (top_mode),
    .base_count    (base_count),
    .top_count     (top_count),
    .mid_level     (mid_level),
    .level_low     (level_low),
    .level_high    (level_high),
    .auto_in_use   (auto_in_use)
  );

endmodule
