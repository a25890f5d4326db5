module fei_track (
  input  logic        clk,
  input  logic        rst,

  input  logic        enable,
  input  logic [23:0] timeout,

  input  logic        ds_valid,
  input  logic [3:0]  ds_type,
  input  logic        ds_replay,
  input  logic [7:0]  ds_number,
  input  logic        ds_clean,
  input  logic        us_valid,
  input  logic [3:0]  us_type,
  input  logic [7:0]  us_number,
  input  logic        us_clean,

  input  logic        compare_valid,
  input  logic        data_mismatch,
  input  logic        poison_mismatch,

  output logic [7:0]  expected,
  output logic        gap,

  output logic        mon_valid,
  output logic [2:0]  mon_code,
  output logic [7:0]  mon_seq,
  output logic [7:0]  event_valid,
  output logic [1:0]  event_drops,
  output logic [24:0] state
);

  localparam logic [3:0] TYPE_DATA = 4'd1;
  localparam logic [3:0] TYPE_ACK = 4'd2;
  localparam logic [3:0] TYPE_NAK = 4'd3;
  localparam int DELAY = 3;

  logic [7:0]  acknowledged;
  logic [7:0]  replay_next;
  logic        allowed;
  logic [23:0] timer;
  logic        damaged;

  // acks and naks from S5 of the upstream lane, held until their tracker cycle
  logic [DELAY-1:0]      us_take;
  logic [DELAY-1:0]      us_nak;
  logic [DELAY-1:0][7:0] us_named;

  always_ff @(posedge clk) begin
    if (rst) begin
      us_take <= '0;
    end else begin
      us_take <= {us_take[DELAY-2:0], us_valid & us_clean & ((us_type == TYPE_ACK) | (us_type == TYPE_NAK))};
    end
  end

  always_ff @(posedge clk) begin
    us_nak <= {us_nak[DELAY-2:0], us_type == TYPE_NAK};
    us_named <= {us_named[DELAY-2:0], us_number};
  end

  // downstream flit
  logic [7:0] sequence_number;
  logic [7:0] sequence_after;
  logic       data_flit;
  logic       original;
  logic       replayed;
  logic       in_order;
  logic [7:0] outstanding;
  logic       overflow_event;
  logic       gap_event;
  logic       order_event;
  logic       unasked_event;
  logic [7:0] expected_after_flit;
  logic [7:0] replay_after_flit;
  logic       allowed_after_flit;

  assign sequence_number = ds_number;
  assign sequence_after = sequence_number + 8'd1;
  assign data_flit = ds_valid & ds_clean & (ds_type == TYPE_DATA);
  assign original = data_flit & ~ds_replay;
  assign replayed = data_flit & ds_replay;
  assign outstanding = expected - acknowledged - 8'd1;

  assign overflow_event = original & (outstanding == 8'd255);
  assign gap = original & (outstanding != 8'd255) & (sequence_number != expected);
  assign gap_event = gap & ~damaged;
  assign in_order = replayed & allowed & (sequence_number == replay_next);
  assign order_event = (original & allowed) | (replayed & allowed & ~in_order);
  assign unasked_event = replayed & ~allowed;

  assign expected_after_flit = original ? sequence_after : expected;
  assign replay_after_flit = in_order ? sequence_after : replay_next;
  assign allowed_after_flit = allowed & ~original & ~(in_order & (sequence_after == expected));

  // Ack or nak, seen against the window after the flit. Both outcomes of the
  // flit are worked out beside each other and chosen late, to keep the
  // tracker cycle short.
  logic [7:0] named;
  logic [7:0] named_after;
  logic [7:0] named_distance;
  logic       outside_after_original;
  logic       outside_otherwise;
  logic       outside_event;
  logic       progress;
  logic       nak_taken;
  logic       replay_wanted;
  logic [7:0] acknowledged_after;

  assign named = us_named[DELAY-1];
  assign named_after = named + 8'd1;
  assign named_distance = named - acknowledged;
  assign outside_after_original = named_distance > (sequence_number - acknowledged);
  assign outside_otherwise = named_distance > outstanding;
  assign outside_event = us_take[DELAY-1] & (original ? outside_after_original : outside_otherwise);
  assign progress = us_take[DELAY-1] & ~outside_event;
  assign nak_taken = progress & us_nak[DELAY-1];
  assign replay_wanted = original ? (named != sequence_number) : (named_after != expected);
  assign acknowledged_after = progress ? named : acknowledged;

  // Retry timer. A taken ack or nak clears it anyway, so the outstanding
  // count that matters is the one with A unchanged.
  logic       none_outstanding;
  logic       timer_hits;
  logic       timer_clear;
  logic       timeout_event;
  logic [7:0] rollback;

  assign none_outstanding = original ? (sequence_number == acknowledged) : (outstanding == 8'd0);
  assign timer_hits = (timer + 24'd1) == timeout;
  assign timer_clear = (timeout == 24'd0) | progress | allowed_after_flit | none_outstanding;
  assign timeout_event = ~timer_clear & timer_hits;
  assign rollback = acknowledged + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      expected <= 8'd0;
      acknowledged <= 8'd255;
      replay_next <= 8'd0;
      allowed <= 1'b0;
      timer <= 24'd0;
      damaged <= 1'b0;
    end else begin
      expected <= expected_after_flit;
      acknowledged <= acknowledged_after;
      if (timeout_event) begin
        replay_next <= rollback;
      end else if (nak_taken) begin
        replay_next <= named_after;
      end else begin
        replay_next <= replay_after_flit;
      end
      if (nak_taken) begin
        allowed <= replay_wanted;
      end else begin
        allowed <= timeout_event | allowed_after_flit;
      end
      if (timer_clear || timeout_event) begin
        timer <= 24'd0;
      end else begin
        timer <= timer + 24'd1;
      end
      if (original) begin
        damaged <= 1'b0;
      end else if (ds_valid && !ds_clean) begin
        damaged <= 1'b1;
      end
    end
  end

  assign state = {allowed, replay_next, acknowledged, expected};

  // Events wait three cycles for the replay compare of the same flit, are
  // merged with it, and reach the port two cycles later.
  logic [DELAY-1:0]       delay_enable;
  logic [DELAY-1:0][7:0]  delay_events;
  logic [DELAY-1:0][7:0]  delay_flit_number;
  logic [DELAY-1:0][7:0]  delay_named;
  logic [DELAY-1:0][7:0]  delay_rollback;
  logic [7:0]             found;

  assign found = {overflow_event, timeout_event, outside_event, gap_event, order_event, unasked_event, 2'b00};

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_enable <= '0;
      delay_events <= '0;
    end else begin
      delay_enable <= {delay_enable[DELAY-2:0], enable};
      delay_events <= {delay_events[DELAY-2:0], found & {8{enable}}};
    end
  end

  always_ff @(posedge clk) begin
    delay_flit_number <= {delay_flit_number[DELAY-2:0], sequence_number};
    delay_named <= {delay_named[DELAY-2:0], named};
    delay_rollback <= {delay_rollback[DELAY-2:0], rollback};
  end

  // merge with the replay compare
  logic [7:0] merged;
  logic [7:0] merged_flit_number;
  logic [7:0] merged_named;
  logic [7:0] merged_rollback;
  logic       compare_enabled;

  assign compare_enabled = compare_valid & delay_enable[DELAY-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      merged <= 8'd0;
    end else begin
      merged <= delay_events[DELAY-1] | {6'd0, compare_enabled & poison_mismatch, compare_enabled & data_mismatch};
    end
  end

  always_ff @(posedge clk) begin
    merged_flit_number <= delay_flit_number[DELAY-1];
    merged_named <= delay_named[DELAY-1];
    merged_rollback <= delay_rollback[DELAY-1];
  end

  // port priority: lowest flit event, then code 5, then code 6
  logic [7:0] flit_events;
  logic       flit_any;
  logic [2:0] flit_code;

  assign flit_events = merged & 8'b1001_1111;
  assign flit_any = |flit_events;

  always_comb begin
    flit_code = 3'd7;
    for (int c = 6; c >= 0; c--) begin
      if (flit_events[c]) begin
        flit_code = 3'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mon_valid <= 1'b0;
      event_valid <= 8'd0;
      event_drops <= 2'd0;
    end else begin
      mon_valid <= |merged;
      event_valid <= merged;
      if (flit_any) begin
        event_drops <= {1'b0, merged[5]} + {1'b0, merged[6]};
      end else begin
        event_drops <= {1'b0, merged[5] & merged[6]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mon_code <= 3'd0;
      mon_seq <= 8'd0;
    end else if (flit_any) begin
      mon_code <= flit_code;
      mon_seq <= merged_flit_number;
    end else if (merged[5]) begin
      mon_code <= 3'd5;
      mon_seq <= merged_named;
    end else if (merged[6]) begin
      mon_code <= 3'd6;
      mon_seq <= merged_rollback;
    end
  end

endmodule
