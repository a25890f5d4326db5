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
  output logic        head,
  output logic        replay_compared,

  output logic        mon_valid,
  output logic [2:0]  mon_code,
  output logic [7:0]  mon_seq,
  output logic [7:0]  event_valid,
  output logic [1:0]  event_drops,
  output logic [26:0] state
);

  localparam logic [3:0] TYPE_DATA = 4'd1;
  localparam logic [3:0] TYPE_ACK = 4'd2;
  localparam logic [3:0] TYPE_NAK = 4'd3;
  localparam int DELAY = 3;

  logic [7:0]  acknowledged;
  logic [7:0]  replay_next;
  logic        allowed;
  logic        running;
  logic        damaged;
  logic [23:0] timer;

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
  logic [7:0] distance;
  logic [7:0] outstanding;
  logic       data_flit;
  logic       original;
  logic       replayed;
  logic       overflow;
  logic       behind;
  logic       in_window;
  logic       advance;
  logic       considered;
  logic       compare_wanted;
  logic       in_order;
  logic       overflow_event;
  logic       gap_event;
  logic       order_event;
  logic       unasked_event;
  logic [7:0] expected_after_flit;
  logic [7:0] replay_after_flit;
  logic       running_after_flit;
  logic       damaged_after_flit;

  assign sequence_number = ds_number;
  assign sequence_after = sequence_number + 8'd1;
  assign distance = sequence_number - acknowledged;
  assign outstanding = expected - acknowledged - 8'd1;
  assign data_flit = ds_valid & ds_clean & (ds_type == TYPE_DATA);
  assign original = data_flit & ~ds_replay;
  assign replayed = data_flit & ds_replay;

  // an original behind E or past overflow leaves E alone
  assign overflow = (outstanding == 8'd255);
  assign behind = (distance <= outstanding);
  assign in_window = (distance != 8'd0) & behind;
  assign advance = original & ~overflow & ~behind;
  assign gap = advance & (sequence_number != expected);

  // a replay behind its ack is ignored, except one in place of a damaged original
  assign head = replayed & damaged & (sequence_number == expected);
  assign considered = replayed & (in_window | head);
  assign in_order = considered & allowed & ((running & (sequence_number == replay_next)) | (distance == 8'd1) | damaged);

  assign overflow_event = original & overflow;
  assign gap_event = original & ~overflow & (behind | (gap & ~damaged));
  assign order_event = (original & running & (replay_next != expected) & ~damaged) | (considered & allowed & ~in_order);
  assign unasked_event = considered & ~allowed;
  assign compare_wanted = replayed & in_window;

  assign expected_after_flit = (advance | head) ? sequence_after : expected;
  assign replay_after_flit = in_order ? sequence_after : replay_next;
  assign damaged_after_flit = (damaged & ~original) | (ds_valid & ~ds_clean);

  always_comb begin
    if (original) begin
      running_after_flit = 1'b0;
    end else if (in_order) begin
      running_after_flit = (sequence_after != expected_after_flit) | damaged;
    end else begin
      running_after_flit = running;
    end
  end

  // Ack or nak, seen against the window after the flit. E after the flit is
  // either E or S + 1, and R either R or S + 1, so every outcome is worked out
  // beside the others and chosen late, to keep the tracker cycle short.
  function automatic logic outside_run(input logic [7:0] distance_to_r, input logic [7:0] distance_to_e);
    return (distance_to_r == 8'd0) | ((distance_to_e != 8'd0) & (distance_to_r > distance_to_e));
  endfunction

  logic       expected_moves;
  logic [7:0] named;
  logic [7:0] named_after;
  logic [7:0] named_distance;
  logic [7:0] to_replay;
  logic [7:0] to_flit;
  logic [7:0] to_expected;
  logic       outside_event;
  logic       taken;
  logic       nak_taken;
  logic [7:0] acknowledged_after;
  logic       replay_moved;
  logic       run_ends;
  logic [7:0] replay_after_ack;
  logic       running_after_ack;

  assign expected_moves = advance | head;
  assign named = us_named[DELAY-1];
  assign named_after = named + 8'd1;
  assign named_distance = named - acknowledged;
  assign to_replay = replay_next - named;
  assign to_flit = sequence_after - named;
  assign to_expected = expected - named;

  assign outside_event = us_take[DELAY-1] & (named_distance != 8'd0) & (expected_moves ? (named_distance > distance) : (named_distance > outstanding));
  assign taken = us_take[DELAY-1] & ~outside_event;
  assign nak_taken = taken & us_nak[DELAY-1];
  assign acknowledged_after = taken ? named : acknowledged;

  // R must lie from A + 1 up to E after the ack, else it moves to A + 1
  always_comb begin
    case ({in_order, expected_moves})
      2'b00: replay_moved = outside_run(to_replay, to_expected);
      2'b01: replay_moved = outside_run(to_replay, to_flit);
      2'b10: replay_moved = outside_run(to_flit, to_expected);
      default: replay_moved = outside_run(to_flit, to_flit);
    endcase
  end

  assign run_ends = (expected_moves ? (named == sequence_number) : (named_after == expected)) & ~damaged_after_flit;
  assign replay_after_ack = (taken & replay_moved) ? named_after : replay_after_flit;
  assign running_after_ack = running_after_flit & ~(taken & replay_moved & run_ends);

  // retry timer; an expiry never meets a taken ack, so A is unchanged there
  logic        restart;
  logic [24:0] timer_count;
  logic        timer_hits;
  logic        expiry;
  logic        timeout_event;
  logic        idle_expiry;
  logic [7:0]  rollback;

  assign restart = taken | (original & (outstanding == 8'd0));
  assign timer_count = {1'b0, timer} + 25'd1;

  // a count already past a newly written timeout expires at once
  assign timer_hits = (timer_count >= {1'b0, timeout}) & (timeout != 24'd0);
  assign expiry = ~restart & timer_hits;
  assign timeout_event = expiry & ((expected_moves ? (distance != 8'd0) : (outstanding != 8'd0)) | damaged_after_flit);
  assign idle_expiry = expiry & ~timeout_event;
  assign rollback = acknowledged + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      expected <= 8'd0;
      acknowledged <= 8'd255;
      replay_next <= 8'd0;
      allowed <= 1'b0;
      running <= 1'b0;
      damaged <= 1'b0;
      timer <= 24'd0;
    end else begin
      expected <= expected_after_flit;
      acknowledged <= acknowledged_after;
      replay_next <= replay_after_ack;
      allowed <= (allowed | nak_taken | timeout_event) & ~idle_expiry;
      running <= running_after_ack & ~idle_expiry;
      damaged <= damaged_after_flit;
      if (restart || expiry) begin
        timer <= 24'd0;
      end else if (!timer_count[24]) begin
        timer <= timer_count[23:0];
      end
    end
  end

  assign state = {damaged, running, allowed, replay_next, acknowledged, expected};

  // Events wait three cycles for the replay compare of the same flit, are
  // merged with it, and reach the port two cycles later.
  logic [DELAY-1:0]       delay_enable;
  logic [DELAY-1:0]       delay_in_window;
  logic [DELAY-1:0][7:0]  delay_events;
  logic [DELAY-1:0][7:0]  delay_flit_number;
  logic [DELAY-1:0][7:0]  delay_named;
  logic [DELAY-1:0][7:0]  delay_rollback;
  logic [7:0]             found;

  assign found = {overflow_event, timeout_event, outside_event, gap_event, order_event, unasked_event, 2'b00};

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_enable <= '0;
      delay_in_window <= '0;
      delay_events <= '0;
    end else begin
      delay_enable <= {delay_enable[DELAY-2:0], enable};
      delay_in_window <= {delay_in_window[DELAY-2:0], compare_wanted};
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

  // a compare of a replay outside the window is dropped
  assign replay_compared = compare_valid & delay_in_window[DELAY-1];
  assign compare_enabled = replay_compared & delay_enable[DELAY-1];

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
