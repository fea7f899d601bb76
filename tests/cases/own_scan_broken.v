// ============================================================================
// own_scan_broken.v : stitched netlist with one broken link
// ============================================================================

module own_scan (clk, rst_n, scan_en, enable, d, scan_in, scan_out, q);
  input clk;
  input rst_n;
  input scan_en;
  input enable;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output q;
  wire clk_buf;
  wire clk_gated;
  wire sync_first;
  wire sync_second;
  wire head0;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire d1;

  BUFx4_ASAP7_75t_R ckbuf (.A(clk), .Y(clk_buf));
  ICGx1_ASAP7_75t_L gate (.CLK(clk_buf), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));
  DFFASRHQNx1_ASAP7_75t_L sync0 (.CLK(clk_buf), .D(1'b0), .RESETN(1'b1), .SETN(rst_n), .QN(sync_first));
  DFFASRHQNx1_ASAP7_75t_L sync1 (.CLK(clk_buf), .D(sync_first), .RESETN(1'b1), .SETN(rst_n), .QN(sync_second));
  BUFx2_ASAP7_75t_SL scan_in_buffer0 (.A(scan_in[0]), .Y(head0));
  SDFHx1_ASAP7_75t_L \stage_a[0] (.CLK(clk_buf), .D(d), .SE(scan_en), .SI(head0), .QN(n0));
  SDFHx2_ASAP7_75t_L \u_unit.stage_a[1] (.CLK(clk_buf), .D(n0), .SE(scan_en), .SI(d), .QN(n1));
  SDFHx1_ASAP7_75t_R stage_b (.CLK(clk_buf), .D(d1), .SE(scan_en), .SI(n1), .QN(n2));
  BUFx2_ASAP7_75t_L scan_out_buffer0 (.A(n2), .Y(scan_out[0]));
  AO21x1_ASAP7_75t_L logic0 (.A1(n0), .A2(n1), .B(sync_second), .Y(d1));
  SDFHx1_ASAP7_75t_L gated0 (.CLK(clk_gated), .D(d1), .SE(scan_en), .SI(scan_in[1]), .QN(n3));
  SDFHx1_ASAP7_75t_L gated1 (.CLK(clk_gated), .D(n3), .SE(scan_en), .SI(n3), .QN(n4));
  INVx1_ASAP7_75t_L out_inverter (.A(n4), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_L out_buffer (.A(n2), .Y(q));
endmodule
