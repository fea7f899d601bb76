// ============================================================================
// trg_compact.sv : edges into slots, run-length history
// ============================================================================

module trg_compact
  import trg_pkg::*;
#(
  parameter int AGE_BITS = 10
) (
  input  logic                           clk_smp,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           in_restart,
  input  logic [LANES-1:0]               lane_edge,
  input  logic [LANES-1:0]               lane_fall,
  input  logic [POS_BITS*LANES-1:0]      lane_open,
  input  logic [3*LANES-1:0]             lane_close,
  input  logic                           edge_carried,
  input  logic [AGE_BITS-1:0]            edge_age,
  input  logic                           opener_out,
  output logic [EDGE_SLOTS-1:0]          slot_valid,
  output logic [EDGE_SLOTS-1:0]          slot_fall,
  output logic [POS_BITS*EDGE_SLOTS-1:0] slot_open,
  output logic [POS_BITS*EDGE_SLOTS-1:0] slot_close,
  output logic                           first_known,
  output logic [POS_BITS-1:0]            first_previous,
  output logic [AGE_BITS-1:0]            first_cycles,
  output logic [AGE_BITS-1:0]            first_cycles_less,
  output logic [AGE_BITS-1:0]            first_age,
  output logic [AGE_BITS-1:0]            first_age_less,
  output logic                           first_age_full,
  output logic [4:0]                     edge_count,
  output logic [4:0]                     drop_count
);

  localparam int LANE_BITS   = POS_BITS - 3;
  localparam int COUNT_BITS  = $clog2(LANES + 1);
  localparam int SCAN_LEVELS = $clog2(LANES);

  // Edge time saturates once an opening crossing has been held this long.
  localparam int AGE_FULL = 511;

  // ==========================================================================
  // Rank of each edge in the cycle
  // ==========================================================================

  // Kogge-Stone sum: level k counts the edges among the 2^k lanes ending at
  // each lane.
  logic [COUNT_BITS-1:0] count_scan [SCAN_LEVELS+1][LANES];
  logic [COUNT_BITS-1:0] rank       [LANES];
  logic [COUNT_BITS-1:0] edge_total;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      count_scan[0][l] = COUNT_BITS'(lane_edge[l]);
    end
    for (int k = 0; k < SCAN_LEVELS; k++) begin
      for (int l = 0; l < LANES; l++) begin
        if (l >= (1 << k)) begin
          count_scan[k+1][l] = count_scan[k][l] + count_scan[k][l - (1 << k)];
        end else begin
          count_scan[k+1][l] = count_scan[k][l];
        end
      end
    end
    rank[0] = '0;
    for (int l = 1; l < LANES; l++) begin
      rank[l] = count_scan[SCAN_LEVELS][l-1];
    end
    edge_total = count_scan[SCAN_LEVELS][LANES-1];
  end

  // ==========================================================================
  // Slot selection
  // ==========================================================================

  // Slot s takes the edge with s edges below it, so edges beyond the last
  // slot find none and are dropped.
  logic [EDGE_SLOTS-1:0] next_valid;
  logic [EDGE_SLOTS-1:0] next_fall;
  logic [POS_BITS-1:0]   next_open  [EDGE_SLOTS];
  logic [POS_BITS-1:0]   next_close [EDGE_SLOTS];

  always_comb begin
    for (int s = 0; s < EDGE_SLOTS; s++) begin
      next_valid[s] = 1'b0;
      next_fall[s]  = 1'b0;
      next_open[s]  = '0;
      next_close[s] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (l >= s && lane_edge[l] && rank[l] == COUNT_BITS'(s)) begin
          next_valid[s] = 1'b1;
          next_fall[s]  = next_fall[s] | lane_fall[l];
          next_open[s]  = next_open[s] | lane_open[l*POS_BITS +: POS_BITS];
          next_close[s] = next_close[s] | {LANE_BITS'(l), lane_close[3*l +: 3]};
        end
      end
    end
  end

  // ==========================================================================
  // Run-length history
  // ==========================================================================

  // The history holds the opening crossing of the last edge, dropped or not,
  // as its position and the cycles since. When a cycle ends on an opening
  // crossing, the cycles from the last edge to it are kept as well, because
  // that crossing can be held longer than the age counter reaches.
  logic                run_known;
  logic [POS_BITS-1:0] run_previous;
  logic [AGE_BITS-1:0] run_cycles;
  logic [AGE_BITS-1:0] opener_cycles;
  logic                known_now;
  logic                any_edge;
  logic                only_carried;
  logic [AGE_BITS-1:0] cycles_at_end;
  logic [AGE_BITS-1:0] cycles_for_first;
  logic [POS_BITS-1:0] last_open;

  assign known_now        = run_known & ~in_restart;
  assign any_edge         = |lane_edge;
  assign only_carried     = edge_carried & (edge_total == COUNT_BITS'(1));
  assign cycles_for_first = edge_carried ? opener_cycles : run_cycles;

  // Cycles from the opening of the last edge to this cycle. Only a lone
  // edge of the cycle can have opened in an earlier one.
  always_comb begin
    if (!any_edge) begin
      cycles_at_end = run_cycles;
    end else if (only_carried) begin
      cycles_at_end = edge_age;
    end else begin
      cycles_at_end = '0;
    end
  end

  // Find-last over the lanes for the open position of the last edge
  logic [LANES-1:0]    found_scan [SCAN_LEVELS+1];
  logic [POS_BITS-1:0] open_scan  [SCAN_LEVELS+1][LANES];

  always_comb begin
    found_scan[0] = lane_edge;
    for (int l = 0; l < LANES; l++) begin
      open_scan[0][l] = lane_open[l*POS_BITS +: POS_BITS];
    end
    for (int k = 0; k < SCAN_LEVELS; k++) begin
      for (int l = 0; l < LANES; l++) begin
        if (l >= (1 << k) && !found_scan[k][l]) begin
          found_scan[k+1][l] = found_scan[k][l - (1 << k)];
          open_scan[k+1][l]  = open_scan[k][l - (1 << k)];
        end else begin
          found_scan[k+1][l] = found_scan[k][l];
          open_scan[k+1][l]  = open_scan[k][l];
        end
      end
    end
  end

  assign last_open = open_scan[SCAN_LEVELS][LANES-1];

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      run_known <= 1'b0;
    end else begin
      run_known <= known_now | any_edge;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (cycles_at_end != '1) begin
      run_cycles <= cycles_at_end + 1'b1;
    end else begin
      run_cycles <= cycles_at_end;
    end
    if (opener_out) begin
      opener_cycles <= cycles_at_end;
    end
    if (any_edge) begin
      run_previous <= last_open;
    end
  end

  // ==========================================================================
  // Stage 7 registers
  // ==========================================================================

  // The counts follow the slots by one cycle, so that the sum of the edges
  // has a cycle of its own before the split into measured and dropped.
  logic [COUNT_BITS-1:0] count_total;

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      slot_valid  <= '0;
      count_total <= '0;
      edge_count  <= '0;
      drop_count  <= '0;
    end else begin
      slot_valid  <= next_valid;
      count_total <= edge_total;
      if (count_total > COUNT_BITS'(EDGE_SLOTS)) begin
        edge_count <= 5'(EDGE_SLOTS);
        drop_count <= 5'(count_total - COUNT_BITS'(EDGE_SLOTS));
      end else begin
        edge_count <= 5'(count_total);
        drop_count <= '0;
      end
    end
  end

  for (genvar s = 0; s < EDGE_SLOTS; s++) begin : g_slot
    logic                slot_clk;
    logic                fall_q;
    logic [POS_BITS-1:0] open_q;
    logic [POS_BITS-1:0] close_q;

    clock_gate u_slot_gate (
      .clk       (clk_smp),
      .enable    (next_valid[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      fall_q  <= next_fall[s];
      open_q  <= next_open[s];
      close_q <= next_close[s];
    end

    assign slot_fall[s]                       = fall_q;
    assign slot_open[s*POS_BITS +: POS_BITS]  = open_q;
    assign slot_close[s*POS_BITS +: POS_BITS] = close_q;

    // The first slot also carries what its run length and edge time need
    // from before this cycle.
    if (s == 0) begin : g_first
      logic [AGE_BITS-1:0] age;

      assign age = edge_carried ? edge_age : '0;

      always_ff @(posedge slot_clk) begin
        first_known       <= known_now;
        first_previous    <= run_previous;
        first_cycles      <= cycles_for_first;
        first_cycles_less <= cycles_for_first - 1'b1;
        first_age         <= age;
        first_age_less    <= age - 1'b1;
        first_age_full    <= age >= AGE_BITS'(AGE_FULL);
      end
    end
  end

endmodule
