// ============================================================================
// trg_classifier.sv : run length, edge time, class and window check
// ============================================================================

module trg_classifier
  import trg_pkg::*;
#(
  parameter int AGE_BITS = 10
) (
  input  logic                             clk_smp,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic [EDGE_SLOTS-1:0]            slot_valid,
  input  logic [EDGE_SLOTS-1:0]            slot_fall,
  input  logic [POS_BITS*EDGE_SLOTS-1:0]   slot_open,
  input  logic [POS_BITS*EDGE_SLOTS-1:0]   slot_close,
  input  logic                             first_known,
  input  logic [POS_BITS-1:0]              first_previous,
  input  logic [AGE_BITS-1:0]              first_cycles,
  input  logic [AGE_BITS-1:0]              first_cycles_less,
  input  logic [AGE_BITS-1:0]              first_age,
  input  logic [AGE_BITS-1:0]              first_age_less,
  input  logic                             first_age_full,
  input  logic [3*TIME_BITS-1:0]           run_limits,
  input  logic [8*2*TIME_BITS-1:0]         windows,
  output logic [EDGE_SLOTS-1:0]            checked,
  output logic [EDGE_SLOTS-1:0]            violation,
  output logic [EDGE_SLOTS-1:0]            violation_slow,
  output logic [POS_BITS*EDGE_SLOTS-1:0]   violation_pos,
  output logic [CLASS_BITS*EDGE_SLOTS-1:0] violation_class
);

  localparam logic [TIME_BITS-1:0] TIME_FULL = '1;

  logic [TIME_BITS-1:0] run_limit  [3];
  logic [TIME_BITS-1:0] window_min [8];
  logic [TIME_BITS-1:0] window_max [8];

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      run_limit[r] = run_limits[r*TIME_BITS +: TIME_BITS];
    end
    for (int k = 0; k < 8; k++) begin
      window_min[k] = windows[2*k*TIME_BITS +: TIME_BITS];
      window_max[k] = windows[(2*k+1)*TIME_BITS +: TIME_BITS];
    end
  end

  // Run length of whole cycles above a position difference against a limit.
  // The top bit of the cycles marks a run beyond 65,535.
  function automatic logic run_at_least(
    input logic [AGE_BITS-1:0]  cycles,
    input logic [POS_BITS-1:0]  difference,
    input logic [TIME_BITS-1:0] limit
  );
    if (cycles[AGE_BITS-1]) begin
      return 1'b1;
    end else begin
      return {cycles[AGE_BITS-2:0], difference} >= limit;
    end
  endfunction

  for (genvar s = 0; s < EDGE_SLOTS; s++) begin : g_slot

    // ========================================================================
    // Stage 8: run length, edge time and class
    // ========================================================================

    logic [POS_BITS-1:0] open_pos;
    logic [POS_BITS-1:0] close_pos;
    logic [POS_BITS-1:0] previous_pos;
    logic [POS_BITS:0]   time_diff;
    logic [2:0]          run_reached;
    logic                known;
    logic [7:0]          below_min;
    logic [7:0]          above_max;

    assign open_pos     = slot_open[s*POS_BITS +: POS_BITS];
    assign close_pos    = slot_close[s*POS_BITS +: POS_BITS];
    assign previous_pos = (s == 0) ? first_previous : slot_open[(s-1)*POS_BITS +: POS_BITS];
    assign time_diff    = {1'b0, close_pos} - {1'b0, open_pos};

    // Run length. The first slot follows the history and the second follows
    // the first slot, whose edge may have opened in an earlier cycle. A
    // negative position difference borrows one cycle, so the limits are
    // compared against both candidates while the difference settles.
    if (s < 2) begin : g_run_back
      logic [POS_BITS:0]   run_diff;
      logic [AGE_BITS-1:0] cycles;
      logic [AGE_BITS-1:0] cycles_less;
      logic [2:0]          reached_whole;
      logic [2:0]          reached_less;

      assign run_diff    = {1'b0, open_pos} - {1'b0, previous_pos};
      assign cycles      = (s == 0) ? first_cycles : first_age;
      assign cycles_less = (s == 0) ? first_cycles_less : first_age_less;
      assign known       = (s == 0) ? first_known : 1'b1;

      always_comb begin
        for (int r = 0; r < 3; r++) begin
          reached_whole[r] = run_at_least(cycles, run_diff[POS_BITS-1:0], run_limit[r]);
          reached_less[r]  = run_at_least(cycles_less, run_diff[POS_BITS-1:0], run_limit[r]);
        end
      end

      assign run_reached = run_diff[POS_BITS] ? reached_less : reached_whole;

    // Later slots follow an edge that opened earlier in this cycle.
    end else begin : g_run_cycle
      logic [POS_BITS-1:0] run_diff;

      assign run_diff = open_pos - previous_pos;
      assign known    = 1'b1;

      always_comb begin
        for (int r = 0; r < 3; r++) begin
          run_reached[r] = TIME_BITS'(run_diff) >= run_limit[r];
        end
      end
    end

    // Edge time against every window, while the run length settles into its
    // bin. Only the first slot can close an edge opened in an earlier cycle.
    // A negative time reads as 0, and can only come from a low level above
    // the high level.
    if (s == 0) begin : g_time_back
      logic [TIME_BITS-1:0] time_whole;
      logic [TIME_BITS-1:0] time_less;

      assign time_whole = {first_age[AGE_BITS-2:0], time_diff[POS_BITS-1:0]};
      assign time_less  = {first_age_less[AGE_BITS-2:0], time_diff[POS_BITS-1:0]};

      always_comb begin
        for (int k = 0; k < 8; k++) begin
          if (first_age_full) begin
            below_min[k] = 1'b0;
            above_max[k] = window_max[k] != TIME_FULL;
          end else if (time_diff[POS_BITS] && first_age_less[AGE_BITS-1]) begin
            below_min[k] = window_min[k] != '0;
            above_max[k] = 1'b0;
          end else if (time_diff[POS_BITS]) begin
            below_min[k] = time_less < window_min[k];
            above_max[k] = time_less > window_max[k];
          end else begin
            below_min[k] = time_whole < window_min[k];
            above_max[k] = time_whole > window_max[k];
          end
        end
      end
    end else begin : g_time_cycle
      always_comb begin
        for (int k = 0; k < 8; k++) begin
          if (time_diff[POS_BITS]) begin
            below_min[k] = window_min[k] != '0;
            above_max[k] = 1'b0;
          end else begin
            below_min[k] = TIME_BITS'(time_diff[POS_BITS-1:0]) < window_min[k];
            above_max[k] = TIME_BITS'(time_diff[POS_BITS-1:0]) > window_max[k];
          end
        end
      end
    end

    // Run-length bin
    logic [1:0] run_bin;

    always_comb begin
      if (run_reached[2]) begin
        run_bin = 2'd3;
      end else if (run_reached[1]) begin
        run_bin = 2'd2;
      end else if (run_reached[0]) begin
        run_bin = 2'd1;
      end else begin
        run_bin = 2'd0;
      end
    end

    logic                  check;
    logic [CLASS_BITS-1:0] check_class;
    logic [7:0]            check_fast;
    logic [7:0]            check_slow;
    logic [POS_BITS-1:0]   check_pos;
    logic                  slot_clk;

    always_ff @(posedge clk_smp) begin
      if (rst) begin
        check <= 1'b0;
      end else begin
        check <= slot_valid[s] & known;
      end
    end

    clock_gate u_slot_gate (
      .clk       (clk_smp),
      .enable    (slot_valid[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      check_class <= {slot_fall[s], run_bin};
      check_fast  <= below_min;
      check_slow  <= above_max;
      check_pos   <= close_pos;
    end

    // ========================================================================
    // Violations, registered at the slice boundary
    // ========================================================================

    logic too_fast;
    logic too_slow;

    assign too_fast = check_fast[check_class];
    assign too_slow = check_slow[check_class];

    assign checked[s]                                  = check;
    assign violation[s]                                = check & (too_fast | too_slow);
    assign violation_slow[s]                           = too_slow;
    assign violation_pos[s*POS_BITS +: POS_BITS]       = check_pos;
    assign violation_class[s*CLASS_BITS +: CLASS_BITS] = check_class;
  end

endmodule
