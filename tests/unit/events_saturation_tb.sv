`timescale 1ns/1ps

module events_saturation_tb;

  localparam int RULES = 12;
  localparam logic [31:0] COUNT_MAX = 32'hFFFF_FFFF;
  localparam logic [13:0] EVENTS_ADDRESS = 14'h040;
  localparam int DONE_LIMIT = 20;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  // bus
  logic        bus_request = 1'b0;
  logic        bus_write = 1'b0;
  logic [13:2] bus_address = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_done;
  logic        bus_error;
  logic [31:0] bus_rdata;

  // event inputs
  logic [7:0]  event_valid = '0;
  logic [1:0]  event_drops = '0;
  logic        replay_compared = 1'b0;
  logic [1:0]  arrival_error = '0;

  // tied inputs
  logic [1:0][RULES-1:0]        rule_armed = '0;
  logic [1:0][RULES-1:0][31:0]  rule_counts = '0;
  logic [1:0][RULES-1:0][31:0]  rule_gen = '0;
  logic [26:0]                  track_state = '0;
  logic [1:0]                   log_read_done = '0;
  logic [1:0][127:0]            log_holding = '0;
  logic [1:0][31:0]             log_state = '0;
  logic [1:0]                   log_full_event = '0;
  logic [1:0]                   log_drop_event = '0;
  logic [1:0][6:0]              log_oldest = '0;

  // open outputs
  logic [1:0][RULES-1:0][5:0]   rule_ctrl;
  logic [1:0][RULES-1:0][31:0]  rule_match;
  logic [1:0][RULES-1:0][15:0]  rule_seq;
  logic [1:0][RULES-1:0][31:0]  rule_count;
  logic [1:0][RULES-1:0][31:0]  rule_seed;
  logic [1:0][RULES-1:0][27:0]  rule_pos;
  logic [1:0][RULES-1:0]        rule_arm;
  logic [1:0][RULES-1:0]        rule_disarm;
  logic                         track_enable;
  logic [23:0]                  track_timeout;
  logic [1:0]                   log_enable;
  logic [1:0]                   log_wrap;
  logic [1:0]                   log_clear;
  logic [1:0]                   log_read;
  logic [6:0]                   log_read_entry;
  logic [1:0]                   log_consume;
  logic [7:0]                   log_consume_count;
  logic [1:0]                   log_oldest_read;
  logic [31:0]                  time_at_entry;
  logic                         irq_level;

  // The bench declares the log ports of the 16-rule source as well, so that the implicit
  // connection fits either source. The ports that a source lacks stay unused.
  fei_regs #(
    .RULES (RULES)
  ) dut (.*);

  logic [7:0][31:0] expected;
  logic [7:0][31:0] loaded;
  int reads = 0;
  int failures = 0;

  function automatic logic [31:0] saturate(logic [31:0] count);
    return (count == COUNT_MAX) ? COUNT_MAX : count + 32'd1;
  endfunction

  // inputs change and outputs are sampled at the falling edge
  task automatic bus_read(input logic [13:0] address, output logic [31:0] data, output logic error);
    int waited = 0;
    @(negedge clk);
    bus_address = address[13:2];
    bus_write = 1'b0;
    bus_request = 1'b1;
    @(negedge clk);
    bus_request = 1'b0;
    while (!bus_done && waited < DONE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    data = bus_done ? bus_rdata : 'x;
    error = bus_error;
  endtask

  task automatic check_counters(input string step);
    logic [31:0] data;
    logic error;
    for (int c = 0; c < 8; c++) begin
      bus_read(EVENTS_ADDRESS + 14'(4 * c), data, error);
      reads++;
      if (data !== expected[c] || error !== 1'b0) begin
        failures++;
        if (failures <= REPORT_LIMIT) begin
          $display("EVENTS mismatch %s: EVENTS[%0d] read %h error %b, expected %h", step, c, data, error,
                   expected[c]);
        end
      end
    end
  endtask

  // one cycle of event_valid for each pattern, then idle
  task automatic count_events(input logic [7:0] valid, input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      event_valid = valid;
      for (int c = 0; c < 8; c++) begin
        if (valid[c]) expected[c] = saturate(expected[c]);
      end
    end
    @(negedge clk);
    event_valid = '0;
  endtask

  // A force released at once leaves its value in the counters until they next count. The
  // right side of a force must be static, so the values pass through a module variable.
  task automatic load_counters(input logic [7:0][31:0] values);
    @(negedge clk);
    loaded = values;
    force dut.events = loaded;
    release dut.events;
    expected = values;
  endtask

  initial begin
    expected = '0;

    // reset
    repeat (4) @(negedge clk);
    rst = 1'b0;
    check_counters("after reset");

    // count from zero at a different rate in each counter
    for (int cycle = 0; cycle < 24; cycle++) begin
      logic [7:0] valid;
      for (int c = 0; c < 8; c++) valid[c] = (cycle % (c + 1)) == 0;
      count_events(valid, 1);
    end
    check_counters("count from zero");

    // near the top, at the top, and mid values across carries
    load_counters({32'hFFFF_FFFD, 32'hFFFF_FFFC, 32'h1234_5678, 32'hFFFF_FFFE,
                   32'h0000_FFFE, COUNT_MAX, 32'h7FFF_FFFE, 32'hFFFF_FFFD});
    check_counters("loaded");

    count_events(8'b1111_1111, 1);
    check_counters("one event");

    count_events(8'b1111_1111, 5);
    check_counters("across the top");

    count_events(8'b1111_1111, 3);
    count_events(8'b1010_0101, 4);
    check_counters("held at the top");
    check_counters("held at the top, read again");

    // reset clears a saturated counter, which then counts again
    @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    expected = '0;
    check_counters("reset after saturation");

    count_events(8'b1111_1111, 2);
    check_counters("count after reset");

    if (failures == 0) begin
      $display("EVENTS PASS: %0d reads", reads);
    end else begin
      $display("EVENTS FAIL: %0d of %0d reads differ", failures, reads);
      $fatal(1, "event counter readback differs");
    end
    $finish;
  end

endmodule
