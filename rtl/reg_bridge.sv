// ============================================================================
// reg_bridge.sv : register port, sample domain side and bus master
// ============================================================================

module reg_bridge
  import trg_pkg::*;
(
  input  logic                       clk_smp,
  input  logic                       rst,
  input  logic                       reg_rst,
  input  logic                       scan_en,
  input  logic                       req_level,
  input  logic                       held_we,
  input  logic [REG_ADDR_BITS-1:2]   held_addr,
  input  logic [31:0]                held_wdata,
  output logic                       ack_level,
  output logic [31:0]                held_rdata,
  output logic                       top_req,
  output logic                       top_we,
  output logic [9:0]                 top_addr,
  output logic [15:0]                top_wdata,
  input  logic                       top_done,
  input  logic [31:0]                top_rdata,
  output logic [CHANNELS-1:0]        cfg_req,
  output logic                       cfg_we,
  output logic [CFG_ADDR_BITS-1:0]   cfg_addr,
  output logic [31:0]                cfg_wdata,
  input  logic [CHANNELS-1:0]        cfg_ack,
  input  logic [CHANNELS*32-1:0]     cfg_rdata
);

  typedef enum logic [2:0] {
    BRIDGE_IDLE,
    BRIDGE_DECODE,
    BRIDGE_TOP,
    BRIDGE_SLICE,
    BRIDGE_RELEASE,
    BRIDGE_ANSWER,
    BRIDGE_ACKED
  } bridge_state_t;

  bridge_state_t state;

  // ==========================================================================
  // Request from the register domain
  // ==========================================================================

  logic req_seen;
  logic start;

  sync_2ff u_req_sync (
    .clk (clk_smp),
    .d   (req_level),
    .q   (req_seen)
  );

  // No access starts while the register domain is in reset, so a request
  // level left over from before that reset is never taken.
  assign start = state == BRIDGE_IDLE && req_seen && !reg_rst;

  // The held request is stable while req_level is high, and is taken once
  // the synchronized level has been seen.
  logic                     command_we;
  logic [REG_ADDR_BITS-1:2] command_addr;
  logic [31:0]              command_wdata;
  logic                     command_clk;

  clock_gate u_command_gate (
    .clk       (clk_smp),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_we    <= held_we;
    command_addr  <= held_addr;
    command_wdata <= held_wdata;
  end

  assign top_we    = command_we;
  assign top_addr  = command_addr[11:2];
  assign top_wdata = command_wdata[15:0];
  assign cfg_we    = command_we;
  assign cfg_addr  = command_addr[11:2];
  assign cfg_wdata = command_wdata;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic                top_block;
  logic [CHANNELS-1:0] slice_select;
  logic                slice_block;

  always_comb begin
    top_block = command_addr[15:12] == 4'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      slice_select[c] = command_addr[15:12] == 4'(c + 1);
    end
    slice_block = |slice_select;
  end

  logic        slice_ack;
  logic [31:0] slice_rdata;

  always_comb begin
    slice_rdata = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (slice_select[c]) begin
        slice_rdata = slice_rdata | cfg_rdata[c*32 +: 32];
      end
    end
  end

  // The slices stand far apart, so their acknowledges are registered here
  always_ff @(posedge clk_smp) begin
    if (rst) begin
      slice_ack <= 1'b0;
    end else begin
      slice_ack <= |(cfg_ack & slice_select);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // A request that was running when the register domain was reset is
  // finished, and its acknowledge is dropped.
  logic orphan;
  logic capture_top;
  logic capture_slice;
  logic capture_none;

  assign capture_top   = state == BRIDGE_TOP && top_done;
  assign capture_slice = state == BRIDGE_SLICE && slice_ack;
  assign capture_none  = state == BRIDGE_DECODE && !top_block && !slice_block;

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      state     <= BRIDGE_IDLE;
      ack_level <= 1'b0;
      top_req   <= 1'b0;
      cfg_req   <= '0;
      orphan    <= 1'b0;
    end else begin
      top_req <= 1'b0;
      if (state == BRIDGE_IDLE) begin
        orphan <= 1'b0;
      end else if (reg_rst) begin
        orphan <= 1'b1;
      end
      case (state)
        BRIDGE_IDLE: begin
          if (start) begin
            state <= BRIDGE_DECODE;
          end
        end
        BRIDGE_DECODE: begin
          if (top_block) begin
            top_req <= 1'b1;
            state   <= BRIDGE_TOP;
          end else if (slice_block) begin
            cfg_req <= slice_select;
            state   <= BRIDGE_SLICE;
          end else begin
            state <= BRIDGE_ANSWER;
          end
        end
        BRIDGE_TOP: begin
          if (top_done) begin
            state <= BRIDGE_ANSWER;
          end
        end
        BRIDGE_SLICE: begin
          if (slice_ack) begin
            cfg_req <= '0;
            state   <= BRIDGE_RELEASE;
          end
        end
        BRIDGE_RELEASE: begin
          if (!slice_ack) begin
            state <= BRIDGE_ANSWER;
          end
        end
        BRIDGE_ANSWER: begin
          if (orphan || reg_rst) begin
            state <= BRIDGE_IDLE;
          end else begin
            ack_level <= 1'b1;
            state     <= BRIDGE_ACKED;
          end
        end
        // BRIDGE_ACKED
        default: begin
          if (!req_seen) begin
            ack_level <= 1'b0;
            state     <= BRIDGE_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk       (clk_smp),
    .enable    (capture_top | capture_slice | capture_none),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (capture_top) begin
      held_rdata <= top_rdata;
    end else if (capture_slice) begin
      held_rdata <= slice_rdata;
    end else begin
      held_rdata <= '0;
    end
  end

endmodule
