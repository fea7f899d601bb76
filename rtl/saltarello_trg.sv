// ============================================================================
// saltarello_trg.sv : top level of the slew-rate trigger
// ============================================================================

module saltarello_trg
  import trg_pkg::*;
(
  input  logic                                  clk_smp,
  input  logic                                  rst_smp_n,
  input  logic [CHANNELS-1:0]                   smp_valid,
  input  logic [CHANNELS*LANES*SAMPLE_BITS-1:0] smp_data,
  input  logic                                  trg_arm,
  input  logic                                  trg_holdoff,
  output logic                                  trg_rec_valid,
  output logic [RECORD_BITS-1:0]                trg_rec_data,
  input  logic                                  clk_reg,
  input  logic                                  rst_reg_n,
  input  logic                                  reg_req,
  input  logic                                  reg_we,
  input  logic [REG_ADDR_BITS-1:0]              reg_addr,
  input  logic [31:0]                           reg_wdata,
  output logic                                  reg_ack,
  output logic [31:0]                           reg_rdata,
  input  logic                                  scan_en,
  input  logic [SCAN_PORTS-1:0]                 scan_in,
  output logic [SCAN_PORTS-1:0]                 scan_out
);

  localparam int SLICE_SAMPLE_BITS = LANES * SAMPLE_BITS;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic smp_rst;
  logic smp_rst_late;
  logic smp_reg_rst;
  logic reg_rst;
  logic reg_rst_async;
  logic reg_smp_rst;

  trg_reset u_reset (
    .clk_smp       (clk_smp),
    .clk_reg       (clk_reg),
    .rst_smp_n     (rst_smp_n),
    .rst_reg_n     (rst_reg_n),
    .smp_rst       (smp_rst),
    .smp_rst_late  (smp_rst_late),
    .smp_reg_rst   (smp_reg_rst),
    .reg_rst       (reg_rst),
    .reg_rst_async (reg_rst_async),
    .reg_smp_rst   (reg_smp_rst)
  );

  // ==========================================================================
  // Ingress row (stage 1)
  // ==========================================================================

  logic [CHANNELS-1:0]                   ingress_valid;
  logic [CHANNELS*SLICE_SAMPLE_BITS-1:0] ingress_data;

  trg_ingress u_ingress (
    .clk_smp   (clk_smp),
    .rst       (smp_rst_late),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .valid_q   (ingress_valid),
    .data_q    (ingress_data)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic                     req_level;
  logic                     held_we;
  logic [REG_ADDR_BITS-1:2] held_addr;
  logic [31:0]              held_wdata;
  logic                     ack_level;
  logic [31:0]              held_rdata;

  reg_front u_reg_front (
    .clk_reg    (clk_reg),
    .rst        (reg_rst),
    .rst_async  (reg_rst_async),
    .smp_rst    (reg_smp_rst),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_level  (req_level),
    .held_we    (held_we),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .ack_level  (ack_level),
    .held_rdata (held_rdata)
  );

  logic                     top_req;
  logic                     top_we;
  logic [9:0]               top_addr;
  logic [15:0]              top_wdata;
  logic                     top_done;
  logic [31:0]              top_rdata;
  logic [CHANNELS-1:0]      cfg_req;
  logic                     cfg_we;
  logic [CFG_ADDR_BITS-1:0] cfg_addr;
  logic [31:0]              cfg_wdata;
  logic [CHANNELS-1:0]      cfg_ack;
  logic [CHANNELS*32-1:0]   cfg_rdata;

  reg_bridge u_reg_bridge (
    .clk_smp    (clk_smp),
    .rst        (smp_rst_late),
    .reg_rst    (smp_reg_rst),
    .scan_en    (scan_en),
    .req_level  (req_level),
    .held_we    (held_we),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .ack_level  (ack_level),
    .held_rdata (held_rdata),
    .top_req    (top_req),
    .top_we     (top_we),
    .top_addr   (top_addr),
    .top_wdata  (top_wdata),
    .top_done   (top_done),
    .top_rdata  (top_rdata),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata)
  );

  // ==========================================================================
  // Channel slices (stages 2 to 9)
  // ==========================================================================

  logic [CHANNELS*EDGE_SLOTS-1:0]            evt_valid;
  logic [CHANNELS*EDGE_SLOTS*POS_BITS-1:0]   evt_pos;
  logic [CHANNELS*EDGE_SLOTS*CLASS_BITS-1:0] evt_class;
  logic [CHANNELS*EDGE_SLOTS-1:0]            evt_slow;

  trg_slice u_slice0 (
    .clk_smp   (clk_smp),
    .rst_smp   (smp_rst),
    .smp_valid (ingress_valid[0]),
    .smp_data  (ingress_data[0*SLICE_SAMPLE_BITS +: SLICE_SAMPLE_BITS]),
    .cfg_req   (cfg_req[0]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[0]),
    .cfg_rdata (cfg_rdata[0*32 +: 32]),
    .evt_valid (evt_valid[0*EDGE_SLOTS +: EDGE_SLOTS]),
    .evt_pos   (evt_pos[0*EDGE_SLOTS*POS_BITS +: EDGE_SLOTS*POS_BITS]),
    .evt_class (evt_class[0*EDGE_SLOTS*CLASS_BITS +: EDGE_SLOTS*CLASS_BITS]),
    .evt_slow  (evt_slow[0*EDGE_SLOTS +: EDGE_SLOTS]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out  (scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  trg_slice u_slice1 (
    .clk_smp   (clk_smp),
    .rst_smp   (smp_rst),
    .smp_valid (ingress_valid[1]),
    .smp_data  (ingress_data[1*SLICE_SAMPLE_BITS +: SLICE_SAMPLE_BITS]),
    .cfg_req   (cfg_req[1]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[1]),
    .cfg_rdata (cfg_rdata[1*32 +: 32]),
    .evt_valid (evt_valid[1*EDGE_SLOTS +: EDGE_SLOTS]),
    .evt_pos   (evt_pos[1*EDGE_SLOTS*POS_BITS +: EDGE_SLOTS*POS_BITS]),
    .evt_class (evt_class[1*EDGE_SLOTS*CLASS_BITS +: EDGE_SLOTS*CLASS_BITS]),
    .evt_slow  (evt_slow[1*EDGE_SLOTS +: EDGE_SLOTS]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out  (scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  trg_slice u_slice2 (
    .clk_smp   (clk_smp),
    .rst_smp   (smp_rst),
    .smp_valid (ingress_valid[2]),
    .smp_data  (ingress_data[2*SLICE_SAMPLE_BITS +: SLICE_SAMPLE_BITS]),
    .cfg_req   (cfg_req[2]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[2]),
    .cfg_rdata (cfg_rdata[2*32 +: 32]),
    .evt_valid (evt_valid[2*EDGE_SLOTS +: EDGE_SLOTS]),
    .evt_pos   (evt_pos[2*EDGE_SLOTS*POS_BITS +: EDGE_SLOTS*POS_BITS]),
    .evt_class (evt_class[2*EDGE_SLOTS*CLASS_BITS +: EDGE_SLOTS*CLASS_BITS]),
    .evt_slow  (evt_slow[2*EDGE_SLOTS +: EDGE_SLOTS]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out  (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  trg_slice u_slice3 (
    .clk_smp   (clk_smp),
    .rst_smp   (smp_rst),
    .smp_valid (ingress_valid[3]),
    .smp_data  (ingress_data[3*SLICE_SAMPLE_BITS +: SLICE_SAMPLE_BITS]),
    .cfg_req   (cfg_req[3]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[3]),
    .cfg_rdata (cfg_rdata[3*32 +: 32]),
    .evt_valid (evt_valid[3*EDGE_SLOTS +: EDGE_SLOTS]),
    .evt_pos   (evt_pos[3*EDGE_SLOTS*POS_BITS +: EDGE_SLOTS*POS_BITS]),
    .evt_class (evt_class[3*EDGE_SLOTS*CLASS_BITS +: EDGE_SLOTS*CLASS_BITS]),
    .evt_slow  (evt_slow[3*EDGE_SLOTS +: EDGE_SLOTS]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out  (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // The top level's own chains are stitched after placement
  assign scan_out[SCAN_PORTS-1:CHANNELS*SLICE_SCAN_CHAINS] = '0;

  // ==========================================================================
  // Top-level registers and timestamp
  // ==========================================================================

  logic                  trg_enable;
  logic                  trg_mode;
  logic [15:0]           trg_table;
  logic [15:0]           trg_active;
  logic [11:0]           trg_a_select;
  logic [11:0]           trg_b_select;
  logic [15:0]           trg_ab_window;
  logic [15:0]           trg_holdoff_cycles;
  logic [STAMP_BITS-1:0] stamp;
  logic [STAMP_BITS-1:0] event_stamp;
  logic                  rec_low_read;
  logic                  rec_high_read;
  logic                  rec_lost_clear;
  logic                  rec_read_done;
  logic [31:0]           rec_read_word;
  logic [9:0]            rec_count;
  logic [31:0]           rec_lost;

  trg_timestamp u_timestamp (
    .clk_smp     (clk_smp),
    .rst         (smp_rst_late),
    .stamp       (stamp),
    .event_stamp (event_stamp)
  );

  trg_top_regs u_top_regs (
    .clk_smp        (clk_smp),
    .rst            (smp_rst),
    .scan_en        (scan_en),
    .top_req        (top_req),
    .top_we         (top_we),
    .top_addr       (top_addr),
    .top_wdata      (top_wdata),
    .top_done       (top_done),
    .top_rdata      (top_rdata),
    .trg_enable     (trg_enable),
    .trg_mode       (trg_mode),
    .trg_table      (trg_table),
    .trg_active     (trg_active),
    .trg_a_select   (trg_a_select),
    .trg_b_select   (trg_b_select),
    .trg_ab_window  (trg_ab_window),
    .trg_holdoff    (trg_holdoff_cycles),
    .stamp          (stamp),
    .trg_accepted   (trg_rec_valid),
    .rec_low_read   (rec_low_read),
    .rec_high_read  (rec_high_read),
    .rec_lost_clear (rec_lost_clear),
    .rec_read_done  (rec_read_done),
    .rec_read_word  (rec_read_word),
    .rec_count      (rec_count),
    .rec_lost       (rec_lost)
  );

  // ==========================================================================
  // Cross-channel trigger (stages 10 to 13)
  // ==========================================================================

  logic                  fire;
  logic [POS_BITS-1:0]   fire_pos;
  logic [1:0]            fire_channel;
  logic [CLASS_BITS-1:0] fire_class;
  logic                  fire_slow;
  logic                  fire_mode;

  trg_cross u_cross (
    .clk_smp       (clk_smp),
    .rst           (smp_rst),
    .enable        (trg_enable),
    .mode          (trg_mode),
    .truth_table   (trg_table),
    .active_window (trg_active),
    .a_select      (trg_a_select),
    .b_select      (trg_b_select),
    .ab_window     (trg_ab_window),
    .evt_valid     (evt_valid),
    .evt_pos       (evt_pos),
    .evt_class     (evt_class),
    .evt_slow      (evt_slow),
    .fire          (fire),
    .fire_pos      (fire_pos),
    .fire_channel  (fire_channel),
    .fire_class    (fire_class),
    .fire_slow     (fire_slow),
    .fire_mode     (fire_mode)
  );

  trg_record_out u_record_out (
    .clk_smp        (clk_smp),
    .rst            (smp_rst),
    .scan_en        (scan_en),
    .trg_arm        (trg_arm),
    .trg_holdoff    (trg_holdoff),
    .holdoff_cycles (trg_holdoff_cycles),
    .fire           (fire),
    .fire_pos       (fire_pos),
    .fire_channel   (fire_channel),
    .fire_class     (fire_class),
    .fire_slow      (fire_slow),
    .fire_mode      (fire_mode),
    .stamp          (event_stamp),
    .rec_valid      (trg_rec_valid),
    .rec_data       (trg_rec_data)
  );

  // ==========================================================================
  // Record buffer
  // ==========================================================================

  rec_buffer u_rec_buffer (
    .clk_smp    (clk_smp),
    .rst        (smp_rst),
    .scan_en    (scan_en),
    .rec_valid  (trg_rec_valid),
    .rec_data   (trg_rec_data),
    .low_read   (rec_low_read),
    .high_read  (rec_high_read),
    .lost_clear (rec_lost_clear),
    .read_done  (rec_read_done),
    .read_word  (rec_read_word),
    .count      (rec_count),
    .lost       (rec_lost)
  );

endmodule
