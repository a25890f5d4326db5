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
