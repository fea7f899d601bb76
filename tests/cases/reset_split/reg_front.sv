// Front end before the reset mend, kept as a bad input for the reset split check
// ============================================================================
// reg_front.sv : register port, register domain side
// ============================================================================

module reg_front
  import trg_pkg::*;
(
  input  logic                     clk_reg,
  input  logic                     rst,
  input  logic                     smp_rst,
  input  logic                     scan_en,
  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,
  output logic                     req_level,
  output logic                     held_we,
  output logic [REG_ADDR_BITS-1:2] held_addr,
  output logic [31:0]              held_wdata,
  input  logic                     ack_level,
  input  logic [31:0]              held_rdata
);

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic ack_seen;
  logic acknowledged;
  logic start;
  logic finish;

  sync_2ff u_ack_sync (
    .clk (clk_reg),
    .d   (ack_level),
    .q   (ack_seen)
  );

  // A new request waits until the acknowledge of the last one has returned
  // to 0, which also covers one that a reset of this domain left behind.
  assign start  = reg_req && !acknowledged && !req_level && !ack_seen && !rst && !smp_rst;
  assign finish = req_level && ack_seen && !smp_rst;

  always_ff @(posedge clk_reg) begin
    if (rst) begin
      req_level    <= 1'b0;
      acknowledged <= 1'b0;
    end else begin
      if (start) begin
        req_level <= 1'b1;
      end else if (finish) begin
        req_level <= 1'b0;
      end
      if (finish) begin
        acknowledged <= 1'b1;
      end else if (!reg_req) begin
        acknowledged <= 1'b0;
      end
    end
  end

  // rst is asserted asynchronously, so reg_ack falls as soon as the register
  // reset begins rather than at the next clock edge.
  assign reg_ack = acknowledged & ~rst;

  // ==========================================================================
  // Held request and read data
  // ==========================================================================

  logic hold_clk;
  logic rdata_clk;

  clock_gate u_hold_gate (
    .clk       (clk_reg),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_we    <= reg_we;
    held_addr  <= reg_addr[REG_ADDR_BITS-1:2];
    held_wdata <= reg_wdata;
  end

  clock_gate u_rdata_gate (
    .clk       (clk_reg),
    .enable    (finish | rst),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= rst ? '0 : held_rdata;
  end

endmodule
