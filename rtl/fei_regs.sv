module fei_regs #(
  parameter int RULES = 12
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         bus_request,
  input  logic                         bus_write,
  input  logic [13:2]                  bus_address,
  input  logic [31:0]                  bus_wdata,
  output logic                         bus_done,
  output logic                         bus_error,
  output logic [31:0]                  bus_rdata,

  output logic [1:0][RULES-1:0][5:0]   rule_ctrl,
  output logic [1:0][RULES-1:0][31:0]  rule_match,
  output logic [1:0][RULES-1:0][15:0]  rule_seq,
  output logic [1:0][RULES-1:0][31:0]  rule_count,
  output logic [1:0][RULES-1:0][31:0]  rule_seed,
  output logic [1:0][RULES-1:0][27:0]  rule_pos,
  output logic [1:0][RULES-1:0]        rule_arm,
  output logic [1:0][RULES-1:0]        rule_disarm,
  input  logic [1:0][RULES-1:0]        rule_armed,
  input  logic [1:0][RULES-1:0][31:0]  rule_counts,
  input  logic [1:0][RULES-1:0][31:0]  rule_gen,

  output logic                         track_enable,
  output logic [23:0]                  track_timeout,
  input  logic [26:0]                  track_state,
  input  logic [7:0]                   event_valid,
  input  logic [1:0]                   event_drops,
  input  logic                         replay_compared,
  input  logic [1:0]                   arrival_error,

  output logic [1:0]                   log_enable,
  output logic [1:0]                   log_wrap,
  output logic [1:0]                   log_clear,
  output logic [1:0]                   log_read,
  output logic [6:0]                   log_read_entry,
  input  logic [1:0]                   log_read_done,
  input  logic [1:0][127:0]            log_holding,
  input  logic [1:0][31:0]             log_state,
  input  logic [1:0]                   log_full_event,
  input  logic [1:0]                   log_drop_event,

  output logic [31:0]                  time_at_entry,
  output logic                         irq_level
);

  localparam logic [31:0] ID_VALUE = 32'h4645_4901;
  localparam logic [31:0] COUNT_MAX = 32'hFFFF_FFFF;

  logic [13:0]      byte_address;
  logic             in_global;
  logic             in_events;
  logic             in_track;
  logic             in_log_control;
  logic             in_rules;
  logic             in_entries;
  logic             mapped;
  logic             direction;
  logic [3:0]       rule_index;
  logic [2:0]       rule_word;
  logic             rule_present;
  logic             rule_locked;

  logic             decode_valid;
  logic             select_valid;
  logic             log_wait;
  logic             access_write;
  logic             access_error;
  logic             write_strobe;

  logic [14:0]      status;
  logic [14:0]      irq_enable;
  logic [14:0]      status_set;
  logic [31:0]      mon_drops;
  logic [7:0][31:0] events;
  logic [31:0]      replays;
  logic [31:0]      time_now;

  logic [1:0][31:0] rule_read;
  logic [31:0]      misc_read;
  logic [31:0]      misc_word;
  logic             read_from_rules;
  logic             read_direction;
  logic             log_word_zero;

  assign byte_address = {bus_address, 2'b00};

  // address decode
  assign in_global = (byte_address[13:8] == 6'd0) && (byte_address[7:0] <= 8'h14);
  assign in_events = (byte_address[13:8] == 6'd0) && (byte_address[7:5] == 3'b010);
  assign in_track = (byte_address[13:4] == 10'h010);
  assign in_log_control = (byte_address[13:6] == 8'h06) && (byte_address[4:3] == 2'b00);
  assign in_rules = (byte_address[13:10] == 4'b0001);
  assign in_entries = (byte_address[13:12] == 2'b10);
  assign mapped = in_global | in_events | in_track | in_log_control | in_rules | in_entries;

  assign direction = in_rules ? byte_address[9] : (in_entries ? byte_address[11] : byte_address[5]);
  assign rule_index = byte_address[8:5];
  assign rule_word = byte_address[4:2];
  assign rule_present = (32'(rule_index) < RULES);
  assign rule_locked = rule_present && rule_armed[direction][rule_index[$clog2(RULES)-1:0]] && (rule_word != 3'd0);

  // access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
      select_valid <= 1'b0;
      log_wait <= 1'b0;
      bus_done <= 1'b0;
      log_read <= 2'b00;
    end else begin
      decode_valid <= bus_request;
      select_valid <= decode_valid & ~log_word_zero;
      log_read <= 2'b00;
      if (bus_request && !bus_write && in_entries && (byte_address[3:2] == 2'd0)) begin
        log_read[direction] <= 1'b1;
      end
      if (decode_valid && log_word_zero) begin
        log_wait <= 1'b1;
      end else if (|log_read_done) begin
        log_wait <= 1'b0;
      end
      bus_done <= select_valid | (log_wait & |log_read_done);
    end
  end

  always_ff @(posedge clk) begin
    if (bus_request) begin
      access_write <= bus_write;
      access_error <= ~mapped | (bus_write & in_rules & rule_locked);
      read_from_rules <= in_rules;
      read_direction <= direction;
      log_word_zero <= ~bus_write & in_entries & (byte_address[3:2] == 2'd0);
      log_read_entry <= byte_address[10:4];
    end
  end

  assign write_strobe = decode_valid & access_write & ~access_error;

  // global words
  always_comb begin
    misc_word = 32'd0;
    if (in_global) begin
      case (byte_address[4:2])
        3'd0: misc_word = ID_VALUE;
        3'd1: misc_word = 32'(RULES);
        3'd2: misc_word = {17'd0, status};
        3'd3: misc_word = {17'd0, irq_enable};
        3'd4: misc_word = time_now;
        3'd5: misc_word = mon_drops;
        default: misc_word = 32'd0;
      endcase
    end else if (in_events) begin
      misc_word = events[byte_address[4:2]];
    end else if (in_track) begin
      case (byte_address[3:2])
        2'd0: misc_word = {31'd0, track_enable};
        2'd1: misc_word = {8'd0, track_timeout};
        2'd2: misc_word = {5'd0, track_state};
        default: misc_word = replays;
      endcase
    end else if (in_log_control) begin
      if (byte_address[2]) begin
        misc_word = log_state[byte_address[5]];
      end else begin
        misc_word = {30'd0, log_wrap[byte_address[5]], log_enable[byte_address[5]]};
      end
    end else if (in_entries) begin
      case (byte_address[3:2])
        2'd1: misc_word = log_holding[byte_address[11]][63:32];
        2'd2: misc_word = log_holding[byte_address[11]][95:64];
        2'd3: misc_word = log_holding[byte_address[11]][127:96];
        default: misc_word = 32'd0;
      endcase
    end
  end

  // read data, selected over two cycles
  always_ff @(posedge clk) begin
    if (decode_valid) begin
      misc_read <= misc_word;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      bus_error <= access_error;
      if (access_error || access_write) begin
        bus_rdata <= 32'd0;
      end else if (read_from_rules) begin
        bus_rdata <= rule_read[read_direction];
      end else begin
        bus_rdata <= misc_read;
      end
    end else if (log_wait && |log_read_done) begin
      bus_error <= 1'b0;
      bus_rdata <= log_holding[read_direction][31:0];
    end
  end

  // rules of both directions
  for (genvar d = 0; d < 2; d++) begin : lane_rules
    logic [RULES-1:0][31:0] word_of_rule;

    for (genvar r = 0; r < RULES; r++) begin : rule
      logic        selected;
      logic        write_rule;
      logic        rule_clock;
      logic [5:1]  ctrl;
      logic [31:0] match;
      logic [15:0] window;
      logic [31:0] count;
      logic [31:0] seed;
      logic [27:0] position;
      logic        arm;
      logic        disarm;

      assign selected = (direction == 1'(d)) && in_rules && (rule_index == 4'(r));
      assign write_rule = write_strobe & selected;

      fei_clock_gate u_gate (
        .clk     (clk),
        .enable  (write_rule | rst),
        .scan_en (scan_en),
        .gclk    (rule_clock)
      );

      // an armed rule takes only the arm bit, which is never stored here
      always_ff @(posedge rule_clock) begin
        if (rst) begin
          ctrl <= 5'd0;
          match <= 32'd0;
          window <= 16'd0;
          count <= 32'd0;
          seed <= 32'd0;
          position <= 28'd0;
        end else if (!rule_armed[d][r]) begin
          case (rule_word)
            3'd0: ctrl <= bus_wdata[5:1];
            3'd1: match <= bus_wdata;
            3'd2: window <= bus_wdata[15:0];
            3'd3: count <= bus_wdata;
            3'd4: seed <= bus_wdata;
            3'd5: position <= bus_wdata[27:0];
            default: ;
          endcase
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          arm <= 1'b0;
          disarm <= 1'b0;
        end else begin
          arm <= write_rule & (rule_word == 3'd0) & bus_wdata[0] & ~rule_armed[d][r];
          disarm <= write_rule & (rule_word == 3'd0) & ~bus_wdata[0] & rule_armed[d][r];
        end
      end

      assign rule_ctrl[d][r] = {ctrl, 1'b0};
      assign rule_match[d][r] = match;
      assign rule_seq[d][r] = window;
      assign rule_count[d][r] = count;
      assign rule_seed[d][r] = seed;
      assign rule_pos[d][r] = position;
      assign rule_arm[d][r] = arm;
      assign rule_disarm[d][r] = disarm;

      always_comb begin
        case (rule_word)
          3'd0: word_of_rule[r] = {26'd0, ctrl, rule_armed[d][r]};
          3'd1: word_of_rule[r] = match;
          3'd2: word_of_rule[r] = {16'd0, window};
          3'd3: word_of_rule[r] = count;
          3'd4: word_of_rule[r] = seed;
          3'd5: word_of_rule[r] = {4'd0, position};
          3'd6: word_of_rule[r] = rule_counts[d][r];
          default: word_of_rule[r] = rule_gen[d][r];
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (decode_valid) begin
        if (rule_present) begin
          rule_read[d] <= word_of_rule[rule_index[$clog2(RULES)-1:0]];
        end else begin
          rule_read[d] <= 32'd0;
        end
      end
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= 15'd0;
      track_enable <= 1'b0;
      track_timeout <= 24'd0;
      log_enable <= 2'b00;
      log_wrap <= 2'b00;
      log_clear <= 2'b00;
    end else begin
      log_clear <= 2'b00;
      if (write_strobe && in_global && byte_address[4:2] == 3'd3) begin
        irq_enable <= bus_wdata[14:0];
      end
      if (write_strobe && in_track && byte_address[3:2] == 2'd0) begin
        track_enable <= bus_wdata[0];
      end
      if (write_strobe && in_track && byte_address[3:2] == 2'd1) begin
        track_timeout <= bus_wdata[23:0];
      end
      if (write_strobe && in_log_control && !byte_address[2]) begin
        log_enable[byte_address[5]] <= bus_wdata[0];
        log_wrap[byte_address[5]] <= bus_wdata[1];
        log_clear[byte_address[5]] <= bus_wdata[2];
      end
    end
  end

  // status, set wins over clear
  assign status_set = {arrival_error, event_drops != 2'd0, log_drop_event, log_full_event, event_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 15'd0;
      irq_level <= 1'b0;
    end else begin
      if (write_strobe && in_global && byte_address[4:2] == 3'd2) begin
        status <= (status & ~bus_wdata[14:0]) | status_set;
      end else begin
        status <= status | status_set;
      end
      irq_level <= |(status & irq_enable);
    end
  end

  // time since link reset, and as it was four cycles ago
  always_ff @(posedge clk) begin
    if (rst) begin
      time_now <= 32'd0;
      time_at_entry <= 32'hFFFF_FFFC;
    end else begin
      time_now <= time_now + 32'd1;
      time_at_entry <= time_at_entry + 32'd1;
    end
  end

  // saturating counters
  always_ff @(posedge clk) begin
    if (rst) begin
      mon_drops <= 32'd0;
      replays <= 32'd0;
    end else begin
      if (event_drops != 2'd0) begin
        mon_drops <= (mon_drops > COUNT_MAX - 32'(event_drops)) ? COUNT_MAX : mon_drops + 32'(event_drops);
      end
      if (replay_compared && replays != COUNT_MAX) begin
        replays <= replays + 32'd1;
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : event_count
    always_ff @(posedge clk) begin
      if (rst) begin
        events[c] <= 32'd0;
      end else if (event_valid[c] && events[c] != COUNT_MAX) begin
        events[c] <= events[c] + 32'd1;
      end
    end
  end

endmodule
