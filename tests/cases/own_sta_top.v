// ============================================================================
// own_sta_top.v : small top netlist with two hardened blocks
// ============================================================================

module own_top (clk, scan_en, enable, din, dout);
  input clk;
  input enable;
  input scan_en;
  input din;
  output dout;
  wire clk_root;
  wire a;
  wire b;
  wire c;
  wire e;

  BUFx4_ASAP7_75t_L ckroot (.A(clk), .Y(clk_root));
  SDFHx1_ASAP7_75t_L r_in (.CLK(clk_root), .D(din), .SE(scan_en), .SI(din), .QN(a));
  own_leaf u_slice0 (.clk(clk_root), .scan_en(scan_en), .enable(enable), .d(a), .q(b));
  own_leaf u_slice1 (.clk(clk_root), .scan_en(scan_en), .enable(enable), .d(b), .q(c));
  SDFHx1_ASAP7_75t_L r_out (.CLK(clk_root), .D(c), .SE(scan_en), .SI(c), .QN(e));
  INVx1_ASAP7_75t_L o (.A(e), .Y(dout));
endmodule
