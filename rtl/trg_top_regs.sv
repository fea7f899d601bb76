// ============================================================================
// trg_top_regs.sv : top-level register block
// ============================================================================

module trg_top_regs
  import trg_pkg::*;
(
  input  logic                  clk_smp,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  top_req,
  input  logic                  top_we,
  input  logic [9:0]            top_addr,
  input  logic [15:0]           top_wdata,
  output logic                  top_done,
  output logic [31:0]           top_rdata,
  output logic                  trg_enable,
  output logic                  trg_mode,
  output logic [15:0]           trg_table,
  output logic [15:0]           trg_active,
  output logic [11:0]           trg_a_select,
  output logic [11:0]           trg_b_select,
  output logic [15:0]           trg_ab_window,
  output logic [15:0]           trg_holdoff,
  input  logic [STAMP_BITS-1:0] stamp,
  input  logic                  trg_accepted,
  output logic                  rec_low_read,
  output logic                  rec_high_read,
  output logic                  rec_lost_clear,
  input  logic                  rec_read_done,
  input  logic [31:0]           rec_read_word,
  input  logic [9:0]            rec_count,
  input  logic [31:0]           rec_lost
);

  // ==========================================================================
  // Address map, word offsets
  // ==========================================================================

  localparam logic [9:0] ADDR_ID        = 10'h000;
  localparam logic [9:0] ADDR_CTRL      = 10'h001;
  localparam logic [9:0] ADDR_TABLE     = 10'h002;
  localparam logic [9:0] ADDR_ACTIVE    = 10'h003;
  localparam logic [9:0] ADDR_A_SEL     = 10'h004;
  localparam logic [9:0] ADDR_B_SEL     = 10'h005;
  localparam logic [9:0] ADDR_AB_WIN    = 10'h006;
  localparam logic [9:0] ADDR_HOLDOFF   = 10'h007;
  localparam logic [9:0] ADDR_STAMP_LO  = 10'h008;
  localparam logic [9:0] ADDR_STAMP_HI  = 10'h009;
  localparam logic [9:0] ADDR_REC_COUNT = 10'h00A;
  localparam logic [9:0] ADDR_REC_LOST  = 10'h00B;
  localparam logic [9:0] ADDR_REC_LO    = 10'h00C;
  localparam logic [9:0] ADDR_REC_HI    = 10'h00D;
  localparam logic [9:0] ADDR_TRG_COUNT = 10'h00E;

  localparam logic [31:0] BLOCK_ID = 32'h5452_4731;

  // ==========================================================================
  // Strobes
  // ==========================================================================

  logic write;
  logic read;

  assign write = top_req && top_we;
  assign read  = top_req && !top_we;

  assign rec_low_read   = read && top_addr == ADDR_REC_LO;
  assign rec_high_read  = read && top_addr == ADDR_REC_HI;
  assign rec_lost_clear = write && top_addr == ADDR_REC_LOST;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      trg_enable <= 1'b0;
      trg_mode   <= 1'b0;
    end else if (write && top_addr == ADDR_CTRL) begin
      trg_enable <= top_wdata[0];
      trg_mode   <= top_wdata[1];
    end
  end

  // Each register sits behind its own clock gate, and takes its reset value
  // through the gate's enable.
  logic table_clk;
  logic active_clk;
  logic a_select_clk;
  logic b_select_clk;
  logic ab_window_clk;
  logic holdoff_clk;

  clock_gate u_table_gate (
    .clk       (clk_smp),
    .enable    (rst | (write && top_addr == ADDR_TABLE)),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  clock_gate u_active_gate (
    .clk       (clk_smp),
    .enable    (rst | (write && top_addr == ADDR_ACTIVE)),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  clock_gate u_a_select_gate (
    .clk       (clk_smp),
    .enable    (rst | (write && top_addr == ADDR_A_SEL)),
    .scan_en   (scan_en),
    .gated_clk (a_select_clk)
  );

  clock_gate u_b_select_gate (
    .clk       (clk_smp),
    .enable    (rst | (write && top_addr == ADDR_B_SEL)),
    .scan_en   (scan_en),
    .gated_clk (b_select_clk)
  );

  clock_gate u_ab_window_gate (
    .clk       (clk_smp),
    .enable    (rst | (write && top_addr == ADDR_AB_WIN)),
    .scan_en   (scan_en),
    .gated_clk (ab_window_clk)
  );

  clock_gate u_holdoff_gate (
    .clk       (clk_smp),
    .enable    (rst | (write && top_addr == ADDR_HOLDOFF)),
    .scan_en   (scan_en),
    .gated_clk (holdoff_clk)
  );

  always_ff @(posedge table_clk) begin
    trg_table <= rst ? 16'h0000 : top_wdata;
  end

  always_ff @(posedge active_clk) begin
    trg_active <= rst ? 16'h0040 : top_wdata;
  end

  always_ff @(posedge a_select_clk) begin
    trg_a_select <= rst ? 12'h000 : top_wdata[11:0];
  end

  always_ff @(posedge b_select_clk) begin
    trg_b_select <= rst ? 12'h000 : top_wdata[11:0];
  end

  always_ff @(posedge ab_window_clk) begin
    trg_ab_window <= rst ? 16'h0100 : top_wdata;
  end

  always_ff @(posedge holdoff_clk) begin
    trg_holdoff <= rst ? 16'h0000 : top_wdata;
  end

  // ==========================================================================
  // Timestamp capture and trigger counter
  // ==========================================================================

  logic        stamp_read;
  logic [15:0] stamp_high;
  logic        stamp_clk;

  assign stamp_read = read && top_addr == ADDR_STAMP_LO;

  clock_gate u_stamp_gate (
    .clk       (clk_smp),
    .enable    (rst | stamp_read),
    .scan_en   (scan_en),
    .gated_clk (stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    stamp_high <= rst ? 16'h0000 : stamp[STAMP_BITS-1:32];
  end

  logic [31:0] trigger_count;

  always_ff @(posedge clk_smp) begin
    if (rst || (write && top_addr == ADDR_TRG_COUNT)) begin
      trigger_count <= '0;
    end else if (trg_accepted && trigger_count != '1) begin
      trigger_count <= trigger_count + 32'd1;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Record words come from the record buffer, which answers in a few cycles.
  // Every other access is answered in the next cycle.
  logic        local_done;
  logic [31:0] local_rdata;
  logic [31:0] read_value;

  always_comb begin
    case (top_addr)
      ADDR_ID:        read_value = BLOCK_ID;
      ADDR_CTRL:      read_value = {30'd0, trg_mode, trg_enable};
      ADDR_TABLE:     read_value = {16'd0, trg_table};
      ADDR_ACTIVE:    read_value = {16'd0, trg_active};
      ADDR_A_SEL:     read_value = {20'd0, trg_a_select};
      ADDR_B_SEL:     read_value = {20'd0, trg_b_select};
      ADDR_AB_WIN:    read_value = {16'd0, trg_ab_window};
      ADDR_HOLDOFF:   read_value = {16'd0, trg_holdoff};
      ADDR_STAMP_LO:  read_value = stamp[31:0];
      ADDR_STAMP_HI:  read_value = {16'd0, stamp_high};
      ADDR_REC_COUNT: read_value = {22'd0, rec_count};
      ADDR_REC_LOST:  read_value = rec_lost;
      ADDR_TRG_COUNT: read_value = trigger_count;
      default:        read_value = '0;
    endcase
  end

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      local_done <= 1'b0;
    end else begin
      local_done <= top_req && !rec_low_read && !rec_high_read;
    end
  end

  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk       (clk_smp),
    .enable    (top_req),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    local_rdata <= top_we ? '0 : read_value;
  end

  assign top_done  = local_done | rec_read_done;
  assign top_rdata = local_done ? local_rdata : rec_read_word;

endmodule
