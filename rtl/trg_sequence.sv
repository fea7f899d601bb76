// ============================================================================
// trg_sequence.sv : A-then-B trigger condition
// ============================================================================

module trg_sequence
  import trg_pkg::*;
(
  input  logic                                      clk_smp,
  input  logic                                      rst,
  input  logic                                      enable,
  input  logic [11:0]                               a_select,
  input  logic [11:0]                               b_select,
  input  logic [15:0]                               window,
  input  logic [CHANNELS*EDGE_SLOTS-1:0]            evt_valid,
  input  logic [CHANNELS*EDGE_SLOTS*POS_BITS-1:0]   evt_pos,
  input  logic [CHANNELS*EDGE_SLOTS*CLASS_BITS-1:0] evt_class,
  input  logic [CHANNELS*EDGE_SLOTS-1:0]            evt_slow,
  output logic [1:0]                                b_channel,
  output logic [EDGE_SLOTS-1:0]                     fire
);

  localparam int REACH_BITS    = 20;
  localparam int CYCLE_EIGHTHS = LANES * 8;

  // ==========================================================================
  // Candidates of the selected channels (stage 11)
  // ==========================================================================

  logic [1:0]                     a_channel;
  logic [EDGE_SLOTS-1:0]          a_match_next;
  logic [EDGE_SLOTS-1:0]          b_match_next;
  logic [EDGE_SLOTS*POS_BITS-1:0] a_position_next;
  logic [EDGE_SLOTS*POS_BITS-1:0] b_position_next;

  assign a_channel = a_select[1:0];

  always_comb begin
    for (int s = 0; s < EDGE_SLOTS; s++) begin
      int                    a_slot;
      int                    b_slot;
      logic [CLASS_BITS-1:0] a_class;
      logic [CLASS_BITS-1:0] b_class;
      logic                  a_slow;
      logic                  b_slow;
      a_slot                                  = int'(a_channel) * EDGE_SLOTS + s;
      b_slot                                  = int'(b_select[1:0]) * EDGE_SLOTS + s;
      a_class                                 = evt_class[a_slot*CLASS_BITS +: CLASS_BITS];
      b_class                                 = evt_class[b_slot*CLASS_BITS +: CLASS_BITS];
      a_slow                                  = evt_slow[a_slot];
      b_slow                                  = evt_slow[b_slot];
      a_position_next[s*POS_BITS +: POS_BITS] = evt_pos[a_slot*POS_BITS +: POS_BITS];
      b_position_next[s*POS_BITS +: POS_BITS] = evt_pos[b_slot*POS_BITS +: POS_BITS];
      a_match_next[s]                         = evt_valid[a_slot] && a_select[2+a_class] && (a_slow ? a_select[11] : a_select[10]);
      b_match_next[s]                         = evt_valid[b_slot] && b_select[2+b_class] && (b_slow ? b_select[11] : b_select[10]);
    end
  end

  // ==========================================================================
  // Order and distance of each A and B pair (stage 11)
  // ==========================================================================

  // Bit i*EDGE_SLOTS+j of ahead is set when A candidate i comes ahead of B
  // candidate j. At one position the lower channel comes first, and a
  // violation that is both A and B is taken as B first, so it is not ahead of
  // itself.
  logic [EDGE_SLOTS*EDGE_SLOTS-1:0] ahead_next;
  logic [EDGE_SLOTS*EDGE_SLOTS-1:0] near_next;
  logic                             a_channel_lower;
  logic                             window_short;

  assign a_channel_lower = a_channel < b_select[1:0];
  assign window_short    = window[15:4] == '0;

  // The channel order is appended to the B position as a tie-break bit. A
  // window shorter than one cycle ends at the A position plus 8W, which
  // stays below 256.
  always_comb begin
    for (int i = 0; i < EDGE_SLOTS; i++) begin
      for (int j = 0; j < EDGE_SLOTS; j++) begin
        logic [POS_BITS:0] a_key;
        logic [POS_BITS:0] b_key;
        logic [POS_BITS:0] window_end;
        a_key                      = {a_position_next[i*POS_BITS +: POS_BITS], 1'b0};
        b_key                      = {b_position_next[j*POS_BITS +: POS_BITS], a_channel_lower};
        window_end                 = {1'b0, a_position_next[i*POS_BITS +: POS_BITS]} + {1'b0, window[3:0], 3'b000};
        ahead_next[i*EDGE_SLOTS+j] = a_key < b_key;
        near_next[i*EDGE_SLOTS+j]  = !window_short || {1'b0, b_position_next[j*POS_BITS +: POS_BITS]} < window_end;
      end
    end
  end

  logic [EDGE_SLOTS-1:0]            a_match;
  logic [EDGE_SLOTS-1:0]            b_match;
  logic [EDGE_SLOTS*POS_BITS-1:0]   a_position;
  logic [EDGE_SLOTS*POS_BITS-1:0]   b_position;
  logic [EDGE_SLOTS*EDGE_SLOTS-1:0] ahead;
  logic [EDGE_SLOTS*EDGE_SLOTS-1:0] near;
  logic [REACH_BITS-1:0]            window_span;

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      a_match <= '0;
      b_match <= '0;
    end else begin
      a_match <= a_match_next;
      b_match <= b_match_next;
    end
  end

  always_ff @(posedge clk_smp) begin
    a_position  <= a_position_next;
    b_position  <= b_position_next;
    ahead       <= ahead_next;
    near        <= near_next;
    b_channel   <= b_select[1:0];
    window_span <= {1'b0, window, 3'b000};
  end

  // ==========================================================================
  // B violations that fire (stage 12)
  // ==========================================================================

  // reach is the position in this cycle at which an A condition carried from
  // earlier cycles runs out, and 0 when none is pending. reach_full is
  // registered beside it because it starts the longest path of stage 12.
  logic [REACH_BITS-1:0] reach;
  logic                  reach_full;

  // A B violation fires on the latest A before it, unless another B came in
  // between. An earlier A can only qualify when the latest one does, so the
  // OR over every A before it is the same test.
  always_comb begin
    for (int j = 0; j < EDGE_SLOTS; j++) begin
      logic b_prior;
      logic a_prior;
      logic a_pending;
      logic carried;
      b_prior   = 1'b0;
      a_prior   = 1'b0;
      a_pending = 1'b0;
      for (int i = 0; i < EDGE_SLOTS; i++) begin
        logic ended;
        ended = 1'b0;
        for (int k = 0; k < EDGE_SLOTS; k++) begin
          if (k < j) begin
            ended = ended | (b_match[k] & ahead[i*EDGE_SLOTS+k]);
          end
        end
        a_prior   = a_prior | (a_match[i] & ahead[i*EDGE_SLOTS+j]);
        a_pending = a_pending | (a_match[i] & ahead[i*EDGE_SLOTS+j] & ~ended & near[i*EDGE_SLOTS+j]);
      end
      for (int k = 0; k < EDGE_SLOTS; k++) begin
        if (k < j) begin
          b_prior = b_prior | b_match[k];
        end
      end
      carried = !a_prior && !b_prior && (reach_full || b_position[j*POS_BITS +: POS_BITS] < reach[POS_BITS-1:0]);
      fire[j] = b_match[j] && (a_pending || carried);
    end
  end

  // ==========================================================================
  // A condition carried into the next cycle
  // ==========================================================================

  logic                  a_any;
  logic                  b_any;
  logic                  last_ended;
  logic [POS_BITS-1:0]   last_position;
  logic [REACH_BITS-1:0] last_reach;

  always_comb begin
    logic later;
    later         = 1'b0;
    last_ended    = 1'b0;
    last_position = '0;
    for (int i = EDGE_SLOTS - 1; i >= 0; i--) begin
      if (a_match[i] && !later) begin
        last_position = a_position[i*POS_BITS +: POS_BITS];
        for (int k = 0; k < EDGE_SLOTS; k++) begin
          last_ended = last_ended | (b_match[k] & ahead[i*EDGE_SLOTS+k]);
        end
      end
      later = later | a_match[i];
    end
    a_any      = later;
    b_any      = |b_match;
    last_reach = REACH_BITS'(last_position) + window_span;
  end

  logic [REACH_BITS-1:0] reach_next;

  always_comb begin
    if (!enable) begin
      reach_next = '0;
    end else if (a_any) begin
      if (last_ended || last_reach <= REACH_BITS'(CYCLE_EIGHTHS)) begin
        reach_next = '0;
      end else begin
        reach_next = last_reach - REACH_BITS'(CYCLE_EIGHTHS);
      end
    end else if (b_any) begin
      reach_next = '0;
    end else if (reach_full) begin
      reach_next = reach - REACH_BITS'(CYCLE_EIGHTHS);
    end else begin
      reach_next = '0;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      reach      <= '0;
      reach_full <= 1'b0;
    end else begin
      reach      <= reach_next;
      reach_full <= |reach_next[REACH_BITS-1:POS_BITS];
    end
  end

endmodule
