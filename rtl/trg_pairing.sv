// ============================================================================
// trg_pairing.sv : pairs crossings into edges, carried across cycles
// ============================================================================

module trg_pairing
  import trg_pkg::*;
#(
  parameter int AGE_BITS = 10
) (
  input  logic                      clk_smp,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      in_restart,
  input  logic [LANES-1:0]          in_low,
  input  logic [LANES-1:0]          in_high,
  input  logic [LANES-1:0]          in_fall,
  input  logic [3*LANES-1:0]        eighth_low,
  input  logic [3*LANES-1:0]        eighth_high,
  output logic                      out_restart,
  output logic [LANES-1:0]          lane_edge,
  output logic [LANES-1:0]          lane_fall,
  output logic [POS_BITS*LANES-1:0] lane_open,
  output logic [3*LANES-1:0]        lane_close,
  output logic                      edge_carried,
  output logic [AGE_BITS-1:0]       edge_age,
  output logic                      opener_out
);

  localparam int SCAN_LEVELS = $clog2(LANES);
  localparam int LANE_BITS   = POS_BITS - 3;

  // ==========================================================================
  // Crossings of each lane
  // ==========================================================================

  // A rising lane crosses low then high and a falling lane high then low, so
  // the first level crossed in the direction of the lane opens an edge and
  // the second closes it. A lane that ends on a closing crossing leaves
  // nothing open for the lanes after it.
  logic [LANES-1:0]    opener;
  logic [LANES-1:0]    closer;
  logic [2:0]          opener_eighth [LANES];
  logic [2:0]          closer_eighth [LANES];
  logic [LANES-1:0]    lane_any;
  logic [LANES-1:0]    lane_ends_open;
  logic [POS_BITS-1:0] opener_pos    [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (in_fall[l]) begin
        opener[l]        = in_high[l];
        closer[l]        = in_low[l];
        opener_eighth[l] = eighth_high[3*l +: 3];
        closer_eighth[l] = eighth_low[3*l +: 3];
      end else begin
        opener[l]        = in_low[l];
        closer[l]        = in_high[l];
        opener_eighth[l] = eighth_low[3*l +: 3];
        closer_eighth[l] = eighth_high[3*l +: 3];
      end
      lane_any[l]       = opener[l] | closer[l];
      lane_ends_open[l] = opener[l] & ~closer[l];
      opener_pos[l]     = {LANE_BITS'(l), opener_eighth[l]};
    end
  end

  // ==========================================================================
  // Find-last over the lanes
  // ==========================================================================

  // Kogge-Stone scan: level k holds the last crossing among the 2^k lanes
  // ending at each lane, as found, opening, falling and position.
  logic [LANES-1:0]    scan_found [SCAN_LEVELS+1];
  logic [LANES-1:0]    scan_open  [SCAN_LEVELS+1];
  logic [LANES-1:0]    scan_fall  [SCAN_LEVELS+1];
  logic [POS_BITS-1:0] scan_pos   [SCAN_LEVELS+1][LANES];

  always_comb begin
    scan_found[0] = lane_any;
    scan_open[0]  = lane_ends_open;
    scan_fall[0]  = in_fall;
    for (int l = 0; l < LANES; l++) begin
      scan_pos[0][l] = opener_pos[l];
    end
    for (int k = 0; k < SCAN_LEVELS; k++) begin
      for (int l = 0; l < LANES; l++) begin
        if (l >= (1 << k) && !scan_found[k][l]) begin
          scan_found[k+1][l] = scan_found[k][l - (1 << k)];
          scan_open[k+1][l]  = scan_open[k][l - (1 << k)];
          scan_fall[k+1][l]  = scan_fall[k][l - (1 << k)];
          scan_pos[k+1][l]   = scan_pos[k][l - (1 << k)];
        end else begin
          scan_found[k+1][l] = scan_found[k][l];
          scan_open[k+1][l]  = scan_open[k][l];
          scan_fall[k+1][l]  = scan_fall[k][l];
          scan_pos[k+1][l]   = scan_pos[k][l];
        end
      end
    end
  end

  // ==========================================================================
  // Carried crossing
  // ==========================================================================

  logic                carry_open;
  logic                carry_fall;
  logic [POS_BITS-1:0] carry_pos;
  logic [AGE_BITS-1:0] carry_age;
  logic                carry_live;
  logic                last_found;
  logic                last_open;
  logic                last_fall;
  logic [POS_BITS-1:0] last_pos;

  // A restart marks the first valid cycle after an invalid one, a reset or a
  // change of levels, and drops the carried crossing. The age counts the
  // cycles since the carried crossing up to 1023. The edge time saturates
  // from 511, but the run length of the next edge needs the age exact to 513.
  assign carry_live = carry_open & ~in_restart;
  assign last_found = scan_found[SCAN_LEVELS][LANES-1];
  assign last_open  = scan_open[SCAN_LEVELS][LANES-1];
  assign last_fall  = scan_fall[SCAN_LEVELS][LANES-1];
  assign last_pos   = scan_pos[SCAN_LEVELS][LANES-1];

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      carry_open <= 1'b0;
    end else if (last_found) begin
      carry_open <= last_open;
    end else begin
      carry_open <= carry_live;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (last_found) begin
      carry_fall <= last_fall;
      carry_pos  <= last_pos;
      carry_age  <= AGE_BITS'(1);
    end else if (carry_open && carry_age != '1) begin
      carry_age  <= carry_age + 1'b1;
    end
  end

  // ==========================================================================
  // Edges
  // ==========================================================================

  // A closing crossing makes an edge when the crossing just before it opens
  // in the same direction. Within a lane that is the lane's own opener,
  // otherwise the last crossing of the lanes below, or the carried one when
  // this cycle has none before it.
  logic [LANES-1:0]    edge_found;
  logic [LANES-1:0]    edge_from_carry;
  logic [POS_BITS-1:0] edge_open [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (opener[l] && closer[l]) begin
        edge_found[l]      = 1'b1;
        edge_from_carry[l] = 1'b0;
        edge_open[l]       = opener_pos[l];
      end else if (l > 0 && scan_found[SCAN_LEVELS][l-1]) begin
        edge_found[l]      = closer[l] & scan_open[SCAN_LEVELS][l-1] & (scan_fall[SCAN_LEVELS][l-1] == in_fall[l]);
        edge_from_carry[l] = 1'b0;
        edge_open[l]       = scan_pos[SCAN_LEVELS][l-1];
      end else begin
        edge_found[l]      = closer[l] & carry_live & (carry_fall == in_fall[l]);
        edge_from_carry[l] = edge_found[l];
        edge_open[l]       = carry_pos;
      end
    end
  end

  // ==========================================================================
  // Stage 6 registers
  // ==========================================================================

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      out_restart  <= 1'b0;
      lane_edge    <= '0;
      edge_carried <= 1'b0;
      opener_out   <= 1'b0;
    end else begin
      out_restart  <= in_restart;
      lane_edge    <= edge_found;
      edge_carried <= |edge_from_carry;
      opener_out   <= last_found & last_open;
    end
  end

  always_ff @(posedge clk_smp) begin
    edge_age <= carry_age;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                lane_clk;
    logic                fall_q;
    logic [POS_BITS-1:0] open_q;
    logic [2:0]          close_q;

    clock_gate u_lane_gate (
      .clk       (clk_smp),
      .enable    (in_low[l] | in_high[l]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      fall_q  <= in_fall[l];
      open_q  <= edge_open[l];
      close_q <= closer_eighth[l];
    end

    assign lane_fall[l]                      = fall_q;
    assign lane_open[l*POS_BITS +: POS_BITS] = open_q;
    assign lane_close[3*l +: 3]              = close_q;
  end

endmodule
