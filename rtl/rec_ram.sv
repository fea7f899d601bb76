// ============================================================================
// rec_ram.sv : one bank of the record buffer
// ============================================================================

module rec_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Scan shift must not disturb the stored records
  logic macro_enable;
  logic macro_write;

  assign macro_enable = enable & ~scan_en;
  assign macro_write  = write & ~scan_en;

  fakeram_256x64 u_mem (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (address),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
