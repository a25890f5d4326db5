module fei_lane #(
  parameter int RULES = 12
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [319:0] in_flit,
  // The arm bit of CTRL arrives as the arm and disarm pulses instead.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RULES-1:0][5:0] rule_ctrl,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [RULES-1:0][31:0] rule_match,
  input  logic [RULES-1:0][15:0] rule_seq,
  input  logic [RULES-1:0][31:0] rule_count,
  input  logic [RULES-1:0][31:0] rule_seed,
  input  logic [RULES-1:0][27:0] rule_pos,
  input  logic [RULES-1:0] rule_arm,
  input  logic [RULES-1:0] rule_disarm,
  output logic [RULES-1:0] rule_armed,
  output logic [RULES-1:0][31:0] rule_counts,
  output logic [RULES-1:0][31:0] rule_gen,
  output logic out_valid,
  output logic [319:0] out_flit,
  output logic s2_valid,
  output logic [319:0] s2_flit,
  output logic s2_clean,
  output logic s5_valid,
  output logic [15:0] s5_header,
  output logic [7:0] s5_number,
  output logic s5_out_clean,
  output logic s2_arrival_error,
  output logic s4_hit,
  output logic [319:0] s4_mask,
  output logic [15:0] s4_header,
  output logic s4_fixup,
  output logic [15:0] s4_hits,
  output logic [3:0] s4_lowest,
  output logic [29:0] s4_pointers,
  output logic [15:0] s4_arrival_syndrome,
  output logic [15:0] s5_lm
);

  localparam int BODY = fei_pkg::BODY_BITS;
  localparam logic [15:0] CRC_OFFSET = fei_pkg::crc_offset();

  // valid pipeline
  logic s1_valid;
  logic s3_valid;
  logic s4_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      out_valid <= s5_valid;
    end
  end

  // s1
  logic s1_clock;
  logic [319:0] s1_flit;

  fei_clock_gate u_s1_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_flit <= in_flit;
  end

  // rules
  logic [RULES-1:0] hit;
  logic [RULES-1:0] hit_fixup;
  logic [RULES-1:0][fei_pkg::POINTER_BITS-1:0] pointers;

  for (genvar r = 0; r < RULES; r++) begin : g_rule
    logic fixup;

    fei_rule u_rule (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .s1_valid  (s1_valid),
      .s1_header (s1_flit[15:0]),
      .ctrl      (rule_ctrl[r][5:1]),
      .match     (rule_match[r]),
      .seq       (rule_seq[r]),
      .count     (rule_count[r]),
      .seed      (rule_seed[r]),
      .pos       (rule_pos[r]),
      .arm       (rule_arm[r]),
      .disarm    (rule_disarm[r]),
      .armed     (rule_armed[r]),
      .counts    (rule_counts[r]),
      .gen       (rule_gen[r]),
      .hit       (hit[r]),
      .fixup     (fixup),
      .pointers  (pointers[r])
    );

    assign hit_fixup[r] = hit[r] && fixup;
  end

  // arrival check
  logic [15:0] s1_body_crc;
  logic [15:0] arrival_syndrome;

  fei_crc u_arrival_crc (
    .data (s1_flit[BODY-1:0]),
    .crc  (s1_body_crc)
  );

  assign arrival_syndrome = s1_body_crc ^ CRC_OFFSET ^ s1_flit[319:304];

  // s2
  logic s2_clock;
  logic [RULES-1:0] s2_hits;
  logic [RULES-1:0] s2_hit_fixup;
  logic [RULES-1:0][fei_pkg::POINTER_BITS-1:0] s2_pointers;
  logic [15:0] s2_syndrome;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_hits <= '0;
      s2_hit_fixup <= '0;
      s2_clean <= 1'b1;
    end else begin
      s2_hits <= hit;
      s2_hit_fixup <= hit_fixup;
      if (s1_valid) begin
        s2_clean <= arrival_syndrome == 16'h0000;
      end
    end
  end

  fei_clock_gate u_s2_gate (
    .clk     (clk),
    .enable  (s1_valid),
    .scan_en (scan_en),
    .gclk    (s2_clock)
  );

  // Pointers of rules that missed are zeroed, so the mask builder needs no hit input.
  always_ff @(posedge s2_clock) begin
    s2_flit <= s1_flit;
    s2_syndrome <= arrival_syndrome;
    for (int r = 0; r < RULES; r++) begin
      s2_pointers[r] <= hit[r] ? pointers[r] : '0;
    end
  end

  assign s2_arrival_error = s2_valid && !s2_clean;

  // lowest hit rule
  logic s2_any;
  logic [3:0] s2_lowest;
  logic [fei_pkg::POINTER_BITS-1:0] s2_lowest_pointers;

  assign s2_any = |s2_hits;

  always_comb begin
    s2_lowest = 4'd0;
    s2_lowest_pointers = '0;
    for (int r = RULES - 1; r >= 0; r--) begin
      if (s2_hits[r]) begin
        s2_lowest = 4'(r);
        s2_lowest_pointers = s2_pointers[r];
      end
    end
  end

  // s3
  logic s3_clock;
  logic [RULES-1:0] s3_hits;
  logic s3_any;
  logic s3_fixup;
  logic [319:0] s3_flit;
  logic [15:0] s3_syndrome;
  logic [3:0] s3_lowest;
  logic [fei_pkg::POINTER_BITS-1:0] s3_pointers;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_hits <= '0;
      s3_any <= 1'b0;
      s3_fixup <= 1'b0;
    end else begin
      s3_hits <= s2_hits;
      s3_any <= s2_any;
      s3_fixup <= |s2_hit_fixup;
    end
  end

  fei_clock_gate u_s3_gate (
    .clk     (clk),
    .enable  (s2_valid),
    .scan_en (scan_en),
    .gclk    (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_flit <= s2_flit;
    s3_syndrome <= s2_syndrome;
    s3_lowest <= s2_lowest;
    s3_pointers <= s2_lowest_pointers;
  end

  // mask builder, s3 and s4
  fei_mask #(
    .RULES (RULES)
  ) u_mask (
    .clk         (clk),
    .scan_en     (scan_en),
    .s2_load     (s2_valid && s2_any),
    .s2_pointers (s2_pointers),
    .s3_load     (s3_valid),
    .s3_any      (s3_any),
    .s4_mask     (s4_mask)
  );

  // s4
  logic s4_clock;
  logic [RULES-1:0] s4_rule_hits;
  logic [319:0] s4_flit;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_rule_hits <= '0;
      s4_hit <= 1'b0;
      s4_fixup <= 1'b0;
    end else begin
      s4_rule_hits <= s3_hits;
      s4_hit <= s3_any;
      s4_fixup <= s3_fixup;
    end
  end

  fei_clock_gate u_s4_gate (
    .clk     (clk),
    .enable  (s3_valid),
    .scan_en (scan_en),
    .gclk    (s4_clock)
  );

  always_ff @(posedge s4_clock) begin
    s4_flit <= s3_flit;
    s4_arrival_syndrome <= s3_syndrome;
    s4_lowest <= s3_lowest;
    s4_pointers <= s3_pointers;
  end

  assign s4_hits = 16'(s4_rule_hits);
  assign s4_header = s4_flit[15:0];

  // corruption and crc of the mask
  logic [15:0] mask_crc;
  logic [15:0] out_syndrome;

  fei_crc u_mask_crc (
    .data (s4_mask[BODY-1:0]),
    .crc  (mask_crc)
  );

  assign out_syndrome = s4_arrival_syndrome ^ s4_mask[319:304] ^ (s4_fixup ? 16'h0000 : mask_crc);

  // s5
  logic s5_clock;
  logic [BODY-1:0] s5_body;
  logic [15:0] s5_crc_field;
  logic s5_fixup;

  fei_clock_gate u_s5_gate (
    .clk     (clk),
    .enable  (s4_valid),
    .scan_en (scan_en),
    .gclk    (s5_clock)
  );

  always_ff @(posedge s5_clock) begin
    s5_body <= s4_flit[BODY-1:0] ^ s4_mask[BODY-1:0];
    s5_crc_field <= s4_flit[319:304] ^ s4_mask[319:304];
    s5_lm <= mask_crc;
    s5_fixup <= s4_fixup;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_out_clean <= 1'b1;
    end else if (s4_valid) begin
      s5_out_clean <= out_syndrome == 16'h0000;
    end
  end

  assign s5_header = s5_body[15:0];
  assign s5_number = s5_body[23:16];

  // s6
  logic s6_clock;

  fei_clock_gate u_s6_gate (
    .clk     (clk),
    .enable  (s5_valid),
    .scan_en (scan_en),
    .gclk    (s6_clock)
  );

  always_ff @(posedge s6_clock) begin
    out_flit <= {s5_crc_field ^ (s5_fixup ? s5_lm : 16'h0000), s5_body};
  end

endmodule
