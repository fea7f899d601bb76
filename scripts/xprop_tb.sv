// ============================================================================
// xprop_tb.sv : four-state reset test of the top level
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  import trg_pkg::*;

  // Minimum reset length and zeroing walk
  localparam realtime SMP_PERIOD   = 0.941;
  localparam realtime REG_PERIOD   = 5.0;
  localparam realtime RESET_LENGTH = 20.0;
  localparam int      WALK_CYCLES  = 128;
  localparam realtime RUN_LENGTH   = 1600.0;

  logic                                  clk_smp = 1'b0;
  logic                                  clk_reg = 1'b0;
  logic                                  rst_smp_n;
  logic                                  rst_reg_n;
  logic [CHANNELS-1:0]                   smp_valid;
  logic [CHANNELS*LANES*SAMPLE_BITS-1:0] smp_data;
  logic                                  trg_arm;
  logic                                  trg_holdoff;
  logic                                  trg_rec_valid;
  logic [RECORD_BITS-1:0]                trg_rec_data;
  logic                                  reg_req;
  logic                                  reg_we;
  logic [REG_ADDR_BITS-1:0]              reg_addr;
  logic [31:0]                           reg_wdata;
  logic                                  reg_ack;
  logic [31:0]                           reg_rdata;
  logic                                  scan_en;
  logic [SCAN_PORTS-1:0]                 scan_in;
  logic [SCAN_PORTS-1:0]                 scan_out;

  saltarello_trg dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;

  initial begin
    #1.337;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Data inputs stay unknown while the block is in reset, so that only the
  // reset can make the control outputs known.
  initial begin
    rst_smp_n   = 1'b0;
    rst_reg_n   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    smp_valid   = '0;
    smp_data    = 'x;
    trg_arm     = 1'b0;
    trg_holdoff = 1'b0;
    reg_req     = 1'b0;
    reg_we      = 1'bx;
    reg_addr    = 'x;
    reg_wdata   = 'x;
    #(RESET_LENGTH);
    rst_smp_n = 1'b1;
    rst_reg_n = 1'b1;
  end

  // Square wave of eight samples low and eight high on every channel, with a
  // slow edge across three lanes
  int unsigned cycle = 0;

  always @(negedge clk_smp) begin
    if (rst_smp_n) begin
      cycle <= cycle + 1;
      smp_valid <= '1;
      trg_arm <= 1'b1;
      for (int lane = 0; lane < CHANNELS * LANES; lane++) begin
        case ((lane + cycle) % 16)
          0, 1, 2, 3, 4, 5, 6: smp_data[8*lane +: 8] <= 8'h20;
          7:                   smp_data[8*lane +: 8] <= 8'h60;
          8:                   smp_data[8*lane +: 8] <= 8'hA0;
          default:             smp_data[8*lane +: 8] <= 8'hE0;
        endcase
      end
    end
  end

  // Register accesses once the walk is over: enable the trigger on any
  // violation, narrow the windows of slice 0, and read its status and a
  // bin of each histogram, which the walk must have zeroed
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge clk_reg);
    reg_req   <= 1'b1;
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    wait (reg_ack === 1'b1);
    if (!write) begin
      check("reg_rdata", reg_rdata);
    end
    @(posedge clk_reg);
    reg_req   <= 1'b0;
    reg_we    <= 1'bx;
    reg_addr  <= 'x;
    reg_wdata <= 'x;
    wait (reg_ack === 1'b0);
  endtask

  bit accesses_done = 1'b0;

  initial begin
    #(RESET_LENGTH + WALK_CYCLES * SMP_PERIOD + 50.0);
    access(1'b1, 16'h0008, 32'h0000_FFFE);
    for (int window = 0; window < 8; window++) begin
      access(1'b1, 16'h1020 + 4 * window, 32'h0004_0002);
    end
    access(1'b1, 16'h0004, 32'h0000_0001);
    access(1'b0, 16'h1040, 32'h0);
    access(1'b0, 16'h1880, 32'h0);
    access(1'b0, 16'h1C80, 32'h0);
    access(1'b0, 16'h0038, 32'h0);
    accesses_done = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  realtime check_start = RESET_LENGTH + WALK_CYCLES * SMP_PERIOD;
  int      errors = 0;
  int      samples = 0;
  int      triggers = 0;

  task automatic check(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("XPROP FAIL %s = %0b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk_smp) begin
    if ($realtime >= check_start) begin
      samples++;
      triggers += (trg_rec_valid === 1'b1);
      check("trg_rec_valid", trg_rec_valid);
      check("scan_out", scan_out);
      check("u_slice0.evt_valid", dut.u_slice0.evt_valid);
      check("u_slice1.evt_valid", dut.u_slice1.evt_valid);
      check("u_slice2.evt_valid", dut.u_slice2.evt_valid);
      check("u_slice3.evt_valid", dut.u_slice3.evt_valid);
      check("u_slice0.cfg_ack", dut.u_slice0.cfg_ack);
      check("u_slice1.cfg_ack", dut.u_slice1.cfg_ack);
      check("u_slice2.cfg_ack", dut.u_slice2.cfg_ack);
      check("u_slice3.cfg_ack", dut.u_slice3.cfg_ack);
    end
  end

  always @(negedge clk_reg) begin
    if ($realtime >= check_start) begin
      check("reg_ack", reg_ack);
    end
  end

  initial begin
    $display("xprop: reset %0.1f ns, checked from %0.3f ns to %0.1f ns", RESET_LENGTH, check_start, RUN_LENGTH);
    #(RUN_LENGTH);
    if (samples == 0) begin
      errors++;
      $display("XPROP FAIL no sample clock edge was checked");
    end
    if (!accesses_done) begin
      errors++;
      $display("XPROP FAIL register accesses still open at the end of the run");
    end
    if (triggers == 0) begin
      errors++;
      $display("XPROP FAIL no trigger record in the run");
    end
    $display("FIGURE xprop_checked_cycles %0d", samples);
    $display("FIGURE xprop_triggers %0d", triggers);
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL %0d unknown values", errors);
    end
    $finish;
  end

endmodule
