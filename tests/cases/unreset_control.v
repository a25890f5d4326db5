module fei (clk_link, rst_link_n, clk_fab, rst_fab_n, w_ds_valid, w_ds_flit, e_ds_valid, e_ds_flit,
  e_us_valid, e_us_flit, w_us_valid, w_us_flit, mon_valid, mon_code, mon_seq, ahb_hsel, ahb_haddr,
  ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, ahb_hreadyout, ahb_hresp, ahb_hrdata,
  irq, scan_en, scan_in, scan_out);
  input clk_link;
  input rst_link_n;
  input clk_fab;
  input rst_fab_n;
  input w_ds_valid;
  input [319:0] w_ds_flit;
  output e_ds_valid;
  output [319:0] e_ds_flit;
  input e_us_valid;
  input [319:0] e_us_flit;
  output w_us_valid;
  output [319:0] w_us_flit;
  output mon_valid;
  output [2:0] mon_code;
  output [7:0] mon_seq;
  input ahb_hsel;
  input [13:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [31:0] ahb_hwdata;
  input ahb_hready;
  output ahb_hreadyout;
  output ahb_hresp;
  output [31:0] ahb_hrdata;
  output irq;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire sticky_n;
  wire sticky;

  // the monitor flag holds itself and is never reset
  DFFHQNx1_ASAP7_75t_L \mon_sticky$_DFF_P_ (.CLK(clk_link), .D(sticky), .QN(sticky_n));
  INVx1_ASAP7_75t_L u_invert (.A(sticky_n), .Y(sticky));
  assign mon_valid = sticky;
  assign e_ds_valid = 1'b0;
  assign w_us_valid = 1'b0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign irq = 1'b0;
  assign e_ds_flit = 320'b0;
  assign w_us_flit = 320'b0;
  assign mon_code = 3'b0;
  assign mon_seq = 8'b0;
  assign ahb_hrdata = 32'b0;
  assign scan_out = 16'b0;
endmodule
