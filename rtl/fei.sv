module fei #(
  parameter int RULES = 10
) (
  input  logic         clk_link,
  input  logic         rst_link_n,
  input  logic         clk_fab,
  input  logic         rst_fab_n,

  input  logic         w_ds_valid,
  input  logic [319:0] w_ds_flit,
  output logic         e_ds_valid,
  output logic [319:0] e_ds_flit,
  input  logic         e_us_valid,
  input  logic [319:0] e_us_flit,
  output logic         w_us_valid,
  output logic [319:0] w_us_flit,

  output logic         mon_valid,
  output logic [2:0]   mon_code,
  output logic [7:0]   mon_seq,

  input  logic         ahb_hsel,
  input  logic [13:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int DS = 0;
  localparam int US = 1;

  logic rst_link;
  logic rst_fab;

  // rules
  logic [1:0][RULES-1:0][5:0]  rule_ctrl;
  logic [1:0][RULES-1:0][31:0] rule_match;
  logic [1:0][RULES-1:0][15:0] rule_seq;
  logic [1:0][RULES-1:0][31:0] rule_count;
  logic [1:0][RULES-1:0][31:0] rule_seed;
  logic [1:0][RULES-1:0][27:0] rule_pos;
  logic [1:0][RULES-1:0]       rule_arm;
  logic [1:0][RULES-1:0]       rule_disarm;
  logic [1:0][RULES-1:0]       rule_armed;
  logic [1:0][RULES-1:0][31:0] rule_counts;
  logic [1:0][RULES-1:0][31:0] rule_gen;

  // lane taps
  logic [1:0]          s2_valid;
  logic [1:0][319:0]   s2_flit;
  logic [1:0]          s2_clean;
  logic [1:0]          s2_arrival_error;
  logic [1:0]          s5_valid;
  logic [1:0][15:0]    s5_header;
  logic [1:0][7:0]     s5_number;
  logic [1:0]          s5_out_clean;
  logic [1:0]          s4_hit;
  logic [1:0][319:0]   s4_mask;
  logic [1:0][15:0]    s4_header;
  logic [1:0]          s4_fixup;
  logic [1:0][15:0]    s4_hits;
  logic [1:0][3:0]     s4_lowest;
  logic [1:0][29:0]    s4_pointers;
  logic [1:0][15:0]    s4_arrival_syndrome;
  logic [1:0][15:0]    s5_lm;
  logic [1:0]          record_valid;
  logic [1:0][127:0]   record;

  // logs
  logic [1:0]          log_enable;
  logic [1:0]          log_wrap;
  logic [1:0]          log_clear;
  logic [1:0]          log_read;
  logic [6:0]          log_read_entry;
  logic [1:0]          log_read_done;
  logic [1:0][127:0]   log_holding;
  logic [1:0][31:0]    log_state;
  logic [1:0]          log_full_event;
  logic [1:0]          log_drop_event;

  // tracker and replay
  logic                track_enable;
  logic [23:0]         track_timeout;
  logic [26:0]         track_state;
  logic [7:0]          expected;
  logic                gap;
  logic                head;
  logic                replay_compared;
  logic                compare_valid;
  logic                data_mismatch;
  logic                poison_mismatch;
  logic [7:0]          event_valid;
  logic [1:0]          event_drops;

  // register bus
  logic                bus_request;
  logic                bus_write;
  logic [13:2]         bus_address;
  logic [31:0]         bus_wdata;
  logic                bus_done;
  logic                bus_error;
  logic [31:0]         bus_rdata;
  logic [31:0]         time_at_entry;
  logic                irq_level;

  // chains are stitched in layout
  assign scan_out = 16'd0;

  fei_reset_sync u_link_reset_sync (
    .clk   (clk_link),
    .rst_n (rst_link_n),
    .rst   (rst_link)
  );

  fei_reset_sync u_fab_reset_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .rst   (rst_fab)
  );

  fei_lane #(
    .RULES (RULES)
  ) u_ds (
    .clk                 (clk_link),
    .rst                 (rst_link),
    .scan_en             (scan_en),
    .in_valid            (w_ds_valid),
    .in_flit             (w_ds_flit),
    .rule_ctrl           (rule_ctrl[DS]),
    .rule_match          (rule_match[DS]),
    .rule_seq            (rule_seq[DS]),
    .rule_count          (rule_count[DS]),
    .rule_seed           (rule_seed[DS]),
    .rule_pos            (rule_pos[DS]),
    .rule_arm            (rule_arm[DS]),
    .rule_disarm         (rule_disarm[DS]),
    .rule_armed          (rule_armed[DS]),
    .rule_counts         (rule_counts[DS]),
    .rule_gen            (rule_gen[DS]),
    .out_valid           (e_ds_valid),
    .out_flit            (e_ds_flit),
    .s2_valid            (s2_valid[DS]),
    .s2_flit             (s2_flit[DS]),
    .s2_clean            (s2_clean[DS]),
    .s5_valid            (s5_valid[DS]),
    .s5_header           (s5_header[DS]),
    .s5_number           (s5_number[DS]),
    .s5_out_clean        (s5_out_clean[DS]),
    .s2_arrival_error    (s2_arrival_error[DS]),
    .s4_hit              (s4_hit[DS]),
    .s4_mask             (s4_mask[DS]),
    .s4_header           (s4_header[DS]),
    .s4_fixup            (s4_fixup[DS]),
    .s4_hits             (s4_hits[DS]),
    .s4_lowest           (s4_lowest[DS]),
    .s4_pointers         (s4_pointers[DS]),
    .s4_arrival_syndrome (s4_arrival_syndrome[DS]),
    .s5_lm               (s5_lm[DS])
  );

  fei_lane #(
    .RULES (RULES)
  ) u_us (
    .clk                 (clk_link),
    .rst                 (rst_link),
    .scan_en             (scan_en),
    .in_valid            (e_us_valid),
    .in_flit             (e_us_flit),
    .rule_ctrl           (rule_ctrl[US]),
    .rule_match          (rule_match[US]),
    .rule_seq            (rule_seq[US]),
    .rule_count          (rule_count[US]),
    .rule_seed           (rule_seed[US]),
    .rule_pos            (rule_pos[US]),
    .rule_arm            (rule_arm[US]),
    .rule_disarm         (rule_disarm[US]),
    .rule_armed          (rule_armed[US]),
    .rule_counts         (rule_counts[US]),
    .rule_gen            (rule_gen[US]),
    .out_valid           (w_us_valid),
    .out_flit            (w_us_flit),
    .s2_valid            (s2_valid[US]),
    .s2_flit             (s2_flit[US]),
    .s2_clean            (s2_clean[US]),
    .s5_valid            (s5_valid[US]),
    .s5_header           (s5_header[US]),
    .s5_number           (s5_number[US]),
    .s5_out_clean        (s5_out_clean[US]),
    .s2_arrival_error    (s2_arrival_error[US]),
    .s4_hit              (s4_hit[US]),
    .s4_mask             (s4_mask[US]),
    .s4_header           (s4_header[US]),
    .s4_fixup            (s4_fixup[US]),
    .s4_hits             (s4_hits[US]),
    .s4_lowest           (s4_lowest[US]),
    .s4_pointers         (s4_pointers[US]),
    .s4_arrival_syndrome (s4_arrival_syndrome[US]),
    .s5_lm               (s5_lm[US])
  );

  fei_predict u_pred_ds (
    .clk                 (clk_link),
    .rst                 (rst_link),
    .scan_en             (scan_en),
    .s4_hit              (s4_hit[DS]),
    .s4_mask             (s4_mask[DS]),
    .s4_header           (s4_header[DS]),
    .s4_fixup            (s4_fixup[DS]),
    .s4_hits             (s4_hits[DS]),
    .s4_lowest           (s4_lowest[DS]),
    .s4_pointers         (s4_pointers[DS]),
    .s4_arrival_syndrome (s4_arrival_syndrome[DS]),
    .s4_time             (time_at_entry),
    .s5_lm               (s5_lm[DS]),
    .record_valid        (record_valid[DS]),
    .record              (record[DS])
  );

  fei_predict u_pred_us (
    .clk                 (clk_link),
    .rst                 (rst_link),
    .scan_en             (scan_en),
    .s4_hit              (s4_hit[US]),
    .s4_mask             (s4_mask[US]),
    .s4_header           (s4_header[US]),
    .s4_fixup            (s4_fixup[US]),
    .s4_hits             (s4_hits[US]),
    .s4_lowest           (s4_lowest[US]),
    .s4_pointers         (s4_pointers[US]),
    .s4_arrival_syndrome (s4_arrival_syndrome[US]),
    .s4_time             (time_at_entry),
    .s5_lm               (s5_lm[US]),
    .record_valid        (record_valid[US]),
    .record              (record[US])
  );

  fei_log u_log_ds (
    .clk          (clk_link),
    .rst          (rst_link),
    .scan_en      (scan_en),
    .enable       (log_enable[DS]),
    .wrap         (log_wrap[DS]),
    .clear        (log_clear[DS]),
    .record_valid (record_valid[DS]),
    .record       (record[DS]),
    .read         (log_read[DS]),
    .read_entry   (log_read_entry),
    .read_done    (log_read_done[DS]),
    .holding      (log_holding[DS]),
    .state        (log_state[DS]),
    .full_event   (log_full_event[DS]),
    .drop_event   (log_drop_event[DS])
  );

  fei_log u_log_us (
    .clk          (clk_link),
    .rst          (rst_link),
    .scan_en      (scan_en),
    .enable       (log_enable[US]),
    .wrap         (log_wrap[US]),
    .clear        (log_clear[US]),
    .record_valid (record_valid[US]),
    .record       (record[US]),
    .read         (log_read[US]),
    .read_entry   (log_read_entry),
    .read_done    (log_read_done[US]),
    .holding      (log_holding[US]),
    .state        (log_state[US]),
    .full_event   (log_full_event[US]),
    .drop_event   (log_drop_event[US])
  );

  fei_replay u_replay (
    .clk             (clk_link),
    .rst             (rst_link),
    .scan_en         (scan_en),
    .in_number       (w_ds_flit[7:0]),
    .s2_valid        (s2_valid[DS]),
    .s2_flit         (s2_flit[DS]),
    .s2_clean        (s2_clean[DS]),
    .expected        (expected),
    .gap             (gap),
    .head            (head),
    .compare_valid   (compare_valid),
    .data_mismatch   (data_mismatch),
    .poison_mismatch (poison_mismatch)
  );

  fei_track u_track (
    .clk             (clk_link),
    .rst             (rst_link),
    .enable          (track_enable),
    .timeout         (track_timeout),
    .ds_valid        (s2_valid[DS]),
    .ds_type         (s2_flit[DS][15:12]),
    .ds_replay       (s2_flit[DS][11]),
    .ds_number       (s2_flit[DS][7:0]),
    .ds_clean        (s2_clean[DS]),
    .us_valid        (s5_valid[US]),
    .us_type         (s5_header[US][15:12]),
    .us_number       (s5_number[US]),
    .us_clean        (s5_out_clean[US]),
    .compare_valid   (compare_valid),
    .data_mismatch   (data_mismatch),
    .poison_mismatch (poison_mismatch),
    .expected        (expected),
    .gap             (gap),
    .head            (head),
    .replay_compared (replay_compared),
    .mon_valid       (mon_valid),
    .mon_code        (mon_code),
    .mon_seq         (mon_seq),
    .event_valid     (event_valid),
    .event_drops     (event_drops),
    .state           (track_state)
  );

  fei_regs #(
    .RULES (RULES)
  ) u_regs (
    .clk             (clk_link),
    .rst             (rst_link),
    .scan_en         (scan_en),
    .bus_request     (bus_request),
    .bus_write       (bus_write),
    .bus_address     (bus_address),
    .bus_wdata       (bus_wdata),
    .bus_done        (bus_done),
    .bus_error       (bus_error),
    .bus_rdata       (bus_rdata),
    .rule_ctrl       (rule_ctrl),
    .rule_match      (rule_match),
    .rule_seq        (rule_seq),
    .rule_count      (rule_count),
    .rule_seed       (rule_seed),
    .rule_pos        (rule_pos),
    .rule_arm        (rule_arm),
    .rule_disarm     (rule_disarm),
    .rule_armed      (rule_armed),
    .rule_counts     (rule_counts),
    .rule_gen        (rule_gen),
    .track_enable    (track_enable),
    .track_timeout   (track_timeout),
    .track_state     (track_state),
    .event_valid     (event_valid),
    .event_drops     (event_drops),
    .replay_compared (replay_compared),
    .arrival_error   (s2_arrival_error),
    .log_enable      (log_enable),
    .log_wrap        (log_wrap),
    .log_clear       (log_clear),
    .log_read        (log_read),
    .log_read_entry  (log_read_entry),
    .log_read_done   (log_read_done),
    .log_holding     (log_holding),
    .log_state       (log_state),
    .log_full_event  (log_full_event),
    .log_drop_event  (log_drop_event),
    .time_at_entry   (time_at_entry),
    .irq_level       (irq_level)
  );

  fei_ahb u_ahb (
    .clk_fab       (clk_fab),
    .rst_fab       (rst_fab),
    .clk_link      (clk_link),
    .rst_link      (rst_link),
    .scan_en       (scan_en),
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
    .irq_level     (irq_level),
    .irq           (irq),
    .bus_request   (bus_request),
    .bus_write     (bus_write),
    .bus_address   (bus_address),
    .bus_wdata     (bus_wdata),
    .bus_done      (bus_done),
    .bus_error     (bus_error),
    .bus_rdata     (bus_rdata)
  );

endmodule
