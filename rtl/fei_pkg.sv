package fei_pkg;

  localparam int FLIT_BITS = 320;
  localparam int BODY_BITS = 304;
  localparam int BEATS = 4;
  localparam int BEAT_BITS = 72;
  localparam int PAIRS = 2;
  localparam int PAIR_SYMBOLS = 18;
  localparam int POINTER_BITS = 30;

  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [8:0] GF_POLY = 9'h11d;

  // crc
  function automatic logic [15:0] crc_shift(input logic [15:0] crc);
    logic [15:0] next;
    next = {crc[14:0], 1'b0};
    if (crc[15]) begin
      next = next ^ CRC_POLY;
    end
    return next;
  endfunction

  // Column i of L is 0x1021 shifted through the 303 - i bits that follow it.
  function automatic logic [15:0][BODY_BITS-1:0] crc_matrix();
    logic [15:0] column;
    logic [15:0][BODY_BITS-1:0] taps;
    column = CRC_POLY;
    for (int i = BODY_BITS - 1; i >= 0; i--) begin
      for (int k = 0; k < 16; k++) begin
        taps[k][i] = column[k];
      end
      column = crc_shift(column);
    end
    return taps;
  endfunction

  // crc of an all-zero body from the 0xFFFF start value
  function automatic logic [15:0] crc_offset();
    logic [15:0] crc;
    crc = 16'hffff;
    for (int i = 0; i < BODY_BITS; i++) begin
      crc = crc_shift(crc);
    end
    return crc;
  endfunction

  // sec-ded
  function automatic int byte_weight(input logic [7:0] value);
    int weight;
    weight = 0;
    for (int i = 0; i < 8; i++) begin
      weight = weight + int'(value[i]);
    end
    return weight;
  endfunction

  function automatic logic [BEAT_BITS-1:0][7:0] hsiao_columns();
    logic [BEAT_BITS-1:0][7:0] columns;
    int light;
    int heavy;
    light = 0;
    heavy = 56;
    for (int value = 0; value < 256; value++) begin
      if (byte_weight(value[7:0]) == 3) begin
        columns[light] = value[7:0];
        light++;
      end
      if (byte_weight(value[7:0]) == 5 && heavy < 64) begin
        columns[heavy] = value[7:0];
        heavy++;
      end
    end
    for (int j = 64; j < BEAT_BITS; j++) begin
      columns[j] = 8'h01 << (j - 64);
    end
    return columns;
  endfunction

  function automatic logic [7:0][BEAT_BITS-1:0] hsiao_matrix();
    logic [BEAT_BITS-1:0][7:0] columns;
    logic [7:0][BEAT_BITS-1:0] taps;
    columns = hsiao_columns();
    for (int j = 0; j < BEAT_BITS; j++) begin
      for (int k = 0; k < 8; k++) begin
        taps[k][j] = columns[j][k];
      end
    end
    return taps;
  endfunction

  // Syndromes that the decoder takes as no error or as one corrected bit.
  function automatic logic [255:0] hsiao_decodable();
    logic [BEAT_BITS-1:0][7:0] columns;
    logic [255:0] table_bits;
    columns = hsiao_columns();
    table_bits = '0;
    table_bits[0] = 1'b1;
    for (int j = 0; j < BEAT_BITS; j++) begin
      table_bits[columns[j]] = 1'b1;
    end
    return table_bits;
  endfunction

  // gf(2^8)
  function automatic logic [7:0] gf_times_alpha(input logic [7:0] value);
    logic [8:0] product;
    product = {value, 1'b0};
    if (product[8]) begin
      product = product ^ GF_POLY;
    end
    return product[7:0];
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = gf_times_alpha(shifted);
    end
    return product;
  endfunction

  // Taps of S1 = sum of alpha^i * e[i] over the 144 bits of a pair.
  function automatic logic [7:0][8*PAIR_SYMBOLS-1:0] rs_matrix();
    logic [7:0][8*PAIR_SYMBOLS-1:0] taps;
    logic [7:0] power;
    power = 8'h01;
    for (int i = 0; i < PAIR_SYMBOLS; i++) begin
      for (int b = 0; b < 8; b++) begin
        logic [7:0] product;
        product = gf_multiply(power, 8'h01 << b);
        for (int k = 0; k < 8; k++) begin
          taps[k][8*i+b] = product[k];
        end
      end
      power = gf_times_alpha(power);
    end
    return taps;
  endfunction

  // Log table, entry 0 unused.
  function automatic logic [255:0][7:0] gf_log_table();
    logic [255:0][7:0] table_bits;
    logic [7:0] value;
    table_bits = '0;
    value = 8'h01;
    for (int exponent = 0; exponent < 255; exponent++) begin
      table_bits[value] = exponent[7:0];
      value = gf_times_alpha(value);
    end
    return table_bits;
  endfunction

endpackage
