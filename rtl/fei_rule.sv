module fei_rule (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic s1_valid,
  input  logic [15:0] s1_header,
  input  logic [5:1] ctrl,
  input  logic [31:0] match,
  input  logic [15:0] seq,
  input  logic [31:0] count,
  input  logic [31:0] seed,
  input  logic [27:0] pos,
  input  logic arm,
  input  logic disarm,
  output logic armed,
  output logic [31:0] counts,
  output logic [31:0] gen,
  output logic hit,
  output logic fixup,
  output logic [fei_pkg::POINTER_BITS-1:0] pointers
);

  logic [1:0] kind;
  logic fixed;
  logic window_on;

  assign fixup = ctrl[1];
  assign kind = ctrl[3:2];
  assign fixed = ctrl[4];
  assign window_on = ctrl[5];

  logic [15:0] skip;
  logic [15:0] match_count;
  logic [15:0] injection_count;

  // header compare
  logic [15:0] match_value;
  logic [15:0] match_mask;
  logic value_ok;

  assign match_value = match[15:0];
  assign match_mask = match[31:16];
  assign value_ok = ((s1_header ^ match_value) & match_mask) == 16'h0000;

  // The window test is split into two compares against the bounds, so that
  // neither waits for a subtraction of the sequence number.
  logic [7:0] sequence_number;
  logic [7:0] low;
  logic [7:0] high;
  logic wraps;
  logic above_low;
  logic below_high;
  logic window_ok;

  assign sequence_number = s1_header[7:0];
  assign low = seq[7:0];
  assign high = seq[15:8];
  assign wraps = low > high;
  assign above_low = sequence_number >= low;
  assign below_high = sequence_number <= high;
  assign window_ok = !window_on || (wraps ? (above_low || below_high) : (above_low && below_high));

  // The skip count runs down from every - 1, so the hit test is a zero test.
  logic [15:0] every;
  logic [15:0] limit;
  logic [15:0] skip_reload;
  logic last_skip;
  logic limit_reached;
  logic matched;

  assign every = count[15:0];
  assign limit = count[31:16];
  assign skip_reload = (every == 16'h0000) ? 16'h0000 : every - 16'h0001;
  assign last_skip = skip == 16'h0000;
  assign limit_reached = (limit != 16'h0000) && (injection_count == limit);
  assign matched = armed && !arm && s1_valid && value_ok && window_ok;
  assign hit = matched && last_skip && !limit_reached;

  // pattern generator
  logic [31:0] seed_value;
  logic [31:0] gen_next;

  assign seed_value = (seed == 32'h0000_0000) ? 32'h0000_0001 : seed;
  assign gen_next = {gen[30:0], gen[31] ^ gen[21] ^ gen[1] ^ gen[0]};

  // rule state
  logic state_clock;

  fei_clock_gate u_state_gate (
    .clk     (clk),
    .enable  (rst || arm || disarm || (armed && s1_valid)),
    .scan_en (scan_en),
    .gclk    (state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (rst) begin
      armed <= 1'b0;
      gen <= 32'h0000_0000;
      skip <= 16'h0000;
      match_count <= 16'h0000;
      injection_count <= 16'h0000;
    end else if (arm) begin
      armed <= 1'b1;
      gen <= seed_value;
      skip <= skip_reload;
      match_count <= 16'h0000;
      injection_count <= 16'h0000;
    end else begin
      if (disarm) begin
        armed <= 1'b0;
      end
      if (matched) begin
        skip <= last_skip ? skip_reload : skip - 16'h0001;
        if (match_count != 16'hffff) begin
          match_count <= match_count + 16'h0001;
        end
      end
      if (hit) begin
        gen <= gen_next;
        if (injection_count != 16'hffff) begin
          injection_count <= injection_count + 16'h0001;
        end
      end
    end
  end

  assign counts = {injection_count, match_count};

  // random pointers
  logic [5:0] single_byte;
  logic [7:0] single_vector;

  assign single_byte = (gen[5:0] >= 6'd40) ? gen[5:0] - 6'd40 : gen[5:0];
  assign single_vector = 8'h01 << gen[8:6];

  logic [1:0] beat;
  logic [3:0] first_offset;
  logic [3:0] second_offset;
  logic [2:0] first_bit;
  logic [2:0] second_bit;
  logic [5:0] beat_base;
  logic [5:0] first_byte;
  logic [5:0] second_byte;

  assign beat = gen[1:0];
  assign first_offset = (gen[5:2] >= 4'd9) ? gen[5:2] - 4'd9 : gen[5:2];
  assign second_offset = (gen[12:9] >= 4'd9) ? gen[12:9] - 4'd9 : gen[12:9];
  assign first_bit = gen[8:6];
  assign second_bit = (second_offset == first_offset && gen[15:13] == first_bit) ? first_bit ^ 3'd1 : gen[15:13];
  assign beat_base = 6'd2 + 6'd9 * {4'd0, beat};
  assign first_byte = beat_base + {2'd0, first_offset};
  assign second_byte = beat_base + {2'd0, second_offset};

  logic [5:0] symbol_byte;
  logic [7:0] symbol_vector;

  assign symbol_byte = 6'd2 + ((gen[5:0] >= 6'd36) ? gen[5:0] - 6'd36 : gen[5:0]);
  assign symbol_vector = (gen[13:6] == 8'h00) ? 8'h01 : gen[13:6];

  // pointers of the current generator value, in log word 1 format
  logic [27:0] random_pos;

  always_comb begin
    case (kind)
      2'd1: random_pos = {8'h01 << second_bit, second_byte, 8'h01 << first_bit, first_byte};
      2'd2: random_pos = {8'h00, 6'd0, symbol_vector, symbol_byte};
      default: random_pos = {8'h00, 6'd0, single_vector, single_byte};
    endcase
  end

  assign pointers = {kind, fixed ? pos : random_pos};

endmodule
