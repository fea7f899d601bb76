// ============================================================================
// trg_slice.sv : one channel of the trigger
// ============================================================================

module trg_slice
  import trg_pkg::*;
(
  input  logic                             clk_smp,
  input  logic                             rst_smp,
  input  logic                             smp_valid,
  input  logic [LANES*SAMPLE_BITS-1:0]     smp_data,
  input  logic                             cfg_req,
  input  logic                             cfg_we,
  input  logic [CFG_ADDR_BITS-1:0]         cfg_addr,
  input  logic [31:0]                      cfg_wdata,
  output logic                             cfg_ack,
  output logic [31:0]                      cfg_rdata,
  output logic [EDGE_SLOTS-1:0]            evt_valid,
  output logic [POS_BITS*EDGE_SLOTS-1:0]   evt_pos,
  output logic [CLASS_BITS*EDGE_SLOTS-1:0] evt_class,
  output logic [EDGE_SLOTS-1:0]            evt_slow,
  input  logic                             scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]     scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]     scan_out
);

  localparam int AGE_BITS    = 10;
  localparam int GROUP_LANES = 4;
  localparam int GROUPS      = LANES / GROUP_LANES;
  localparam int GROUP_BITS  = (GROUP_LANES + 1) * SAMPLE_BITS;

  // Scan chains are stitched after placement, which drives these ports
  assign scan_out = '0;

  // ==========================================================================
  // Reset distribution
  // ==========================================================================

  // Two register stages from rst_smp to every unit, so the slice leaves
  // reset two cycles after rst_smp falls.
  logic rst_boundary;
  logic rst;

  always_ff @(posedge clk_smp) begin
    rst_boundary <= rst_smp;
    rst          <= rst_boundary;
  end

  // ==========================================================================
  // Boundary input registers (stage 2)
  // ==========================================================================

  logic                           stage2_valid;
  logic [LANES*SAMPLE_BITS-1:0]   stage2_data;
  logic                           stage2_clk;
  logic                           cfg_req_q;
  logic                           cfg_we_q;
  logic [CFG_ADDR_BITS-1:0]       cfg_addr_q;
  logic [31:0]                    cfg_wdata_q;
  logic                           cfg_clk;

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      cfg_req_q    <= 1'b0;
    end else begin
      stage2_valid <= smp_valid;
      cfg_req_q    <= cfg_req;
    end
  end

  clock_gate u_stage2_gate (
    .clk       (clk_smp),
    .enable    (smp_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= smp_data;
  end

  clock_gate u_cfg_gate (
    .clk       (clk_smp),
    .enable    (cfg_req),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_we_q    <= cfg_we;
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // ==========================================================================
  // Registers and histograms
  // ==========================================================================

  logic                       regs_ack;
  logic [31:0]                regs_rdata;
  logic                       auto_level;
  logic                       hist_clear;
  logic [7:0]                 manual_low;
  logic [7:0]                 manual_high;
  logic [7:0]                 fraction_low;
  logic [7:0]                 fraction_high;
  logic [31:0]                mode_min;
  logic [31:0]                aging_threshold;
  logic [3*TIME_BITS-1:0]     run_limits;
  logic [8*2*TIME_BITS-1:0]   windows;
  logic [4:0]                 edge_count;
  logic [4:0]                 drop_count;
  logic [4:0]                 violation_count;
  logic [7:0]                 level_low;
  logic [7:0]                 level_high;
  logic                       auto_in_use;
  logic                       walk_busy;
  logic [7:0]                 base_mode;
  logic [7:0]                 top_mode;
  logic [7:0]                 mid_level;
  logic [31:0]                base_count;
  logic [31:0]                top_count;
  logic                       bin_read_req;
  logic                       bin_read_top;
  logic [7:0]                 bin_read_index;
  logic                       bin_read_done;
  logic [31:0]                bin_read_count;

  trg_slice_regs u_regs (
    .clk_smp         (clk_smp),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req_q),
    .cfg_we          (cfg_we_q),
    .cfg_addr        (cfg_addr_q),
    .cfg_wdata       (cfg_wdata_q),
    .cfg_ack         (regs_ack),
    .cfg_rdata       (regs_rdata),
    .auto_level      (auto_level),
    .hist_clear      (hist_clear),
    .manual_low      (manual_low),
    .manual_high     (manual_high),
    .fraction_low    (fraction_low),
    .fraction_high   (fraction_high),
    .mode_min        (mode_min),
    .aging_threshold (aging_threshold),
    .run_limits      (run_limits),
    .windows         (windows),
    .edge_count      (edge_count),
    .drop_count      (drop_count),
    .violation_count (violation_count),
    .level_low       (level_low),
    .level_high      (level_high),
    .auto_in_use     (auto_in_use),
    .walk_busy       (walk_busy),
    .base_mode       (base_mode),
    .top_mode        (top_mode),
    .mid_level       (mid_level),
    .base_count      (base_count),
    .top_count       (top_count),
    .bin_read_req    (bin_read_req),
    .bin_read_top    (bin_read_top),
    .bin_read_index  (bin_read_index),
    .bin_read_done   (bin_read_done),
    .bin_read_count  (bin_read_count)
  );

  trg_histogram u_histogram (
    .clk_smp         (clk_smp),
    .rst             (rst),
    .scan_en         (scan_en),
    .smp_valid       (stage2_valid),
    .smp_data        (stage2_data),
    .auto_level      (auto_level),
    .clear           (hist_clear),
    .manual_low      (manual_low),
    .manual_high     (manual_high),
    .fraction_low    (fraction_low),
    .fraction_high   (fraction_high),
    .mode_min        (mode_min),
    .aging_threshold (aging_threshold),
    .bin_read_req    (bin_read_req),
    .bin_read_top    (bin_read_top),
    .bin_read_index  (bin_read_index),
    .bin_read_done   (bin_read_done),
    .bin_read_count  (bin_read_count),
    .level_low       (level_low),
    .level_high      (level_high),
    .auto_in_use     (auto_in_use),
    .walk_busy       (walk_busy),
    .base_mode       (base_mode),
    .top_mode        (top_mode),
    .mid_level       (mid_level),
    .base_count      (base_count),
    .top_count       (top_count)
  );

  // ==========================================================================
  // Level unit (stage 3)
  // ==========================================================================

  logic                           stage3_restart;
  logic [LANES-1:0]               stage3_low;
  logic [LANES-1:0]               stage3_high;
  logic [LANES-1:0]               stage3_fall;
  logic [GROUPS*GROUP_BITS-1:0]   stage3_samples;
  logic [GROUPS*8-1:0]            stage3_level_low;
  logic [GROUPS*8-1:0]            stage3_level_high;

  trg_level #(
    .GROUP_LANES (GROUP_LANES)
  ) u_level (
    .clk_smp          (clk_smp),
    .rst              (rst),
    .scan_en          (scan_en),
    .smp_valid        (stage2_valid),
    .smp_data         (stage2_data),
    .level_low        (level_low),
    .level_high       (level_high),
    .cross_restart    (stage3_restart),
    .cross_low        (stage3_low),
    .cross_high       (stage3_high),
    .cross_fall       (stage3_fall),
    .cross_samples    (stage3_samples),
    .cross_level_low  (stage3_level_low),
    .cross_level_high (stage3_level_high)
  );

  // ==========================================================================
  // Interpolators (stages 4 and 5)
  // ==========================================================================

  logic                           stage5_restart;
  logic [LANES-1:0]               stage5_low;
  logic [LANES-1:0]               stage5_high;
  logic [LANES-1:0]               stage5_fall;
  logic [3*LANES-1:0]             stage5_eighth_low;
  logic [3*LANES-1:0]             stage5_eighth_high;

  trg_interp #(
    .GROUP_LANES (GROUP_LANES)
  ) u_interp (
    .clk_smp       (clk_smp),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_restart    (stage3_restart),
    .in_low        (stage3_low),
    .in_high       (stage3_high),
    .in_fall       (stage3_fall),
    .in_samples    (stage3_samples),
    .in_level_low  (stage3_level_low),
    .in_level_high (stage3_level_high),
    .out_restart   (stage5_restart),
    .out_low       (stage5_low),
    .out_high      (stage5_high),
    .out_fall      (stage5_fall),
    .eighth_low    (stage5_eighth_low),
    .eighth_high   (stage5_eighth_high)
  );

  // ==========================================================================
  // Pairing (stage 6)
  // ==========================================================================

  logic                           stage6_restart;
  logic [LANES-1:0]               stage6_edge;
  logic [LANES-1:0]               stage6_fall;
  logic [POS_BITS*LANES-1:0]      stage6_open;
  logic [3*LANES-1:0]             stage6_close;
  logic                           stage6_carried;
  logic [AGE_BITS-1:0]            stage6_age;
  logic                           stage6_opener;

  trg_pairing #(
    .AGE_BITS (AGE_BITS)
  ) u_pairing (
    .clk_smp      (clk_smp),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_restart   (stage5_restart),
    .in_low       (stage5_low),
    .in_high      (stage5_high),
    .in_fall      (stage5_fall),
    .eighth_low   (stage5_eighth_low),
    .eighth_high  (stage5_eighth_high),
    .out_restart  (stage6_restart),
    .lane_edge    (stage6_edge),
    .lane_fall    (stage6_fall),
    .lane_open    (stage6_open),
    .lane_close   (stage6_close),
    .edge_carried (stage6_carried),
    .edge_age     (stage6_age),
    .opener_out   (stage6_opener)
  );

  // ==========================================================================
  // Compaction (stage 7)
  // ==========================================================================

  logic [EDGE_SLOTS-1:0]          stage7_valid;
  logic [EDGE_SLOTS-1:0]          stage7_fall;
  logic [POS_BITS*EDGE_SLOTS-1:0] stage7_open;
  logic [POS_BITS*EDGE_SLOTS-1:0] stage7_close;
  logic                           stage7_known;
  logic [POS_BITS-1:0]            stage7_previous;
  logic [AGE_BITS-1:0]            stage7_cycles;
  logic [AGE_BITS-1:0]            stage7_cycles_less;
  logic [AGE_BITS-1:0]            stage7_age;
  logic [AGE_BITS-1:0]            stage7_age_less;
  logic                           stage7_age_full;

  trg_compact #(
    .AGE_BITS (AGE_BITS)
  ) u_compact (
    .clk_smp           (clk_smp),
    .rst               (rst),
    .scan_en           (scan_en),
    .in_restart        (stage6_restart),
    .lane_edge         (stage6_edge),
    .lane_fall         (stage6_fall),
    .lane_open         (stage6_open),
    .lane_close        (stage6_close),
    .edge_carried      (stage6_carried),
    .edge_age          (stage6_age),
    .opener_out        (stage6_opener),
    .slot_valid        (stage7_valid),
    .slot_fall         (stage7_fall),
    .slot_open         (stage7_open),
    .slot_close        (stage7_close),
    .first_known       (stage7_known),
    .first_previous    (stage7_previous),
    .first_cycles      (stage7_cycles),
    .first_cycles_less (stage7_cycles_less),
    .first_age         (stage7_age),
    .first_age_less    (stage7_age_less),
    .first_age_full    (stage7_age_full),
    .edge_count        (edge_count),
    .drop_count        (drop_count)
  );

  // ==========================================================================
  // Classifier (stage 8)
  // ==========================================================================

  logic [EDGE_SLOTS-1:0]            checked;
  logic [EDGE_SLOTS-1:0]            violation;
  logic [EDGE_SLOTS-1:0]            violation_slow;
  logic [POS_BITS*EDGE_SLOTS-1:0]   violation_pos;
  logic [CLASS_BITS*EDGE_SLOTS-1:0] violation_class;

  trg_classifier #(
    .AGE_BITS (AGE_BITS)
  ) u_classifier (
    .clk_smp           (clk_smp),
    .rst               (rst),
    .scan_en           (scan_en),
    .slot_valid        (stage7_valid),
    .slot_fall         (stage7_fall),
    .slot_open         (stage7_open),
    .slot_close        (stage7_close),
    .first_known       (stage7_known),
    .first_previous    (stage7_previous),
    .first_cycles      (stage7_cycles),
    .first_cycles_less (stage7_cycles_less),
    .first_age         (stage7_age),
    .first_age_less    (stage7_age_less),
    .first_age_full    (stage7_age_full),
    .run_limits        (run_limits),
    .windows           (windows),
    .checked           (checked),
    .violation         (violation),
    .violation_slow    (violation_slow),
    .violation_pos     (violation_pos),
    .violation_class   (violation_class)
  );

  // ==========================================================================
  // Boundary output registers (stage 9)
  // ==========================================================================

  logic evt_clk;
  logic rdata_clk;

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      evt_valid <= '0;
      cfg_ack   <= 1'b0;
    end else begin
      evt_valid <= violation;
      cfg_ack   <= regs_ack;
    end
  end

  clock_gate u_evt_gate (
    .clk       (clk_smp),
    .enable    (|checked),
    .scan_en   (scan_en),
    .gated_clk (evt_clk)
  );

  always_ff @(posedge evt_clk) begin
    evt_pos   <= violation_pos;
    evt_class <= violation_class;
    evt_slow  <= violation_slow;
  end

  clock_gate u_rdata_gate (
    .clk       (clk_smp),
    .enable    (regs_ack),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    cfg_rdata <= regs_rdata;
  end

  // Violations counted from the output register, one cycle behind it
  logic [4:0] violation_sum;

  always_comb begin
    violation_sum = '0;
    for (int s = 0; s < EDGE_SLOTS; s++) begin
      violation_sum = violation_sum + 5'(evt_valid[s]);
    end
  end

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      violation_count <= '0;
    end else begin
      violation_count <= violation_sum;
    end
  end

endmodule
