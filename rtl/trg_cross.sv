// ============================================================================
// trg_cross.sv : cross-channel trigger, stages 10 to 12
// ============================================================================

module trg_cross
  import trg_pkg::*;
(
  input  logic                                      clk_smp,
  input  logic                                      rst,
  input  logic                                      enable,
  input  logic                                      mode,
  input  logic [15:0]                               truth_table,
  input  logic [15:0]                               active_window,
  input  logic [11:0]                               a_select,
  input  logic [11:0]                               b_select,
  input  logic [15:0]                               ab_window,
  input  logic [CHANNELS*EDGE_SLOTS-1:0]            evt_valid,
  input  logic [CHANNELS*EDGE_SLOTS*POS_BITS-1:0]   evt_pos,
  input  logic [CHANNELS*EDGE_SLOTS*CLASS_BITS-1:0] evt_class,
  input  logic [CHANNELS*EDGE_SLOTS-1:0]            evt_slow,
  output logic                                      fire,
  output logic [POS_BITS-1:0]                       fire_pos,
  output logic [1:0]                                fire_channel,
  output logic [CLASS_BITS-1:0]                     fire_class,
  output logic                                      fire_slow,
  output logic                                      fire_mode
);

  // ==========================================================================
  // Channel event register (stage 10)
  // ==========================================================================

  logic [CHANNELS*EDGE_SLOTS-1:0]            event_valid;
  logic [CHANNELS*EDGE_SLOTS*POS_BITS-1:0]   event_pos;
  logic [CHANNELS*EDGE_SLOTS*CLASS_BITS-1:0] event_class;
  logic [CHANNELS*EDGE_SLOTS-1:0]            event_slow;

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      event_valid <= '0;
    end else begin
      event_valid <= evt_valid;
    end
  end

  always_ff @(posedge clk_smp) begin
    event_pos   <= evt_pos;
    event_class <= evt_class;
    event_slow  <= evt_slow;
  end

  // ==========================================================================
  // Trigger conditions (stages 11 and 12)
  // ==========================================================================

  logic [CHANNELS*EDGE_SLOTS-1:0] boolean_fire;
  logic [EDGE_SLOTS-1:0]          sequence_fire;
  logic [1:0]                     sequence_channel;

  trg_boolean u_boolean (
    .clk_smp       (clk_smp),
    .rst           (rst),
    .truth_table   (truth_table),
    .active_window (active_window),
    .evt_valid     (event_valid),
    .evt_pos       (event_pos),
    .fire          (boolean_fire)
  );

  trg_sequence u_sequence (
    .clk_smp   (clk_smp),
    .rst       (rst),
    .enable    (mode),
    .a_select  (a_select),
    .b_select  (b_select),
    .window    (ab_window),
    .evt_valid (event_valid),
    .evt_pos   (event_pos),
    .evt_class (event_class),
    .evt_slow  (event_slow),
    .b_channel (sequence_channel),
    .fire      (sequence_fire)
  );

  // Violation fields beside the conditions (stage 11)
  logic [POS_BITS-1:0]   position   [CHANNELS][EDGE_SLOTS];
  logic [CLASS_BITS-1:0] class_code [CHANNELS][EDGE_SLOTS];
  logic                  slow       [CHANNELS][EDGE_SLOTS];

  always_ff @(posedge clk_smp) begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < EDGE_SLOTS; s++) begin
        position[c][s]   <= event_pos[(c*EDGE_SLOTS+s)*POS_BITS +: POS_BITS];
        class_code[c][s] <= event_class[(c*EDGE_SLOTS+s)*CLASS_BITS +: CLASS_BITS];
        slow[c][s]       <= event_slow[c*EDGE_SLOTS+s];
      end
    end
  end

  // ==========================================================================
  // Earliest firing violation, Boolean mode
  // ==========================================================================

  logic [CHANNELS-1:0]   channel_fires;
  logic [POS_BITS-1:0]   channel_pos   [CHANNELS];
  logic [CLASS_BITS-1:0] channel_class [CHANNELS];
  logic [CHANNELS-1:0]   channel_slow;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic earlier;
      earlier          = 1'b0;
      channel_pos[c]   = '0;
      channel_class[c] = '0;
      channel_slow[c]  = 1'b0;
      for (int s = 0; s < EDGE_SLOTS; s++) begin
        if (boolean_fire[c*EDGE_SLOTS+s] && !earlier) begin
          channel_pos[c]   = position[c][s];
          channel_class[c] = class_code[c][s];
          channel_slow[c]  = slow[c][s];
        end
        earlier = earlier | boolean_fire[c*EDGE_SLOTS+s];
      end
      channel_fires[c] = earlier;
    end
  end

  // At one position the lower channel wins
  logic [CHANNELS-1:0] channel_wins;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_wins[c] = channel_fires[c];
      for (int d = 0; d < CHANNELS; d++) begin
        if (d < c) begin
          channel_wins[c] = channel_wins[c] && (!channel_fires[d] || channel_pos[c] < channel_pos[d]);
        end else if (d > c) begin
          channel_wins[c] = channel_wins[c] && (!channel_fires[d] || channel_pos[c] <= channel_pos[d]);
        end
      end
    end
  end

  logic                  boolean_any;
  logic [POS_BITS-1:0]   boolean_pos;
  logic [1:0]            boolean_channel;
  logic [CLASS_BITS-1:0] boolean_class;
  logic                  boolean_slow;

  always_comb begin
    boolean_any     = |channel_fires;
    boolean_pos     = '0;
    boolean_channel = '0;
    boolean_class   = '0;
    boolean_slow    = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel_wins[c]) begin
        boolean_pos     = boolean_pos | channel_pos[c];
        boolean_channel = boolean_channel | 2'(c);
        boolean_class   = boolean_class | channel_class[c];
        boolean_slow    = boolean_slow | channel_slow[c];
      end
    end
  end

  // ==========================================================================
  // Earliest firing violation, A-then-B mode
  // ==========================================================================

  logic                  sequence_any;
  logic [POS_BITS-1:0]   sequence_pos;
  logic [CLASS_BITS-1:0] sequence_class;
  logic                  sequence_slow;

  always_comb begin
    logic earlier;
    earlier        = 1'b0;
    sequence_pos   = '0;
    sequence_class = '0;
    sequence_slow  = 1'b0;
    for (int s = 0; s < EDGE_SLOTS; s++) begin
      if (sequence_fire[s] && !earlier) begin
        sequence_pos   = position[sequence_channel][s];
        sequence_class = class_code[sequence_channel][s];
        sequence_slow  = slow[sequence_channel][s];
      end
      earlier = earlier | sequence_fire[s];
    end
    sequence_any = earlier;
  end

  // ==========================================================================
  // Decision register (stage 12)
  // ==========================================================================

  // ENABLE is taken here beside MODE, so that each decision sees one value
  // of TRG_CTRL
  always_ff @(posedge clk_smp) begin
    if (rst) begin
      fire <= 1'b0;
    end else begin
      fire <= enable && (mode ? sequence_any : boolean_any);
    end
  end

  always_ff @(posedge clk_smp) begin
    fire_mode <= mode;
    if (mode) begin
      fire_pos     <= sequence_pos;
      fire_channel <= sequence_channel;
      fire_class   <= sequence_class;
      fire_slow    <= sequence_slow;
    end else begin
      fire_pos     <= boolean_pos;
      fire_channel <= boolean_channel;
      fire_class   <= boolean_class;
      fire_slow    <= boolean_slow;
    end
  end

endmodule
