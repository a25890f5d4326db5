module fei_crc (
  input  logic [fei_pkg::BODY_BITS-1:0] data,
  output logic [15:0] crc
);

  localparam logic [15:0][fei_pkg::BODY_BITS-1:0] TAPS = fei_pkg::crc_matrix();

  for (genvar k = 0; k < 16; k++) begin : g_bit
    assign crc[k] = ^(data & TAPS[k]);
  end

endmodule
