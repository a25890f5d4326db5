module fei_predict #(
  parameter int RULES = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic s4_hit,
  input  logic [319:0] s4_mask,
  input  logic [15:0] s4_header,
  input  logic s4_fixup,
  // hit bits at and above RULES are zero and are not carried
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s4_hits,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0] s4_lowest,
  input  logic [29:0] s4_pointers,
  input  logic [15:0] s4_arrival_syndrome,
  input  logic [31:0] s4_time,
  input  logic [15:0] s5_lm,
  output logic record_valid,
  output logic [127:0] record
);

  localparam int BEATS = fei_pkg::BEATS;
  localparam int PAIRS = fei_pkg::PAIRS;
  localparam int SYMBOLS = fei_pkg::PAIR_SYMBOLS;
  localparam logic [255:0] DECODABLE = fei_pkg::hsiao_decodable();
  localparam logic [255:0][7:0] GF_LOG = fei_pkg::gf_log_table();
  localparam logic [7:0][71:0] HSIAO_TAPS = fei_pkg::hsiao_matrix();
  localparam logic [7:0][8*SYMBOLS-1:0] RS_TAPS = fei_pkg::rs_matrix();

  // {several bits set, any bit set} by a balanced tree
  function automatic logic [1:0] count_ones(input logic [63:0] bits);
    logic [63:0] any;
    logic [63:0] several;
    any = bits;
    several = '0;
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        several[i] = several[2*i] | several[2*i+1] | (any[2*i] & any[2*i+1]);
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    return {several[0], any[0]};
  endfunction

  function automatic logic several_set(input logic [63:0] bits);
    return count_ones(bits) >= 2'b10;
  endfunction

  // valid pipeline
  logic p1_valid;
  logic p2_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      p1_valid <= s4_hit;
      p2_valid <= p1_valid;
      record_valid <= p2_valid;
    end
  end

  // beat syndromes and error shapes
  logic [BEATS-1:0][7:0] beat_syndrome;
  logic [BEATS-1:0] data_zero;
  logic [BEATS-1:0] data_single;
  logic [BEATS-1:0] check_zero;
  logic [BEATS-1:0] check_single;

  for (genvar b = 0; b < BEATS; b++) begin : g_beat
    logic [71:0] error;
    logic [1:0] data_count;
    logic [1:0] check_count;

    assign error = s4_mask[16+72*b +: 72];

    for (genvar k = 0; k < 8; k++) begin : g_syndrome
      assign beat_syndrome[b][k] = ^(error & HSIAO_TAPS[k]);
    end

    assign data_count = count_ones(error[63:0]);
    assign check_count = count_ones(64'(error[71:64]));
    assign data_zero[b] = !data_count[0];
    assign data_single[b] = data_count == 2'b01;
    assign check_zero[b] = !check_count[0];
    assign check_single[b] = check_count == 2'b01;
  end

  // pair syndromes and symbol counts
  logic [PAIRS-1:0][7:0] pair_s0;
  logic [PAIRS-1:0][7:0] pair_s1;
  logic [PAIRS-1:0] pair_several;

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    logic [8*SYMBOLS-1:0] error;
    logic [SYMBOLS-1:0] symbol_nonzero;

    assign error = s4_mask[16+144*k +: 144];

    for (genvar i = 0; i < SYMBOLS; i++) begin : g_symbol
      assign symbol_nonzero[i] = |error[8*i +: 8];
    end

    always_comb begin
      pair_s0[k] = 8'h00;
      for (int i = 0; i < SYMBOLS; i++) begin
        pair_s0[k] = pair_s0[k] ^ error[8*i +: 8];
      end
    end

    for (genvar t = 0; t < 8; t++) begin : g_s1
      assign pair_s1[k][t] = ^(error & RS_TAPS[t]);
    end

    assign pair_several[k] = several_set(64'(symbol_nonzero));
  end


  // p1
  logic p1_clock;
  logic [BEATS-1:0][7:0] p1_beat_syndrome;
  logic [BEATS-1:0] p1_data_zero;
  logic [BEATS-1:0] p1_data_single;
  logic [BEATS-1:0] p1_check_zero;
  logic [BEATS-1:0] p1_check_single;
  logic [PAIRS-1:0][7:0] p1_pair_s0;
  logic [PAIRS-1:0][7:0] p1_pair_s1;
  logic [PAIRS-1:0] p1_pair_several;
  logic p1_header_changed;
  logic p1_body_changed;
  logic p1_data_flit;
  logic [15:0] p1_partial_syndrome;
  logic p1_fixup;
  logic p1_several_rules;
  logic p1_arrival_error;
  logic [RULES-1:0] p1_hits;
  logic [3:0] p1_lowest;
  logic [29:0] p1_pointers;
  logic [15:0] p1_header;
  logic [31:0] p1_time;

  fei_clock_gate u_p1_gate (
    .clk     (clk),
    .enable  (s4_hit),
    .scan_en (scan_en),
    .gclk    (p1_clock)
  );

  always_ff @(posedge p1_clock) begin
    p1_beat_syndrome <= beat_syndrome;
    p1_data_zero <= data_zero;
    p1_data_single <= data_single;
    p1_check_zero <= check_zero;
    p1_check_single <= check_single;
    p1_pair_s0 <= pair_s0;
    p1_pair_s1 <= pair_s1;
    p1_pair_several <= pair_several;
    p1_header_changed <= |s4_mask[15:0];
    p1_body_changed <= |s4_mask[303:0];
    p1_data_flit <= s4_header[15:12] == 4'd1;
    p1_partial_syndrome <= s4_arrival_syndrome ^ s4_mask[319:304];
    p1_fixup <= s4_fixup;
    p1_several_rules <= several_set(64'(s4_hits[RULES-1:0]));
    p1_arrival_error <= s4_arrival_syndrome != 16'h0000;
    p1_hits <= s4_hits[RULES-1:0];
    p1_lowest <= s4_lowest;
    p1_pointers <= s4_pointers;
    p1_header <= s4_header;
    p1_time <= s4_time;
  end

  // A beat keeps its data only when the error is one data bit alone or at
  // most one check bit alone. Any other error gives wrong data where the
  // syndrome is zero or a column, and is uncorrectable elsewhere.
  logic [BEATS-1:0] beat_good;
  logic [BEATS-1:0] beat_wrong;
  logic [BEATS-1:0] beat_uncorrectable;

  for (genvar b = 0; b < BEATS; b++) begin : g_beat_outcome
    logic decodable;

    assign decodable = DECODABLE[p1_beat_syndrome[b]];
    assign beat_good[b] = (p1_data_zero[b] && (p1_check_zero[b] || p1_check_single[b])) || (p1_data_single[b] && p1_check_zero[b]);
    assign beat_wrong[b] = !beat_good[b] && decodable;
    assign beat_uncorrectable[b] = !beat_good[b] && !decodable;
  end

  // p2
  logic p2_clock;
  logic [BEATS-1:0] p2_beat_wrong;
  logic [BEATS-1:0] p2_beat_uncorrectable;
  logic [PAIRS-1:0][7:0] p2_log_s0;
  logic [PAIRS-1:0][7:0] p2_log_s1;
  logic [PAIRS-1:0] p2_s0_zero;
  logic [PAIRS-1:0] p2_s1_zero;
  logic [PAIRS-1:0] p2_pair_several;
  logic p2_header_changed;
  logic p2_body_changed;
  logic p2_data_flit;
  logic [15:0] p2_out_syndrome;
  logic p2_fixup;
  logic p2_several_rules;
  logic p2_arrival_error;
  logic [RULES-1:0] p2_hits;
  logic [3:0] p2_lowest;
  logic [29:0] p2_pointers;
  logic [15:0] p2_header;
  logic [31:0] p2_time;

  fei_clock_gate u_p2_gate (
    .clk     (clk),
    .enable  (p1_valid),
    .scan_en (scan_en),
    .gclk    (p2_clock)
  );

  always_ff @(posedge p2_clock) begin
    p2_beat_wrong <= beat_wrong;
    p2_beat_uncorrectable <= beat_uncorrectable;
    for (int k = 0; k < PAIRS; k++) begin
      p2_log_s0[k] <= GF_LOG[p1_pair_s0[k]];
      p2_log_s1[k] <= GF_LOG[p1_pair_s1[k]];
      p2_s0_zero[k] <= p1_pair_s0[k] == 8'h00;
      p2_s1_zero[k] <= p1_pair_s1[k] == 8'h00;
    end
    p2_pair_several <= p1_pair_several;
    p2_header_changed <= p1_header_changed;
    p2_body_changed <= p1_body_changed;
    p2_data_flit <= p1_data_flit;
    p2_out_syndrome <= p1_partial_syndrome ^ (p1_fixup ? 16'h0000 : s5_lm);
    p2_fixup <= p1_fixup;
    p2_several_rules <= p1_several_rules;
    p2_arrival_error <= p1_arrival_error;
    p2_hits <= p1_hits;
    p2_lowest <= p1_lowest;
    p2_pointers <= p1_pointers;
    p2_header <= p1_header;
    p2_time <= p1_time;
  end

  // pair outcomes
  logic [PAIRS-1:0] pair_wrong;
  logic [PAIRS-1:0] pair_uncorrectable;

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair_outcome
    logic [8:0] difference;
    logic located;

    // The location is log S1 - log S0 mod 255. A borrow means 256 was added
    // where 255 was due, so the bound moves up by one.
    assign difference = {1'b0, p2_log_s1[k]} - {1'b0, p2_log_s0[k]};
    assign located = difference[8] ? (difference[7:0] <= 8'd18) : (difference[7:0] <= 8'd17);
    assign pair_wrong[k] = p2_pair_several[k] && ((p2_s0_zero[k] && p2_s1_zero[k]) || (!p2_s0_zero[k] && !p2_s1_zero[k] && located));
    assign pair_uncorrectable[k] = p2_pair_several[k] && !pair_wrong[k];
  end

  // verdicts
  logic detect;
  logic control_changed;
  logic [1:0] secded_verdict;
  logic [1:0] symbol_verdict;

  assign detect = p2_out_syndrome != 16'h0000;
  assign control_changed = p2_header_changed || (!p2_data_flit && p2_body_changed);

  always_comb begin
    if (detect) begin
      secded_verdict = 2'd3;
    end else if (control_changed || (p2_data_flit && |p2_beat_wrong)) begin
      secded_verdict = 2'd2;
    end else if (p2_data_flit && |p2_beat_uncorrectable) begin
      secded_verdict = 2'd1;
    end else begin
      secded_verdict = 2'd0;
    end
  end

  always_comb begin
    if (detect) begin
      symbol_verdict = 2'd3;
    end else if (control_changed || (p2_data_flit && |pair_wrong)) begin
      symbol_verdict = 2'd2;
    end else if (p2_data_flit && |pair_uncorrectable) begin
      symbol_verdict = 2'd1;
    end else begin
      symbol_verdict = 2'd0;
    end
  end

  // record
  logic record_clock;

  fei_clock_gate u_record_gate (
    .clk     (clk),
    .enable  (p2_valid),
    .scan_en (scan_en),
    .gclk    (record_clock)
  );

  always_ff @(posedge record_clock) begin
    record[31:0] <= {16'(p2_hits), 4'h0, p2_lowest, 1'b0, p2_arrival_error, p2_fixup, p2_several_rules, symbol_verdict, secded_verdict};
    record[63:32] <= {2'b00, p2_pointers};
    record[95:64] <= {p2_out_syndrome, p2_header};
    record[127:96] <= p2_time;
  end

endmodule
