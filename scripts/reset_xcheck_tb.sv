`timescale 1ps/1ps

module reset_xcheck_tb;

  localparam real LINK_PERIOD = 740.7;
  localparam real FABRIC_PERIOD = 2500.0;
  localparam real RESET_LENGTH = 20100.0;
  localparam int CHECK_LINK_CYCLES = 200;

  logic clk_link = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_link_n = 1'b0;
  logic rst_fab_n = 1'b0;

  always #(LINK_PERIOD / 2) clk_link = ~clk_link;
  always #(FABRIC_PERIOD / 2) clk_fab = ~clk_fab;

  logic         e_ds_valid;
  logic [319:0] e_ds_flit;
  logic         w_us_valid;
  logic [319:0] w_us_flit;
  logic         mon_valid;
  logic [2:0]   mon_code;
  logic [7:0]   mon_seq;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [15:0]  scan_out;

  fei dut (
    .clk_link      (clk_link),
    .rst_link_n    (rst_link_n),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .w_ds_valid    (1'b0),
    .w_ds_flit     (320'b0),
    .e_ds_valid    (e_ds_valid),
    .e_ds_flit     (e_ds_flit),
    .e_us_valid    (1'b0),
    .e_us_flit     (320'b0),
    .w_us_valid    (w_us_valid),
    .w_us_flit     (w_us_flit),
    .mon_valid     (mon_valid),
    .mon_code      (mon_code),
    .mon_seq       (mon_seq),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (14'b0),
    .ahb_htrans    (2'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (16'b0),
    .scan_out      (scan_out)
  );

  wire [5:0] controls = {e_ds_valid, w_us_valid, mon_valid, ahb_hreadyout, ahb_hresp, irq};
  string names [6] = '{"e_ds_valid", "w_us_valid", "mon_valid", "ahb_hreadyout", "ahb_hresp", "irq"};

  int unknown_cycles = 0;

  // both resets are held from power-up for their minimum length, released clear of any clock edge
  initial begin
    #(RESET_LENGTH);
    rst_fab_n = 1'b1;
    rst_link_n = 1'b1;

    repeat (CHECK_LINK_CYCLES) begin
      @(negedge clk_link);
      for (int i = 0; i < 6; i++) begin
        if ($isunknown(controls[5 - i])) begin
          unknown_cycles++;
          if (unknown_cycles <= 10) $display("XCHECK unknown %s at %0t ps", names[i], $time);
        end
      end
    end

    if (unknown_cycles != 0) begin
      $display("XCHECK FAIL: %0d unknown control outputs after both resets", unknown_cycles);
      $error("control output unknown after reset");
    end else begin
      $display("XCHECK PASS: every control output known for %0d link cycles after both resets",
               CHECK_LINK_CYCLES);
    end
    $finish;
  end

endmodule
