module fei_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // level synchronizer, so assertion and release both take two edges
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule
