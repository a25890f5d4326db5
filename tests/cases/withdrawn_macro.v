module replay_bank (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_bank0 (
    .rclk(clk), .ren_in(1'b1), .raddr_in(address[5:0]), .rdata_out(read_data),
    .wclk(clk), .wen_in(write_enable), .waddr_in(address[5:0]), .wdata_in(write_data),
    .wmask_in(64'hffffffffffffffff)
  );

  fakeregfile_128x64 \u_bank1.macro  (
    .rclk(clk), .ren_in(1'b1), .raddr_in(address), .rdata_out(),
    .wclk(clk), .wen_in(write_enable), .waddr_in(address), .wdata_in(write_data),
    .wmask_in(64'hffffffffffffffff)
  );

endmodule
