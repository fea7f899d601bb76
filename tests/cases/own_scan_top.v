// ============================================================================
// own_scan_top.v : small stitched top around one hardened block
// ============================================================================

module own_scan_top (clk, rst_n, scan_en, d, scan_in, scan_out, q);
  input clk;
  input rst_n;
  input scan_en;
  input d;
  input [2:0] scan_in;
  output [2:0] scan_out;
  output q;
  wire clk_root;
  wire block_q;
  wire head2;
  wire t0;
  wire t1;

  BUFx4_ASAP7_75t_L ckroot (.A(clk), .Y(clk_root));
  own_scan u_slice0 (.clk(clk_root), .rst_n(rst_n), .scan_en(scan_en), .enable(d), .d(d),
    .scan_in(scan_in[1:0]), .scan_out(scan_out[1:0]), .q(block_q));
  BUFx2_ASAP7_75t_L scan_in_buffer2 (.A(scan_in[2]), .Y(head2));
  SDFHx1_ASAP7_75t_L \top_reg[0] (.CLK(clk_root), .D(block_q), .SE(scan_en), .SI(head2), .QN(t0));
  SDFHx1_ASAP7_75t_L \top_reg[1] (.CLK(clk_root), .D(t0), .SE(scan_en), .SI(t0), .QN(t1));
  BUFx2_ASAP7_75t_L scan_out_buffer2 (.A(t1), .Y(scan_out[2]));
  INVx1_ASAP7_75t_L out_inverter (.A(t1), .Y(q));
endmodule
