module fei_mask #(
  parameter int RULES = 12
) (
  input  logic clk,
  input  logic scan_en,
  input  logic s2_load,
  input  logic [RULES-1:0][fei_pkg::POINTER_BITS-1:0] s2_pointers,
  input  logic s3_load,
  input  logic s3_any,
  output logic [fei_pkg::FLIT_BITS-1:0] s4_mask
);

  localparam int GROUPS = (RULES + 3) / 4;

  // pointer fields
  logic [RULES-1:0][1:0][4:0] high_select;
  logic [RULES-1:0][1:0][7:0] low_select;
  logic [RULES-1:0][1:0][7:0] vector;

  for (genvar r = 0; r < RULES; r++) begin : g_rule
    logic [1:0][5:0] byte_index;

    assign byte_index[0] = s2_pointers[r][5:0];
    assign byte_index[1] = s2_pointers[r][19:14];
    assign vector[r][0] = s2_pointers[r][13:6];
    assign vector[r][1] = s2_pointers[r][27:20];

    for (genvar p = 0; p < 2; p++) begin : g_pointer
      for (genvar q = 0; q < 5; q++) begin : g_high
        assign high_select[r][p][q] = byte_index[p][5:3] == q;
      end
      for (genvar h = 0; h < 8; h++) begin : g_low
        assign low_select[r][p][h] = byte_index[p][2:0] == h;
      end
    end
  end

  // decode and or within groups of four rules
  logic [GROUPS-1:0][fei_pkg::FLIT_BITS-1:0] partial;

  always_comb begin
    partial = '0;
    for (int r = 0; r < RULES; r++) begin
      for (int p = 0; p < 2; p++) begin
        for (int b = 0; b < 40; b++) begin
          partial[r/4][8*b +: 8] = partial[r/4][8*b +: 8] | ({8{high_select[r][p][b/8] & low_select[r][p][b%8]}} & vector[r][p]);
        end
      end
    end
  end

  // s3
  logic s3_clock;
  logic [GROUPS-1:0][fei_pkg::FLIT_BITS-1:0] s3_partial;

  fei_clock_gate u_s3_gate (
    .clk     (clk),
    .enable  (s2_load),
    .scan_en (scan_en),
    .gclk    (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_partial <= partial;
  end

  // Partial masks are loaded only for flits that some rule hit, so a flit
  // without hits takes a zero mask here instead.
  logic [fei_pkg::FLIT_BITS-1:0] combined;

  always_comb begin
    combined = '0;
    for (int g = 0; g < GROUPS; g++) begin
      combined = combined | s3_partial[g];
    end
  end

  // s4
  logic s4_clock;

  fei_clock_gate u_s4_gate (
    .clk     (clk),
    .enable  (s3_load),
    .scan_en (scan_en),
    .gclk    (s4_clock)
  );

  always_ff @(posedge s4_clock) begin
    s4_mask <= s3_any ? combined : '0;
  end

endmodule
