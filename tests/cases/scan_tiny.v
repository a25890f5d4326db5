module fei (clk_link, clk_fab, rst_link_n, rst_fab_n, data, scan_en, scan_in, scan_out);
  input clk_link;
  input clk_fab;
  input rst_link_n;
  input rst_fab_n;
  input data;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire f0_n, f1_n, f2_n, g0_n, g1_n, lockup, h0_n, h1_n;

  SDFHx1_ASAP7_75t_L f0 (.CLK(clk_link), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(f0_n));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk_link), .D(f0_n), .SE(scan_en), .SI(f0_n), .QN(f1_n));
  SDFHx1_ASAP7_75t_L f2 (.CLK(clk_link), .D(f1_n), .SE(scan_en), .SI(f1_n), .QN(f2_n));
  BUFx2_ASAP7_75t_L scan_out0 (.A(f2_n), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L g0 (.CLK(clk_fab), .D(rst_fab_n), .SE(scan_en), .SI(scan_in[1]), .QN(g0_n));
  SDFHx1_ASAP7_75t_L g1 (.CLK(clk_fab), .D(g0_n), .SE(scan_en), .SI(g0_n), .QN(g1_n));
  DLLx1_ASAP7_75t_L lockup0 (.CLK(clk_fab), .D(g1_n), .Q(lockup));
  SDFHx1_ASAP7_75t_L h0 (.CLK(clk_link), .D(rst_link_n), .SE(scan_en), .SI(lockup), .QN(h0_n));
  SDFHx1_ASAP7_75t_L h1 (.CLK(clk_link), .D(h0_n), .SE(scan_en), .SI(h0_n), .QN(h1_n));
  BUFx2_ASAP7_75t_L scan_out1 (.A(h1_n), .Y(scan_out[1]));
endmodule
