// ============================================================================
// trg_slice_regs.sv : slice registers, counters and cfg bus slave
// ============================================================================

module trg_slice_regs
  import trg_pkg::*;
(
  input  logic                         clk_smp,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         cfg_req,
  input  logic                         cfg_we,
  input  logic [CFG_ADDR_BITS-1:0]     cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic                         cfg_ack,
  output logic [31:0]                  cfg_rdata,
  output logic                         auto_level,
  output logic                         hist_clear,
  output logic [7:0]                   manual_low,
  output logic [7:0]                   manual_high,
  output logic [7:0]                   fraction_low,
  output logic [7:0]                   fraction_high,
  output logic [31:0]                  mode_min,
  output logic [31:0]                  aging_threshold,
  output logic [3*TIME_BITS-1:0]       run_limits,
  output logic [8*2*TIME_BITS-1:0]     windows,
  input  logic [4:0]                   edge_count,
  input  logic [4:0]                   drop_count,
  input  logic [4:0]                   violation_count,
  input  logic [7:0]                   level_low,
  input  logic [7:0]                   level_high,
  input  logic                         auto_in_use,
  input  logic                         walk_busy,
  input  logic [7:0]                   base_mode,
  input  logic [7:0]                   top_mode,
  input  logic [7:0]                   mid_level,
  input  logic [31:0]                  base_count,
  input  logic [31:0]                  top_count,
  output logic                         bin_read_req,
  output logic                         bin_read_top,
  output logic [7:0]                   bin_read_index,
  input  logic                         bin_read_done,
  input  logic [31:0]                  bin_read_count
);

  // ==========================================================================
  // Register map, word addresses
  // ==========================================================================

  localparam int CONFIG_WORDS = 16;

  localparam logic [CFG_ADDR_BITS-1:0] ADDR_CTRL       = 10'h000;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_CLEAR      = 10'h001;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_LEVELS     = 10'h002;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_FRACTIONS  = 10'h003;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_MODE_MIN   = 10'h004;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_AGING      = 10'h005;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_RUN_A      = 10'h006;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_RUN_B      = 10'h007;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_WINDOW     = 10'h008;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_STATUS     = 10'h010;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_MODES      = 10'h011;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_BASE_COUNT = 10'h012;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_TOP_COUNT  = 10'h013;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_EDGES      = 10'h014;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_DROPPED    = 10'h015;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_VIOLATIONS = 10'h016;

  // Configuration words 0x000 to 0x03C, by word address
  function automatic logic [31:0] field_mask(input int address);
    case (address)
      0:       return 32'h0000_0001;
      1:       return 32'h0000_0000;
      2, 3, 7: return 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input int address);
    case (address)
      0, 1:    return 32'h0000_0000;
      2:       return 32'h0000_C040;
      3:       return 32'h0000_CC33;
      4:       return 32'h0000_0100;
      5:       return 32'h8000_0000;
      6:       return 32'h0028_0018;
      7:       return 32'h0000_0048;
      default: return 32'hFFFF_0000;
    endcase
  endfunction

  logic        access_start;
  logic        write_start;
  logic        read_start;
  logic        bin_start;
  logic [31:0] config_word [CONFIG_WORDS];
  logic [4:0]  edge_increment;
  logic [4:0]  drop_increment;
  logic [4:0]  violation_increment;
  logic [31:0] edges;
  logic [31:0] dropped;
  logic [31:0] violations;
  logic [31:0] read_value;

  // ==========================================================================
  // Bus slave
  // ==========================================================================

  // Start once per request, since cfg_req stays high until it sees cfg_ack
  assign access_start = cfg_req & ~cfg_ack & ~bin_read_req;
  assign write_start = access_start & cfg_we;
  assign read_start = access_start & ~cfg_we & ~cfg_addr[9];
  assign bin_start = access_start & ~cfg_we & cfg_addr[9];

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      cfg_ack <= 1'b0;
    end else if (cfg_ack && !cfg_req) begin
      cfg_ack <= 1'b0;
    end else if (write_start || read_start || bin_read_done) begin
      cfg_ack <= 1'b1;
    end
  end

  // Read data is 0 whenever cfg_ack is low
  always_ff @(posedge clk_smp) begin
    if (rst) begin
      cfg_rdata <= '0;
    end else if (read_start) begin
      cfg_rdata <= read_value;
    end else if (bin_read_done) begin
      cfg_rdata <= bin_read_count;
    end else if (cfg_ack && !cfg_req) begin
      cfg_rdata <= '0;
    end
  end

  // Bin reads, 0x800 top and 0xC00 base
  always_ff @(posedge clk_smp) begin
    if (rst) begin
      bin_read_req <= 1'b0;
    end else if (bin_read_done) begin
      bin_read_req <= 1'b0;
    end else if (bin_start) begin
      bin_read_req <= 1'b1;
    end
  end

  assign bin_read_top = ~cfg_addr[8];
  assign bin_read_index = cfg_addr[7:0];

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  // Each word has its own clock gate. Reset opens the gate, because a gated
  // register would otherwise never see it.
  for (genvar address = 0; address < CONFIG_WORDS; address++) begin : g_config
    if (field_mask(address) != '0) begin : g_stored
      logic        write_word;
      logic        word_clk;
      logic [31:0] stored;

      assign write_word = write_start & (cfg_addr == CFG_ADDR_BITS'(address));

      clock_gate u_gate (
        .clk       (clk_smp),
        .enable    (write_word | rst),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored <= rst ? reset_value(address) : cfg_wdata & field_mask(address);
      end

      assign config_word[address] = stored;
    end else begin : g_empty
      assign config_word[address] = '0;
    end
  end

  assign auto_level = config_word[ADDR_CTRL[3:0]][0];
  assign manual_low = config_word[ADDR_LEVELS[3:0]][7:0];
  assign manual_high = config_word[ADDR_LEVELS[3:0]][15:8];
  assign fraction_low = config_word[ADDR_FRACTIONS[3:0]][7:0];
  assign fraction_high = config_word[ADDR_FRACTIONS[3:0]][15:8];
  assign mode_min = config_word[ADDR_MODE_MIN[3:0]];
  assign aging_threshold = config_word[ADDR_AGING[3:0]];
  assign run_limits = {config_word[ADDR_RUN_B[3:0]][TIME_BITS-1:0], config_word[ADDR_RUN_A[3:0]]};

  for (genvar window = 0; window < 8; window++) begin : g_window
    assign windows[32*window +: 32] = config_word[ADDR_WINDOW[3:0] + window];
  end

  // Histogram clear, a one-cycle pulse
  always_ff @(posedge clk_smp) begin
    if (rst) begin
      hist_clear <= 1'b0;
    end else begin
      hist_clear <= write_start & (cfg_addr == ADDR_CLEAR) & cfg_wdata[0];
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  function automatic logic [31:0] saturating_sum(
    input logic [31:0] count,
    input logic [4:0]  increment
  );
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(increment);
    return sum[31:0] | {32{sum[32]}};
  endfunction

  always_ff @(posedge clk_smp) begin
    if (rst) begin
      edge_increment <= '0;
      drop_increment <= '0;
      violation_increment <= '0;
    end else begin
      edge_increment <= edge_count;
      drop_increment <= drop_count;
      violation_increment <= violation_count;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (rst || (write_start && cfg_addr == ADDR_EDGES)) begin
      edges <= '0;
    end else begin
      edges <= saturating_sum(edges, edge_increment);
    end
  end

  always_ff @(posedge clk_smp) begin
    if (rst || (write_start && cfg_addr == ADDR_DROPPED)) begin
      dropped <= '0;
    end else begin
      dropped <= saturating_sum(dropped, drop_increment);
    end
  end

  always_ff @(posedge clk_smp) begin
    if (rst || (write_start && cfg_addr == ADDR_VIOLATIONS)) begin
      violations <= '0;
    end else begin
      violations <= saturating_sum(violations, violation_increment);
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  always_comb begin
    read_value = '0;
    if (cfg_addr[CFG_ADDR_BITS-1:4] == '0) begin
      read_value = config_word[cfg_addr[3:0]];
    end
    case (cfg_addr)
      ADDR_STATUS:     read_value = {14'd0, walk_busy, auto_in_use, level_high, level_low};
      ADDR_MODES:      read_value = {8'd0, mid_level, top_mode, base_mode};
      ADDR_BASE_COUNT: read_value = base_count;
      ADDR_TOP_COUNT:  read_value = top_count;
      ADDR_EDGES:      read_value = edges;
      ADDR_DROPPED:    read_value = dropped;
      ADDR_VIOLATIONS: read_value = violations;
      default:         ;
    endcase
  end

endmodule
