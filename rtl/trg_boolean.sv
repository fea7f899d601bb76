// ============================================================================
// trg_boolean.sv : channel activity and Boolean trigger condition
// ============================================================================

module trg_boolean
  import trg_pkg::*;
(
  input  logic                                    clk_smp,
  input  logic                                    rst,
  input  logic [15:0]                             truth_table,
  input  logic [15:0]                             active_window,
  input  logic [CHANNELS*EDGE_SLOTS-1:0]          evt_valid,
  input  logic [CHANNELS*EDGE_SLOTS*POS_BITS-1:0] evt_pos,
  output logic [CHANNELS*EDGE_SLOTS-1:0]          fire
);

  localparam int REACH_BITS    = 20;
  localparam int CYCLE_EIGHTHS = LANES * 8;

  // ==========================================================================
  // Window length
  // ==========================================================================

  // A channel stays active for 8W eighths after a violation. The window
  // carried into the next cycle is therefore 8W - 128 past the violation's
  // position, and W below 16 acts as 16.
  logic [REACH_BITS-1:0] window_span;

  always_ff @(posedge clk_smp) begin
    if (active_window < 16'd16) begin
      window_span <= '0;
    end else begin
      window_span <= {1'b0, active_window, 3'b000} - REACH_BITS'(CYCLE_EIGHTHS);
    end
  end

  // ==========================================================================
  // Earliest and latest violation of each channel
  // ==========================================================================

  logic [POS_BITS-1:0] position       [CHANNELS][EDGE_SLOTS];
  logic                valid          [CHANNELS][EDGE_SLOTS];
  logic [CHANNELS-1:0] channel_any;
  logic [POS_BITS-1:0] first_position [CHANNELS];
  logic [POS_BITS-1:0] last_position  [CHANNELS];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < EDGE_SLOTS; s++) begin
        valid[c][s]    = evt_valid[c*EDGE_SLOTS+s];
        position[c][s] = evt_pos[(c*EDGE_SLOTS+s)*POS_BITS +: POS_BITS];
      end
    end
  end

  // Slots are in time order, so the lowest valid slot is the earliest
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic earlier;
      logic later;
      earlier           = 1'b0;
      later             = 1'b0;
      first_position[c] = '0;
      last_position[c]  = '0;
      for (int s = 0; s < EDGE_SLOTS; s++) begin
        if (valid[c][s] && !earlier) begin
          first_position[c] = position[c][s];
        end
        earlier = earlier | valid[c][s];
      end
      for (int s = EDGE_SLOTS - 1; s >= 0; s--) begin
        if (valid[c][s] && !later) begin
          last_position[c] = position[c][s];
        end
        later = later | valid[c][s];
      end
      channel_any[c] = earlier;
    end
  end

  // ==========================================================================
  // Activity carried from earlier cycles
  // ==========================================================================

  // reach[d] is the position in this cycle at which the activity of channel
  // d from earlier cycles ends. reach_full[d] is registered beside it, so
  // that the compare against it starts from a flip-flop.
  logic [REACH_BITS-1:0] reach      [CHANNELS];
  logic [REACH_BITS-1:0] reach_next [CHANNELS];
  logic [CHANNELS-1:0]   reach_full;

  // A new violation's window replaces the carried one only where it ends
  // later, since a shorter TRG_ACTIVE must not cut a running window
  logic [REACH_BITS-1:0] carried [CHANNELS];
  logic [REACH_BITS-1:0] opened  [CHANNELS];

  always_comb begin
    for (int d = 0; d < CHANNELS; d++) begin
      carried[d]    = reach_full[d] ? reach[d] - REACH_BITS'(CYCLE_EIGHTHS) : '0;
      opened[d]     = REACH_BITS'(last_position[d]) + window_span;
      reach_next[d] = channel_any[d] && opened[d] > carried[d] ? opened[d] : carried[d];
    end
  end

  always_ff @(posedge clk_smp) begin
    for (int d = 0; d < CHANNELS; d++) begin
      if (rst) begin
        reach[d]      <= '0;
        reach_full[d] <= 1'b0;
      end else begin
        reach[d]      <= reach_next[d];
        reach_full[d] <= |reach_next[d][REACH_BITS-1:POS_BITS];
      end
    end
  end

  // ==========================================================================
  // Truth table at each violation
  // ==========================================================================

  logic [CHANNELS*EDGE_SLOTS-1:0] fire_next;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < EDGE_SLOTS; s++) begin
        logic [CHANNELS-1:0] active;
        for (int d = 0; d < CHANNELS; d++) begin
          if (d == c) begin
            active[d] = 1'b1;
          end else begin
            active[d] = (channel_any[d] && first_position[d] <= position[c][s])
                      || reach_full[d]
                      || position[c][s] < reach[d][POS_BITS-1:0];
          end
        end
        fire_next[c*EDGE_SLOTS+s] = valid[c][s] && truth_table[active];
      end
    end
  end

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      fire <= '0;
    end else begin
      fire <= fire_next;
    end
  end

endmodule
