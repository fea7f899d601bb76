// ============================================================================
// own_sta_leaf.v : small gate netlist of a hardened block
// ============================================================================

module own_leaf (clk, scan_en, enable, d, q);
  input clk;
  input scan_en;
  input enable;
  input d;
  output q;
  wire clk_buf;
  wire clk_gated;
  wire n0;
  wire n1;
  wire q_n;

  BUFx4_ASAP7_75t_L ckbuf (.A(clk), .Y(clk_buf));
  ICGx1_ASAP7_75t_L gate (.CLK(clk_buf), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));
  SDFHx1_ASAP7_75t_L r0 (.CLK(clk_buf), .D(d), .SE(scan_en), .SI(d), .QN(n0));
  INVx1_ASAP7_75t_L i0 (.A(n0), .Y(n1));
  SDFHx1_ASAP7_75t_L r1 (.CLK(clk_gated), .D(n1), .SE(scan_en), .SI(n1), .QN(q_n));
  INVx1_ASAP7_75t_L i1 (.A(q_n), .Y(q));
endmodule
