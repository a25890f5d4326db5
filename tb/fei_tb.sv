`timescale 1ns/1ps

package fei_tb_pkg;

  typedef bit [319:0] flit_t;

  localparam int FLIT_BYTES = 40;
  localparam int CRC_BYTES = 38;

  localparam bit [3:0] TYPE_IDLE = 4'd0;
  localparam bit [3:0] TYPE_DATA = 4'd1;
  localparam bit [3:0] TYPE_ACK = 4'd2;
  localparam bit [3:0] TYPE_NAK = 4'd3;

  localparam int VERDICT_CORRECT = 0;
  localparam int VERDICT_POISON = 1;
  localparam int VERDICT_MISCORRECT = 2;
  localparam int VERDICT_DETECT = 3;

  // class methods are compiled once, where module functions would be copied into every caller
  class codes;

    // code tables
    static bit [15:0] crc_of_byte [CRC_BYTES][256];
    static bit [15:0] crc_of_zeros;
    static bit [7:0] hsiao_column [72];
    static int hsiao_bit_of [256];
    static bit [7:0] hsiao_of_byte [9][256];
    static bit [7:0] gf_exp [510];
    static int gf_log [256];

    // random source, identical in every simulator
    static bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    static function automatic void random_seed(bit [63:0] seed);
      random_state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (random_state == 0) random_state = 1;
    endfunction

    static function automatic bit [31:0] random32();
      bit [63:0] x = random_state;
      x ^= x << 13;
      x ^= x >> 7;
      x ^= x << 17;
      random_state = x;
      return x[63:32] ^ x[31:0];
    endfunction

    static function automatic int random_below(int limit);
      if (limit <= 1) return 0;
      return int'(random32() % limit);
    endfunction

    static function automatic bit random_chance(int percent);
      return random_below(100) < percent;
    endfunction

    // crc, bit 0 first, polynomial 0x1021
    static function automatic bit [15:0] crc_serial(flit_t flit, bit [15:0] start);
      bit [15:0] c = start;
      for (int i = 0; i < 304; i++) begin
        bit f = c[15] ^ flit[i];
        c = {c[14:0], 1'b0} ^ (f ? 16'h1021 : 16'h0000);
      end
      return c;
    endfunction

    static function automatic bit [15:0] crc_linear(flit_t flit);
      bit [15:0] c = 0;
      for (int b = 0; b < CRC_BYTES; b++) begin
        c ^= crc_of_byte[b][flit[8*b +: 8]];
      end
      return c;
    endfunction

    static function automatic bit [15:0] crc_full(flit_t flit);
      return crc_linear(flit) ^ crc_of_zeros;
    endfunction

    static function automatic bit [15:0] syndrome(flit_t flit);
      return crc_full(flit) ^ flit[319:304];
    endfunction

    static function automatic flit_t with_crc(flit_t flit);
      flit_t result = flit;
      result[319:304] = crc_full(flit);
      return result;
    endfunction

    // sec-ded syndrome of one 72-bit beat
    static function automatic bit [7:0] beat_syndrome(bit [71:0] beat);
      bit [7:0] s = 0;
      for (int k = 0; k < 9; k++) begin
        s ^= hsiao_of_byte[k][beat[8*k +: 8]];
      end
      return s;
    endfunction

    static function automatic bit [7:0] gf_multiply(bit [7:0] a, bit [7:0] b);
      if (a == 0 || b == 0) return 0;
      return gf_exp[gf_log[a] + gf_log[b]];
    endfunction

    static function automatic void build_tables();
      bit [15:0] single [304];
      int weight3;
      int weight5;

      for (int i = 0; i < 304; i++) begin
        flit_t unit = 0;
        unit[i] = 1'b1;
        single[i] = crc_serial(unit, 16'h0000);
      end
      for (int b = 0; b < CRC_BYTES; b++) begin
        crc_of_byte[b][0] = 0;
        for (int v = 1; v < 256; v++) begin
          int low = 0;
          while (!v[low]) low++;
          crc_of_byte[b][v] = crc_of_byte[b][v & (v - 1)] ^ single[8*b + low];
        end
      end
      crc_of_zeros = crc_serial(0, 16'hFFFF);

      weight3 = 0;
      weight5 = 0;
      for (int v = 0; v < 256; v++) begin
        bit [7:0] byte_value = v[7:0];
        if ($countones(byte_value) == 3 && weight3 < 56) begin
          hsiao_column[weight3] = byte_value;
          weight3++;
        end
      end
      for (int v = 0; v < 256; v++) begin
        bit [7:0] byte_value = v[7:0];
        if ($countones(byte_value) == 5 && weight5 < 8) begin
          hsiao_column[56 + weight5] = byte_value;
          weight5++;
        end
      end
      for (int j = 64; j < 72; j++) begin
        hsiao_column[j] = 8'd1 << (j - 64);
      end
      for (int v = 0; v < 256; v++) hsiao_bit_of[v] = -1;
      for (int j = 0; j < 72; j++) hsiao_bit_of[hsiao_column[j]] = j;
      for (int k = 0; k < 9; k++) begin
        for (int v = 0; v < 256; v++) begin
          bit [7:0] s = 0;
          for (int l = 0; l < 8; l++) begin
            if (v[l]) s ^= hsiao_column[8*k + l];
          end
          hsiao_of_byte[k][v] = s;
        end
      end

      begin
        bit [8:0] x = 9'd1;
        for (int i = 0; i < 255; i++) begin
          gf_exp[i] = x[7:0];
          gf_exp[i + 255] = x[7:0];
          x = x << 1;
          if (x[8]) x ^= 9'h11D;
        end
        for (int v = 0; v < 256; v++) gf_log[v] = -1;
        for (int i = 0; i < 255; i++) gf_log[gf_exp[i]] = i;
      end
    endfunction

    // verdict of one code for the ORed mask
    static function automatic bit [3:0] verdicts(flit_t mask, bit [15:0] header, bit [15:0] out_syndrome);
      bit wrong_secded = 0;
      bit uncorrectable_secded = 0;
      bit wrong_symbol = 0;
      bit uncorrectable_symbol = 0;
      bit [1:0] secded;
      bit [1:0] symbol;
      bit control = header[15:12] != TYPE_DATA;

      for (int b = 0; b < 4; b++) begin
        bit [71:0] e = mask[16 + 72*b +: 72];
        bit [7:0] s = beat_syndrome(e);
        if (s == 0) begin
          if (e[63:0] != 0) wrong_secded = 1;
        end else if (hsiao_bit_of[s] >= 0) begin
          bit [71:0] fixed = e;
          fixed[hsiao_bit_of[s]] = ~fixed[hsiao_bit_of[s]];
          if (fixed[63:0] != 0) wrong_secded = 1;
        end else begin
          uncorrectable_secded = 1;
        end
      end

      for (int k = 0; k < 2; k++) begin
        bit [7:0] s0 = 0;
        bit [7:0] s1 = 0;
        int nonzero = 0;
        for (int i = 0; i < 18; i++) begin
          bit [7:0] symbol_value = mask[8*(2 + 18*k + i) +: 8];
          if (symbol_value != 0) begin
            nonzero++;
            s0 ^= symbol_value;
            s1 ^= gf_exp[i + gf_log[symbol_value]];
          end
        end
        if (nonzero >= 2) begin
          if (s0 == 0 && s1 == 0) begin
            wrong_symbol = 1;
          end else if (s0 != 0 && s1 != 0 && ((gf_log[s1] - gf_log[s0] + 255) % 255) <= 17) begin
            wrong_symbol = 1;
          end else begin
            uncorrectable_symbol = 1;
          end
        end
      end

      if (out_syndrome != 0) begin
        secded = 2'(VERDICT_DETECT);
        symbol = 2'(VERDICT_DETECT);
      end else if (mask[15:0] != 0 || (control && mask[303:0] != 0)) begin
        secded = 2'(VERDICT_MISCORRECT);
        symbol = 2'(VERDICT_MISCORRECT);
      end else begin
        if (!control && wrong_secded) secded = 2'(VERDICT_MISCORRECT);
        else if (!control && uncorrectable_secded) secded = 2'(VERDICT_POISON);
        else secded = 2'(VERDICT_CORRECT);
        if (!control && wrong_symbol) symbol = 2'(VERDICT_MISCORRECT);
        else if (!control && uncorrectable_symbol) symbol = 2'(VERDICT_POISON);
        else symbol = 2'(VERDICT_CORRECT);
      end
      return {symbol, secded};
    endfunction

    // pattern generator and pointers
    static function automatic bit [31:0] generator_step(bit [31:0] v);
      return {v[30:0], v[31] ^ v[21] ^ v[1] ^ v[0]};
    endfunction

    static function automatic bit [31:0] generator_load(bit [31:0] seed);
      return seed == 0 ? 32'd1 : seed;
    endfunction

    // pointers as in log word 1: [5:0] byte 0, [13:6] vector 0, [19:14] byte 1, [27:20] vector 1
    static function automatic bit [27:0] random_pointers(bit [31:0] v, bit [1:0] kind);
      bit [5:0] byte0 = 0;
      bit [7:0] vector0 = 0;
      bit [5:0] byte1 = 0;
      bit [7:0] vector1 = 0;
      case (kind)
        2'd1: begin
          int b = v[1:0];
          int a = v[5:2] >= 9 ? v[5:2] - 9 : v[5:2];
          int c = v[8:6];
          int d = v[12:9] >= 9 ? v[12:9] - 9 : v[12:9];
          int e = v[15:13];
          if (d == a && e == c) e = c ^ 1;
          byte0 = 6'(2 + 9*b + a);
          vector0 = 8'd1 << c;
          byte1 = 6'(2 + 9*b + d);
          vector1 = 8'd1 << e;
        end
        2'd2: begin
          byte0 = 6'(2 + (v[5:0] >= 36 ? v[5:0] - 36 : v[5:0]));
          vector0 = v[13:6] == 0 ? 8'd1 : v[13:6];
        end
        default: begin
          byte0 = v[5:0] >= 40 ? v[5:0] - 6'd40 : v[5:0];
          vector0 = 8'd1 << v[8:6];
        end
      endcase
      return {vector1, byte1, vector0, byte0};
    endfunction

    static function automatic flit_t pointer_mask(bit [27:0] pointers);
      flit_t mask = 0;
      int byte0 = pointers[5:0];
      int byte1 = pointers[19:14];
      if (byte0 < FLIT_BYTES) mask[8*byte0 +: 8] |= pointers[13:6];
      if (byte1 < FLIT_BYTES) mask[8*byte1 +: 8] |= pointers[27:20];
      return mask;
    endfunction

    // outgoing flit
    static function automatic flit_t apply_mask(flit_t flit, flit_t mask, bit fixup);
      flit_t result = flit ^ mask;
      if (fixup) result[319:304] ^= crc_linear(mask);
      return result;
    endfunction

  endclass

  function automatic void random_seed(bit [63:0] seed);
    codes::random_seed(seed);
  endfunction

  function automatic bit [31:0] random32();
    return codes::random32();
  endfunction

  function automatic int random_below(int limit);
    return codes::random_below(limit);
  endfunction

  function automatic bit random_chance(int percent);
    return codes::random_chance(percent);
  endfunction

  function automatic bit [15:0] crc_serial(flit_t flit, bit [15:0] start);
    return codes::crc_serial(flit, start);
  endfunction

  function automatic bit [15:0] crc_linear(flit_t flit);
    return codes::crc_linear(flit);
  endfunction

  function automatic bit [15:0] crc_full(flit_t flit);
    return codes::crc_full(flit);
  endfunction

  function automatic bit [15:0] syndrome(flit_t flit);
    return codes::syndrome(flit);
  endfunction

  function automatic flit_t with_crc(flit_t flit);
    return codes::with_crc(flit);
  endfunction

  function automatic bit [7:0] beat_syndrome(bit [71:0] beat);
    return codes::beat_syndrome(beat);
  endfunction

  function automatic bit [7:0] gf_multiply(bit [7:0] a, bit [7:0] b);
    return codes::gf_multiply(a, b);
  endfunction

  function automatic void build_tables();
    codes::build_tables();
  endfunction

  function automatic bit [3:0] verdicts(flit_t mask, bit [15:0] header, bit [15:0] out_syndrome);
    return codes::verdicts(mask, header, out_syndrome);
  endfunction

  function automatic bit [31:0] generator_step(bit [31:0] v);
    return codes::generator_step(v);
  endfunction

  function automatic bit [31:0] generator_load(bit [31:0] seed);
    return codes::generator_load(seed);
  endfunction

  function automatic bit [27:0] random_pointers(bit [31:0] v, bit [1:0] kind);
    return codes::random_pointers(v, kind);
  endfunction

  function automatic flit_t pointer_mask(bit [27:0] pointers);
    return codes::pointer_mask(pointers);
  endfunction

  function automatic flit_t apply_mask(flit_t flit, flit_t mask, bit fixup);
    return codes::apply_mask(flit, mask, fixup);
  endfunction

  function automatic string hex320(flit_t flit);
    return $sformatf("%080h", flit);
  endfunction

endpackage


module fei_tb;

  import fei_tb_pkg::*;

  localparam int DS = 0;
  localparam int US = 1;
  localparam int RING = 64;

  localparam int CLASS_NORMAL = 0;
  localparam int CLASS_IGNORED = 1;
  localparam int CLASS_RELEASE = 2;

  localparam int STRICT = 0;
  localparam int MAY_DROP = 1;
  localparam int MUST_IDLE = 2;

  localparam bit [31:0] ID_VALUE = 32'h4645_4901;
  localparam real RESET_MIN_NS = 20.0;

  // ports
  logic clk_link = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_link_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic w_ds_valid = 1'b0;
  logic [319:0] w_ds_flit = '0;
  logic e_ds_valid;
  logic [319:0] e_ds_flit;
  logic e_us_valid = 1'b0;
  logic [319:0] e_us_flit = '0;
  logic w_us_valid;
  logic [319:0] w_us_flit;
  logic mon_valid;
  logic [2:0] mon_code;
  logic [7:0] mon_seq;
  logic ahb_hsel = 1'b0;
  logic [13:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic irq;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  fei dut (
    .clk_link      (clk_link),
    .rst_link_n    (rst_link_n),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .w_ds_valid    (w_ds_valid),
    .w_ds_flit     (w_ds_flit),
    .e_ds_valid    (e_ds_valid),
    .e_ds_flit     (e_ds_flit),
    .e_us_valid    (e_us_valid),
    .e_us_flit     (e_us_flit),
    .w_us_valid    (w_us_valid),
    .w_us_flit     (w_us_flit),
    .mon_valid     (mon_valid),
    .mon_code      (mon_code),
    .mon_seq       (mon_seq),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run control
  string test_name = "workload";
  int errors = 0;
  int error_limit = 3;
  real link_period = 0.7407;
  real fab_period = 2.5;
  longint cyc = 0;
  longint fab_cyc = 0;
  longint timeout_cycles = 400000;
  int rules = 12;
  bit finished = 1'b0;
  longint far_side_checked = 0;
  bit trace = 1'b0;
  longint model_drops = 0;
  bit [13:0] read_only_addresses [] = '{14'h000, 14'h004, 14'h010, 14'h014, 14'h040, 14'h05C, 14'h108, 14'h10C, 14'h184, 14'h1A4};
  bit [13:0] unmapped_addresses [] = '{14'h018, 14'h03C, 14'h060, 14'h0FC, 14'h110, 14'h17C, 14'h188, 14'h19C, 14'h1A8,
                                       14'h3FC, 14'h800, 14'h1FFC, 14'h3000, 14'h3FFC};

  // figures
  int latency_min = 1000;
  int latency_max = -1;
  int replay_latency_min = 1000;
  int replay_latency_max = -1;
  longint replay_compares [4];
  longint replay_mismatches [4][5];
  longint flits_out [2];
  longint measure_start = -1;
  longint measure_end = -1;
  longint measure_count [2];

  function automatic void fail_now(string message);
    errors++;
    if (errors <= error_limit) $display("MISMATCH t=%0t cycle=%0d %s", $time, cyc, message);
    if (errors >= error_limit) finish_run();
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (latency_max >= 0) begin
      $display("FIGURE flit_latency_min_cycles %0d", latency_min);
      $display("FIGURE flit_latency_max_cycles %0d", latency_max);
    end
    if (replay_latency_max >= 0) begin
      $display("FIGURE replay_flag_latency_min_cycles %0d", replay_latency_min);
      $display("FIGURE replay_flag_latency_max_cycles %0d", replay_latency_max);
    end
    for (int b = 0; b < 4; b++) begin
      if (replay_compares[b] == 0) continue;
      $display("replay bank %0d: %0d compares, mismatches in slices 0 to 4: %0d %0d %0d %0d %0d", b, replay_compares[b],
               replay_mismatches[b][0], replay_mismatches[b][1], replay_mismatches[b][2], replay_mismatches[b][3], replay_mismatches[b][4]);
    end
    if (measure_end > measure_start && measure_start >= 0) begin
      longint span = measure_end - measure_start;
      longint low = measure_count[DS] < measure_count[US] ? measure_count[DS] : measure_count[US];
      $display("FIGURE flit_rate_permille %0d", (low * 1000) / span);
    end
    $display("cycles %0d, errors %0d", cyc, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL test=%s errors=%0d", test_name, errors);
    $finish;
  endfunction

  // clocks
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) link_period = text.atoreal();
    if (link_period < 0.1 || link_period > 100.0) link_period = 0.7407;
    forever begin
      #(link_period / 2.0) clk_link = ~clk_link;
    end
  end

  initial begin
    #(0.113);
    forever begin
      #(fab_period / 2.0) clk_fab = ~clk_fab;
    end
  end

  // watchdog
  always @(negedge clk_link) begin
    if (cyc > timeout_cycles && !finished) begin
      fail_now($sformatf("watchdog: run still going after %0d link cycles", cyc));
      finish_run();
    end
  end

  // reset bookkeeping

  longint link_reset_assert = -1000;
  longint link_reset_release = -1000;
  longint link_reset_model_done = -1000;
  real link_reset_assert_ns = -1000.0;
  real link_reset_release_ns = -1000.0;
  real fab_reset_assert_ns = -1000.0;
  real fab_reset_release_ns = -1000.0;
  longint quiet_until [2];
  longint release_guard_from = 0;

  task automatic link_reset_pulse(real length_ns);
    link_reset_assert_ns = $realtime;
    link_reset_assert = cyc;
    link_reset_release = 64'h7FFF_FFFF_FFFF;
    release_guard_from = cyc + longint'(length_ns / link_period) - 4;
    rst_link_n = 1'b0;
    #(length_ns);
    link_reset_release = cyc;
    link_reset_release_ns = $realtime;
    quiet_until[DS] = cyc + 10;
    quiet_until[US] = cyc + 10;
    rst_link_n = 1'b1;
  endtask

  task automatic fab_reset_pulse(real length_ns);
    fab_reset_assert_ns = $realtime;
    fab_reset_release_ns = 1.0e12;
    rst_fab_n = 1'b0;
    #(length_ns);
    fab_reset_release_ns = $realtime;
    rst_fab_n = 1'b1;
  endtask

  task automatic both_reset_pulse(real length_ns);
    fab_reset_assert_ns = $realtime;
    fab_reset_release_ns = 1.0e12;
    link_reset_assert_ns = $realtime;
    link_reset_assert = cyc;
    link_reset_release = 64'h7FFF_FFFF_FFFF;
    release_guard_from = cyc + longint'(length_ns / link_period) - 4;
    rst_fab_n = 1'b0;
    rst_link_n = 1'b0;
    #(length_ns);
    link_reset_release = cyc;
    link_reset_release_ns = $realtime;
    fab_reset_release_ns = $realtime;
    quiet_until[DS] = cyc + 10;
    quiet_until[US] = cyc + 10;
    rst_fab_n = 1'b1;
    rst_link_n = 1'b1;
  endtask

  function automatic bit link_in_reset();
    return rst_link_n !== 1'b1;
  endfunction

  // strictness of an output cycle around a link reset
  function automatic int output_strictness(longint o);
    if (o >= link_reset_assert && o <= link_reset_assert + 4) return MAY_DROP;
    if (o > link_reset_assert + 4 && o <= link_reset_release + 1) return MUST_IDLE;
    return STRICT;
  endfunction

  // link domain reset as the interface gives it, from the edges that sample rst_link_n
  longint link_low_from = 0;
  longint time_zero = -1;
  int link_high_edges = 2;

  always @(posedge clk_link) begin
    if (rst_link_n !== 1'b1) begin
      if (link_high_edges != 0) link_low_from = cyc;
      link_high_edges = 0;
    end else if (link_high_edges < 2) begin
      link_high_edges++;
      if (link_high_edges == 2) time_zero = cyc + 1;
    end
  end

  // TIME is 0 in cycle time_zero, the first cycle after the reset
  function automatic bit link_domain_held(longint n);
    return n >= link_low_from && (time_zero <= link_low_from || n < time_zero);
  endfunction

  // stimulus queues and history

  flit_t direct_flit [2][$];
  bit direct_valid [2][$];
  flit_t timed_flit [2][longint];

  bit in_valid [2][RING];
  flit_t in_flit [2][RING];
  int in_class [2][RING];
  longint in_cycle [2][RING];

  bit out_valid [2][RING];
  logic [319:0] out_flit [2][RING];

  longint latency_queue [2][$];

  // auto traffic: 0 none, 1 random, 2 host or device model
  int auto_mode [2];
  int auto_rate [2];
  int damage_percent [2];
  int control_percent [2];

  function automatic flit_t random_flit();
    flit_t f;
    for (int w = 0; w < 10; w++) f[32*w +: 32] = random32();
    return f;
  endfunction

  function automatic bit [15:0] make_header(bit [3:0] kind, bit [7:0] seq, bit poison, bit replay, bit [1:0] flit_class);
    return {kind, replay, poison, flit_class, seq};
  endfunction

  function automatic flit_t make_flit(bit [15:0] header);
    flit_t f = random_flit();
    f[15:0] = header;
    return with_crc(f);
  endfunction

  function automatic flit_t make_control(bit [3:0] kind, bit [7:0] number);
    flit_t f = random_flit();
    f[15:0] = make_header(kind, random32() & 8'hFF, 1'b0, 1'b0, 2'(random32()));
    f[23:16] = number;
    return with_crc(f);
  endfunction

  function automatic flit_t damage(flit_t f);
    flit_t result = f;
    int position = random_below(304);
    result[position] = ~result[position];
    return result;
  endfunction

  function automatic void send(int d, flit_t f);
    direct_flit[d].push_back(f);
    direct_valid[d].push_back(1'b1);
  endfunction

  function automatic void send_gap(int d, int count);
    for (int i = 0; i < count; i++) begin
      direct_flit[d].push_back('0);
      direct_valid[d].push_back(1'b0);
    end
  endfunction

  function automatic void send_at(int d, longint at, flit_t f);
    timed_flit[d][at] = f;
  endfunction

  // host and device models

  bit [7:0] host_next = 0;
  bit [7:0] host_acked = 8'hFF;
  flit_t host_copy [256];
  int host_replay [$];
  int host_window = 240;
  int host_poison_percent = 0;
  int host_down_control_percent = 3;
  longint host_replays_sent = 0;
  longint host_naks_seen = 0;

  // host across its own link, with a retry timer
  bit host_remote = 1'b0;
  longint host_from = 0;
  int host_flight = 20;
  int host_timeout = 1000;
  int host_timer = 0;
  bit host_restarted = 1'b0;
  int host_originals_left = -1;
  longint host_timeouts = 0;
  longint host_timed_out_at = 0;
  longint host_arrival [$];
  flit_t host_arriving [$];

  bit [7:0] device_expected = 0;
  bit device_nak_pending = 1'b0;
  int device_good_since_ack = 0;
  int device_ack_every = 6;
  flit_t device_control [$];
  longint device_naks_sent = 0;

  function automatic flit_t host_flit();
    flit_t f;
    if (host_replay.size() != 0) begin
      int s = host_replay.pop_front();
      f = host_copy[s];
      f[11] = 1'b1;
      host_replays_sent++;
      return with_crc(f);
    end
    if (random_chance(host_down_control_percent)) begin
      return make_control(random_chance(50) ? TYPE_ACK : TYPE_NAK, random32());
    end
    if (int'(8'(host_next - host_acked - 8'd1)) >= host_window) begin
      return make_flit(make_header(TYPE_IDLE, random32(), 1'b0, 1'b0, 2'(random32())));
    end
    f = make_flit(make_header(TYPE_DATA, host_next, random_chance(host_poison_percent), 1'b0, 2'(random32())));
    host_copy[host_next] = f;
    if (host_next == host_acked + 8'd1) host_timer = 0;
    host_next++;
    if (host_originals_left > 0) host_originals_left--;
    return f;
  endfunction

  // the host acts on the number as it arrives, like the tracker
  function automatic void host_receive(flit_t f);
    bit [3:0] kind = f[15:12];
    bit [7:0] number = f[23:16];
    bit [7:0] outstanding = host_next - host_acked - 8'd1;
    if (syndrome(f) != 0) return;
    if (kind != TYPE_ACK && kind != TYPE_NAK) return;
    if (8'(number - host_acked) > outstanding) return;
    host_acked = number;
    host_timer = 0;
    host_restarted = 1'b1;
    if (kind == TYPE_NAK) begin
      host_naks_seen++;
      host_replay.delete();
      for (bit [7:0] s = number + 8'd1; s != host_next; s++) host_replay.push_back(s);
    end else if (host_remote) begin
      // an ack that overtakes a replay run moves the run on to A + 1
      while (host_replay.size() != 0 && 8'(host_replay[0] - host_acked - 8'd1) >= 8'(host_next - host_acked - 8'd1))
        void'(host_replay.pop_front());
    end
  endfunction

  // one cycle of the remote host: acks that reach it, then its timer, then one flit
  function automatic void host_step();
    bit [7:0] outstanding;
    while (host_arrival.size() != 0 && host_arrival[0] <= cyc) begin
      void'(host_arrival.pop_front());
      host_receive(host_arriving.pop_front());
    end
    if (cyc < host_from) return;
    outstanding = host_next - host_acked - 8'd1;
    if (host_restarted) begin
      host_restarted = 1'b0;
    end else if (host_timeout != 0) begin
      host_timer++;
      if (host_timer == host_timeout) begin
        host_timer = 0;
        if (outstanding != 0) begin
          host_timeouts++;
          host_timed_out_at = cyc;
          host_replay.delete();
          for (bit [7:0] s = host_acked + 8'd1; s != host_next; s++) host_replay.push_back(s);
        end
      end
    end
    if (host_replay.size() == 0 && (host_originals_left == 0 || int'(outstanding) >= host_window)) return;
    send_at(DS, cyc + host_flight, host_flit());
  endfunction

  function automatic flit_t device_flit();
    if (device_control.size() != 0) return device_control.pop_front();
    if (random_chance(50)) return make_flit(make_header(TYPE_DATA, random32(), 1'b0, 1'b0, 2'(random32())));
    return make_flit(make_header(TYPE_IDLE, random32(), 1'b0, 1'b0, 2'(random32())));
  endfunction

  function automatic void device_receive(flit_t f);
    bit [15:0] header = f[15:0];
    if (syndrome(f) != 0) begin
      if (!device_nak_pending) begin
        device_control.push_back(make_control(TYPE_NAK, device_expected - 8'd1));
        device_nak_pending = 1'b1;
        device_naks_sent++;
      end
      return;
    end
    if (header[15:12] != TYPE_DATA) return;
    if (header[7:0] == device_expected) begin
      device_expected++;
      device_nak_pending = 1'b0;
      device_good_since_ack++;
      if (device_good_since_ack >= device_ack_every) begin
        device_control.push_back(make_control(TYPE_ACK, device_expected - 8'd1));
        device_good_since_ack = 0;
      end
    end else if (!header[11] && !device_nak_pending) begin
      device_control.push_back(make_control(TYPE_NAK, device_expected - 8'd1));
      device_nak_pending = 1'b1;
      device_naks_sent++;
    end
  endfunction

  function automatic flit_t random_traffic_flit(int d);
    bit [3:0] kind;
    int pick = random_below(100);
    flit_t f;
    if (pick < 35) kind = TYPE_DATA;
    else if (pick < 35 + control_percent[d]) kind = random_chance(50) ? TYPE_ACK : TYPE_NAK;
    else if (pick < 90) kind = TYPE_IDLE;
    else kind = 4'(4 + random_below(12));
    f = make_flit(random32());
    f[15:12] = kind;
    if (kind == TYPE_DATA && d == DS) f[11] = random_chance(20);
    f = with_crc(f);
    if (random_chance(damage_percent[d])) f = damage(f);
    return f;
  endfunction

  function automatic void next_input(int d, output bit valid, output flit_t f);
    valid = 1'b0;
    f = '0;
    if (timed_flit[d].num() != 0) begin
      longint first;
      void'(timed_flit[d].first(first));
      if (first < cyc) begin
        fail_now($sformatf("bench scheduled a flit for cycle %0d, already past", first));
        timed_flit[d].delete(first);
      end
    end
    if (timed_flit[d].exists(cyc)) begin
      valid = 1'b1;
      f = timed_flit[d][cyc];
      timed_flit[d].delete(cyc);
      return;
    end
    if (direct_flit[d].size() != 0) begin
      valid = direct_valid[d].pop_front();
      f = direct_flit[d].pop_front();
      return;
    end
    if (cyc < quiet_until[d] || (link_in_reset() && cyc >= release_guard_from)) begin
      // nothing crosses a link reset release, so the model needs no guess
      return;
    end
    if (auto_mode[d] == 0 || !random_chance(auto_rate[d])) return;
    valid = 1'b1;
    if (auto_mode[d] == 1) f = random_traffic_flit(d);
    else if (d == DS) f = host_flit();
    else f = device_flit();
  endfunction

  // rule model

  bit [31:0] rule_ctrl [2][16];
  bit [31:0] rule_match [2][16];
  bit [31:0] rule_seq [2][16];
  bit [31:0] rule_count [2][16];
  bit [31:0] rule_seed [2][16];
  bit [31:0] rule_pos [2][16];
  bit rule_armed [2][16];
  bit [31:0] rule_gen [2][16];
  bit [15:0] rule_skip [2][16];
  bit [15:0] rule_matches [2][16];
  bit [15:0] rule_injections [2][16];
  bit rule_gen_known [2][16];

  // arming or disarming write in flight: 1 arm, 2 disarm
  int pending_rule [2];
  int pending_kind [2];
  longint pending_low [2];
  longint pending_high [2];

  longint model_hits [2];
  longint model_fixups [2];
  longint arm_decided [2];

  function automatic void rule_reset_all();
    for (int d = 0; d < 2; d++) begin
      for (int r = 0; r < 16; r++) begin
        rule_ctrl[d][r] = 0;
        rule_match[d][r] = 0;
        rule_seq[d][r] = 0;
        rule_count[d][r] = 0;
        rule_seed[d][r] = 0;
        rule_pos[d][r] = 0;
        rule_armed[d][r] = 0;
        rule_skip[d][r] = 0;
        rule_matches[d][r] = 0;
        rule_injections[d][r] = 0;
        rule_gen[d][r] = 0;
        rule_gen_known[d][r] = 1'b1;
      end
      pending_rule[d] = -1;
      pending_kind[d] = 0;
    end
  endfunction

  function automatic void rule_arm(int d, int r);
    rule_armed[d][r] = 1'b1;
    rule_gen[d][r] = generator_load(rule_seed[d][r]);
    rule_gen_known[d][r] = 1'b1;
    rule_skip[d][r] = 0;
    rule_matches[d][r] = 0;
    rule_injections[d][r] = 0;
  endfunction

  function automatic bit rule_matches_flit(int d, int r, bit [15:0] header);
    bit [15:0] value = rule_match[d][r][15:0];
    bit [15:0] mask = rule_match[d][r][31:16];
    bit [7:0] low = rule_seq[d][r][7:0];
    bit [7:0] high = rule_seq[d][r][15:8];
    if ((header & mask) != (value & mask)) return 1'b0;
    if (rule_ctrl[d][r][5] && 8'(header[7:0] - low) > 8'(high - low)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit [27:0] rule_pointers(int d, int r);
    if (rule_ctrl[d][r][4]) return rule_pos[d][r][27:0];
    return random_pointers(rule_gen[d][r], rule_ctrl[d][r][3:2]);
  endfunction

  typedef struct {
    bit [15:0] hits;
    flit_t mask;
    bit fixup;
    flit_t out;
    int lowest;
  } lane_result_t;

  // override: -1 none, else rule index taken as armed (1) or disarmed (0) with a fresh arm
  function automatic lane_result_t lane_eval(int d, flit_t f, int override_rule, bit override_armed);
    lane_result_t result;
    result.hits = 0;
    result.mask = 0;
    result.fixup = 0;
    result.lowest = -1;
    for (int r = 0; r < rules; r++) begin
      bit armed = rule_armed[d][r];
      bit [15:0] skip = rule_skip[d][r];
      bit [15:0] injections = rule_injections[d][r];
      bit [31:0] gen = rule_gen[d][r];
      bit [15:0] every = rule_count[d][r][15:0] == 0 ? 16'd1 : rule_count[d][r][15:0];
      bit [15:0] limit = rule_count[d][r][31:16];
      bit [27:0] pointers;
      if (r == override_rule) begin
        armed = override_armed;
        if (override_armed && !rule_armed[d][r]) begin
          skip = 0;
          injections = 0;
          gen = generator_load(rule_seed[d][r]);
        end
      end
      if (!armed || !rule_matches_flit(d, r, f[15:0])) continue;
      if (skip != every - 16'd1) continue;
      if (limit != 0 && injections >= limit) continue;
      result.hits[r] = 1'b1;
      if (result.lowest < 0) result.lowest = r;
      if (rule_ctrl[d][r][4]) pointers = rule_pos[d][r][27:0];
      else pointers = random_pointers(gen, rule_ctrl[d][r][3:2]);
      result.mask |= pointer_mask(pointers);
      if (rule_ctrl[d][r][1]) result.fixup = 1'b1;
    end
    result.out = apply_mask(f, result.mask, result.fixup);
    return result;
  endfunction

  function automatic void lane_commit(int d, flit_t f);
    for (int r = 0; r < rules; r++) begin
      bit [15:0] every = rule_count[d][r][15:0] == 0 ? 16'd1 : rule_count[d][r][15:0];
      bit [15:0] limit = rule_count[d][r][31:16];
      if (!rule_armed[d][r] || !rule_matches_flit(d, r, f[15:0])) continue;
      if (rule_matches[d][r] != 16'hFFFF) rule_matches[d][r]++;
      if (rule_skip[d][r] == every - 16'd1) begin
        rule_skip[d][r] = 0;
        if (limit == 0 || rule_injections[d][r] < limit) begin
          if (rule_injections[d][r] != 16'hFFFF) rule_injections[d][r]++;
          rule_gen[d][r] = generator_step(rule_gen[d][r]);
        end
      end else begin
        rule_skip[d][r]++;
      end
    end
  endfunction

  // log model

  bit [95:0] record_of [2][longint];
  longint log_entry [2][128];
  longint log_entry_time [2][128];
  int log_count [2];
  int log_next [2];
  int log_drops [2];
  bit log_enable [2];
  bit log_wrap [2];
  bit log_unsure [2];
  longint log_history [2][$];
  bit log_in_window [2][longint];
  longint log_read_low [2];
  longint log_read_high [2];
  longint log_run_last [2];
  int log_run_length [2];
  longint log_last_add [2];
  longint time_base = 0;
  bit time_base_known = 1'b0;

  function automatic void log_clear(int d);
    log_count[d] = 0;
    log_next[d] = 0;
    log_drops[d] = 0;
    for (int i = 0; i < 128; i++) log_entry[d][i] = -1;
    log_history[d].delete();
    log_in_window[d].delete();
    log_unsure[d] = 1'b0;
  endfunction

  function automatic void log_reset_all();
    for (int d = 0; d < 2; d++) begin
      log_clear(d);
      record_of[d].delete();
      log_enable[d] = 1'b0;
      log_wrap[d] = 1'b0;
      log_read_low[d] = -1;
      log_read_high[d] = -1;
      log_run_last[d] = -10;
      log_run_length[d] = 0;
      log_last_add[d] = -1000;
    end
    time_base_known = 1'b0;
  endfunction

  function automatic bit in_log_read_window(int d, longint n);
    if (log_read_low[d] < 0) return 1'b0;
    if (n < log_read_low[d] - 20) return 1'b0;
    if (log_read_high[d] >= 0 && n > log_read_high[d]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void log_add(int d, longint n, bit [95:0] words);
    record_of[d][n] = words;
    if (!log_enable[d]) return;
    log_history[d].push_back(n);
    if (n == log_run_last[d] + 1) log_run_length[d]++;
    else log_run_length[d] = 1;
    log_run_last[d] = n;
    if (in_log_read_window(d, n)) begin
      log_in_window[d][n] = 1'b1;
      if (log_run_length[d] >= 4) log_unsure[d] = 1'b1;
    end
    if (log_count[d] == 128 && !log_wrap[d]) begin
      if (log_drops[d] != 65535) log_drops[d]++;
      status_set(d == DS ? 10 : 11);
      return;
    end
    log_entry[d][log_next[d]] = n;
    log_entry_time[d][log_next[d]] = cyc;
    log_next[d] = (log_next[d] + 1) % 128;
    if (log_count[d] < 128) log_count[d]++;
    if (log_count[d] == 128) status_set(d == DS ? 8 : 9);
  endfunction

  // tracker model

  bit [7:0] trk_expected;
  bit [7:0] trk_acked;
  bit [7:0] trk_replay_next;
  bit trk_allowed;
  bit trk_running;
  bit [2:0] mon_last_code = 0;
  bit [7:0] mon_last_seq = 0;
  bit trk_copy [256];
  flit_t trk_store [256];
  bit [23:0] trk_timer;
  bit trk_damaged;
  bit trk_enable;
  bit [23:0] trk_timeout;
  bit [31:0] event_count [8];
  bit [31:0] mon_drops;
  bit [31:0] replay_count;
  bit [14:0] status;
  bit [14:0] irq_enable;
  longint status_changed = 0;

  bit us_track_valid [RING];
  flit_t us_track_flit [RING];
  bit ds_track_valid [RING];
  flit_t ds_track_flit [RING];

  bit expect_mon_valid [RING];
  bit [2:0] expect_mon_code [RING];
  bit [7:0] expect_mon_seq [RING];
  bit expect_mon_replay [RING];

  longint model_events [8];

  // a TRK_TIMEOUT write whose access cycle the bench knows
  bit [23:0] timeout_planned_value = 0;
  longint timeout_planned_access = -1;

  function automatic void status_set(int bit_index);
    if (!status[bit_index]) status_changed = cyc;
    status[bit_index] = 1'b1;
  endfunction

  function automatic void tracker_reset();
    trk_expected = 0;
    trk_acked = 8'hFF;
    trk_replay_next = 0;
    trk_allowed = 0;
    trk_running = 0;
    for (int i = 0; i < 256; i++) trk_copy[i] = 0;
    trk_timer = 0;
    trk_damaged = 0;
    trk_enable = 0;
    trk_timeout = 0;
    for (int c = 0; c < 8; c++) event_count[c] = 0;
    mon_drops = 0;
    replay_count = 0;
    timeout_planned_access = -1;
    status = 0;
    irq_enable = 0;
    status_changed = cyc;
    for (int i = 0; i < RING; i++) begin
      us_track_valid[i] = 0;
      ds_track_valid[i] = 0;
      expect_mon_valid[i] = 0;
    end
  endfunction

  function automatic bit [7:0] trk_outstanding();
    return trk_expected - trk_acked - 8'd1;
  endfunction

  function automatic void count_event(int code);
    model_events[code]++;
    if (!trk_enable) return;
    if (event_count[code] != 32'hFFFF_FFFF) event_count[code]++;
    status_set(code);
  endfunction

  function automatic bit trk_in_window(bit [7:0] n);
    bit [7:0] distance = n - trk_acked;
    return distance >= 1 && distance <= trk_outstanding();
  endfunction

  // one tracker cycle, reported on the port in cycle port_cycle
  function automatic void tracker_cycle(longint port_cycle, bit ds_valid, flit_t ds, bit us_valid, flit_t us);
    bit [7:0] ds_events = 0;
    bit [7:0] ds_seq = 0;
    bit us_event = 0;
    bit [7:0] us_seq = 0;
    bit timer_event = 0;
    bit [7:0] timer_seq = 0;
    bit restart = 0;
    bit ds_replay = 0;
    int slot = int'(port_cycle % RING);

    if (ds_valid) begin
      if (syndrome(ds) != 0) begin
        trk_damaged = 1'b1;
      end else if (ds[15:12] == TYPE_DATA) begin
        bit [7:0] s = ds[7:0];
        ds_seq = s;
        if (!ds[11]) begin
          bit left = trk_running && trk_replay_next != trk_expected && !trk_damaged;
          bit [7:0] o = trk_outstanding();
          if (o == 0) restart = 1'b1;
          trk_copy[s] = 1'b1;
          trk_store[s] = ds;
          if (o == 8'd255) begin
            ds_events[7] = 1'b1;
          end else if (8'(s - trk_acked) <= o) begin
            ds_events[4] = 1'b1;
          end else begin
            if (s != trk_expected && !trk_damaged) ds_events[4] = 1'b1;
            for (bit [7:0] i = trk_expected; i != s; i++) trk_copy[i] = 1'b0;
            trk_expected = s + 8'd1;
          end
          if (left) ds_events[3] = 1'b1;
          trk_running = 1'b0;
          trk_damaged = 1'b0;
        end else begin
          bit in_window = trk_in_window(s);
          bit head = s == trk_expected && trk_damaged;
          bit ordered = 1'b1;
          ds_replay = 1'b1;
          if (!in_window && !head) begin
            ordered = 1'b0;
          end else if (!trk_allowed) begin
            ds_events[2] = 1'b1;
            ordered = 1'b0;
          end else if (!((trk_running && s == trk_replay_next) || s == trk_acked + 8'd1 || trk_damaged)) begin
            ds_events[3] = 1'b1;
            ordered = 1'b0;
          end
          if (in_window && trk_copy[s]) begin
            flit_t difference = ds ^ trk_store[s];
            flit_t compared = difference & {16'h0000, {288{1'b1}}, 16'hF3FF};
            if (replay_count != 32'hFFFF_FFFF) replay_count++;

            // bank and slice of a compare that the monitor port shows
            if (trk_enable) begin
              replay_compares[s[7:6]]++;
              for (int slice = 0; slice < 5; slice++)
                if (compared[64 * slice +: 64] != 0) replay_mismatches[s[7:6]][slice]++;
            end
            if (difference[303:16] != 0 || difference[9:0] != 0 || difference[15:12] != 0) ds_events[0] = 1'b1;
            if (difference[10]) ds_events[1] = 1'b1;
          end else if (!trk_copy[s]) begin
            trk_copy[s] = 1'b1;
            trk_store[s] = ds;
          end
          if (head) begin
            trk_expected = s + 8'd1;
            trk_copy[s] = 1'b0;
          end
          if (ordered) begin
            trk_replay_next = s + 8'd1;
            trk_running = trk_replay_next != trk_expected || trk_damaged;
          end
        end
      end
    end

    if (us_valid && syndrome(us) == 0 && (us[15:12] == TYPE_ACK || us[15:12] == TYPE_NAK)) begin
      bit [7:0] n = us[23:16];
      if (!trk_in_window(n) && n != trk_acked) begin
        us_event = 1'b1;
        us_seq = n;
      end else begin
        bit [7:0] distance;
        trk_acked = n;
        restart = 1'b1;
        distance = trk_replay_next - trk_acked;
        if (distance == 0 || distance > trk_outstanding() + 8'd1) begin
          trk_replay_next = trk_acked + 8'd1;
          trk_running = trk_running && (trk_replay_next != trk_expected || trk_damaged);
        end
        if (us[15:12] == TYPE_NAK) trk_allowed = 1'b1;
      end
    end

    // a write acts on the timer from the cycle after its access cycle
    if (timeout_planned_access >= 0 && port_cycle - 5 > timeout_planned_access) begin
      trk_timeout = timeout_planned_value;
      timeout_planned_access = -1;
    end

    if (restart || link_domain_held(port_cycle - 5)) begin
      trk_timer = 0;
    end else begin
      if (trk_timer != 24'hFF_FFFF) trk_timer++;
      if (trk_timeout != 0 && trk_timer >= trk_timeout) begin
        trk_timer = 0;
        if (trk_outstanding() > 0 || trk_damaged) begin
          trk_allowed = 1'b1;
          timer_event = 1'b1;
          timer_seq = trk_acked + 8'd1;
        end else begin
          trk_allowed = 1'b0;
          trk_running = 1'b0;
        end
      end
    end

    for (int c = 0; c < 8; c++) if (ds_events[c]) count_event(c);
    if (us_event) count_event(5);
    if (timer_event) count_event(6);

    expect_mon_valid[slot] = 1'b0;
    expect_mon_replay[slot] = 1'b0;
    if (trace && (ds_valid || us_valid || ds_events != 0 || us_event || timer_event))
      $display("trace %0d tracker ds %b %h us %b %h events %b %b %b -> E %0d A %0d R %0d allowed %b running %b damaged %b timer %0d",
               port_cycle - 5, ds_valid, ds[15:0], us_valid && us[15:12] inside {TYPE_ACK, TYPE_NAK}, us[23:16], ds_events, us_event, timer_event,
               trk_expected, trk_acked, trk_replay_next, trk_allowed, trk_running, trk_damaged, trk_timer);
    if (!trk_enable) return;
    if (ds_events != 0) begin
      int lowest = 0;
      while (!ds_events[lowest]) lowest++;
      expect_mon_valid[slot] = 1'b1;
      expect_mon_code[slot] = 3'(lowest);
      expect_mon_seq[slot] = ds_seq;
      expect_mon_replay[slot] = ds_replay;
      if (us_event) mon_drop();
      if (timer_event) mon_drop();
    end else if (us_event) begin
      expect_mon_valid[slot] = 1'b1;
      expect_mon_code[slot] = 3'd5;
      expect_mon_seq[slot] = us_seq;
      if (timer_event) mon_drop();
    end else if (timer_event) begin
      expect_mon_valid[slot] = 1'b1;
      expect_mon_code[slot] = 3'd6;
      expect_mon_seq[slot] = timer_seq;
    end
  endfunction


  function automatic void mon_drop();
    model_drops++;
    if (mon_drops != 32'hFFFF_FFFF) mon_drops++;
    status_set(12);
  endfunction

  // link reset of the whole model

  bit [31:0] log_holding [2][4];
  bit log_holding_known [2];

  function automatic void model_reset();
    rule_reset_all();
    log_reset_all();
    tracker_reset();
    log_holding_known[DS] = 0;
    log_holding_known[US] = 0;
    mon_last_code = 0;
    mon_last_seq = 0;
  endfunction

  // per link cycle: outputs, models, inputs

  function automatic void process_lane(int d, longint n);
    int slot = int'(n % RING);
    int o_slot = int'((n + 6) % RING);
    bit valid = in_valid[d][slot];
    flit_t f = in_flit[d][slot];
    bit seen_valid = out_valid[d][o_slot];
    logic [319:0] seen = out_flit[d][o_slot];
    int strictness = output_strictness(n + 6);
    string name = d == DS ? "e_ds" : "w_us";
    lane_result_t result;
    int override_rule = -1;
    bit override_armed = 0;

    if (n < 0) return;
    if (in_cycle[d][slot] != n) valid = 0;

    if (in_class[d][slot] == CLASS_IGNORED) begin
      if (link_reset_model_done != link_reset_assert) begin
        model_reset();
        link_reset_model_done = link_reset_assert;
      end
      if (seen_valid && strictness != MAY_DROP) fail_now($sformatf("%s_valid high for a flit sent during link reset (input cycle %0d)", name, n));
      if (d == DS) ds_track_valid[int'((n + 2) % RING)] = 0;
      else us_track_valid[int'((n + 8) % RING)] = 0;
      return;
    end

    if (in_class[d][slot] == CLASS_RELEASE || !valid) begin
      if (seen_valid && !valid) fail_now($sformatf("%s_valid high with no flit sent 6 cycles before", name));
      if (seen_valid && valid && seen !== f) fail_now($sformatf("%s flit changed across link reset release: sent %s seen %s", name, hex320(f), hex320(seen)));
      if (d == DS) ds_track_valid[int'((n + 2) % RING)] = 0;
      else us_track_valid[int'((n + 8) % RING)] = 0;
      return;
    end

    // rule armed or disarmed while this flit was in flight
    if (pending_rule[d] >= 0) begin
      int r = pending_rule[d];
      bit target = pending_kind[d] == 1;
      if (n < pending_low[d] + 2) begin
        override_rule = -1;
      end else if (pending_high[d] >= 0 && n >= pending_high[d]) begin
        if (target && !rule_armed[d][r]) rule_arm(d, r);
        if (!target) rule_armed[d][r] = 1'b0;
        pending_rule[d] = -1;
      end else if (rule_armed[d][r] != target) begin
        lane_result_t with_change = lane_eval(d, f, r, target);
        lane_result_t without = lane_eval(d, f, -1, 0);
        if (with_change.out != without.out && seen_valid && seen === with_change.out) begin
          if (target) rule_arm(d, r);
          else rule_armed[d][r] = 1'b0;
          arm_decided[d]++;
        end
      end
    end

    result = lane_eval(d, f, -1, 0);

    if (strictness == MUST_IDLE) begin
      if (seen_valid) fail_now($sformatf("%s_valid high during link reset", name));
    end else if (!seen_valid) begin
      if (strictness == STRICT) fail_now($sformatf("%s_valid low: flit of input cycle %0d missing", name, n));
    end else if (seen !== result.out) begin
      fail_now($sformatf("%s flit of input cycle %0d: sent %s expected %s seen %s (hits %h)", name, n,
                         hex320(f), hex320(result.out), hex320(seen), result.hits));
    end

    if (result.fixup && seen_valid && syndrome(f) == 0 && result.mask[319:304] == 0) begin
      far_side_checked++;
      if (syndrome(flit_t'(seen)) != 0) fail_now($sformatf("%s flit of input cycle %0d fails the far side's CRC check after fix-up", name, n));
    end

    if (result.hits != 0) begin
      bit [31:0] word0;
      bit [31:0] word1;
      bit [31:0] word2;
      bit [15:0] out_syndrome = syndrome(result.out);
      bit [3:0] verdict = verdicts(result.mask, f[15:0], out_syndrome);
      int low = result.lowest;
      word0 = {result.hits, 4'd0, 4'(low), 1'b0, syndrome(f) != 0, result.fixup,
               $countones(result.hits) > 1, verdict};
      word1 = {2'b00, rule_ctrl[d][low][3:2], rule_pointers(d, low)};
      word2 = {out_syndrome, f[15:0]};
      log_add(d, n, {word2, word1, word0});
      log_last_add[d] = cyc;
      model_hits[d]++;
      if (result.fixup) model_fixups[d]++;
    end

    if (syndrome(f) != 0) status_set(d == DS ? 13 : 14);

    lane_commit(d, f);

    if (d == DS) begin
      ds_track_valid[int'((n + 2) % RING)] = 1'b1;
      ds_track_flit[int'((n + 2) % RING)] = f;
    end else begin
      us_track_valid[int'((n + 8) % RING)] = 1'b1;
      us_track_flit[int'((n + 8) % RING)] = result.out;
    end
  endfunction

  function automatic void resolve_pending(int d, longint n);
    int r = pending_rule[d];
    if (r < 0 || pending_high[d] < 0 || n < pending_high[d]) return;
    if (pending_kind[d] == 1 && !rule_armed[d][r]) rule_arm(d, r);
    if (pending_kind[d] == 2) rule_armed[d][r] = 1'b0;
    pending_rule[d] = -1;
  endfunction

  longint replay_seen [$];
  longint replay_cycle_of [$];

  typedef struct {
    longint cycle;
    bit [2:0] code;
    bit [7:0] seq;
  } monitor_event_t;

  bit monitor_record = 1'b0;
  monitor_event_t monitor_seen [$];
  monitor_event_t monitor_expected [$];

  function automatic void check_monitor();
    int slot = int'(cyc % RING);
    int strictness = output_strictness(cyc);
    bit expect_valid = expect_mon_valid[slot];
    while (replay_cycle_of.size() != 0 && cyc - replay_cycle_of[0] > 40) begin
      void'(replay_seen.pop_front());
      void'(replay_cycle_of.pop_front());
    end
    if (trace && (mon_valid === 1'b1 || expect_valid))
      $display("trace %0d monitor seen %b %0d %0d expected %b %0d %0d", cyc, mon_valid, mon_code, mon_seq, expect_valid,
               expect_mon_code[slot], expect_mon_seq[slot]);
    if (strictness == MUST_IDLE) begin
      if (mon_valid !== 1'b0) fail_now("mon_valid high during link reset");
    end else if (strictness == MAY_DROP) begin
      if (mon_valid === 1'b1 && expect_valid && (mon_code !== expect_mon_code[slot] || mon_seq !== expect_mon_seq[slot]))
        fail_now($sformatf("monitor near link reset: expected code %0d seq %0d, seen code %0d seq %0d",
                           expect_mon_code[slot], expect_mon_seq[slot], mon_code, mon_seq));
      if (mon_valid === 1'b1 && !expect_valid) fail_now("monitor event near link reset with none expected");
    end else if (mon_valid !== expect_valid) begin
      fail_now($sformatf("mon_valid %b, expected %b (code %0d seq %0d)", mon_valid, expect_valid,
                         expect_mon_code[slot], expect_mon_seq[slot]));
    end else if (expect_valid && (mon_code !== expect_mon_code[slot] || mon_seq !== expect_mon_seq[slot])) begin
      fail_now($sformatf("monitor event: expected code %0d seq %0d, seen code %0d seq %0d",
                         expect_mon_code[slot], expect_mon_seq[slot], mon_code, mon_seq));
    end else if (!expect_valid && (mon_code !== mon_last_code || mon_seq !== mon_last_seq)) begin
      fail_now($sformatf("idle monitor port shows code %0d seq %0d, expected the last event's %0d %0d",
                         mon_code, mon_seq, mon_last_code, mon_last_seq));
    end
    if (expect_valid && strictness == STRICT) begin
      mon_last_code = expect_mon_code[slot];
      mon_last_seq = expect_mon_seq[slot];
    end else if (strictness != STRICT && mon_valid === 1'b1) begin
      mon_last_code = mon_code;
      mon_last_seq = mon_seq;
    end
    if (mon_valid === 1'b1 && mon_code !== 3'bxxx && mon_code <= 3) begin
      // latency figure from the replayed flit that carried this sequence number
      for (int i = 0; i < replay_seen.size(); i++) begin
        if (replay_seen[i] == longint'(mon_seq)) begin
          int latency = int'(cyc - replay_cycle_of[i]);
          if (latency < replay_latency_min) replay_latency_min = latency;
          if (latency > replay_latency_max) replay_latency_max = latency;
          replay_seen.delete(i);
          replay_cycle_of.delete(i);
          break;
        end
      end
    end
    if (monitor_record) begin
      if (expect_valid) monitor_expected.push_back('{cyc, expect_mon_code[slot], expect_mon_seq[slot]});
      if (mon_valid === 1'b1) monitor_seen.push_back('{cyc, mon_code, mon_seq});
    end
    expect_mon_valid[slot] = 1'b0;
  endfunction

  // flit latency figure, measured by order of flits
  function automatic void measure_latency(int d, bit valid_out);
    if (!valid_out) return;
    while (latency_queue[d].size() != 0 && cyc - latency_queue[d][0] > 20) void'(latency_queue[d].pop_front());
    if (latency_queue[d].size() == 0) return;
    begin
      int latency = int'(cyc - latency_queue[d].pop_front());
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
    end
  endfunction

  bit checks_on = 1'b0;

  always @(negedge clk_link) begin
    if (!finished) link_step();
  end

  task automatic link_step();
    int slot;
    bit valid;
    flit_t f;

    cyc++;
    slot = int'(cyc % RING);

    // outputs of this cycle
    out_valid[DS][slot] = e_ds_valid === 1'b1;
    out_flit[DS][slot] = e_ds_flit;
    out_valid[US][slot] = w_us_valid === 1'b1;
    out_flit[US][slot] = w_us_flit;
    if (checks_on) begin
      if (e_ds_valid !== 1'b0 && e_ds_valid !== 1'b1) fail_now("e_ds_valid unknown");
      if (w_us_valid !== 1'b0 && w_us_valid !== 1'b1) fail_now("w_us_valid unknown");
      if (mon_valid !== 1'b0 && mon_valid !== 1'b1) fail_now("mon_valid unknown");
    end

    for (int d = 0; d < 2; d++) begin
      if (out_valid[d][slot]) begin
        flits_out[d]++;
        if (measure_start >= 0 && measure_end < 0) measure_count[d]++;
      end
      measure_latency(d, out_valid[d][slot]);
    end

    // lanes, then the tracker cycle that they complete
    if (checks_on) begin
      resolve_pending(DS, cyc - 6);
      resolve_pending(US, cyc - 6);
      process_lane(DS, cyc - 6);
      process_lane(US, cyc - 6);
      begin
        int t_slot = int'((cyc - 4) % RING);
        tracker_cycle(cyc + 1, ds_track_valid[t_slot], ds_track_flit[t_slot], us_track_valid[t_slot], us_track_flit[t_slot]);
        if (ds_track_valid[t_slot] && ds_track_flit[t_slot][11] && ds_track_flit[t_slot][15:12] == TYPE_DATA
            && expect_mon_valid[int'((cyc + 1) % RING)] && expect_mon_code[int'((cyc + 1) % RING)] <= 3) begin
          replay_seen.push_back(longint'(ds_track_flit[t_slot][7:0]));
          replay_cycle_of.push_back(cyc - 6);
        end
        ds_track_valid[t_slot] = 0;
        us_track_valid[t_slot] = 0;
      end
      check_monitor();
    end

    // inputs of this cycle
    if (host_remote) host_step();
    for (int d = 0; d < 2; d++) begin
      next_input(d, valid, f);
      in_valid[d][slot] = valid;
      in_flit[d][slot] = f;
      in_cycle[d][slot] = cyc;
      if (link_in_reset() && cyc < link_reset_release - 1) in_class[d][slot] = CLASS_IGNORED;
      else if (link_in_reset() || cyc <= link_reset_release + 7) in_class[d][slot] = CLASS_RELEASE;
      else in_class[d][slot] = CLASS_NORMAL;
      if (valid && in_class[d][slot] == CLASS_NORMAL) latency_queue[d].push_back(cyc);
      if (d == DS) begin
        w_ds_valid = valid;
        w_ds_flit = f;
      end else begin
        e_us_valid = valid;
        e_us_flit = f;
      end
    end

    // the far ends act on this cycle's outputs from the next cycle on
    if (out_valid[US][slot] && auto_mode[DS] == 2) host_receive(flit_t'(out_flit[US][slot]));
    if (out_valid[US][slot] && host_remote) begin
      host_arrival.push_back(cyc + host_flight);
      host_arriving.push_back(flit_t'(out_flit[US][slot]));
    end
    if (out_valid[DS][slot] && auto_mode[US] == 2) device_receive(flit_t'(out_flit[DS][slot]));
  endtask

  // AHB master

  bit ahb_busy = 1'b0;
  bit irq_write_pending = 1'b0;
  longint ahb_done_fab = 0;
  bit ahb_checks_on = 1'b0;
  int ahb_wait_limit = 200;
  longint ahb_transfers = 0;
  longint ahb_errors_seen = 0;

  always @(negedge clk_fab) begin
    fab_cyc++;
    ahb_hready <= ahb_hreadyout === 1'b1;
    if (ahb_checks_on && !ahb_busy && fab_cyc > ahb_done_fab + 1 && fab_quiet_after_reset()) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail_now($sformatf("idle AHB slave: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
    check_irq();
  end

  function automatic bit fab_quiet_after_reset();
    if ($realtime < fab_reset_assert_ns + 15.0) return 1'b0;
    return 1'b1;
  endfunction

  typedef struct {
    bit okay;
    bit error;
    bit aborted;
    bit [31:0] data;
    longint issue_cycle;
    longint done_cycle;
    real issue_ns;
    int wait_cycles;
  } ahb_result_t;


  task automatic ahb_transfer_body(input bit [13:0] address, input bit write, input bit [31:0] wdata,
                              input bit [2:0] size, input bit [1:0] trans, output ahb_result_t result);
    int waits = 0;
    result.okay = 0;
    result.error = 0;
    result.aborted = 0;
    result.data = 0;
    result.wait_cycles = 0;
    @(negedge clk_fab);
    while (ahb_hreadyout !== 1'b1 && rst_fab_n === 1'b1) @(negedge clk_fab);
    ahb_busy = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_htrans = trans;
    result.issue_cycle = cyc;
    result.issue_ns = $realtime;
    @(negedge clk_fab);
    ahb_hsel = random_chance(30);
    ahb_htrans = 2'b00;
    ahb_haddr = 14'(random32());
    ahb_hwrite = random_chance(50);
    ahb_hwdata = write ? wdata : random32();
    forever begin
      if (rst_fab_n !== 1'b1) begin
        result.aborted = 1'b1;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp === 1'b1) fail_now($sformatf("AHB %h: ERROR response without its first cycle", address));
        result.okay = 1'b1;
        result.data = ahb_hrdata;
        break;
      end
      if (ahb_hresp === 1'b1) begin
        @(negedge clk_fab);
        if (rst_fab_n !== 1'b1) begin
          result.aborted = 1'b1;
          break;
        end
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
          fail_now($sformatf("AHB %h: second ERROR cycle shows hreadyout %b hresp %b", address, ahb_hreadyout, ahb_hresp));
        result.error = 1'b1;
        ahb_errors_seen++;
        break;
      end
      if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)
        fail_now($sformatf("AHB %h: unknown response hreadyout %b hresp %b", address, ahb_hreadyout, ahb_hresp));
      waits++;
      if (waits > ahb_wait_limit) begin
        fail_now($sformatf("AHB %h: no response after %0d fabric cycles", address, waits));
        result.aborted = 1'b1;
        break;
      end
      @(negedge clk_fab);
    end
    result.wait_cycles = waits;
    result.done_cycle = cyc;
    if (trace) $display("trace %0d ahb %s %h size %0d data %h: %s after %0d", cyc, write ? "write" : "read", address, size,
                        write ? wdata : result.data, result.error ? "ERROR" : result.okay ? "OKAY" : "aborted", waits);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_busy = 1'b0;
    ahb_done_fab = fab_cyc;
    ahb_transfers++;
  endtask

  // register map model

  function automatic bit address_mapped(bit [13:0] a);
    if (a[1:0] != 0) return 1'b0;
    if (a <= 14'h014) return 1'b1;
    if (a >= 14'h040 && a <= 14'h05C) return 1'b1;
    if (a >= 14'h100 && a <= 14'h10C) return 1'b1;
    if (a == 14'h180 || a == 14'h184 || a == 14'h1A0 || a == 14'h1A4) return 1'b1;
    if (a >= 14'h400 && a <= 14'h7FC) return 1'b1;
    if (a >= 14'h2000 && a <= 14'h2FFC) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit rule_address(bit [13:0] a, output int d, output int r, output int w);
    d = a[9];
    r = a[8:5];
    w = a[4:2];
    return a >= 14'h400 && a <= 14'h7FC;
  endfunction

  function automatic bit [31:0] rule_word(int d, int r, int w);
    if (r >= rules) return 0;
    case (w)
      0: return {26'd0, rule_ctrl[d][r][5:1], rule_armed[d][r]};
      1: return rule_match[d][r];
      2: return {16'd0, rule_seq[d][r][15:0]};
      3: return rule_count[d][r];
      4: return rule_seed[d][r];
      5: return {4'd0, rule_pos[d][r][27:0]};
      6: return {rule_injections[d][r], rule_matches[d][r]};
      default: return rule_gen[d][r];
    endcase
  endfunction

  // expected response: 0 okay, 1 error; known is 0 where the value cannot be predicted
  function automatic bit expect_error(bit [13:0] a, bit write, bit [2:0] size);
    int d;
    int r;
    int w;
    if (size != 3'd2 || a[1:0] != 0) return 1'b1;
    if (!address_mapped(a)) return 1'b1;
    if (write && rule_address(a, d, r, w) && r < rules && w != 0 && (rule_armed[d][r] || pending_rule[d] == r)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit [31:0] expect_read(bit [13:0] a, output bit known);
    int d;
    int r;
    int w;
    known = 1'b1;
    if (rule_address(a, d, r, w)) begin
      if (w == 7 && r < rules && !rule_gen_known[d][r]) known = 1'b0;
      return rule_word(d, r, w);
    end
    case (a)
      14'h000: return ID_VALUE;
      14'h004: return rules;
      14'h008: return {17'd0, status};
      14'h00C: return {17'd0, irq_enable};
      14'h014: return mon_drops;
      14'h100: return {31'd0, trk_enable};
      14'h104: return {8'd0, trk_timeout};
      14'h108: return {5'd0, trk_damaged, trk_running, trk_allowed, trk_replay_next, trk_acked, trk_expected};
      14'h10C: return replay_count;
      14'h180: return {30'd0, log_wrap[DS], log_enable[DS]};
      14'h1A0: return {30'd0, log_wrap[US], log_enable[US]};
      14'h184: return {16'(log_drops[DS]), log_count[DS] == 128, 7'(log_next[DS]), 8'(log_count[DS])};
      14'h1A4: return {16'(log_drops[US]), log_count[US] == 128, 7'(log_next[US]), 8'(log_count[US])};
      default: ;
    endcase
    if (a >= 14'h040 && a <= 14'h05C) return event_count[a[4:2]];
    known = 1'b0;
    return 0;
  endfunction

  function automatic void model_write(bit [13:0] a, bit [31:0] data, longint issue, longint done);
    int d;
    int r;
    int w;
    if (rule_address(a, d, r, w)) begin
      if (r >= rules) return;
      case (w)
        0: begin
          if (rule_armed[d][r]) begin
            if (!data[0]) begin
              rule_armed[d][r] = 1'b0;
            end
          end else begin
            rule_ctrl[d][r] = {26'd0, data[5:0]};
            if (data[0]) rule_arm(d, r);
          end
        end
        1: rule_match[d][r] = data;
        2: rule_seq[d][r] = {16'd0, data[15:0]};
        3: rule_count[d][r] = data;
        4: rule_seed[d][r] = data;
        5: rule_pos[d][r] = {4'd0, data[27:0]};
        default: ;
      endcase
      return;
    end
    case (a)
      14'h008: begin
        status &= ~data[14:0];
        status_changed = cyc;
      end
      14'h00C: begin
        irq_enable = data[14:0];
        status_changed = cyc;
      end
      14'h100: trk_enable = data[0];
      14'h104: if (timeout_planned_access < 0) trk_timeout = data[23:0];
      14'h180, 14'h1A0: begin
        d = a == 14'h180 ? DS : US;
        log_enable[d] = data[0];
        log_wrap[d] = data[1];
        if (data[2]) log_clear(d);
      end
      default: ;
    endcase
  endfunction

  // register access helpers

  task automatic reg_write_body(bit [13:0] a, bit [31:0] data);
    ahb_result_t result;
    bit expected_error;
    int d;
    int r;
    int w;
    bit ctrl_in_flight = 1'b0;
    if (rule_address(a, d, r, w)) begin
      while (pending_rule[d] >= 0 && checks_on) @(negedge clk_link);
    end
    expected_error = expect_error(a, 1'b1, 3'd2);
    if (rule_address(a, d, r, w) && r < rules && w == 0 && checks_on) begin
      bit target = data[0];
      if (target != rule_armed[d][r]) begin
        ctrl_in_flight = 1'b1;
        if (!rule_armed[d][r]) rule_ctrl[d][r] = {26'd0, data[5:0]};
        pending_rule[d] = r;
        pending_kind[d] = target ? 1 : 2;
        pending_low[d] = cyc;
        pending_high[d] = -1;
      end
    end
    if (a == 14'h008 || a == 14'h00C) irq_write_pending = 1'b1;
    ahb_transfer_body(a, 1'b1, data, 3'd2, 2'b10, result);
    irq_write_pending = 1'b0;
    status_changed = cyc;
    if (result.aborted) return;
    if (result.error != expected_error)
      fail_now($sformatf("write %h = %h: %s response, expected %s", a, data, result.error ? "ERROR" : "OKAY", expected_error ? "ERROR" : "OKAY"));
    if (ctrl_in_flight) begin
      pending_high[d] = cyc;
      while (pending_rule[d] >= 0) @(negedge clk_link);
    end else if (result.okay) begin
      model_write(a, data, result.issue_cycle, result.done_cycle);
    end
  endtask

  task automatic reg_read_body(bit [13:0] a, output bit [31:0] data);
    ahb_result_t result;
    ahb_transfer_body(a, 1'b0, 32'd0, 3'd2, 2'b10, result);
    data = result.data;
    if (result.error) fail_now($sformatf("read %h: ERROR response", a));
  endtask

  task automatic reg_check_body(bit [13:0] a);
    ahb_result_t result;
    bit known;
    bit [31:0] expected = expect_read(a, known);
    bit expected_error = expect_error(a, 1'b0, 3'd2);
    ahb_transfer_body(a, 1'b0, 32'd0, 3'd2, 2'b10, result);
    if (result.aborted) return;
    if (result.error != expected_error) begin
      fail_now($sformatf("read %h: %s response, expected %s", a, result.error ? "ERROR" : "OKAY", expected_error ? "ERROR" : "OKAY"));
    end else if (result.okay && known && result.data !== expected) begin
      fail_now($sformatf("read %h: %h, expected %h", a, result.data, expected));
    end
  endtask

  task automatic expect_response_body(bit [13:0] a, bit write, bit [2:0] size, bit [1:0] trans, bit expected_error);
    ahb_result_t result;
    ahb_transfer_body(a, write, random32(), size, trans, result);
    if (result.aborted) return;
    if (result.error != expected_error)
      fail_now($sformatf("%s %h size %0d: %s response, expected %s", write ? "write" : "read", a, size,
                         result.error ? "ERROR" : "OKAY", expected_error ? "ERROR" : "OKAY"));
  endtask

  task automatic check_time_register_body();
    ahb_result_t result;
    ahb_transfer_body(14'h010, 1'b0, 0, 3'd2, 2'b10, result);
    if (!result.okay || !time_base_known) return;
    if (longint'(result.data) < result.issue_cycle - time_base - 2 || longint'(result.data) > result.done_cycle - time_base + 2)
      fail_now($sformatf("TIME %0d outside %0d to %0d", result.data, result.issue_cycle - time_base, result.done_cycle - time_base));
  endtask

  // reads started at one phase of the two clocks
  real link_rise_ns = 0.0;
  real link_cycle_ns = 1.0;

  always @(posedge clk_link) begin
    link_cycle_ns = $realtime - link_rise_ns;
    link_rise_ns = $realtime;
  end

  // place of a time within the link cycle, from the last link rise
  function automatic real link_phase(real at_ns);
    real x = (at_ns - link_rise_ns) / link_cycle_ns;
    return (x - $floor(x)) * link_cycle_ns;
  endfunction

  function automatic real rise_distance(real at_ns);
    real p = link_phase(at_ns);
    return p < link_cycle_ns - p ? p : link_cycle_ns - p;
  endfunction

  // nearest approach of the fabric edges of a transfer started at the next fabric fall to the link edges
  function automatic real start_margin();
    real start_ns = $realtime + fab_period;
    real margin = rise_distance(start_ns + link_cycle_ns / 2.0);
    for (int j = 0; j < 6; j++) begin
      real m = rise_distance(start_ns + fab_period / 2.0 + j * fab_period);
      if (m < margin) margin = m;
    end
    return margin;
  endfunction

  function automatic real start_offset(real reference);
    real d = link_phase($realtime + fab_period) - reference;
    if (d > link_cycle_ns / 2.0) d -= link_cycle_ns;
    if (d < -link_cycle_ns / 2.0) d += link_cycle_ns;
    return d < 0.0 ? -d : d;
  endfunction

  // log record reads

  longint records_checked = 0;

  function automatic bit [13:0] log_address(int d, int entry, int word);
    return 14'h2000 + 14'(d * 14'h800) + 14'(entry * 16) + 14'(word * 4);
  endfunction

  // identify a record by its timestamp and compare every field
  function automatic longint identify_record(int d, bit [31:0] words [4]);
    bit [95:0] seen = {words[2], words[1], words[0]};
    if (time_base_known) begin
      longint n = longint'(words[3]) + time_base;
      if (record_of[d].exists(n) && record_of[d][n] == seen) return n;
      return -1;
    end
    if (words[0][31:16] == 0) return -1;
    for (longint k = -4; k <= 16; k++) begin
      longint n = longint'(words[3]) + link_reset_release + k;
      if (record_of[d].exists(n) && record_of[d][n] == seen) begin
        time_base = link_reset_release + k;
        time_base_known = 1'b1;
        $display("TIME is 0 in link cycle %0d, %0d cycles after rst_link_n rose", time_base, k);
        return n;
      end
    end
    return -1;
  endfunction

  task automatic read_record_body(int d, int entry, output longint identity);
    bit [31:0] words [4];
    ahb_result_t result;
    longint start = cyc;
    longint expected_cycle = -1;
    bit deterministic;
    if (log_count[d] == 128 || entry < log_count[d]) expected_cycle = log_entry[d][entry];
    // an entry written just before the read may not have reached the memory yet
    if (expected_cycle >= 0 && log_entry_time[d][entry] > start - 24 && log_count[d] < 128) expected_cycle = -1;
    log_read_low[d] = cyc;
    log_read_high[d] = -1;
    for (int w = 0; w < 4; w++) begin
      ahb_transfer_body(log_address(d, entry, w), 1'b0, 0, 3'd2, 2'b10, result);
      if (w == 0) log_read_high[d] = cyc + 2;
      if (!result.okay) begin
        fail_now($sformatf("log read %h: no OKAY", log_address(d, entry, w)));
        identity = -1;
        return;
      end
      words[w] = result.data;
    end
    // records that reach the log during the read leave the entry open
    deterministic = !log_unsure[d] && log_last_add[d] < start - 24;
    identity = -2;
    if (expected_cycle < 0) return;
    identity = identify_record(d, words);
    records_checked++;
    if (identity < 0) begin
      string text = $sformatf("log %0d entry %0d: record %h %h %h %h matches no predicted record", d, entry,
                              words[3], words[2], words[1], words[0]);
      if (expected_cycle >= 0 && record_of[d].exists(expected_cycle)) begin
        bit [95:0] e = record_of[d][expected_cycle];
        text = {text, $sformatf("; expected %h %h %h %h", expected_cycle - time_base, e[95:64], e[63:32], e[31:0])};
      end
      fail_now(text);
    end else if (deterministic && identity != expected_cycle) begin
      fail_now($sformatf("log %0d entry %0d holds the record of input cycle %0d, expected %0d", d, entry, identity, expected_cycle));
    end
  endtask

  // one process runs every bus operation, so that each body is built once

  int op_kind = 0;
  bit op_request = 1'b0;
  bit [13:0] op_address = 0;
  bit op_write = 0;
  bit [31:0] op_data = 0;
  bit [2:0] op_size = 3'd2;
  bit [1:0] op_trans = 2'b10;
  bit op_flag = 0;
  int op_direction = 0;
  int op_entry = 0;
  ahb_result_t op_result;
  bit [31:0] op_value = 0;
  longint op_identity = 0;

  initial begin
    forever begin
      wait (op_request);
      case (op_kind)
        0: ahb_transfer_body(op_address, op_write, op_data, op_size, op_trans, op_result);
        1: reg_write_body(op_address, op_data);
        2: reg_check_body(op_address);
        3: reg_read_body(op_address, op_value);
        4: expect_response_body(op_address, op_write, op_size, op_trans, op_flag);
        5: read_record_body(op_direction, op_entry, op_identity);
        default: check_time_register_body();
      endcase
      op_request = 1'b0;
    end
  end

  task automatic run_op(int kind);
    op_kind = kind;
    op_request = 1'b1;
    wait (!op_request);
  endtask

  task automatic ahb_transfer(input bit [13:0] address, input bit write, input bit [31:0] wdata,
                              input bit [2:0] size, input bit [1:0] trans, output ahb_result_t result);
    op_address = address;
    op_write = write;
    op_data = wdata;
    op_size = size;
    op_trans = trans;
    run_op(0);
    result = op_result;
  endtask

  task automatic reg_write(bit [13:0] a, bit [31:0] data);
    op_address = a;
    op_data = data;
    run_op(1);
  endtask

  task automatic reg_check(bit [13:0] a);
    op_address = a;
    run_op(2);
  endtask

  task automatic reg_read(bit [13:0] a, output bit [31:0] data);
    op_address = a;
    run_op(3);
    data = op_value;
  endtask

  task automatic expect_response(bit [13:0] a, bit write, bit [2:0] size, bit [1:0] trans, bit expected_error);
    op_address = a;
    op_write = write;
    op_size = size;
    op_trans = trans;
    op_flag = expected_error;
    run_op(4);
  endtask

  task automatic read_record(int d, int entry, output longint identity);
    op_direction = d;
    op_entry = entry;
    run_op(5);
    identity = op_identity;
  endtask

  task automatic check_time_register();
    run_op(6);
  endtask

  // interrupt

  longint irq_checked = 0;

  always @(irq) if (trace) $display("trace %0d irq %b status %h enable %h changed %0d", cyc, irq, status, irq_enable, status_changed);

  function automatic void check_irq();
    bit expected = (status & irq_enable) != 0;
    if (!checks_on || !ahb_checks_on) return;
    if (rst_fab_n !== 1'b1) begin
      if ($realtime > fab_reset_assert_ns + 12.5 && irq !== 1'b0) fail_now("irq high during fabric reset");
      return;
    end
    if ($realtime < fab_reset_release_ns + 12.5) return;
    if (cyc - status_changed < 40 || irq_write_pending) return;
    if (cyc < link_reset_release + 40) return;
    irq_checked++;
    if (irq !== expected) fail_now($sformatf("irq %b, expected %b (status %h enable %h)", irq, expected, status, irq_enable));
  endfunction

  // waits and common steps

  task automatic wait_link(int n);
    repeat (n) @(negedge clk_link);
  endtask

  task automatic wait_fab(int n);
    repeat (n) @(negedge clk_fab);
  endtask

  task automatic drain();
    int d_count = 0;
    auto_mode[DS] = 0;
    auto_mode[US] = 0;
    while (direct_flit[DS].size() != 0 || direct_flit[US].size() != 0 || timed_flit[DS].num() != 0 || timed_flit[US].num() != 0)
      @(negedge clk_link);
    wait_link(40);
  endtask

  task automatic start_after_reset();
    quiet_until[DS] = 0;
    quiet_until[US] = 0;
    checks_on = 1'b0;
    ahb_checks_on = 1'b0;
    rst_link_n = 1'b0;
    rst_fab_n = 1'b0;
    link_reset_assert = 0;
    link_reset_assert_ns = 0.0;
    fab_reset_assert_ns = 0.0;
    link_reset_release = 64'h7FFF_FFFF_FFFF;
    fab_reset_release_ns = 1.0e12;
    model_reset();
    #(RESET_MIN_NS - 4.0);
    // outputs are judged only once the reset has acted
    checks_on = 1'b1;
    ahb_checks_on = 1'b1;
    #(4.0);
    link_reset_release = cyc;
    link_reset_release_ns = $realtime;
    fab_reset_release_ns = $realtime;
    quiet_until[DS] = cyc + 10;
    quiet_until[US] = cyc + 10;
    rst_link_n = 1'b1;
    rst_fab_n = 1'b1;
    wait_link(12);
    wait_until_ahb_ready();
    begin
      bit [31:0] config_word;
      reg_read(14'h004, config_word);
      if (config_word[4:0] >= 3 && config_word[4:0] <= 16) rules = config_word[4:0];
      else fail_now($sformatf("CONFIG %h gives no rule count from 3 to 16", config_word));
    end
  endtask

  // the fabric half answers ERROR until it sees the link domain out of reset
  task automatic wait_until_ahb_ready();
    ahb_result_t result;
    for (int i = 0; i < 40; i++) begin
      ahb_transfer(14'h000, 1'b0, 0, 3'd2, 2'b10, result);
      if (result.okay) begin
        if (result.data !== ID_VALUE) fail_now($sformatf("ID read %h", result.data));
        return;
      end
    end
    fail_now("AHB still answers ERROR 40 transfers after reset");
  endtask

  task automatic configure_rule(int d, int r, bit [5:0] ctrl, bit [31:0] match, bit [15:0] seq, bit [31:0] count, bit [31:0] seed, bit [27:0] pos);
    if (rule_armed[d][r]) reg_write(rule_base(d, r), 0);
    reg_write(rule_base(d, r) + 14'h04, match);
    reg_write(rule_base(d, r) + 14'h08, {16'd0, seq});
    reg_write(rule_base(d, r) + 14'h0C, count);
    reg_write(rule_base(d, r) + 14'h10, seed);
    reg_write(rule_base(d, r) + 14'h14, {4'd0, pos});
    reg_write(rule_base(d, r), {26'd0, ctrl});
  endtask

  function automatic bit [13:0] rule_base(int d, int r);
    return 14'h400 + 14'(d * 14'h200) + 14'(r * 14'h20);
  endfunction

  task automatic disarm_all();
    for (int d = 0; d < 2; d++)
      for (int r = 0; r < rules; r++)
        if (rule_armed[d][r]) reg_write(rule_base(d, r), 0);
  endtask

  task automatic check_counters();
    for (int c = 0; c < 8; c++) reg_check(14'h040 + 14'(4 * c));
    reg_check(14'h014);
    reg_check(14'h008);
    reg_check(14'h108);
    reg_check(14'h10C);
    if (!log_unsure[DS]) reg_check(14'h184);
    if (!log_unsure[US]) reg_check(14'h1A4);
  endtask

  task automatic check_rule_registers(int d);
    for (int r = 0; r < rules; r++) begin
      reg_check(rule_base(d, r) + 14'h18);
      reg_check(rule_base(d, r) + 14'h1C);
    end
  endtask

  task automatic enable_tracking(bit [23:0] timeout);
    timeout_write({8'd0, timeout});
    reg_write(14'h100, 1);
  endtask

  // TRK_TIMEOUT is written at a phase of the two clocks at which a TIME read has just given the access
  // cycle, because an expiry can follow from that cycle on and the model must change the timeout there.
  longint timeout_written_access = -1;

  task automatic timeout_write(bit [31:0] data);
    ahb_result_t probe;
    real reference;
    longint distance;
    int waited = 0;
    timeout_written_access = -1;
    if (!checks_on || time_zero < 0) begin
      reg_write(14'h104, data);
      return;
    end
    wait_fab(2);
    while (start_margin() < 0.06) @(negedge clk_fab);
    reference = link_phase($realtime + fab_period);
    read_at_phase(14'h010, reference, probe);
    distance = longint'(probe.data) + time_zero - probe.issue_cycle;
    if (time_base_known && time_base != time_zero)
      fail_now($sformatf("TIME is 0 in link cycle %0d by the log records and in cycle %0d by the reset", time_base, time_zero));
    while (start_offset(reference) > 0.02) begin
      @(negedge clk_fab);
      waited++;
      if (waited > 400) begin
        fail_now($sformatf("no fabric edge at %.3f ns into the link cycle within 400 fabric cycles", reference));
        break;
      end
    end
    fork
      reg_write(14'h104, data);
      begin
        wait (ahb_busy);
        timeout_written_access = cyc + distance;
        timeout_planned_value = data[23:0];
        timeout_planned_access = timeout_written_access;
      end
    join
    while (timeout_planned_access >= 0) @(negedge clk_link);
  endtask

  task automatic enable_logs(bit wrap);
    reg_write(14'h180, {30'd0, wrap, 1'b1});
    reg_write(14'h1A0, {30'd0, wrap, 1'b1});
  endtask

  task automatic read_all_records(int d);
    longint identity;
    int count = log_count[d];
    for (int i = 0; i < count; i++) read_record(d, i, identity);
  endtask

  task automatic clear_status();
    reg_write(14'h008, 32'h7FFF);
  endtask

  // vector files

  bit [511:0] verdict_vectors [0:2047];
  bit [319:0] generator_vectors [0:511];
  bit [335:0] crc_vectors [0:511];
  int verdict_total = 0;
  string cases_dir = "tests/cases";

  function automatic void self_check();
    int generator_total = 0;
    int crc_total = 0;
    int bad = 0;
    void'($value$plusargs("cases=%s", cases_dir));
    for (int i = 0; i < 2048; i++) verdict_vectors[i] = '1;
    for (int i = 0; i < 512; i++) generator_vectors[i] = '1;
    for (int i = 0; i < 512; i++) crc_vectors[i] = '1;
    $readmemh({cases_dir, "/verdict_vectors.hex"}, verdict_vectors);
    $readmemh({cases_dir, "/generator_vectors.hex"}, generator_vectors);
    $readmemh({cases_dir, "/crc_vectors.hex"}, crc_vectors);
    while (verdict_total < 2048 && verdict_vectors[verdict_total] != '1) verdict_total++;
    while (generator_total < 512 && generator_vectors[generator_total] != '1) generator_total++;
    while (crc_total < 512 && crc_vectors[crc_total] != '1) crc_total++;
    if (verdict_total == 0 || generator_total == 0 || crc_total == 0) begin
      fail_now($sformatf("vector files missing in %s: %0d verdict, %0d generator, %0d crc", cases_dir,
                         verdict_total, generator_total, crc_total));
      return;
    end

    for (int i = 0; i < crc_total; i++) begin
      flit_t bits = {16'd0, crc_vectors[i][303:0]};
      if (crc_full(bits) != crc_vectors[i][319:304] || crc_linear(bits) != crc_vectors[i][335:320]
          || (i < 8 && crc_serial(bits, 16'hFFFF) != crc_vectors[i][319:304])) begin
        bad++;
        fail_now($sformatf("bench CRC differs from crc vector %0d", i));
      end
    end

    for (int i = 0; i < generator_total; i++) begin
      bit [31:0] v = generator_load(generator_vectors[i][31:0]);
      bit [1:0] kind = generator_vectors[i][33:32];
      for (int k = 0; k < 8; k++) begin
        bit [29:0] expected = generator_vectors[i][64 + 32*k +: 30];
        bit [29:0] pointers = {kind, random_pointers(v, kind)};
        if (pointers != expected) begin
          bad++;
          fail_now($sformatf("bench generator differs from vector %0d hit %0d: %h expected %h", i, k, pointers, expected));
          break;
        end
        v = generator_step(v);
      end
    end

    for (int i = 0; i < verdict_total; i++) begin
      flit_t mask = verdict_vectors[i][319:0];
      bit [15:0] header = verdict_vectors[i][335:320];
      bit [15:0] arrival = verdict_vectors[i][351:336];
      bit fixup = verdict_vectors[i][352];
      bit [15:0] outgoing = arrival ^ mask[319:304] ^ (fixup ? 16'd0 : crc_linear(mask));
      bit [3:0] verdict = verdicts(mask, header, outgoing);
      if (outgoing != verdict_vectors[i][383:368] || verdict != verdict_vectors[i][363:360]) begin
        bad++;
        fail_now($sformatf("bench verdict differs from vector %0d: verdicts %h syndrome %h, expected %h %h", i,
                           verdict, outgoing, verdict_vectors[i][363:360], verdict_vectors[i][383:368]));
      end
    end
    $display("self-check: %0d crc, %0d generator and %0d verdict vectors, %0d differ", crc_total, generator_total, verdict_total, bad);
  endfunction

  // common scenario steps

  task automatic expect_events(int code, longint at_least, string what);
    if (model_events[code] < at_least) fail_now($sformatf("scenario did not produce %s (code %0d seen %0d times)", what, code, model_events[code]));
  endtask

  task automatic run_flits(int d, int count);
    repeat (count) @(negedge clk_link);
  endtask

  task automatic wait_queue_empty();
    while (direct_flit[DS].size() != 0 || direct_flit[US].size() != 0 || timed_flit[DS].num() != 0 || timed_flit[US].num() != 0)
      @(negedge clk_link);
  endtask

  task automatic quiet(int cycles);
    auto_mode[DS] = 0;
    auto_mode[US] = 0;
    wait_queue_empty();
    wait_link(cycles);
  endtask

  function automatic flit_t host_data(bit [7:0] seq);
    flit_t f = make_flit(make_header(TYPE_DATA, seq, 1'b0, 1'b0, 2'(random32())));
    host_copy[seq] = f;
    return f;
  endfunction

  function automatic flit_t host_replay_of(bit [7:0] seq);
    flit_t f = host_copy[seq];
    f[11] = 1'b1;
    return with_crc(f);
  endfunction

  function automatic void send_originals(bit [7:0] first, int count);
    for (int i = 0; i < count; i++) send(DS, host_data(first + 8'(i)));
  endfunction

  function automatic void send_replays(bit [7:0] first, int count);
    for (int i = 0; i < count; i++) send(DS, host_replay_of(first + 8'(i)));
  endfunction

  task automatic random_rule(int d, int r, bit allow_fixed);
    bit [5:0] ctrl;
    bit [31:0] match;
    bit [15:0] seq;
    bit [31:0] count;
    ctrl = {random_chance(20), allow_fixed && random_chance(30), 2'(random32()), random_chance(60), 1'b1};
    match = 0;
    case (random_below(4))
      0: match = {16'hF000, 16'h1000};
      1: match = {16'hF000, 16'(random_below(4)) << 12};
      2: match = {16'(random32()) & 16'h0F03, 16'(random32())};
      default: match = 0;
    endcase
    seq = 16'(random32());
    count = {random_chance(20) ? 16'(1 + random_below(40)) : 16'd0, 16'(random_below(5))};
    configure_rule(d, r, ctrl, match, seq, count, random32(), 28'(random32()));
  endtask

  // workload: both directions at full rate with rules injecting

  task automatic test_workload();
    int length = 6000;
    longint identity;
    void'($value$plusargs("cycles=%d", length));
    start_after_reset();
    enable_tracking(0);
    enable_logs(1'b1);
    configure_rule(DS, 0, 6'b000011, {16'hF000, 16'h1000}, 0, 32'd7, 32'h1234_5678, 0);
    configure_rule(DS, 1, 6'b000111, {16'hF000, 16'h1000}, 0, 32'd11, 32'h0BAD_F00D, 0);
    configure_rule(DS, 2, 6'b001011, 0, 0, 32'd13, 32'hCAFE_0001, 0);
    configure_rule(DS, 3, 6'b001101, {16'hF000, 16'h1000}, 0, 32'd97, 32'h0000_0042, 0);
    configure_rule(US, 0, 6'b000011, 0, 0, 32'd5, 32'h7777_0001, 0);
    configure_rule(US, 1, 6'b000101, {16'hF000, 16'h1000}, 0, 32'd9, 32'h5A5A_A5A5, 0);
    configure_rule(US, 2, 6'b001011, {16'hE000, 16'h2000}, 0, 32'd61, 32'h0000_0101, 0);
    auto_mode[DS] = 2;
    auto_mode[US] = 2;
    auto_rate[DS] = 100;
    auto_rate[US] = 100;
    wait_link(300);
    measure_start = cyc;
    measure_count[DS] = 0;
    measure_count[US] = 0;
    for (int i = 0; i < 12; i++) begin
      wait_link(length / 14);
      read_record(i % 2, random_below(128), identity);
    end
    wait_link(length / 14);
    measure_end = cyc;
    quiet(60);
    check_counters();
    check_rule_registers(DS);
    check_rule_registers(US);
    check_time_register();
    $display("workload: %0d and %0d hits, %0d naks, %0d replays sent, %0d records read", model_hits[DS], model_hits[US],
             device_naks_sent, host_replays_sent, records_checked);
    if (model_hits[DS] < 100 || model_hits[US] < 100 || host_replays_sent == 0) fail_now("workload injected too little");
  endtask

  // directed fixed-mode injections from the verdict vectors

  task automatic test_vectors();
    int first = 0;
    int step = 1;
    int done = 0;
    int skipped = 0;
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("step=%d", step));
    start_after_reset();
    enable_logs(1'b0);
    for (int d = 0; d < 2; d++)
      for (int r = 0; r < rules; r++)
        reg_write(rule_base(d, r) + 14'h0C, 32'h0001_0001);
    for (int i = first; i < verdict_total; i += step) begin
      flit_t mask = verdict_vectors[i][319:0];
      bit [15:0] header = verdict_vectors[i][335:320];
      bit [15:0] arrival = verdict_vectors[i][351:336];
      bit fixup = verdict_vectors[i][352];
      int d = i % 2;
      int used = 0;
      int pending_byte = -1;
      bit [7:0] pending_value = 0;
      bit [27:0] pos [16];
      flit_t f;
      longint identity;
      int nonzero = 0;
      for (int b = 0; b < 40; b++) if (mask[8*b +: 8] != 0) nonzero++;
      if ((nonzero + 1) / 2 > rules) begin
        skipped++;
        continue;
      end
      for (int b = 0; b < 40; b++) begin
        if (mask[8*b +: 8] == 0) continue;
        if (pending_byte < 0) begin
          pending_byte = b;
          pending_value = mask[8*b +: 8];
        end else begin
          pos[used] = {mask[8*b +: 8], 6'(b), pending_value, 6'(pending_byte)};
          used++;
          pending_byte = -1;
        end
      end
      if (pending_byte >= 0) begin
        pos[used] = {8'd0, 6'd63, pending_value, 6'(pending_byte)};
        used++;
      end
      if (used == 0) begin
        // an empty mask needs a hit that injects nothing
        pos[0] = {8'd0, 6'd0, 8'd0, 6'd0};
        used = 1;
      end
      for (int r = 0; r < used; r++) begin
        reg_write(rule_base(d, r) + 14'h14, {4'd0, pos[r]});
        reg_write(rule_base(d, r), {26'd0, 1'b0, 1'b1, 2'(random32()), r == 0 && fixup, 1'b1});
      end
      if (log_count[d] == 128) reg_write(d == DS ? 14'h180 : 14'h1A0, 32'h5);
      f = random_flit();
      f[15:0] = header;
      f[319:304] = crc_full(f) ^ arrival;
      send(d, f);
      wait_link(10);
      for (int r = 0; r < used; r++) reg_write(rule_base(d, r), 0);
      read_record(d, log_count[d] - 1, identity);
      if (identity >= 0) begin
        bit [95:0] record = record_of[d][identity];
        if (record[3:0] != verdict_vectors[i][363:360] || record[95:80] != verdict_vectors[i][383:368])
          fail_now($sformatf("vector %0d: model record %h disagrees with the vector", i, record));
      end else begin
        fail_now($sformatf("vector %0d: no record", i));
      end
      done++;
    end
    $display("vectors: %0d injected and logged, %0d need more rules than there are", done, skipped);
  endtask

  // rules

  task automatic test_rules();
    longint identity;
    longint fixed_up = 0;
    start_after_reset();
    enable_logs(1'b0);

    // fix-up on single, double and symbol masks; the far side's CRC check must pass
    configure_rule(DS, 0, 6'b000011, {16'hF000, 16'h1000}, 0, 32'd3, 32'h0000_1111, 0);
    configure_rule(DS, 1, 6'b000111, {16'hF000, 16'h1000}, 0, 32'd5, 32'h0000_2222, 0);
    configure_rule(DS, 2, 6'b001011, {16'hF000, 16'h1000}, 0, 32'd7, 32'h0000_3333, 0);
    configure_rule(US, 0, 6'b001011, 0, 0, 32'd2, 32'h0000_4444, 0);
    for (int i = 0; i < 200; i++) begin
      send(DS, host_data(8'(i)));
      send(US, make_flit(make_header(TYPE_DATA, 8'(i), 1'b0, 1'b0, 2'd0)));
    end
    quiet(40);
    fixed_up = far_side_checked;
    read_all_records(DS);
    read_all_records(US);
    check_rule_registers(DS);
    check_rule_registers(US);
    if (model_fixups[DS] < 100) fail_now("too few fixed-up flits");
    disarm_all();

    // miscorrect masks: three bits in one beat, two symbols in one pair
    reg_write(14'h180, 32'h5);
    configure_rule(DS, 0, 6'b010011, {16'hF000, 16'h1000}, 0, 32'h0001_0001, 0, {8'h01, 6'd3, 8'h03, 6'd2});
    send(DS, host_data(8'd40));
    quiet(30);
    read_record(DS, 0, identity);
    if (identity >= 0 && record_of[DS][identity][1:0] != 2'(VERDICT_MISCORRECT) && record_of[DS][identity][1:0] != 2'(VERDICT_POISON))
      fail_now("three-bit mask case did not reach the SEC-DED decision");
    disarm_all();
    configure_rule(DS, 0, 6'b010011, {16'hF000, 16'h1000}, 0, 32'h0001_0001, 0, {8'h5A, 6'd7, 8'hC3, 6'd4});
    send(DS, host_data(8'd41));
    quiet(30);
    read_record(DS, 1, identity);
    disarm_all();
    miscorrect_search();

    // two rules and all rules on one flit
    reg_write(14'h180, 32'h5);
    reg_write(14'h1A0, 32'h5);
    for (int d = 0; d < 2; d++) begin
      configure_rule(d, 3 % rules, 6'b000001, {16'hFFFF, 16'h1077}, 0, 32'h0001_0001, 32'h31, 0);
      configure_rule(d, 7 % rules, 6'b001011, {16'hFFFF, 16'h1077}, 0, 32'h0001_0001, 32'h71, 0);
    end
    send(DS, make_flit(16'h1077));
    send(US, make_flit(16'h1077));
    quiet(30);
    read_record(DS, 0, identity);
    read_record(US, 0, identity);
    disarm_all();
    for (int d = 0; d < 2; d++)
      for (int r = 0; r < rules; r++)
        configure_rule(d, r, {1'b0, 1'b0, 2'(r), r % 3 == 0, 1'b1}, {16'hFF00, 16'h1100}, 0, 32'h0001_0001, 32'(r * 977), 0);
    send(DS, make_flit(16'h1142));
    send(US, make_flit(16'h1142));
    quiet(30);
    read_record(DS, 1, identity);
    if (identity >= 0 && record_of[DS][identity][31:16] != 16'((1 << rules) - 1)) fail_now("not every rule hit the flit");
    read_record(US, 1, identity);
    check_rule_registers(DS);
    check_rule_registers(US);
    disarm_all();

    // counters, skip count, limit and the sequence window
    reg_write(14'h180, 32'h4);
    reg_write(14'h1A0, 32'h4);
    configure_rule(DS, 0, 6'b100001, {16'hF000, 16'h1000}, 16'h1F10, {16'd5, 16'd3}, 32'h99, 0);
    configure_rule(DS, 1, 6'b000101, {16'hF000, 16'h1000}, 0, {16'd0, 16'd4}, 32'h0, 0);
    configure_rule(US, 5, 6'b101001, 0, 16'h02F0, {16'd9, 16'd2}, 32'hFFFF_FFFF, 0);
    for (int i = 0; i < 80; i++) begin
      send(DS, host_data(8'(i)));
      send(US, make_flit(make_header(4'(random_below(4)), 8'(i * 3), 1'b0, 1'b0, 2'd0)));
    end
    quiet(30);
    check_rule_registers(DS);
    check_rule_registers(US);
    read_all_records(DS);
    read_all_records(US);
    disarm_all();

    rule_sweep_random();
    rule_sweep_fixed();
    predictor_sweep();
    counts_saturate();

    // rules armed and disarmed while traffic flows
    auto_mode[DS] = 1;
    auto_mode[US] = 1;
    damage_percent[DS] = 2;
    damage_percent[US] = 2;
    for (int k = 0; k < 6; k++) begin
      int d = k % 2;
      int r = random_below(rules);
      configure_rule(d, r, {1'b0, 1'b0, 2'(k), random_chance(50), 1'b1}, 0, 0, 32'd1, random32(), 0);
      wait_link(40);
      reg_write(rule_base(d, r), 0);
      wait_link(20);
    end
    // random rules, armed while the lanes are idle
    for (int k = 0; k < 4; k++) begin
      quiet(20);
      for (int r = 0; r < rules; r++) random_rule(k % 2, r, 1'b1);
      auto_mode[DS] = 1;
      auto_mode[US] = 1;
      wait_link(300);
      quiet(20);
      disarm_all();
    end
    quiet(40);
    check_rule_registers(DS);
    check_rule_registers(US);
    check_counters();
    $display("rules: %0d and %0d hits, %0d fixed-up flits checked at the far side, %0d in-flight arms decided", model_hits[DS], model_hits[US], fixed_up, arm_decided[DS] + arm_decided[US]);
  endtask

  // fixed masks whose verdict the bench finds to be miscorrect under each code
  task automatic miscorrect_search();
    longint identity;
    flit_t mask;
    bit [3:0] verdict;
    int found_secded = 0;
    int found_symbol = 0;
    reg_write(14'h180, 32'h5);
    for (int attempt = 0; attempt < 400 && (found_secded < 2 || found_symbol < 2); attempt++) begin
      int beat = random_below(4);
      int byte0 = 2 + 9 * beat + random_below(8);
      int byte1 = 2 + 9 * beat + random_below(8);
      bit [7:0] v0 = 8'(random32());
      bit [7:0] v1 = 8'(random32());
      bit [27:0] pos = {v1, 6'(byte1), v0, 6'(byte0)};
      mask = pointer_mask(pos);
      verdict = verdicts(mask, 16'h1000, 0);
      if (byte0 == byte1 || v0 == 0 || v1 == 0) continue;
      if (verdict[1:0] == 2'(VERDICT_MISCORRECT) && $countones(mask) == 3 && found_secded < 2) begin
        found_secded++;
      end else if (verdict[3:2] == 2'(VERDICT_MISCORRECT) && found_symbol < 2) begin
        found_symbol++;
      end else begin
        continue;
      end
      configure_rule(DS, 0, 6'b010011, {16'hF000, 16'h1000}, 0, 32'h0001_0001, 0, pos);
      send(DS, host_data(8'(attempt)));
      quiet(30);
      read_record(DS, log_count[DS] - 1, identity);
      reg_write(rule_base(DS, 0), 0);
    end
    if (found_secded < 2 || found_symbol < 2) fail_now("no miscorrecting masks found");
  endtask

  // retry protocol and tracker

  // acknowledge everything outstanding, so that the timer can be set without a race
  // every rule of both lanes in random mode: each kind, windows, skips and limits

  function automatic void send_with_junk(int d, flit_t f);
    if (random_chance(12)) begin
      direct_flit[d].push_back(make_flit(16'(random32())));
      direct_valid[d].push_back(1'b0);
    end
    send(d, f);
  endfunction

  function automatic bit [15:0] sweep_window(int style, int r);
    bit [7:0] low;
    bit [7:0] high;
    case (style)
      1: begin
        low = 8'(8'hA0 + 16 * random_below(5) + r);
        high = 8'(16 * random_below(5) + r);
      end
      2: begin
        low = 8'(16 * random_below(4) + r);
        high = 8'(low + 8'(16 * (3 + random_below(6))));
      end
      default: begin
        low = 8'(8'hE0 + r + random_below(3));
        high = 8'(8'h40 + r - random_below(3));
      end
    endcase
    return {high, low};
  endfunction

  task automatic rule_sweep_random();
    bit [15:0] every_choices [8] = '{16'd0, 16'd2, 16'd3, 16'd5, 16'd7, 16'd9, 16'd12, 16'd17};
    reg_write(14'h180, 32'h7);
    reg_write(14'h1A0, 32'h7);
    for (int round = 0; round < 8; round++) begin
      quiet(20);
      for (int d = 0; d < 2; d++)
        for (int r = 0; r < rules; r++) begin
          int style = (round + r + d) % 4;
          bit [15:0] every = every_choices[(round + 3 * r + d) % 8];
          bit [15:0] limit = (round + r) % 3 == 0 ? 16'(1 + random_below(4)) : 16'd0;
          bit [15:0] type_mask = round % 2 ? 16'hF000 : 16'h0000;
          bit [5:0] ctrl = {style != 0, 1'b0, 2'(round + r), random_chance(50), 1'b1};
          configure_rule(d, r, ctrl, {type_mask | 16'h000F, 16'h1000 | 16'(r)}, style == 0 ? 16'(random32()) : sweep_window(style, r),
                         {limit, every}, random32(), 28'(random32()));
        end
      for (int i = 0; i < 2048; i++) begin
        bit [3:0] ds_type = random_chance(85) ? TYPE_DATA : 4'(random_below(4));
        send_with_junk(DS, make_flit(make_header(ds_type, 8'(i), random_chance(10), 1'b0, 2'(random32()))));
        send_with_junk(US, make_flit(make_header(4'(random_below(3)), 8'(i + 7), random_chance(10), 1'b0, 2'(random32()))));
      end
      quiet(40);
      check_rule_registers(DS);
      check_rule_registers(US);
    end
    disarm_all();
    $display("rules: random sweep %0d and %0d hits", model_hits[DS], model_hits[US]);
  endtask

  // match and injection counts of every rule run into 65535

  task automatic counts_saturate();
    reg_write(14'h180, 32'h4);
    reg_write(14'h1A0, 32'h4);
    for (int d = 0; d < 2; d++)
      for (int r = 0; r < rules; r++)
        configure_rule(d, r, {1'b0, 1'b0, 2'(r), 1'b0, 1'b1}, 0, 0, 0, random32(), 0);
    for (int i = 0; i < 65600; i++) begin
      send(DS, make_flit(make_header(TYPE_DATA, 8'(i), 1'b0, 1'b0, 2'd0)));
      send(US, make_flit(make_header(TYPE_DATA, 8'(i), 1'b0, 1'b0, 2'd0)));
    end
    quiet(40);
    check_rule_registers(DS);
    check_rule_registers(US);
    for (int d = 0; d < 2; d++)
      if (rule_matches[d][0] != 16'hFFFF || rule_injections[d][0] != 16'hFFFF) fail_now("counts did not reach 65535");
    disarm_all();
  endtask

  // every rule in fixed mode with each pointer on every byte

  task automatic rule_position(int d, int r, bit [5:0] ctrl, bit [27:0] pos);
    if (rule_armed[d][r]) reg_write(rule_base(d, r), 0);
    reg_write(rule_base(d, r) + 14'h14, {4'd0, pos});
    reg_write(rule_base(d, r), {26'd0, ctrl});
  endtask

  task automatic rule_sweep_fixed();
    reg_write(14'h180, 32'h7);
    reg_write(14'h1A0, 32'h7);
    for (int d = 0; d < 2; d++)
      for (int r = 0; r < rules; r++)
        configure_rule(d, r, 6'b000000, {16'h000F, 16'(r)}, 0, {16'd0, 16'd1}, random32(), 0);
    for (int step = 0; step < 42; step++) begin
      quiet(12);
      for (int d = 0; d < 2; d++)
        for (int r = 0; r < rules; r++) begin
          bit [5:0] first = 6'((step + 4 * r) % 40);
          bit [5:0] second = 6'((step + 4 * r + 2) % 40);
          bit [7:0] first_vector = 8'hFF;
          bit [7:0] second_vector = 8'hFF;
          if (step >= 40) begin
            first = 6'(40 + random_below(24));
            second = 6'(random32());
            first_vector = 8'(random32());
            second_vector = random_chance(30) ? 8'h00 : 8'(random32());
          end
          rule_position(d, r, {1'b0, 1'b1, 2'(step + r), 1'(step + r + d), 1'b1}, {second_vector, second, first_vector, first});
        end
      for (int i = 0; i < 16; i++) begin
        send_with_junk(DS, make_flit(make_header(random_chance(80) ? TYPE_DATA : 4'(random_below(4)), 8'(16 * step + i), 1'b0, 1'b0, 2'(i))));
        send_with_junk(US, make_flit(make_header(4'(random_below(3)), 8'(16 * step + i), 1'b0, 1'b0, 2'(i))));
      end
    end
    quiet(40);
    check_rule_registers(DS);
    check_rule_registers(US);
    disarm_all();
  endtask

  // fixed masks in beat 3 and pair 1, with the verdicts read from the log

  function automatic bit [27:0] pair_one_pointers(int style);
    bit [5:0] first = 6'(20 + random_below(18));
    bit [5:0] second = 6'(20 + random_below(18));
    bit [7:0] vector = 8'(1 + random_below(255));
    while (second == first) second = 6'(20 + random_below(18));
    case (style)
      0: begin
        bit [2:0] low_bit = 3'(random32());
        bit [2:0] other_bit = 3'(low_bit + 3'(1 + random_below(7)));
        return {8'h00, 6'd0, 8'(1 << low_bit) | 8'(1 << other_bit), 6'(29 + random_below(9))};
      end
      1: return {8'(1 << random_below(8)), 6'(29 + random_below(9)), 8'(1 << random_below(8)), 6'(29 + random_below(9))};
      2: return {vector, second, vector, first};
      3: return {8'(1 + random_below(255)), second, vector, first};
      4: return {8'h00, 6'd0, 8'(1 << random_below(8)), 6'(29 + random_below(9))};
      default: return {8'h00, 6'd0, vector, first};
    endcase
  endfunction

  task automatic predictor_sweep();
    for (int d = 0; d < 2; d++)
      for (int r = 0; r < rules; r++)
        configure_rule(d, r, 6'b000000, {16'hF00F, 16'h1000 | 16'(r)}, 0, {16'd0, 16'd1}, 32'h1, 0);
    for (int round = 0; round < 6; round++) begin
      quiet(12);
      reg_write(14'h180, 32'h5);
      reg_write(14'h1A0, 32'h5);
      for (int d = 0; d < 2; d++)
        for (int r = 0; r < rules; r++)
          rule_position(d, r, {1'b0, 1'b1, 2'(r), random_chance(85), 1'b1}, pair_one_pointers((round + r) % 6));
      for (int r = 0; r < rules; r++) begin
        send(DS, make_flit(make_header(TYPE_DATA, 8'(16 * round + r), 1'b0, 1'b0, 2'(r))));
        send(US, make_flit(make_header(TYPE_DATA, 8'(16 * round + r), 1'b0, 1'b0, 2'(r))));
      end
      quiet(40);
      read_all_records(DS);
      read_all_records(US);
    end
    disarm_all();
  endtask

  task automatic acknowledge_all();
    if (trk_outstanding() == 0) return;
    send_at(US, cyc + 2, make_control(TYPE_ACK, trk_expected - 8'd1));
    quiet(20);
  endtask

  task automatic nak(bit [7:0] number);
    quiet(10);
    send_at(US, cyc + 2, make_control(TYPE_NAK, number));
    quiet(20);
  endtask

  // with nothing outstanding, let the timer run out once so that no replay is allowed
  task automatic clear_allowed();
    acknowledge_all();
    timeout_write(32'd40);
    wait_link(80);
    timeout_write(32'd0);
    if (trk_allowed) fail_now("replay still allowed after an idle timeout");
  endtask

  task automatic test_retry();
    longint identity;
    flit_t f;
    longint at;
    bit [7:0] e;
    start_after_reset();
    enable_tracking(0);
    enable_logs(1'b0);

    // replay with no nak or timeout behind it
    e = trk_expected;
    send_originals(e, 4);
    send(DS, host_replay_of(e + 8'd1));
    quiet(30);
    expect_events(2, 1, "replay without nak");
    acknowledge_all();

    // sequence wrap with acks: no further events
    begin
      longint events_before = 0;
      for (int c = 0; c < 8; c++) events_before += model_events[c];
      e = trk_expected;
      send_originals(e, 300);
      for (int i = 0; i < 300; i += 25) send_at(US, cyc + 40 + i, make_control(TYPE_ACK, e + 8'(i)));
      quiet(60);
      acknowledge_all();
      for (int c = 0; c < 8; c++) events_before -= model_events[c];
      if (events_before != 0) fail_now("events during clean in-order traffic");
    end
    check_counters();

    // full window: 255 outstanding, then overflow leaves the window alone
    e = trk_expected;
    send_originals(e, 255);
    quiet(20);
    reg_check(14'h108);
    send_originals(e + 8'd255, 1);
    quiet(30);
    expect_events(7, 1, "window overflow");
    reg_check(14'h108);
    check_counters();
    acknowledge_all();

    // nak and clean replay
    e = trk_expected;
    send_originals(e, 10);
    nak(e + 8'd3);
    send_replays(e + 8'd4, 6);
    quiet(30);
    reg_check(14'h10C);
    reg_check(14'h108);

    // replay mismatch and poison mismatch
    e = trk_expected;
    send_originals(e, 6);
    nak(e);
    f = host_replay_of(e + 8'd1);
    f[100] = ~f[100];
    send(DS, with_crc(f));
    f = host_replay_of(e + 8'd2);
    f[10] = ~f[10];
    send(DS, with_crc(f));
    f = host_replay_of(e + 8'd3);
    f[9] = ~f[9];
    send(DS, with_crc(f));
    send_replays(e + 8'd4, 2);
    quiet(30);
    expect_events(0, 2, "replay data mismatch");
    expect_events(1, 1, "replay poison mismatch");

    // replay from the wrong point, then an original inside an unfinished run
    e = trk_expected;
    send_originals(e, 4);
    nak(e);
    send_replays(e + 8'd2, 1);
    send_replays(e + 8'd1, 1);
    send_originals(e + 8'd4, 1);
    quiet(30);
    expect_events(3, 2, "replay out of order");
    acknowledge_all();

    // an original in the window, and skipped numbers whose replays are stored
    e = trk_expected;
    send_originals(e, 3);
    send_originals(e + 8'd1, 1);
    send(DS, host_data(e + 8'd8));
    nak(e + 8'd2);
    send_replays(e + 8'd3, 6);
    quiet(30);
    expect_events(4, 2, "sequence gap");
    check_counters();
    acknowledge_all();

    // gaps over numbers with a copy from the last lap
    for (int trial = 0; trial < 8; trial++) begin
      bit [7:0] start = 8'(126 + random_below(7));
      bit [7:0] stop = 8'(133 + random_below(11));
      int count;
      e = trk_expected;
      count = int'(8'(start - e));
      while (count > 0) begin
        int chunk = count > 120 ? 120 : count;
        send_originals(e, chunk);
        e += 8'(chunk);
        count -= chunk;
        quiet(20);
        acknowledge_all();
      end
      send(DS, host_data(stop));
      nak(start - 8'd1);
      for (bit [7:0] n = start; n != stop; n++) begin
        void'(host_data(n));
        send(DS, host_replay_of(n));
      end
      quiet(30);
      acknowledge_all();
    end
    expect_events(4, 10, "sequence gap");
    check_counters();

    // a damaged data flit is neither stored, compared nor tracked
    e = trk_expected;
    send_originals(e, 2);
    f = host_data(e + 8'd2);
    send(DS, damage(f));
    send(DS, host_data(e + 8'd3));
    f = host_data(e + 8'd4);
    f[3] = ~f[3];
    send(DS, f);
    send(DS, host_data(e + 8'd5));
    nak(e + 8'd1);
    send_replays(e + 8'd2, 4);
    quiet(30);
    check_counters();

    // damaged ack is ignored; damaged flit with fix-up is logged as detect
    send_at(US, cyc + 2, damage(make_control(TYPE_ACK, trk_expected - 8'd1)));
    quiet(20);
    reg_check(14'h108);
    reg_write(14'h180, 32'h5);
    configure_rule(DS, 0, 6'b000011, {16'hF000, 16'h1000}, 0, 32'h0001_0001, 32'h5, 0);
    send(DS, damage(host_data(trk_expected)));
    quiet(30);
    read_record(DS, 0, identity);
    if (identity >= 0 && (record_of[DS][identity][1:0] != 2'(VERDICT_DETECT) || !record_of[DS][identity][6]))
      fail_now("damaged flit with fix-up not predicted as detect");
    disarm_all();
    send_originals(trk_expected, 1);
    quiet(20);

    // retry timer, started by an original with nothing outstanding
    acknowledge_all();
    timeout_write(32'd80);
    e = trk_expected;
    send_originals(e, 5);
    quiet(150);
    expect_events(6, 1, "retry timeout");
    send_replays(trk_acked + 8'd1, 5);
    quiet(30);
    acknowledge_all();
    timeout_write(32'd0);
    check_counters();

    // ack outside the window
    send_at(US, cyc + 2, make_control(TYPE_ACK, trk_expected + 8'd100));
    quiet(30);
    expect_events(5, 1, "ack outside the window");

    // two events in one tracker cycle: the replay event wins and the ack event is dropped
    e = trk_expected;
    send_originals(e, 6);
    nak(e);
    f = host_replay_of(e + 8'd1);
    f[200] = ~f[200];
    at = cyc + 20;
    send_at(DS, at, with_crc(f));
    send_at(US, at - 6, make_control(TYPE_ACK, e + 8'd100));
    quiet(30);
    if (model_drops == 0) fail_now("no monitor drop produced");
    check_counters();
    send_replays(e + 8'd2, 4);
    quiet(20);
    acknowledge_all();

    // timer expiry meeting an out-of-window ack
    timeout_write(32'd40);
    e = trk_expected;
    at = cyc + 10;
    send_at(DS, at, host_data(e));
    send_at(DS, at + 1, host_data(e + 8'd1));
    for (int k = 28; k < 36; k++) send_at(US, at + k, make_control(TYPE_ACK, e + 8'd100));
    send_at(US, at + 45, make_control(TYPE_ACK, e + 8'd1));
    while (cyc < at + 48) @(negedge clk_link);
    timeout_write(32'd0);
    quiet(30);
    if (model_drops < 2) fail_now("timer expiry did not meet the out-of-window ack");
    check_counters();

    // corrupted ack and nak numbers with fix-up: the host acts on the number it receives
    corrupted_number_case();

    // replay after a link reset: no stale copy
    replay_after_reset_case();

    $display("retry: events %0d %0d %0d %0d %0d %0d %0d %0d, drops %0d", model_events[0], model_events[1],
             model_events[2], model_events[3], model_events[4], model_events[5], model_events[6], model_events[7], model_drops);
  endtask

  task automatic corrupted_number_case();
    longint old_value [8];
    bit [7:0] base;
    acknowledge_all();
    for (int c = 0; c < 8; c++) old_value[c] = model_events[c];
    base = trk_expected;
    configure_rule(US, 0, 6'b010011, {16'hF000, 16'h3000}, 0, 32'h0001_0001, 0, {8'd0, 6'd63, 8'h02, 6'd2});
    configure_rule(US, 1, 6'b010011, {16'hF000, 16'h2000}, 0, 32'h0001_0001, 0, {8'd0, 6'd63, 8'h01, 6'd2});
    send_originals(base, 20);
    quiet(10);
    host_next = base + 8'd20;
    host_acked = base - 8'd1;
    host_replay.delete();
    host_window = 60;
    host_down_control_percent = 0;
    auto_mode[DS] = 2;
    // an ack of base + 4 arrives as base + 5, a nak of base + 9 as base + 11
    send_at(US, cyc + 2, make_control(TYPE_ACK, base + 8'd4));
    send_at(US, cyc + 30, make_control(TYPE_NAK, base + 8'd9));
    wait_link(40);
    while (host_replay.size() != 0) @(negedge clk_link);
    auto_mode[DS] = 0;
    quiet(30);
    if (host_replays_sent == 0 || host_acked != trk_acked) fail_now("host did not act on the corrupted nak");
    for (int c = 0; c < 8; c++)
      if (model_events[c] != old_value[c]) fail_now($sformatf("corrupted ack or nak number caused tracker event %0d", c));
    disarm_all();
    // without fix-up the host discards the nak, and so does the tracker
    configure_rule(US, 0, 6'b010001, {16'hF000, 16'h3000}, 0, 32'h0001_0001, 0, {8'd0, 6'd63, 8'h02, 6'd2});
    send_at(US, cyc + 2, make_control(TYPE_NAK, trk_expected - 8'd3));
    quiet(30);
    reg_check(14'h108);
    disarm_all();
    acknowledge_all();
    check_counters();
  endtask

  task automatic replay_after_reset_case();
    bit [7:0] base = 8'd100;
    acknowledge_all();
    send_originals(base, 12);
    wait_link(8);
    link_reset_pulse(RESET_MIN_NS);
    quiet(20);
    wait_until_ahb_ready();
    enable_tracking(0);
    send_originals(base + 8'd12, 10);
    quiet(10);
    send_at(US, cyc + 2, make_control(TYPE_NAK, base + 8'd7));
    quiet(20);
    // the lost copies carry new data, so a stale copy would show as a mismatch
    for (int i = 8; i < 12; i++) void'(host_data(base + 8'(i)));
    send_replays(base + 8'd8, 14);
    quiet(30);
    reg_check(14'h10C);
    check_counters();
    if (replay_count != 10) fail_now($sformatf("after link reset %0d replays compared, expected 10", replay_count));
  endtask

  // resets

  // align a reset so that it ends just after a fabric clock edge
  task automatic align_to_fabric(real length_ns);
    real phase;
    @(posedge clk_fab);
    #(0.2);
  endtask

  // the fabric half sees the link domain out of reset only some cycles after rst_link_n rises
  task automatic first_access_after_link_reset();
    ahb_result_t result;
    ahb_transfer(14'h00C, 1'b0, 0, 3'd2, 2'b10, result);
    if (!result.error) fail_now("AHB transfer in the first cycle after link reset was not answered with ERROR");
  endtask

  // one transfer driven at the next falling edge whatever the reset inputs, its response checked cycle by cycle
  task automatic window_transfer(bit [13:0] address, bit write, bit [31:0] wdata, output ahb_result_t result);
    int waits = 0;
    result.okay = 0;
    result.error = 0;
    result.aborted = 0;
    result.data = 0;
    @(negedge clk_fab);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail_now($sformatf("AHB %h: slave not idle before the transfer, hreadyout %b hresp %b", address, ahb_hreadyout, ahb_hresp));
    ahb_busy = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_htrans = 2'b10;
    result.issue_cycle = cyc;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    forever begin
      if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
        result.okay = 1'b1;
        result.data = ahb_hrdata;
        break;
      end
      if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
        @(negedge clk_fab);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
          fail_now($sformatf("AHB %h: second ERROR cycle shows hreadyout %b hresp %b", address, ahb_hreadyout, ahb_hresp));
        result.error = 1'b1;
        break;
      end
      if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0) begin
        fail_now($sformatf("AHB %h: response hreadyout %b hresp %b", address, ahb_hreadyout, ahb_hresp));
        result.aborted = 1'b1;
        break;
      end
      waits++;
      if (waits > ahb_wait_limit) begin
        fail_now($sformatf("AHB %h: no response after %0d fabric cycles", address, waits));
        result.aborted = 1'b1;
        break;
      end
      @(negedge clk_fab);
    end
    result.wait_cycles = waits;
    result.done_cycle = cyc;
    if (trace) $display("trace %0d ahb %s %h data %h: %s after %0d", cyc, write ? "write" : "read", address,
                        write ? wdata : result.data, result.error ? "ERROR" : result.okay ? "OKAY" : "aborted", waits);
    ahb_busy = 1'b0;
    ahb_done_fab = fab_cyc;
    ahb_transfers++;
  endtask

  // A fabric reset ends at the second rising edge that samples rst_fab_n high. The transfer
  // sampled at edge 1 or 2 after the rise gets ERROR and is not made, and the one at edge 3
  // is the first after the reset ends. After both resets it may still see the link domain in reset.
  task automatic accesses_after_fabric_reset(bit [13:0] target, bit link_too);
    int d;
    int r;
    int w;
    void'(rule_address(target, d, r, w));
    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
      for (int write = 0; write < 2; write++) begin
        ahb_result_t result;
        bit known;
        bit [31:0] value;
        bit [31:0] expected;
        bit error_allowed;
        bit okay_allowed;
        string what;
        reg_write(target, random32());
        value = random32();
        align_to_fabric(RESET_MIN_NS);
        if (link_too) both_reset_pulse(RESET_MIN_NS);
        else fab_reset_pulse(RESET_MIN_NS);
        repeat (edge_index - 1) @(posedge clk_fab);
        expected = expect_read(target, known);
        window_transfer(target, write, value, result);
        error_allowed = edge_index <= 2 || link_too;
        okay_allowed = edge_index == 3;
        if (write) what = $sformatf("write at edge %0d after rst_fab_n rises", edge_index);
        else what = $sformatf("read at edge %0d after rst_fab_n rises", edge_index);
        if (link_too) what = {what, " with the link reset"};
        if (result.error && !error_allowed) fail_now({what, ": ERROR, expected OKAY"});
        if (result.okay && !okay_allowed) fail_now({what, ": OKAY, expected ERROR"});
        if (result.okay && !write && result.data !== expected)
          fail_now($sformatf("%s: %h, expected %h", what, result.data, expected));
        if (result.okay && write) rule_seed[d][r] = value;
        if (link_too) wait_until_ahb_ready();
        reg_check(target);
      end
    end
  endtask

  task automatic test_resets();
    ahb_result_t result;
    bit [31:0] data;
    start_after_reset();

    // link reset in mid-traffic with armed rules, tracking and a full log
    enable_tracking(24'd500);
    enable_logs(1'b0);
    reg_write(14'h00C, 32'h7FFF);
    for (int r = 0; r < rules; r++) configure_rule(DS, r, 6'b000011, 0, 0, 32'd2, 32'(r + 1), 0);
    configure_rule(US, 0, 6'b001011, 0, 0, 32'd3, 32'h55, 0);
    auto_mode[DS] = 2;
    auto_mode[US] = 2;
    wait_link(400);
    if (log_count[DS] != 128) fail_now("log not full before the link reset");
    align_to_fabric(RESET_MIN_NS);
    link_reset_pulse(RESET_MIN_NS);
    first_access_after_link_reset();
    wait_until_ahb_ready();
    wait_link(100);
    for (int r = 0; r < rules; r++) reg_check(rule_base(DS, r));
    reg_check(rule_base(US, 0));
    check_counters();
    reg_check(14'h00C);
    reg_check(14'h100);
    if (model_hits[DS] == 0) fail_now("no injections before the link reset");
    begin
      longint hits = model_hits[DS] + model_hits[US];
      wait_link(200);
      if (model_hits[DS] + model_hits[US] != hits) fail_now("model still injects after link reset");
    end
    reg_check(14'h184);
    reg_check(14'h1A4);

    // fabric reset alone in mid-traffic: the link domain goes on
    enable_tracking(0);
    enable_logs(1'b1);
    configure_rule(DS, 0, 6'b000111, {16'hF000, 16'h1000}, 0, 32'd5, 32'h77, 0);
    reg_write(rule_base(DS, 5) + 14'h10, 32'hA5A5_0001);
    wait_link(50);
    align_to_fabric(RESET_MIN_NS);
    fork
      fab_reset_pulse(RESET_MIN_NS);
      begin
        // in the first fabric cycle of the reset and in mid-reset
        wait_fab(2);
        window_transfer(rule_base(DS, 5) + 14'h10, 1'b1, 32'hDEAD_BEEF, result);
        if (!result.error) fail_now("write in the first cycle of fabric reset not answered with ERROR");
        wait_fab(1);
        window_transfer(rule_base(DS, 5) + 14'h10, 1'b0, 32'd0, result);
        if (!result.error) fail_now("read in fabric reset not answered with ERROR");
      end
    join
    wait_fab(2);
    reg_check(rule_base(DS, 5) + 14'h10);
    accesses_after_fabric_reset(rule_base(DS, 5) + 14'h10, 1'b0);
    wait_link(200);
    reg_check(14'h184);
    check_counters();

    // both resets together at their minimum length
    accesses_after_fabric_reset(rule_base(DS, 5) + 14'h10, 1'b1);
    wait_link(60);
    check_counters();
    reg_check(14'h00C);

    // transfers during a long link reset
    auto_mode[DS] = 2;
    auto_mode[US] = 2;
    fork
      link_reset_pulse(200.0);
      begin
        wait_fab(8);
        for (int i = 0; i < 8; i++) expect_response(i % 2 ? 14'h00C : 14'h000, i % 3 == 0, 3'd2, 2'b10, 1'b1);
      end
    join
    wait_until_ahb_ready();
    quiet(40);
    check_counters();

    bridge_reset_sweep();
  endtask

  // each reset in each cycle of a read and of a write crossing the bridge
  task automatic bridge_reset_sweep();
    ahb_result_t result;
    ahb_result_t probe;
    bit [13:0] target = rule_base(DS, 4) + 14'h10;
    int span;
    int cases = 0;
    reg_write(target, 32'h1357_9BDF);
    ahb_transfer(target, 1'b0, 0, 3'd2, 2'b10, probe);
    span = int'(probe.done_cycle - probe.issue_cycle) + 4;
    for (int kind = 0; kind < 4; kind++) begin
      bit link_kind = kind < 2;
      bit write = kind % 2;
      for (int offset = 0; offset <= span; offset++) begin
        bit [31:0] old_value = 32'(random32());
        bit [31:0] value = 32'(random32());
        bit [31:0] after_data;
        wait_until_ahb_ready();
        reg_write(target, old_value);
        fork
          ahb_transfer(target, write, value, 3'd2, 2'b10, result);
          begin
            if (link_kind) begin
              @(negedge clk_fab);
              wait_link(offset);
              #(0.1);
              link_reset_pulse(RESET_MIN_NS);
            end else begin
              @(negedge clk_fab);
              #(offset * fab_period / 2.0 + 0.1);
              fab_reset_pulse(RESET_MIN_NS);
            end
          end
        join
        cases++;
        if (link_kind) begin
          if (result.aborted) fail_now("transfer across a link reset did not end");
          if (!write && result.okay && result.data !== old_value)
            fail_now($sformatf("read across link reset at offset %0d: OKAY with %h, the value was %h", offset, result.data, old_value));
          wait_until_ahb_ready();
          reg_check(target);
        end else begin
          wait_fab(2);
          ahb_transfer(14'h000, 1'b0, 0, 3'd2, 2'b10, probe);
          if (!probe.okay || probe.data !== ID_VALUE) fail_now($sformatf("first read after fabric reset at offset %0d: %h", offset, probe.data));
          ahb_transfer(target, 1'b0, 0, 3'd2, 2'b10, probe);
          if (!probe.okay) fail_now("read after fabric reset failed");
          if (write) begin
            if (probe.data !== old_value && probe.data !== value)
              fail_now($sformatf("write across fabric reset at offset %0d left %h, neither %h nor %h", offset, probe.data, old_value, value));
            rule_seed[DS][4] = probe.data;
          end else if (probe.data !== old_value) begin
            fail_now($sformatf("register changed by a read across fabric reset: %h, expected %h", probe.data, old_value));
          end
        end
      end
    end
    $display("bridge sweep: %0d resets over a %0d-cycle transfer", cases, span);
  endtask

  // log

  task automatic test_log();
    longint identity;
    ahb_result_t result;
    start_after_reset();
    enable_tracking(0);

    // stop when full, with records read while injections continue
    reg_write(14'h180, 32'h1);
    reg_write(14'h00C, 32'h0500);
    configure_rule(DS, 2, 6'b000011, {16'hF000, 16'h1000}, 0, 32'd1, 32'hB00, 0);
    for (int i = 0; i < 200; i++) begin
      send(DS, host_data(8'(i)));
      send_gap(DS, 2);
    end
    for (int i = 0; i < 30; i++) read_record(DS, random_below(100), identity);
    quiet(40);
    reg_check(14'h184);
    reg_check(14'h008);
    read_all_records(DS);

    // a word of another entry comes from the holding register
    read_record(DS, 5, identity);
    ahb_transfer(log_address(DS, 9, 2), 1'b0, 0, 3'd2, 2'b10, result);
    if (result.data !== record_of[DS][log_entry[DS][5]][95:64]) fail_now("word 2 of another entry did not come from the holding register");

    // clear, then wrap
    reg_write(14'h180, 32'h4);
    reg_check(14'h184);
    reg_write(14'h180, 32'h3);
    for (int i = 0; i < 150; i++) send(DS, host_data(8'(200 + i)));
    quiet(40);
    reg_check(14'h184);
    read_all_records(DS);
    clear_status();
    reg_check(14'h008);

    // disabled log keeps nothing
    reg_write(14'h180, 32'h4);
    send_originals(8'd100, 10);
    quiet(30);
    reg_check(14'h184);

    // wrap at full rate while whole records are read
    reg_write(14'h180, 32'h3);
    reg_write(14'h1A0, 32'h3);
    configure_rule(US, 1, 6'b000001, 0, 0, 32'd1, 32'hABC, 0);
    auto_mode[DS] = 1;
    auto_mode[US] = 1;
    damage_percent[DS] = 1;
    for (int i = 0; i < 40; i++) read_record(i % 4 == 0 ? DS : US, random_below(128), identity);
    quiet(40);
    log_resync(DS);
    log_resync(US);
    check_counters();
    $display("log: %0d records read and compared", records_checked);
  endtask

  // after reads met records, compare the whole log with the record history
  task automatic log_resync(int d);
    bit [31:0] state;
    int count;
    int next;
    int drops;
    int oldest;
    longint previous = -1;
    longint held [128];
    longint identity;
    int missing = 0;
    int possible = 0;
    int model_drops_before = log_drops[d];
    reg_read(d == DS ? 14'h184 : 14'h1A4, state);
    count = state[7:0];
    next = state[14:8];
    drops = state[31:16];
    if (!log_unsure[d]) begin
      reg_check(d == DS ? 14'h184 : 14'h1A4);
      return;
    end
    if (count > 128 || state[15] != (count == 128)) fail_now($sformatf("LOG_STATE %h inconsistent", state));
    oldest = count == 128 ? next : 0;
    log_unsure[d] = 1'b0;
    log_last_add[d] = -1000;
    for (int i = 0; i < count; i++) begin
      int entry = (oldest + i) % 128;
      bit [31:0] words [4];
      for (int w = 0; w < 4; w++) begin
        ahb_result_t result;
        ahb_transfer(log_address(d, entry, w), 1'b0, 0, 3'd2, 2'b10, result);
        words[w] = result.data;
      end
      identity = identify_record(d, words);
      if (identity < 0) fail_now($sformatf("log %0d entry %0d holds no predicted record", d, entry));
      else if (identity <= previous) fail_now($sformatf("log %0d entry %0d out of order", d, entry));
      previous = identity;
      held[entry] = identity;
    end
    // every record after the oldest held one is held, or was dropped while a read met it
    begin
      int h = 0;
      bit started = 0;
      longint first_held = held[oldest];
      for (int i = 0; i < log_history[d].size(); i++) begin
        longint n = log_history[d][i];
        if (n < first_held) continue;
        if (h < count && held[(oldest + h) % 128] == n) begin
          h++;
        end else begin
          missing++;
          if (!log_in_window[d].exists(n)) fail_now($sformatf("record of input cycle %0d lost without a read meeting it", n));
        end
      end
      if (h != count) fail_now("held records do not follow the record history");
    end
    if (drops < missing) fail_now($sformatf("log %0d: %0d records missing but %0d counted as dropped", d, missing, drops));
    for (int i = 0; i < 128; i++) log_entry[d][i] = -1;
    for (int i = 0; i < count; i++) log_entry[d][(oldest + i) % 128] = held[(oldest + i) % 128];
    log_count[d] = count;
    log_next[d] = next;
    log_drops[d] = drops;
    if (drops > 0) status_set(d == DS ? 10 : 11);
    $display("log %0d resynchronized: %0d held, %0d dropped by read collisions", d, count, drops);
  endtask

  // AHB slave and register map

  task automatic test_ahb();
    ahb_result_t result;
    bit [31:0] data;
    int rules_read;
    start_after_reset();

    // reset values over the whole map
    reg_read(14'h004, data);
    rules_read = data[4:0];
    if (rules_read < 3 || rules_read > 16 || data[31:5] != 0) fail_now($sformatf("CONFIG %h", data));
    for (int a = 0; a < 14'h800; a += 4) begin
      bit known;
      if (!address_mapped(14'(a)) || a == 14'h010) continue;
      void'(expect_read(14'(a), known));
      if (known) reg_check(14'(a));
    end

    // read-write registers and reserved bits
    for (int i = 0; i < 3; i++) begin
      reg_write(14'h00C, random32());
      reg_check(14'h00C);
      reg_write(14'h100, random32() & 32'hFFFF_FFFE);
      reg_check(14'h100);
      timeout_write(random32());
      reg_check(14'h104);
      reg_write(14'h180, random32() & 32'hFFFF_FFFA);
      reg_check(14'h180);
      reg_write(14'h1A0, random32() & 32'hFFFF_FFFA);
      reg_check(14'h1A0);
    end
    timeout_write(0);
    for (int d = 0; d < 2; d++) begin
      for (int r = 0; r < 16; r++) begin
        bit [31:0] pattern [8];
        for (int pass = 0; pass < 2; pass++) begin
          for (int w = 0; w < 8; w++) begin
            pattern[w] = pass == 0 ? random32() : ~pattern[w];
            if (w == 0) pattern[w][0] = 1'b0;
            reg_write(rule_base(d, r) + 14'(4 * w), pattern[w]);
          end
          for (int w = 0; w < 8; w++) reg_check(rule_base(d, r) + 14'(4 * w));
        end
      end
    end

    // a read right after a write, and other slots in the next transfers
    for (int i = 0; i < 24; i++) begin
      int d = random_below(2);
      int r = random_below(rules);
      bit [13:0] w = 14'(4 * (1 + random_below(5)));
      reg_write(rule_base(d, r) + w, random32());
      reg_check(rule_base(d, r) + w);
      reg_check(rule_base(d, (r + 1) % rules) + w);
      reg_check(rule_base(1 - d, r) + w);
      reg_check(rule_base(d, r) + w);
    end

    // read-only registers ignore writes
    foreach (read_only_addresses[i]) begin
      reg_write(read_only_addresses[i], 32'hFFFF_FFFF);
      reg_check(read_only_addresses[i]);
    end
    reg_write(log_address(DS, 3, 1), 32'hFFFF_FFFF);
    reg_write(log_address(US, 127, 3), 32'hFFFF_FFFF);

    // size, alignment and unmapped addresses
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_response(14'h000, 1'b0, 3'(size), 2'b10, 1'b1);
      expect_response(14'h00C, 1'b1, 3'(size), 2'b10, 1'b1);
    end
    reg_check(14'h00C);
    for (int k = 1; k < 4; k++) begin
      expect_response(14'h000 + 14'(k), 1'b0, 3'd2, 2'b10, 1'b1);
      expect_response(14'h00C + 14'(k), 1'b1, 3'd2, 2'b10, 1'b1);
    end
    foreach (unmapped_addresses[i]) begin
      expect_response(unmapped_addresses[i], 1'b0, 3'd2, 2'b10, 1'b1);
      expect_response(unmapped_addresses[i], 1'b1, 3'd2, 2'b10, 1'b1);
    end
    for (int i = 0; i < 40; i++) begin
      bit [13:0] a = 14'(random32()) & 14'h3FFC;
      if (!address_mapped(a)) expect_response(a, random_chance(50), 3'd2, 2'b10, 1'b1);
    end
    expect_response(14'h00C, 1'b0, 3'd2, 2'b11, 1'b0);

    // rule words written while armed
    configure_rule(US, 2, 6'b000011, {16'hF000, 16'h1000}, 0, 32'd1, 32'h3, 0);
    for (int w = 1; w < 8; w++) reg_write(rule_base(US, 2) + 14'(4 * w), random32());
    reg_write(rule_base(US, 2), 32'h3D);
    for (int w = 0; w < 8; w++) reg_check(rule_base(US, 2) + 14'(4 * w));
    reg_write(rule_base(US, 2), 32'h0);
    reg_check(rule_base(US, 2));

    // idle, busy and a transfer while another slave holds hready low
    idle_transfers();

    // interrupt and STATUS
    reg_write(14'h00C, 32'h7FFF);
    enable_tracking(0);
    send_at(US, cyc + 2, make_control(TYPE_ACK, 8'd90));
    send(DS, damage(host_data(8'd0)));
    send(US, damage(make_flit(16'h1000)));
    quiet(80);
    wait_link(60);
    reg_check(14'h008);
    if (irq !== 1'b1) fail_now("irq low with enabled status bits set");
    clear_status();
    wait_link(60);
    reg_check(14'h008);
    if (irq !== 1'b0) fail_now("irq still high after STATUS was cleared");
    check_counters();

    // TIME against the record timestamps
    reg_write(14'h180, 32'h1);
    configure_rule(DS, 0, 6'b000001, 0, 0, 32'd1, 32'h1, 0);
    send(DS, make_flit(16'h0));
    quiet(30);
    begin
      longint identity;
      read_record(DS, 0, identity);
    end
    for (int i = 0; i < 4; i++) check_time_register();
    rule_read_cycle();

    // transfers during link reset
    fork
      link_reset_pulse(150.0);
      begin
        wait_fab(10);
        for (int i = 0; i < 6; i++) expect_response(i % 2 ? 14'h00C : rule_base(DS, 0), i % 2, 3'd2, 2'b10, 1'b1);
      end
    join
    wait_until_ahb_ready();
    check_counters();
  endtask

  // a read started where the fabric edges fall within 0.02 ns of those of the reference
  task automatic read_at_phase(bit [13:0] a, real reference, output ahb_result_t result);
    int waited = 0;
    while (start_offset(reference) > 0.02) begin
      @(negedge clk_fab);
      waited++;
      if (waited > 400) begin
        fail_now($sformatf("no fabric edge at %.3f ns into the link cycle within 400 fabric cycles", reference));
        break;
      end
    end
    ahb_transfer(a, 1'b0, 0, 3'd2, 2'b10, result);
    if (!result.okay) fail_now($sformatf("read %h at a fixed phase: no OKAY response", a));
  endtask

  // COUNTS against the access cycle, which TIME reads started at the same phase give
  task automatic rule_read_cycle();
    ahb_result_t result;
    real reference;
    longint offset = 0;
    longint first_flit;
    int flits = 1500;
    if (!time_base_known) fail_now("TIME of the link cycles not known from a record");
    for (int d = 0; d < 2; d++) configure_rule(d, 0, 6'b010001, 0, 0, 32'h0001_0001, 32'h1, 0);

    // a phase with every fabric edge at least 0.06 ns from a link edge
    wait_fab(2);
    while (start_margin() < 0.06) @(negedge clk_fab);
    reference = link_phase($realtime + fab_period);

    first_flit = cyc + 40;
    for (int i = 0; i < flits; i++) begin
      send_at(DS, first_flit + i, make_flit(make_header(TYPE_IDLE, 8'(i), 1'b0, 1'b0, 2'd0)));
      send_at(US, first_flit + i, make_flit(make_header(TYPE_IDLE, 8'(i), 1'b0, 1'b0, 2'd0)));
    end
    for (int i = 0; i < 9; i++) begin
      if (i % 2 == 0) begin
        longint k;
        read_at_phase(14'h010, reference, result);
        k = longint'(result.data) + time_base - result.issue_cycle;
        if (i != 0 && k != offset)
          fail_now($sformatf("TIME reads at one clock phase made %0d and %0d link cycles after their start", offset, k));
        offset = k;
      end else begin
        int d = (i / 2) % 2;
        longint counted;
        bit [31:0] expected;
        read_at_phase(rule_base(d, 0) + 14'h18, reference, result);
        counted = result.issue_cycle + offset - 2 - first_flit + 1;
        if (counted < 0) counted = 0;
        if (counted > flits) counted = flits;
        expected = {16'(counted != 0), 16'(counted)};
        if (result.data !== expected)
          fail_now($sformatf("COUNTS of direction %0d read in access cycle %0d: %h, expected %h for the flits that entered by cycle %0d",
                             d, result.issue_cycle + offset - time_base, result.data, expected, result.issue_cycle + offset - 2 - time_base));
      end
    end
    quiet(30);
    for (int d = 0; d < 2; d++) begin
      reg_check(rule_base(d, 0) + 14'h18);
      reg_write(rule_base(d, 0), 0);
    end
  endtask

  task automatic idle_transfers();
    bit [31:0] keep;
    reg_write(14'h00C, 32'h0123);
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_haddr = 14'h00C;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_htrans = 2'b00;
    @(negedge clk_fab);
    ahb_hwdata = 32'h7FFF;
    ahb_htrans = 2'b01;
    @(negedge clk_fab);
    ahb_htrans = 2'b00;
    @(negedge clk_fab);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail_now("IDLE or BUSY transfer answered with wait or ERROR");
    // NONSEQ while hready is held low by another slave
    ahb_busy = 1'b1;
    force ahb_hready = 1'b0;
    ahb_htrans = 2'b10;
    @(negedge clk_fab);
    ahb_htrans = 2'b00;
    ahb_hsel = 1'b0;
    @(negedge clk_fab);
    release ahb_hready;
    ahb_busy = 1'b0;
    wait_fab(4);
    reg_check(14'h00C);
  endtask

  // random traffic with random rules

  // leave nothing outstanding and nothing damaged, so that the timer runs out without events
  task automatic settle_tracker();
    acknowledge_all();
    send(DS, host_data(trk_expected));
    quiet(20);
    acknowledge_all();
    send_at(US, cyc + 2, make_control(TYPE_ACK, trk_expected - 8'd1));
    quiet(20);
  endtask

  task automatic test_random();
    int rounds = 6;
    void'($value$plusargs("rounds=%d", rounds));
    start_after_reset();
    enable_tracking(24'(200 + random_below(200)));
    enable_logs(random_chance(50));
    reg_write(14'h00C, random32());
    for (int round = 0; round < rounds; round++) begin
      for (int d = 0; d < 2; d++)
        for (int r = 0; r < rules; r++)
          if (random_chance(60)) random_rule(d, r, 1'b1);
      auto_mode[DS] = 1;
      auto_mode[US] = 1;
      auto_rate[DS] = 40 + random_below(61);
      auto_rate[US] = 40 + random_below(61);
      damage_percent[DS] = random_below(4);
      damage_percent[US] = random_below(4);
      wait_link(500);
      quiet(40);
      settle_tracker();
      check_counters();
      check_rule_registers(DS);
      check_rule_registers(US);
      if (!log_unsure[DS]) read_all_records(DS);
      if (!log_unsure[US]) read_all_records(US);
      disarm_all();
      reg_write(14'h180, {29'd0, 1'b1, random_chance(50), 1'b1});
      reg_write(14'h1A0, {29'd0, 1'b1, random_chance(50), 1'b1});
      clear_status();
    end
  endtask

  // cases from the protocol models, each from a link reset so that o0 is sequence 0
  longint case_base = 0;
  longint case_events [8];
  longint case_last = 0;
  int cases_run = 0;

  task automatic case_start(bit [23:0] timeout);
    quiet(20);
    link_reset_pulse(RESET_MIN_NS);
    wait_link(10);
    wait_until_ahb_ready();
    enable_tracking(timeout);
    for (int c = 0; c < 8; c++) case_events[c] = model_events[c];
    case_go();
  endtask

  // cycle 0 of a case, taken again after any rule set-up
  function automatic void case_go();
    case_base = cyc + 20;
    case_last = case_base;
  endfunction

  function automatic void ds_at(int offset, flit_t f);
    send_at(DS, case_base + offset, f);
    if (case_base + offset > case_last) case_last = case_base + offset;
  endfunction

  // a flit that leaves on w_us_flit in cycle offset entered on e_us_flit 6 cycles before
  function automatic void us_at(int offset, flit_t f);
    send_at(US, case_base + offset - 6, f);
    if (case_base + offset > case_last) case_last = case_base + offset;
  endfunction

  function automatic flit_t o(int number);
    return host_data(8'(number));
  endfunction

  function automatic flit_t r(int number);
    return host_replay_of(8'(number));
  endfunction

  task automatic case_finish(string name, int e0, int e1, int e2, int e3, int e4, int e5, int e6, int e7);
    int expected [8] = '{e0, e1, e2, e3, e4, e5, e6, e7};
    while (cyc < case_last + 30) @(negedge clk_link);
    for (int c = 0; c < 8; c++)
      if (model_events[c] - case_events[c] != expected[c])
        fail_now($sformatf("case %s: %0d events of code %0d, the protocol gives %0d", name, model_events[c] - case_events[c], c, expected[c]));
    reg_check(14'h108);
    reg_check(14'h10C);
    check_counters();
    cases_run++;
  endtask

  // the host sends o10 to o20 from cycle 0, 20 cycles away each way, and times out in cycle 1000
  task automatic ack_across_timeout(string name, bit [23:0] timeout, int ack_cycle, int e2, int e6);
    case_start(timeout);
    for (int i = 0; i < 10; i++) ds_at(i, o(i));
    us_at(20, make_control(TYPE_ACK, 8'd9));
    while (cyc < case_base + 50) @(negedge clk_link);
    case_go();
    host_next = 8'd10;
    host_acked = 8'd9;
    host_replay.delete();
    host_arrival.delete();
    host_arriving.delete();
    host_window = 240;
    host_down_control_percent = 0;
    host_originals_left = 11;
    host_flight = 20;
    host_timeout = 1000;
    host_timer = 0;
    host_restarted = 1'b0;
    host_timeouts = 0;
    host_replays_sent = 0;
    host_from = case_base;
    host_remote = 1'b1;
    us_at(ack_cycle, make_control(TYPE_ACK, 8'd15));
    us_at(1060, make_control(TYPE_ACK, 8'd20));
    while (cyc < case_base + 1090) @(negedge clk_link);
    host_remote = 1'b0;
    host_down_control_percent = 3;
    host_originals_left = -1;
    case_finish(name, 0, 0, e2, 0, 0, 0, e6, 0);
    if (host_timeouts != 1 || host_timed_out_at != case_base + 1000)
      fail_now($sformatf("case %s: the host timed out %0d times, last in cycle %0d", name, host_timeouts, host_timed_out_at - case_base));
    if (host_acked != 8'd20 || trk_acked != 8'd20 || trk_expected != 8'd21) fail_now($sformatf("case %s: host or tracker did not end at ack 20", name));
    if (replay_count != 5) fail_now($sformatf("case %s: %0d replays compared, expected 16 to 20", name, replay_count));
    $display("case %s: host replayed %0d flits, tracker events of code 2 %0d, code 6 %0d", name, host_replays_sent,
             model_events[2] - case_events[2], model_events[6] - case_events[6]);
  endtask

  // A host 20 cycles away each way with a retry timeout of 1500 cycles sends o0 in cycle 0, with nothing
  // outstanding, and replays it in cycle 1500. TRK_TIMEOUT changes while the timer counts from o0.
  task automatic timeout_change_case(string name, bit [23:0] first_timeout, int write_cycle, bit [23:0] timeout, bit at_once);
    longint restart;
    longint access;
    longint expiry;
    longint ack_cycle;
    longint expected [$];
    case_start(first_timeout);
    ds_at(0, o(0));
    ds_at(1500, r(0));
    us_at(1530, make_control(TYPE_ACK, 8'd0));
    restart = case_base + 2;
    ack_cycle = case_base + 1532;
    monitor_seen.delete();
    monitor_expected.delete();
    monitor_record = 1'b1;

    while (cyc < case_base + write_cycle) @(negedge clk_link);
    timeout_write({8'd0, timeout});
    access = timeout_written_access;
    if (access < 0 || (first_timeout != 0 && restart + first_timeout <= access) || (access + 1 >= restart + timeout) != at_once)
      fail_now($sformatf("case %s: TRK_TIMEOUT written in cycle %0d, which does not give the case", name, access - case_base));

    // the count runs from the restart, and the new timeout acts from the cycle after the access cycle
    expiry = restart + timeout > access + 1 ? restart + timeout : access + 1;
    for (longint t = expiry; t < ack_cycle; t += timeout) expected.push_back(t + 5);

    // first expiry, on the port with mon_seq 0
    while (cyc <= expiry + 5) @(negedge clk_link);
    if (monitor_expected.size() != 1 || monitor_expected[0].cycle != expiry + 5)
      fail_now($sformatf("case %s: the model gives %0d events up to cycle %0d, the first in cycle %0d, and the rule code 6 in cycle %0d",
                         name, monitor_expected.size(), expiry + 5 - case_base,
                         monitor_expected.size() != 0 ? monitor_expected[0].cycle - case_base : -1, expiry + 5 - case_base));
    if (monitor_seen.size() != 1 || monitor_seen[0].cycle != expiry + 5 || monitor_seen[0].code != 6 || monitor_seen[0].seq != 0)
      fail_now($sformatf("case %s: %0d events on the monitor port up to cycle %0d, expected code 6 with mon_seq 0 in that cycle",
                         name, monitor_seen.size(), expiry + 5 - case_base));
    reg_check(14'h108);

    while (cyc < case_last + 30) @(negedge clk_link);
    monitor_record = 1'b0;
    if (monitor_expected.size() != expected.size())
      fail_now($sformatf("case %s: the model gives %0d events, the rule %0d expiries", name, monitor_expected.size(), expected.size()));
    if (monitor_seen.size() != expected.size())
      fail_now($sformatf("case %s: %0d events on the monitor port, the rule gives %0d expiries", name, monitor_seen.size(), expected.size()));
    foreach (monitor_seen[i]) begin
      if (monitor_seen[i].code != 6 || monitor_seen[i].seq != 0 || i >= expected.size() || monitor_seen[i].cycle != expected[i])
        fail_now($sformatf("case %s: code %0d with mon_seq %0d in cycle %0d, where the rule gives only code 6 with mon_seq 0",
                           name, monitor_seen[i].code, monitor_seen[i].seq, monitor_seen[i].cycle - case_base));
    end
    foreach (monitor_expected[i])
      if (i >= expected.size() || monitor_expected[i].cycle != expected[i])
        fail_now($sformatf("case %s: the model gives an event in cycle %0d, apart from the rule's expiries", name, monitor_expected[i].cycle - case_base));
    case_finish(name, 0, 0, 0, 0, 0, 0, expected.size(), 0);
    $display("case %s: TRK_TIMEOUT %0d from access cycle %0d, code 6 in cycle %0d, %0d expiries before the ack", name, timeout,
             access - case_base, expiry + 5 - case_base, expected.size());
  endtask

  task automatic test_protocol();
    flit_t f;
    start_after_reset();

    // originals behind a nak
    case_start(0);
    configure_rule(DS, 0, 6'b000001, {16'hF8FF, 16'h1002}, 0, 32'h0001_0001, 32'h9, 0);
    case_go();
    for (int i = 0; i < 4; i++) ds_at(i, o(i));
    us_at(20, make_control(TYPE_NAK, 8'd1));
    ds_at(21, o(4));
    for (int i = 2; i < 5; i++) ds_at(28 + i, r(i));
    ds_at(33, o(5));
    case_finish("originals behind a nak", 0, 0, 0, 0, 0, 0, 0, 0);

    // two answers to one roll-back point
    case_start(60);
    configure_rule(DS, 0, 6'b000001, {16'hF8FF, 16'h1000}, 0, 32'h0001_0001, 32'h9, 0);
    case_go();
    us_at(-5, make_control(TYPE_ACK, 8'd255));
    ds_at(0, o(0));
    ds_at(64, r(0));
    us_at(64, make_control(TYPE_NAK, 8'd255));
    ds_at(80, r(0));
    us_at(90, make_control(TYPE_ACK, 8'd0));
    case_finish("two answers to one roll-back point", 0, 0, 0, 0, 0, 0, 1, 0);

    // original still on its way at an expiry
    case_start(60);
    us_at(-5, make_control(TYPE_ACK, 8'd255));
    ds_at(0, o(0));
    us_at(65, make_control(TYPE_ACK, 8'd0));
    ds_at(70, o(1));
    ds_at(71, r(0));
    ds_at(72, r(1));
    us_at(80, make_control(TYPE_ACK, 8'd1));
    case_finish("original still on its way at an expiry", 0, 0, 0, 0, 0, 0, 1, 0);

    // ack ends a replay run
    case_start(60);
    configure_rule(US, 0, 6'b000001, {16'hF000, 16'h2000}, 0, 32'h0001_0002, 32'h3, 0);
    case_go();
    us_at(-5, make_control(TYPE_ACK, 8'd255));
    ds_at(0, o(0));
    ds_at(1, o(1));
    us_at(10, make_control(TYPE_ACK, 8'd0));
    ds_at(65, r(0));
    us_at(70, make_control(TYPE_ACK, 8'd1));
    ds_at(75, o(2));
    us_at(85, make_control(TYPE_ACK, 8'd2));
    case_finish("ack ends a replay run", 0, 0, 0, 0, 0, 0, 1, 0);

    // replay behind its ack
    case_start(60);
    us_at(-5, make_control(TYPE_ACK, 8'd255));
    ds_at(0, o(0));
    ds_at(1, o(1));
    us_at(65, make_control(TYPE_ACK, 8'd0));
    ds_at(66, r(0));
    ds_at(67, r(1));
    us_at(80, make_control(TYPE_ACK, 8'd1));
    case_finish("replay behind its ack", 0, 0, 0, 0, 0, 0, 1, 0);

    // damaged original and a lost nak
    case_start(60);
    configure_rule(US, 0, 6'b000001, {16'hF000, 16'h3000}, 0, 32'h0001_0001, 32'h3, 0);
    case_go();
    us_at(-5, make_control(TYPE_ACK, 8'd255));
    ds_at(0, damage(o(0)));
    us_at(10, make_control(TYPE_NAK, 8'd255));
    ds_at(65, r(0));
    case_finish("damaged original and a lost nak", 0, 0, 0, 0, 0, 0, 1, 0);
    if (trk_expected != 1) fail_now("damaged original and a lost nak: E is not 1");

    // nak just behind a damaged original
    case_start(0);
    ds_at(0, o(0));
    ds_at(1, damage(o(1)));
    us_at(20, make_control(TYPE_NAK, 8'd0));
    ds_at(30, r(1));
    ds_at(31, o(2));
    case_finish("nak just behind a damaged original", 0, 0, 0, 0, 0, 0, 0, 0);

    // damaged replay, then an original
    case_start(0);
    ds_at(0, o(0));
    ds_at(1, o(1));
    us_at(20, make_control(TYPE_NAK, 8'd255));
    ds_at(30, r(0));
    ds_at(31, damage(r(1)));
    ds_at(32, o(2));
    case_finish("damaged replay, then an original", 0, 0, 0, 0, 0, 0, 0, 0);

    // nak number moved ahead of the block
    case_start(0);
    configure_rule(US, 0, 6'b010011, {16'hF000, 16'h3000}, 0, 32'h0001_0001, 0, {8'd0, 6'd63, 8'hFF, 6'd2});
    case_go();
    ds_at(0, damage(o(0)));
    us_at(10, make_control(TYPE_NAK, 8'd255));
    ds_at(15, o(1));
    ds_at(20, r(1));
    case_finish("nak number moved ahead of the block", 0, 0, 1, 0, 0, 1, 0, 0);

    // original with a number in the window
    case_start(0);
    ds_at(0, o(0));
    ds_at(1, o(1));
    ds_at(2, o(2));
    ds_at(3, o(1));
    us_at(20, make_control(TYPE_NAK, 8'd0));
    ds_at(30, r(1));
    case_finish("original with a number in the window", 0, 0, 0, 0, 1, 0, 0, 0);
    if (trk_expected != 3) fail_now("original with a number in the window: E is not 3");

    // overflow
    case_start(0);
    for (int i = 0; i < 256; i++) ds_at(i, o(i));
    case_finish("overflow", 0, 0, 0, 0, 0, 0, 0, 1);

    // gap clear and a replay in the next cycle
    case_start(0);
    us_at(-5, make_control(TYPE_NAK, 8'd255));
    ds_at(0, r(0));
    ds_at(1, o(1));
    void'(o(0));
    ds_at(2, r(0));
    case_finish("gap clear and a replay in the next cycle", 0, 0, 0, 0, 1, 0, 0, 0);

    // a replay below the gap in the cycle after the gap clear is compared
    case_start(0);
    for (int i = 0; i < 5; i++) ds_at(i, o(i));
    us_at(20, make_control(TYPE_NAK, 8'd1));
    ds_at(30, o(8));
    f = r(2);
    f[40] = ~f[40];
    ds_at(31, with_crc(f));
    case_finish("replay below a gap in the next cycle", 1, 0, 0, 0, 1, 0, 0, 0);
    if (replay_count != 1) fail_now("replay below a gap: not compared");

    case_start(0);
    for (int i = 0; i < 252; i++) ds_at(i, o(i));
    us_at(270, make_control(TYPE_NAK, 8'd249));
    ds_at(280, o(3));
    f = r(250);
    f[40] = ~f[40];
    ds_at(281, with_crc(f));
    case_finish("replay below a wrapping gap in the next cycle", 1, 0, 0, 0, 1, 0, 0, 0);
    if (replay_count != 1) fail_now("replay below a wrapping gap: not compared");

    // flag clear of a damaged original and a replay in the next cycle
    case_start(0);
    us_at(-5, make_control(TYPE_NAK, 8'd255));
    ds_at(0, damage(o(0)));
    ds_at(1, r(0));
    ds_at(2, r(0));
    case_finish("flag clear of a damaged original and a replay in the next cycle", 0, 0, 0, 0, 0, 0, 0, 0);
    if (replay_count != 0) fail_now("flag clear case: a replay was compared");

    // an ack that crosses the host's timeout replay, with the timer at both ends of its range and one above
    ack_across_timeout("ack across a timeout replay", 24'd960, 990, 0, 1);
    ack_across_timeout("ack across a timeout replay, last cycle", 24'd960, 981, 0, 1);
    ack_across_timeout("ack across a timeout replay, shortest timer", 24'd41, 990, 0, 24);
    ack_across_timeout("ack across a timeout replay, timer above the range", 24'd961, 981, 5, 0);

    // TRK_TIMEOUT written below the running count, and written from 0 with a flit outstanding
    timeout_change_case("timeout lowered below the count", 24'd1000, 440, 24'd200, 1'b1);
    timeout_change_case("timer turned on with a flit outstanding", 24'd0, 740, 24'd1000, 1'b0);

    $display("protocol: %0d cases from the protocol models", cases_run);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "vectors": test_vectors();
      "rules": test_rules();
      "retry": test_retry();
      "resets": test_resets();
      "log": test_log();
      "ahb": test_ahb();
      "random": test_random();
      "protocol": test_protocol();
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // run

  initial begin
    bit [63:0] seed;
    string text;
    seed = 1;
    build_tables();
    trace = $test$plusargs("trace");
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("seed=%d", seed)) ;
    random_seed(seed ^ 64'(test_name.len() * 7919) ^ {32'd0, test_name.getc(0), test_name.getc(test_name.len() - 1)});
    for (int d = 0; d < 2; d++) begin
      auto_mode[d] = 0;
      auto_rate[d] = 100;
      damage_percent[d] = 0;
      control_percent[d] = 20;
      quiet_until[d] = 0;
      flits_out[d] = 0;
      model_hits[d] = 0;
      model_fixups[d] = 0;
    end
    for (int c = 0; c < 8; c++) model_events[c] = 0;
    model_reset();
    $display("test %s seed %0d link period %0.4f ns", test_name, seed, link_period);
    self_check();
    run_test();
    wait_link(20);
    finish_run();
  end

endmodule
