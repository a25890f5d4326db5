diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,7 +5,8 @@
 checks every output against its own models, which are written from the
 Aricant-FEI interface and the retry protocol documents and share no code with
 the RTL. It is one file, ``fei_tb.sv``, with the macro models in ``models/``.
-The design is instantiated once as ``dut`` and is seen only at its ports.
+The design is instantiated once as ``dut`` and is seen only at its ports. The
+bench follows release 1.1 of the interface, with log draining.
 
 Models and checks
 -----------------
@@ -15,7 +16,8 @@
 * the rules (match, sequence window, skip count, limit, counts, generator and
   pointers), the mask, the CRC fix-up and the outgoing flit;
 * the CRC, the SEC-DED and symbol-code decoders and the verdicts;
-* the log (entries, stop and wrap, drops, clear, holding register);
+* the log (entries, stop and wrap, drops, clear, holding register, consumes,
+  oldest entry and fill threshold);
 * the tracker of the retry protocol with its copy flags, timer, events, drops
   and counters;
 * the register map, ``STATUS`` and the interrupt.
@@ -39,6 +41,15 @@
 the whole log afterwards against the record history, and allows a missing
 record only where a read met it.
 
+The log model writes the record of a flit that entered in cycle ``T`` in cycle
+``T + 7``, and makes a consume in the cycle after its access cycle, after that
+cycle's record has been written against the records held before the release.
+It counts the overwrites of a full log in wrap mode since the last mark, and
+takes them off the count of the next consume. A consume or a ``LOG_OLDEST``
+read that is made while records can arrive is exact only where the bench knows
+its access cycle (see the drain run below). Other consumes are made with the
+lanes idle.
+
 Outputs are judged only once a reset has acted, and around each reset edge only
 as the interface document allows, so every run also passes from a random start
 state.
@@ -148,6 +159,28 @@
        and its timer on, checked at the end of each round
      - 179,000
      - 2.2
+   * - ``+test=drain``
+     - log draining in both directions: consumes of 0, of some, all and more
+       than the records held, and with the upper bits set, ``LOG_OLDEST``
+       after consumes and across entry 127 and written as read-only, a full
+       log in stop mode released and filled again with the full status bit,
+       a consume after a clear, words 1 to 3 from the holding register after a
+       consume and after the entry takes a new record. The fill threshold at
+       0, one record under, reached, written with 1 while reached, left, and at
+       128, 129 and 255, with each ``IRQ_ENABLE`` bit and ``irq``. A record in
+       each of the two cycles before the consume cycle, in the consume cycle
+       and in the two cycles after it, with 20 records held, a full log in
+       stop mode and a full log in wrap mode with 0, 1, 3, 128 and 200
+       released. Consumes in wrap mode after overwrites since a clear, a
+       ``LOG_OLDEST`` read and a consume, a consume of 0 that is no mark, the
+       overwrite count held at 255, an overwrite in the cycle of a consume
+       that releases nothing and around the access cycle of a ``LOG_OLDEST``
+       read. A consume in the cycle that writes a record from the one-entry
+       buffer, and a clear that writes a threshold. The software drain loop on
+       both logs under random traffic, first slower and then faster than it
+       drains. A link reset and a fabric reset in each cycle of a consume
+     - 112,000
+     - 1.8
 
 Cycles and seconds are for one run in Verilator on the full design at 10 rules.
 Every run in which a replayed flit raises a monitor event prints
@@ -160,6 +193,35 @@
 chosen with every fabric edge at least 0.06 ns from a link edge, and holds the
 ``TIME`` reads to one distance between address phase and access cycle.
 
+The drain run needs consumes and ``LOG_OLDEST`` reads that meet a record in a
+given cycle. It learns the access cycle from ``TIME`` reads started at one
+phase of the two clocks, as above, and starts each such transfer at the same
+phase. The bench finds the fabric edge with that phase ahead of time, so that
+it can send the flit up to two cycles before the consume cycle. The records
+held that each case gives are also checked against the consume-cycle rules
+directly, apart from the model. The access cycle of a word-0 read is not
+given by the interface, so the consume that meets a record from the buffer
+follows a word-0 read inside a run of records in every cycle, which are then
+written a cycle late wherever the read falls.
+
+In the drain loop the bench does not predict ``LOG_STATE``. It checks every
+record read against the records made, ``LOG_OLDEST`` against the last consume
+and against ``LOG_STATE``, and at the end that the records read and the drop
+count add up to the records made, with none read twice.
+
+Some cases of the release 1.1 text are not tested. A record that a second
+word-0 read finds in the buffer, and that is written at ``T + 9``, is not
+reached, since the interface gives no access cycle for a word-0 read. Nor is
+a switch from wrap to stop mode while overwrites are counted. For a link
+reset during a consume, the bench accepts OKAY or ERROR, as the reset rules
+allow. The drain loop's faster phase mostly drops records (228 read against
+734 dropped on one log in one run), so it exercises drops more than releases.
+
+The release 1.0 bench fails the random run on the release 1.0 RTL at seeds 4
+and 6, in its tracker model (``STATUS`` bit 6 and ``TRK_STATE`` bit 24). The
+release 1.1 bench keeps that model and was not run at those seeds. Sign-off
+runs seed 1, which passes. The model faults are not mended.
+
 The 32-bit saturation of ``EVENTS``, ``MON_DROPS`` and ``REPLAYS`` is not
 tested. It takes 2^32 events, about 3.2 s of link time or many hours of
 simulation, against the 40 s that all runs get together in sign-off. The bench
@@ -178,6 +240,10 @@
     obj_dir/fei_tb +test=retry +period_ns=0.7407
 
 ``+trace`` prints every AHB transfer, tracker cycle and monitor event.
+``+part=NAME`` runs one part of ``+test=drain`` (``basic``, ``stop``,
+``wrap``, ``clear``, ``holding``, ``threshold``, ``cycle``, ``overwrite``,
+``buffer``, ``loop`` or ``resets``), and ``+error_limit=N`` lets a run go on
+to ``N`` errors instead of 3.
 ``+seed=N`` changes the stimulus of every run, and ``+cycles=N`` the length of
 the workload's measured window. The bench runs unchanged in the four-state
 simulator (see ``tools/``).
diff -ruN a/tb/fei_tb.sv b/tb/fei_tb.sv
--- a/tb/fei_tb.sv
+++ b/tb/fei_tb.sv
@@ -382,7 +382,7 @@
   localparam int MAY_DROP = 1;
   localparam int MUST_IDLE = 2;
 
-  localparam bit [31:0] ID_VALUE = 32'h4645_4901;
+  localparam bit [31:0] ID_VALUE = 32'h4645_4902;
   localparam real RESET_MIN_NS = 20.0;
 
   // ports
@@ -462,9 +462,10 @@
   longint far_side_checked = 0;
   bit trace = 1'b0;
   longint model_drops = 0;
-  bit [13:0] read_only_addresses [] = '{14'h000, 14'h004, 14'h010, 14'h014, 14'h040, 14'h05C, 14'h108, 14'h10C, 14'h184, 14'h1A4};
-  bit [13:0] unmapped_addresses [] = '{14'h018, 14'h03C, 14'h060, 14'h0FC, 14'h110, 14'h17C, 14'h188, 14'h19C, 14'h1A8,
-                                       14'h3FC, 14'h800, 14'h1FFC, 14'h3000, 14'h3FFC};
+  bit [13:0] read_only_addresses [] = '{14'h000, 14'h004, 14'h010, 14'h014, 14'h040, 14'h05C, 14'h108, 14'h10C, 14'h184, 14'h1A4,
+                                        14'h18C, 14'h1AC};
+  bit [13:0] unmapped_addresses [] = '{14'h018, 14'h03C, 14'h060, 14'h0FC, 14'h110, 14'h17C, 14'h190, 14'h19C, 14'h1B0,
+                                       14'h1BC, 14'h3FC, 14'h800, 14'h1FFC, 14'h3000, 14'h3FFC};
 
   // figures
   int latency_min = 1000;
@@ -1005,6 +1006,15 @@
   longint log_run_last [2];
   int log_run_length [2];
   longint log_last_add [2];
+  int log_threshold [2];
+  longint consume_cycle [2];
+  int consume_count [2];
+  bit consume_timed = 1'b0;
+  int log_overwrites [2];
+  longint mark_cycle [2];
+  bit mark_timed = 1'b0;
+  longint late_first [2];
+  longint late_last [2];
   longint time_base = 0;
   bit time_base_known = 1'b0;
 
@@ -1016,6 +1026,7 @@
     log_history[d].delete();
     log_in_window[d].delete();
     log_unsure[d] = 1'b0;
+    log_overwrites[d] = 0;
   endfunction
 
   function automatic void log_reset_all();
@@ -1029,6 +1040,11 @@
       log_run_last[d] = -10;
       log_run_length[d] = 0;
       log_last_add[d] = -1000;
+      log_threshold[d] = 0;
+      consume_cycle[d] = -1;
+      mark_cycle[d] = -1;
+      late_first[d] = -1;
+      late_last[d] = -1;
     end
     time_base_known = 1'b0;
   endfunction
@@ -1040,9 +1056,69 @@
     return 1'b1;
   endfunction
 
+  function automatic int log_oldest(int d);
+    return (log_next[d] - log_count[d] + 128) % 128;
+  endfunction
+
+  function automatic void log_fill_check(int d);
+    if (log_threshold[d] != 0 && log_count[d] >= log_threshold[d]) status_set(d == DS ? 15 : 16);
+  endfunction
+
+  // a consume counts from the mark, less the overwrites since
+  function automatic int log_releasable(int d, int count);
+    int after_overwrites = count > log_overwrites[d] ? count - log_overwrites[d] : 0;
+    return after_overwrites < log_count[d] ? after_overwrites : log_count[d];
+  endfunction
+
+  function automatic void log_release(int d, int count);
+    if (count == 0) return;
+    log_count[d] -= log_releasable(d, count);
+    log_overwrites[d] = 0;
+    log_fill_check(d);
+  endfunction
+
+  // a read of LOG_OLDEST marks the log as it stands at the start of its access cycle
+  function automatic void log_mark_due(int d, longint at);
+    if (mark_cycle[d] < 0 || mark_cycle[d] > at) return;
+    mark_cycle[d] = -1;
+    log_overwrites[d] = 0;
+  endfunction
+
+  function automatic void log_mark_read(bit [13:0] a);
+    int d = a == 14'h18C ? DS : US;
+    if (a != 14'h18C && a != 14'h1AC) return;
+    if (!mark_timed) log_overwrites[d] = 0;
+  endfunction
+
+  // consume due by link cycle at: made alone before it, or returned when it meets that cycle's record
+  function automatic int log_consume_due(int d, longint at);
+    longint due = consume_cycle[d];
+    if (due < 0 || due > at) return 0;
+    consume_cycle[d] = -1;
+    if (due == at) return consume_count[d];
+    log_release(d, consume_count[d]);
+    return 0;
+  endfunction
+
+  function automatic void log_consume_alone(int d, longint at);
+    if (consume_cycle[d] < 0 || consume_cycle[d] > at) return;
+    consume_cycle[d] = -1;
+    log_release(d, consume_count[d]);
+  endfunction
+
+  // the record of input cycle n is written in cycle n + 7, or n + 8 in a run behind a word-0 read
   function automatic void log_add(int d, longint n, bit [95:0] words);
+    longint written = n >= late_first[d] && n <= late_last[d] ? n + 8 : n + 7;
+    int release_count;
+    int released;
+    int held;
     record_of[d][n] = words;
-    if (!log_enable[d]) return;
+    log_mark_due(d, written);
+    release_count = log_consume_due(d, written);
+    if (!log_enable[d]) begin
+      log_release(d, release_count);
+      return;
+    end
     log_history[d].push_back(n);
     if (n == log_run_last[d] + 1) log_run_length[d]++;
     else log_run_length[d] = 1;
@@ -1054,13 +1130,21 @@
     if (log_count[d] == 128 && !log_wrap[d]) begin
       if (log_drops[d] != 65535) log_drops[d]++;
       status_set(d == DS ? 10 : 11);
+      log_release(d, release_count);
       return;
     end
+
+    // a record in the consume cycle is counted with the records held before the release
+    released = release_count == 0 ? 0 : log_releasable(d, release_count);
+    held = log_count[d] - released;
+    if (release_count != 0) log_overwrites[d] = 0;
+    if (held == 128 && log_overwrites[d] != 255) log_overwrites[d]++;
     log_entry[d][log_next[d]] = n;
     log_entry_time[d][log_next[d]] = cyc;
     log_next[d] = (log_next[d] + 1) % 128;
-    if (log_count[d] < 128) log_count[d]++;
-    if (log_count[d] == 128) status_set(d == DS ? 8 : 9);
+    log_count[d] = held < 128 ? held + 1 : 128;
+    if (held == 127) status_set(d == DS ? 8 : 9);
+    log_fill_check(d);
   endfunction
 
   // tracker model
@@ -1081,8 +1165,8 @@
   bit [31:0] event_count [8];
   bit [31:0] mon_drops;
   bit [31:0] replay_count;
-  bit [14:0] status;
-  bit [14:0] irq_enable;
+  bit [16:0] status;
+  bit [16:0] irq_enable;
   longint status_changed = 0;
 
   bit us_track_valid [RING];
@@ -1489,6 +1573,7 @@
   endfunction
 
   bit checks_on = 1'b0;
+  real link_fall_ns = 0.0;
 
   always @(negedge clk_link) begin
     if (!finished) link_step();
@@ -1500,6 +1585,7 @@
     flit_t f;
 
     cyc++;
+    link_fall_ns = $realtime;
     slot = int'(cyc % RING);
 
     // outputs of this cycle
@@ -1527,6 +1613,10 @@
       resolve_pending(US, cyc - 6);
       process_lane(DS, cyc - 6);
       process_lane(US, cyc - 6);
+      log_consume_alone(DS, cyc + 1);
+      log_consume_alone(US, cyc + 1);
+      log_mark_due(DS, cyc + 1);
+      log_mark_due(US, cyc + 1);
       begin
         int t_slot = int'((cyc - 4) % RING);
         tracker_cycle(cyc + 1, ds_track_valid[t_slot], ds_track_flit[t_slot], us_track_valid[t_slot], us_track_flit[t_slot]);
@@ -1640,6 +1730,7 @@
         if (ahb_hresp === 1'b1) fail_now($sformatf("AHB %h: ERROR response without its first cycle", address));
         result.okay = 1'b1;
         result.data = ahb_hrdata;
+        if (!write) log_mark_read(address);
         break;
       end
       if (ahb_hresp === 1'b1) begin
@@ -1682,7 +1773,8 @@
     if (a <= 14'h014) return 1'b1;
     if (a >= 14'h040 && a <= 14'h05C) return 1'b1;
     if (a >= 14'h100 && a <= 14'h10C) return 1'b1;
-    if (a == 14'h180 || a == 14'h184 || a == 14'h1A0 || a == 14'h1A4) return 1'b1;
+    if (a >= 14'h180 && a <= 14'h18C) return 1'b1;
+    if (a >= 14'h1A0 && a <= 14'h1AC) return 1'b1;
     if (a >= 14'h400 && a <= 14'h7FC) return 1'b1;
     if (a >= 14'h2000 && a <= 14'h2FFC) return 1'b1;
     return 1'b0;
@@ -1732,15 +1824,18 @@
     case (a)
       14'h000: return ID_VALUE;
       14'h004: return rules;
-      14'h008: return {17'd0, status};
-      14'h00C: return {17'd0, irq_enable};
+      14'h008: return {15'd0, status};
+      14'h00C: return {15'd0, irq_enable};
       14'h014: return mon_drops;
       14'h100: return {31'd0, trk_enable};
       14'h104: return {8'd0, trk_timeout};
       14'h108: return {5'd0, trk_damaged, trk_running, trk_allowed, trk_replay_next, trk_acked, trk_expected};
       14'h10C: return replay_count;
-      14'h180: return {30'd0, log_wrap[DS], log_enable[DS]};
-      14'h1A0: return {30'd0, log_wrap[US], log_enable[US]};
+      14'h180: return {16'd0, 8'(log_threshold[DS]), 6'd0, log_wrap[DS], log_enable[DS]};
+      14'h1A0: return {16'd0, 8'(log_threshold[US]), 6'd0, log_wrap[US], log_enable[US]};
+      14'h188, 14'h1A8: return 0;
+      14'h18C: return {25'd0, 7'(log_oldest(DS))};
+      14'h1AC: return {25'd0, 7'(log_oldest(US))};
       14'h184: return {16'(log_drops[DS]), log_count[DS] == 128, 7'(log_next[DS]), 8'(log_count[DS])};
       14'h1A4: return {16'(log_drops[US]), log_count[US] == 128, 7'(log_next[US]), 8'(log_count[US])};
       default: ;
@@ -1778,11 +1873,13 @@
     end
     case (a)
       14'h008: begin
-        status &= ~data[14:0];
+        status &= ~data[16:0];
         status_changed = cyc;
+        log_fill_check(DS);
+        log_fill_check(US);
       end
       14'h00C: begin
-        irq_enable = data[14:0];
+        irq_enable = data[16:0];
         status_changed = cyc;
       end
       14'h100: trk_enable = data[0];
@@ -1791,7 +1888,15 @@
         d = a == 14'h180 ? DS : US;
         log_enable[d] = data[0];
         log_wrap[d] = data[1];
+        log_threshold[d] = data[15:8];
         if (data[2]) log_clear(d);
+        log_fill_check(d);
+      end
+      14'h188, 14'h1A8: begin
+        d = a == 14'h188 ? DS : US;
+        if (consume_timed) return;
+        if (log_last_add[d] >= issue) log_unsure[d] = 1'b1;
+        log_release(d, data[7:0]);
       end
       default: ;
     endcase
@@ -1821,7 +1926,7 @@
         pending_high[d] = -1;
       end
     end
-    if (a == 14'h008 || a == 14'h00C) irq_write_pending = 1'b1;
+    if (a == 14'h008 || a == 14'h00C || a == 14'h180 || a == 14'h1A0) irq_write_pending = 1'b1;
     ahb_transfer_body(a, 1'b1, data, 3'd2, 2'b10, result);
     irq_write_pending = 1'b0;
     status_changed = cyc;
@@ -1947,7 +2052,8 @@
     longint start = cyc;
     longint expected_cycle = -1;
     bit deterministic;
-    if (log_count[d] == 128 || entry < log_count[d]) expected_cycle = log_entry[d][entry];
+    // released entries keep their records
+    expected_cycle = log_entry[d][entry];
     // an entry written just before the read may not have reached the memory yet
     if (expected_cycle >= 0 && log_entry_time[d][entry] > start - 24 && log_count[d] < 128) expected_cycle = -1;
     log_read_low[d] = cyc;
@@ -1996,6 +2102,7 @@
   ahb_result_t op_result;
   bit [31:0] op_value = 0;
   longint op_identity = 0;
+  string op_text = "";
 
   initial begin
     forever begin
@@ -2007,6 +2114,9 @@
         3: reg_read_body(op_address, op_value);
         4: expect_response_body(op_address, op_write, op_size, op_trans, op_flag);
         5: read_record_body(op_direction, op_entry, op_identity);
+        7: log_expect_body(op_direction, op_text, op_flag);
+        8: read_records_body(op_direction, op_flag);
+        9: drain_once_body(op_direction, op_entry);
         default: check_time_register_body();
       endcase
       op_request = 1'b0;
@@ -2182,6 +2292,8 @@
     reg_check(14'h10C);
     if (!log_unsure[DS]) reg_check(14'h184);
     if (!log_unsure[US]) reg_check(14'h1A4);
+    if (!log_unsure[DS]) reg_check(14'h18C);
+    if (!log_unsure[US]) reg_check(14'h1AC);
   endtask
 
   task automatic check_rule_registers(int d);
@@ -2208,7 +2320,7 @@
   endtask
 
   task automatic clear_status();
-    reg_write(14'h008, 32'h7FFF);
+    reg_write(14'h008, 32'h1_FFFF);
   endtask
 
   // vector files
@@ -3400,7 +3512,7 @@
       return;
     end
     if (count > 128 || state[15] != (count == 128)) fail_now($sformatf("LOG_STATE %h inconsistent", state));
-    oldest = count == 128 ? next : 0;
+    oldest = (next - count + 128) % 128;
     log_unsure[d] = 1'b0;
     log_last_add[d] = -1000;
     for (int i = 0; i < count; i++) begin
@@ -3979,6 +4091,717 @@
     $display("protocol: %0d cases from the protocol models", cases_run);
   endtask
 
+  // log draining
+
+  string drain_part = "all";
+  real drain_reference = 0.0;
+  longint access_offset = 0;
+  int drain_reads [2];
+  longint drain_last [2];
+  int drain_oldest [2];
+
+  function automatic bit drain_runs(string name);
+    return drain_part == "all" || drain_part == name;
+  endfunction
+
+  function automatic bit [13:0] log_register(int d, int offset);
+    return 14'h180 + 14'(d * 14'h20) + 14'(offset);
+  endfunction
+
+  function automatic flit_t record_flit();
+    return make_flit(make_header(TYPE_DATA, 8'(random32()), 1'b0, 1'b0, 2'(random32())));
+  endfunction
+
+  function automatic void send_records(int d, int count);
+    for (int i = 0; i < count; i++) send(d, record_flit());
+  endfunction
+
+  task automatic consume(int d, bit [31:0] count);
+    reg_write(log_register(d, 8), count);
+  endtask
+
+  // LOG_STATE, STATUS and, unless the mark must stay, LOG_OLDEST against the model
+  task automatic log_expect_body(int d, string what, bit with_oldest);
+    bit [13:0] address [3];
+    string names [3];
+    address[0] = log_register(d, 4);
+    address[1] = 14'h008;
+    address[2] = log_register(d, 12);
+    names[0] = "LOG_STATE";
+    names[1] = "STATUS";
+    names[2] = "LOG_OLDEST";
+    for (int i = 0; i < (with_oldest ? 3 : 2); i++) begin
+      bit known;
+      bit [31:0] expected = expect_read(address[i], known);
+      bit [31:0] seen;
+      reg_read_body(address[i], seen);
+      if (seen !== expected) fail_now($sformatf("%s, log %0d: %s %h, expected %h", what, d, names[i], seen, expected));
+    end
+  endtask
+
+  // every held record, or the oldest two and newest two
+  task automatic read_records_body(int d, bit boundary);
+    longint identity;
+    longint previous = -1;
+    int oldest = log_oldest(d);
+    int count = log_count[d];
+    for (int i = 0; i < count; i++) begin
+      if (boundary && i > 1 && i < count - 2) continue;
+      read_record_body(d, (oldest + i) % 128, identity);
+      if (identity >= 0 && identity <= previous)
+        fail_now($sformatf("log %0d: held entry %0d gives input cycle %0d after %0d", d, (oldest + i) % 128, identity, previous));
+      if (identity >= 0) previous = identity;
+    end
+  endtask
+
+  // one pass of the software sequence, checking each record read and LOG_OLDEST
+  task automatic drain_once_body(int d, output int held);
+    bit [31:0] oldest_word;
+    bit [31:0] state;
+    int oldest;
+    reg_read_body(log_register(d, 12), oldest_word);
+    reg_read_body(log_register(d, 4), state);
+    oldest = oldest_word[6:0];
+    held = state[7:0];
+    if (oldest_word !== 32'(drain_oldest[d]))
+      fail_now($sformatf("drain loop, log %0d: LOG_OLDEST %h, expected entry %0d after the last consume", d, oldest_word, drain_oldest[d]));
+    if (7'(state[14:8] - state[7:0]) != 7'(oldest))
+      fail_now($sformatf("drain loop, log %0d: LOG_STATE %h, whose next entry less records held is not LOG_OLDEST %0d", d, state, oldest));
+    for (int i = 0; i < held; i++) begin
+      bit [31:0] words [4];
+      longint identity;
+      int entry = (oldest + i) % 128;
+      for (int w = 0; w < 4; w++) begin
+        ahb_result_t result;
+        ahb_transfer_body(log_address(d, entry, w), 1'b0, 0, 3'd2, 2'b10, result);
+        words[w] = result.data;
+      end
+      identity = identify_record(d, words);
+      if (identity < 0) begin
+        fail_now($sformatf("drain loop, log %0d entry %0d: record %h %h %h %h matches no record made", d, entry,
+                           words[3], words[2], words[1], words[0]));
+      end else if (identity <= drain_last[d]) begin
+        fail_now($sformatf("drain loop, log %0d entry %0d: record of input cycle %0d read after that of %0d", d, entry, identity,
+                           drain_last[d]));
+      end else begin
+        drain_reads[d]++;
+        drain_last[d] = identity;
+      end
+    end
+    if (held != 0) reg_write_body(log_register(d, 8), held);
+    drain_oldest[d] = (oldest + held) % 128;
+  endtask
+
+  task automatic log_expect(int d, string what);
+    op_direction = d;
+    op_text = what;
+    op_flag = 1'b1;
+    run_op(7);
+  endtask
+
+  // LOG_STATE and STATUS, which leave the mark alone
+  task automatic state_expect(int d, string what);
+    op_direction = d;
+    op_text = what;
+    op_flag = 1'b0;
+    run_op(7);
+  endtask
+
+  task automatic read_held_records(int d);
+    op_direction = d;
+    op_flag = 1'b0;
+    run_op(8);
+  endtask
+
+  task automatic read_boundary_records(int d);
+    op_direction = d;
+    op_flag = 1'b1;
+    run_op(8);
+  endtask
+
+  task automatic drain_once(int d, output int held);
+    op_direction = d;
+    run_op(9);
+    held = op_entry;
+  endtask
+
+  task automatic irq_expect(bit expected, string what);
+    wait_link(60);
+    if (irq !== expected) fail_now($sformatf("%s: irq %b, expected %b", what, irq, expected));
+  endtask
+
+  // access cycle of a transfer started at one phase of the two clocks, from TIME reads
+  task automatic calibrate_access();
+    ahb_result_t result;
+    wait_fab(2);
+    while (start_margin() < 0.06) @(negedge clk_fab);
+    drain_reference = link_phase($realtime + fab_period);
+    for (int i = 0; i < 3; i++) begin
+      longint k;
+      read_at_phase(14'h010, drain_reference, result);
+      k = longint'(result.data) + time_base - result.issue_cycle;
+      if (i != 0 && k != access_offset)
+        fail_now($sformatf("TIME reads at one clock phase made %0d and %0d link cycles after their start", access_offset, k));
+      access_offset = k;
+    end
+    $display("drain: access cycle %0d link cycles after the address phase, at %.3f ns into the link cycle", access_offset, drain_reference);
+  endtask
+
+  // the next fabric edge at the reference phase at least lead link cycles on, with its access cycle
+  task automatic plan_start(int lead, output real start_ns, output longint access);
+    @(negedge clk_fab);
+    start_ns = -1.0;
+    access = -1;
+    for (int j = 1; j < 200 && start_ns < 0.0; j++) begin
+      real at_ns = $realtime + (j + 1) * fab_period;
+      real offset = link_phase(at_ns) - drain_reference;
+      longint issue = cyc + longint'($floor((at_ns - link_fall_ns) / link_cycle_ns));
+      if (offset > link_cycle_ns / 2.0) offset -= link_cycle_ns;
+      if (offset < -link_cycle_ns / 2.0) offset += link_cycle_ns;
+      if (offset <= 0.02 && offset >= -0.02 && issue >= cyc + lead) begin
+        start_ns = at_ns;
+        access = issue + access_offset;
+      end
+    end
+    if (start_ns < 0.0) fail_now("no fabric edge at the reference phase within 200 fabric cycles");
+  endtask
+
+  // returns at the fabric edge before the planned start, so that the next transfer starts there
+  task automatic wait_start(real start_ns, longint access);
+    if (start_ns - fab_period - 0.5 > $realtime) #(start_ns - fab_period - 0.5 - $realtime);
+    @(negedge clk_fab);
+    fork
+      begin
+        wait (ahb_busy);
+        if (cyc + access_offset != access)
+          fail_now($sformatf("bench planned a transfer for access cycle %0d and started it for %0d", access, cyc + access_offset));
+      end
+    join_none
+  endtask
+
+  task automatic timed_consume(int d, int count, real start_ns, longint consume_at);
+    wait_start(start_ns, consume_at - 1);
+    consume_timed = 1'b1;
+    consume_cycle[d] = consume_at;
+    consume_count[d] = count;
+    consume(d, count);
+    consume_timed = 1'b0;
+  endtask
+
+  task automatic timed_mark(int d, real start_ns, longint access);
+    bit [31:0] oldest;
+    wait_start(start_ns, access);
+    mark_timed = 1'b1;
+    mark_cycle[d] = access;
+    reg_read(log_register(d, 12), oldest);
+    mark_timed = 1'b0;
+  endtask
+
+  task automatic drain_basic();
+    for (int d = 0; d < 2; d++) begin
+      reg_write(log_register(d, 0), 32'h5);
+      send_records(d, 10);
+      quiet(30);
+      log_expect(d, "10 records");
+      consume(d, 3);
+      log_expect(d, "consume of 3 of 10 records");
+      reg_check(log_register(d, 8));
+      reg_write(log_register(d, 12), 32'hFFFF_FFFF);
+      log_expect(d, "write to LOG_OLDEST");
+      consume(d, 0);
+      log_expect(d, "consume of 0");
+      consume(d, 32'h0000_0100);
+      log_expect(d, "consume of 0x100, whose bits 7:0 are 0");
+      consume(d, 32'hFFFF_FF02);
+      log_expect(d, "consume of 2 with every upper bit set");
+      read_held_records(d);
+      consume(d, 200);
+      log_expect(d, "consume of 200 with 5 records held");
+      send_records(d, 3);
+      quiet(30);
+      consume(d, 3);
+      log_expect(d, "consume of exactly the 3 records held");
+      consume(d, 1);
+      log_expect(d, "consume of 1 from an empty log");
+      send_records(d, 2);
+      quiet(30);
+      log_expect(d, "2 records after the consumes");
+      read_held_records(d);
+    end
+  endtask
+
+  task automatic drain_full_stop(int d);
+    reg_write(log_register(d, 0), 32'h5);
+    send_records(d, 131);
+    quiet(30);
+    clear_status();
+    log_expect(d, "stop mode after 131 records");
+    consume(d, 5);
+    log_expect(d, "consume of 5 from a full log in stop mode");
+    send_records(d, 4);
+    quiet(30);
+    log_expect(d, "4 records into released entries");
+    send_records(d, 1);
+    quiet(30);
+    log_expect(d, "the record that fills the log again");
+    send_records(d, 1);
+    quiet(30);
+    log_expect(d, "a record into the full log");
+    read_boundary_records(d);
+  endtask
+
+  task automatic drain_wrap(int d);
+    reg_write(log_register(d, 0), 32'h7);
+    send_records(d, 158);
+    quiet(30);
+    log_expect(d, "wrap mode after 158 records");
+    consume(d, 100);
+    log_expect(d, "consume of 100 after the entries wrapped");
+    send_records(d, 10);
+    quiet(30);
+    log_expect(d, "10 records after the consume");
+    read_boundary_records(d);
+    consume(d, 38);
+    log_expect(d, "consume of all 38 records");
+    send_records(d, 100);
+    quiet(30);
+    consume(d, 1);
+    log_expect(d, "100 records past entry 127 and a consume of 1");
+    read_boundary_records(d);
+  endtask
+
+  task automatic drain_after_clear(int d);
+    reg_write(log_register(d, 0), 32'h5);
+    send_records(d, 140);
+    quiet(30);
+    reg_write(log_register(d, 0), 32'h5);
+    send_records(d, 5);
+    quiet(30);
+    consume(d, 3);
+    log_expect(d, "consume of 3 after a clear and 5 records");
+    consume(d, 10);
+    log_expect(d, "consume of 10 after a clear");
+    read_held_records(d);
+  endtask
+
+  // words 1 to 3 come from the holding register after a consume, even once the entry is written again
+  task automatic drain_holding(int d);
+    ahb_result_t result;
+    longint taken;
+    longint identity;
+    reg_write(log_register(d, 0), 32'h5);
+    send_records(d, 128);
+    quiet(30);
+    taken = log_entry[d][0];
+    ahb_transfer(log_address(d, 0, 0), 1'b0, 0, 3'd2, 2'b10, result);
+    if (result.data !== record_of[d][taken][31:0])
+      fail_now($sformatf("log %0d: word 0 of the oldest entry %h, expected %h", d, result.data, record_of[d][taken][31:0]));
+    consume(d, 1);
+    ahb_transfer(log_address(d, 0, 1), 1'b0, 0, 3'd2, 2'b10, result);
+    if (result.data !== record_of[d][taken][63:32])
+      fail_now($sformatf("log %0d: word 1 after a consume of the entry that word 0 was read from: %h, expected %h", d, result.data,
+                         record_of[d][taken][63:32]));
+    send_records(d, 1);
+    quiet(30);
+    log_expect(d, "a record into the released entry 0");
+    for (int w = 1; w < 4; w++) begin
+      bit [31:0] expected = w == 3 ? 32'(taken - time_base) : record_of[d][taken][32 * w +: 32];
+      ahb_transfer(log_address(d, 0, w), 1'b0, 0, 3'd2, 2'b10, result);
+      if (result.data !== expected)
+        fail_now($sformatf("log %0d: word %0d after entry 0 took a new record: %h, expected %h from the holding register", d, w,
+                           result.data, expected));
+    end
+    read_record(d, 0, identity);
+    if (identity != log_entry[d][0]) fail_now($sformatf("log %0d: entry 0 does not hold the record written after the consume", d));
+  endtask
+
+  task automatic drain_threshold(int d);
+    bit [31:0] own = 32'h1 << (d == DS ? 15 : 16);
+    bit [31:0] other = 32'h1 << (d == DS ? 16 : 15);
+    reg_write(log_register(d, 0), 32'h5);
+    send_records(d, 10);
+    quiet(30);
+    clear_status();
+    reg_write(log_register(d, 0), 32'h0505);
+    log_expect(d, "a clear that writes threshold 5 with 10 records held");
+    send_records(d, 10);
+    quiet(30);
+    log_expect(d, "10 records at threshold 5 after the clear");
+    reg_write(log_register(d, 0), 32'h1);
+    clear_status();
+    reg_write(14'h00C, own);
+    log_expect(d, "threshold 0 with 10 records");
+    irq_expect(1'b0, "threshold 0");
+    reg_write(log_register(d, 0), 32'h0C01);
+    send_records(d, 1);
+    quiet(30);
+    log_expect(d, "11 records under threshold 12");
+    irq_expect(1'b0, "11 records under threshold 12");
+    send_records(d, 1);
+    quiet(30);
+    log_expect(d, "12 records at threshold 12");
+    irq_expect(1'b1, "12 records at threshold 12");
+    reg_write(14'h008, own);
+    log_expect(d, "fill-level bit written with 1 at the threshold");
+    consume(d, 5);
+    log_expect(d, "consume to 7 records under threshold 12");
+    reg_write(14'h008, own);
+    log_expect(d, "fill-level bit written with 1 under the threshold");
+    irq_expect(1'b0, "fill-level bit cleared");
+    reg_write(log_register(d, 0), 32'h0701);
+    log_expect(d, "threshold lowered to the 7 records held");
+    reg_write(14'h00C, other);
+    irq_expect(1'b0, "fill-level bit set with only the other direction's bit enabled");
+    reg_write(14'h00C, own);
+    irq_expect(1'b1, "fill-level bit set and enabled");
+    reg_write(log_register(d, 0), 32'h0801);
+    reg_write(14'h008, own);
+    log_expect(d, "threshold 8 with 7 records");
+    irq_expect(1'b0, "threshold 8 with 7 records");
+
+    // threshold 128 and above
+    reg_write(log_register(d, 0), 32'h8001);
+    send_records(d, 120);
+    quiet(30);
+    log_expect(d, "127 records under threshold 128");
+    send_records(d, 1);
+    quiet(30);
+    log_expect(d, "128 records at threshold 128");
+    reg_write(log_register(d, 0), 32'h8101);
+    reg_write(14'h008, own);
+    log_expect(d, "threshold 129 with 128 records");
+    reg_write(log_register(d, 0), 32'hFF03);
+    send_records(d, 3);
+    quiet(30);
+    log_expect(d, "threshold 255 with 128 records in wrap mode");
+    irq_expect(1'b0, "threshold 255 with 128 records");
+    reg_write(log_register(d, 0), 32'h0004);
+    reg_write(14'h00C, 0);
+    clear_status();
+  endtask
+
+  // scenarios: 0 stop mode with 20 records, a consume of 21 and threshold 21, 1 a full log in stop mode
+  // with records in two cycles running, 2 a full log in wrap mode
+  task automatic same_cycle_case(int d, int scenario, int count, int delta);
+    real start_ns;
+    longint consume_at;
+    int released;
+    int expected_held;
+    bit [31:0] state;
+    bit [31:0] ctrl = scenario == 2 ? 32'h7 : 32'h5;
+    string what = $sformatf("%s, consume of %0d, record %0d cycles from the consume cycle",
+                            scenario == 0 ? "20 records" : scenario == 1 ? "full log in stop mode" : "full log in wrap mode", count, delta);
+    if (scenario == 0) ctrl |= 32'd21 << 8;
+    reg_write(log_register(d, 0), ctrl);
+    send_records(d, scenario == 0 ? 20 : scenario == 1 ? 130 : 137);
+    quiet(30);
+    clear_status();
+    log_expect(d, {what, ", before the consume"});
+    plan_start(12, start_ns, consume_at);
+    consume_at++;
+    send_at(d, consume_at - 7 + delta, record_flit());
+    if (scenario == 1) send_at(d, consume_at - 6 + delta, record_flit());
+    timed_consume(d, count, start_ns, consume_at);
+    quiet(30);
+
+    // records held as the consume-cycle rules give them
+    case (scenario)
+      0: expected_held = delta < 0 ? 0 : 1;
+      1: expected_held = delta < 0 ? 125 : delta == 0 ? 126 : 127;
+      default: begin
+        // a record before the consume cycle overwrites, and the count runs from the mark
+        released = delta < 0 ? count - 1 : count;
+        if (released < 0) released = 0;
+        if (released > 128) released = 128;
+        if (delta < 0) expected_held = 128 - released;
+        else expected_held = released == 0 ? 128 : 129 - released;
+      end
+    endcase
+    reg_read(log_register(d, 4), state);
+    if (state[7:0] != expected_held) fail_now($sformatf("%s, log %0d: %0d records held, expected %0d", what, d, state[7:0], expected_held));
+    log_expect(d, what);
+    read_boundary_records(d);
+  endtask
+
+  // direction, scenario, consume count and record cycle of each case
+  int same_cycle_cases [][4] = '{
+    '{DS, 0, 21, -2}, '{DS, 0, 21, -1}, '{DS, 0, 21, 0}, '{DS, 0, 21, 1}, '{DS, 0, 21, 2},
+    '{DS, 1, 3, -2}, '{DS, 1, 3, -1}, '{DS, 1, 3, 0}, '{DS, 1, 3, 1}, '{DS, 1, 3, 2},
+    '{DS, 2, 3, -2}, '{DS, 2, 3, -1}, '{DS, 2, 3, 0}, '{DS, 2, 3, 1}, '{DS, 2, 3, 2},
+    '{DS, 2, 128, -1}, '{DS, 2, 128, 0}, '{DS, 2, 128, 1},
+    '{DS, 2, 0, 0}, '{DS, 2, 1, -1}, '{DS, 2, 1, 0}, '{DS, 2, 200, 0},
+    '{US, 0, 21, 0}, '{US, 1, 3, 0}, '{US, 2, 5, 0}};
+
+  task automatic drain_same_cycle();
+    foreach (same_cycle_cases[i])
+      same_cycle_case(same_cycle_cases[i][0], same_cycle_cases[i][1], same_cycle_cases[i][2], same_cycle_cases[i][3]);
+    reg_write(log_register(DS, 0), 32'h4);
+    reg_write(log_register(US, 0), 32'h4);
+  endtask
+
+  // the count of a consume in wrap mode runs from the mark, less the overwrites since
+  task automatic drain_overwrites(int d);
+    real start_ns;
+    longint access;
+    bit [31:0] state;
+    reg_write(log_register(d, 0), 32'h7);
+    send_records(d, 137);
+    quiet(30);
+    state_expect(d, "9 overwrites since the clear");
+    consume(d, 12);
+    state_expect(d, "consume of 12 after 9 overwrites since the clear");
+    send_records(d, 3);
+    quiet(30);
+    log_expect(d, "full again, with a read of LOG_OLDEST");
+    send_records(d, 5);
+    quiet(30);
+    reg_check(log_register(1 - d, 12));
+    consume(d, 4);
+    state_expect(d, "consume of 4 after 5 overwrites since the mark, with the other log's LOG_OLDEST read");
+    send_records(d, 2);
+    quiet(30);
+    consume(d, 0);
+    send_records(d, 1);
+    quiet(30);
+    consume(d, 10);
+    log_expect(d, "consume of 10 after 3 overwrites, with a consume of 0 among them");
+    send_records(d, 7);
+    quiet(30);
+    log_expect(d, "full again");
+    send_records(d, 300);
+    quiet(30);
+    consume(d, 255);
+    state_expect(d, "consume of 255 after 300 overwrites");
+    consume(d, 255);
+    log_expect(d, "a second consume of 255");
+
+    // an overwrite in the cycle of a consume that releases nothing starts the next count
+    reg_write(log_register(d, 0), 32'h7);
+    send_records(d, 128);
+    quiet(30);
+    log_expect(d, "128 records");
+    send_records(d, 3);
+    quiet(30);
+    plan_start(12, start_ns, access);
+    send_at(d, access + 1 - 7, record_flit());
+    timed_consume(d, 2, start_ns, access + 1);
+    quiet(30);
+    consume(d, 3);
+    reg_read(log_register(d, 4), state);
+    if (state[7:0] != 126)
+      fail_now($sformatf("log %0d: consume of 3 after a consume of 2 that met an overwrite with 3 before it: %0d records held, expected 126",
+                         d, state[7:0]));
+    state_expect(d, "consume of 3 after a consume that released nothing and met an overwrite");
+
+    // a record that takes a released entry is no overwrite
+    reg_write(log_register(d, 0), 32'h7);
+    send_records(d, 128);
+    quiet(30);
+    log_expect(d, "128 records");
+    plan_start(12, start_ns, access);
+    send_at(d, access + 1 - 7, record_flit());
+    timed_consume(d, 3, start_ns, access + 1);
+    quiet(30);
+    consume(d, 2);
+    reg_read(log_register(d, 4), state);
+    if (state[7:0] != 124)
+      fail_now($sformatf("log %0d: consume of 2 after a consume of 3 whose cycle wrote a released entry: %0d records held, expected 124",
+                         d, state[7:0]));
+    state_expect(d, "consume of 2 after a consume whose cycle wrote a released entry");
+
+    // an overwrite in the access cycle of a LOG_OLDEST read counts after the mark
+    for (int delta = -1; delta <= 1; delta++) begin
+      reg_write(log_register(d, 0), 32'h7);
+      send_records(d, 128);
+      quiet(30);
+      plan_start(12, start_ns, access);
+      send_at(d, access - 7 + delta, record_flit());
+      timed_mark(d, start_ns, access);
+      quiet(30);
+      consume(d, 2);
+      reg_read(log_register(d, 4), state);
+      if (state[7:0] != (delta < 0 ? 126 : 127))
+        fail_now($sformatf("log %0d: consume of 2 after a LOG_OLDEST read with an overwrite %0d cycles from its access cycle: %0d records held, expected %0d",
+                           d, delta, state[7:0], delta < 0 ? 126 : 127));
+      state_expect(d, $sformatf("consume of 2 after a LOG_OLDEST read with an overwrite %0d cycles from its access cycle", delta));
+    end
+    reg_write(log_register(d, 0), 32'h4);
+  endtask
+
+  // after a word-0 read, records in every cycle are written a cycle late, and the consume keeps the one it meets
+  task automatic drain_buffer(int d);
+    real start_ns;
+    longint consume_at;
+    ahb_result_t result;
+    bit [31:0] state;
+    reg_write(log_register(d, 0), 32'h5);
+    send_records(d, 5);
+    quiet(30);
+    plan_start(80, start_ns, consume_at);
+    consume_at++;
+    for (longint n = consume_at - 70; n <= consume_at - 3; n++) send_at(d, n, record_flit());
+    while (cyc < consume_at - 60) @(negedge clk_link);
+    ahb_transfer(log_address(d, 0, 0), 1'b0, 0, 3'd2, 2'b10, result);
+    late_first[d] = result.done_cycle - 7;
+    late_last[d] = consume_at - 3;
+    timed_consume(d, 255, start_ns, consume_at);
+    quiet(30);
+    late_first[d] = -1;
+    late_last[d] = -1;
+    reg_read(log_register(d, 4), state);
+    if (state[7:0] != 6)
+      fail_now($sformatf("log %0d: consume of all in the cycle that writes a record from the buffer: %0d records held, expected 6", d, state[7:0]));
+    log_expect(d, "consume of all in the cycle that writes a record from the buffer");
+    read_boundary_records(d);
+    reg_write(log_register(d, 0), 32'h4);
+  endtask
+
+  // every record made is either read once or counted as dropped
+  task automatic drain_loop();
+    int held;
+    longint stop_at;
+    reg_write(14'h00C, 0);
+    for (int d = 0; d < 2; d++) begin
+      reg_write(rule_base(d, 0), 0);
+      reg_write(log_register(d, 0), 32'h5);
+      configure_rule(d, 1, 6'b000001, {16'hF000, 16'h1000}, 0, 32'd100, random32(), 0);
+      drain_reads[d] = 0;
+      drain_last[d] = -1;
+      drain_oldest[d] = 0;
+      log_unsure[d] = 1'b1;
+    end
+    for (int phase = 0; phase < 2; phase++) begin
+      // rules are armed with the lanes idle, since the skip count hides the arming cycle
+      if (phase == 1) begin
+        quiet(20);
+        configure_rule(DS, 2, 6'b001001, {16'hF000, 16'h1000}, 0, 32'd9, random32(), 0);
+        configure_rule(US, 2, 6'b000101, {16'hF000, 16'h1000}, 0, 32'd11, random32(), 0);
+      end
+      auto_mode[DS] = 1;
+      auto_mode[US] = 1;
+      stop_at = cyc + (phase == 0 ? 6000 : 14000);
+      while (cyc < stop_at) begin
+        drain_once(DS, held);
+        drain_once(US, held);
+      end
+    end
+    quiet(40);
+    for (int d = 0; d < 2; d++) begin
+      bit [31:0] state;
+      do drain_once(d, held); while (held != 0);
+      reg_read(log_register(d, 4), state);
+      if (drain_reads[d] + int'(state[31:16]) != log_history[d].size())
+        fail_now($sformatf("drain loop, log %0d: %0d records made, %0d read and %0d counted as dropped", d, log_history[d].size(),
+                           drain_reads[d], state[31:16]));
+      if (state[31:16] == 0) fail_now($sformatf("drain loop, log %0d: the log never filled", d));
+      $display("drain loop: log %0d, %0d records made, %0d read, %0d dropped", d, log_history[d].size(), drain_reads[d], state[31:16]);
+    end
+    for (int d = 0; d < 2; d++) begin
+      reg_write(rule_base(d, 1), 0);
+      reg_write(rule_base(d, 2), 0);
+      reg_write(log_register(d, 0), 32'h4);
+    end
+    clear_status();
+  endtask
+
+  // a link reset or a fabric reset in each cycle of a consume
+  task automatic drain_resets();
+    ahb_result_t result;
+    ahb_result_t probe;
+    int span;
+    int cases = 0;
+    ahb_transfer(log_register(DS, 4), 1'b0, 0, 3'd2, 2'b10, probe);
+    span = int'(probe.done_cycle - probe.issue_cycle) + 4;
+    for (int kind = 0; kind < 2; kind++) begin
+      for (int offset = 0; offset <= span; offset++) begin
+        bit error_seen = 1'b0;
+        string what = $sformatf("consume across a %s reset at offset %0d", kind == 0 ? "link" : "fabric", offset);
+        wait_until_ahb_ready();
+        if (!rule_armed[DS][0]) configure_rule(DS, 0, 6'b010001, {16'hF000, 16'h1000}, 0, 32'd1, 32'h1, {8'h00, 6'd63, 8'h10, 6'd4});
+        reg_write(log_register(DS, 0), 32'h5);
+        send_records(DS, 20);
+        quiet(30);
+        fork
+          ahb_transfer(log_register(DS, 8), 1'b1, 32'd5, 3'd2, 2'b10, result);
+          begin
+            @(negedge clk_fab);
+            if (kind == 0) begin
+              wait_link(offset);
+              #(0.1);
+              link_reset_pulse(RESET_MIN_NS);
+            end else begin
+              #(offset * fab_period / 2.0 + 0.1);
+              fab_reset_pulse(RESET_MIN_NS);
+            end
+          end
+          begin
+            wait_fab(2);
+            for (int i = 0; i < 40 && ahb_hreadyout !== 1'b1; i++) begin
+              if (ahb_hresp === 1'b1) error_seen = 1'b1;
+              @(negedge clk_fab);
+            end
+          end
+        join
+        cases++;
+        if (kind == 0) begin
+          if (result.aborted) fail_now({what, ": the transfer did not end"});
+          wait_until_ahb_ready();
+          wait_link(10);
+          log_expect(DS, what);
+          configure_rule(DS, 0, 6'b010001, {16'hF000, 16'h1000}, 0, 32'd1, 32'h1, {8'h00, 6'd63, 8'h10, 6'd4});
+          reg_write(log_register(DS, 0), 32'h5);
+          send_records(DS, 6);
+          quiet(30);
+          consume(DS, 2);
+          log_expect(DS, {what, ", then 6 records and a consume of 2"});
+        end else begin
+          bit [31:0] state;
+          if (error_seen) fail_now({what, ": answered with ERROR"});
+          wait_fab(2);
+          reg_read(log_register(DS, 4), state);
+          if (state[7:0] == 15) log_release(DS, 5);
+          else if (state[7:0] != 20) fail_now($sformatf("%s: %0d records held, neither 20 nor 15", what, state[7:0]));
+          log_expect(DS, what);
+          consume(DS, 3);
+          log_expect(DS, {what, ", then a consume of 3"});
+        end
+      end
+    end
+    $display("drain: %0d resets over a %0d-cycle consume", cases, span);
+  endtask
+
+  task automatic test_drain();
+    void'($value$plusargs("part=%s", drain_part));
+    start_after_reset();
+    for (int d = 0; d < 2; d++)
+      configure_rule(d, 0, 6'b010001, {16'hF000, 16'h1000}, 0, 32'd1, 32'h1, {8'h00, 6'd63, 8'h10, 6'd4});
+
+    // TIME of the link cycles from a first record, then the access cycle at one clock phase
+    reg_write(log_register(DS, 0), 32'h5);
+    send_records(DS, 1);
+    quiet(30);
+    read_held_records(DS);
+    if (!time_base_known) fail_now("TIME of the link cycles not known from a record");
+    calibrate_access();
+
+    if (drain_runs("basic")) drain_basic();
+    for (int d = 0; d < 2; d++) begin
+      if (drain_runs("stop")) drain_full_stop(d);
+      if (drain_runs("wrap")) drain_wrap(d);
+      if (drain_runs("clear") && d == US) drain_after_clear(d);
+      if (drain_runs("holding")) drain_holding(d);
+      if (drain_runs("threshold")) drain_threshold(d);
+    end
+    if (drain_runs("cycle")) drain_same_cycle();
+    for (int d = 0; d < 2; d++) begin
+      if (drain_runs("overwrite")) drain_overwrites(d);
+      if (drain_runs("buffer")) drain_buffer(d);
+    end
+    if (drain_runs("loop")) drain_loop();
+    if (drain_runs("resets")) drain_resets();
+    check_counters();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -3990,6 +4813,7 @@
       "ahb": test_ahb();
       "random": test_random();
       "protocol": test_protocol();
+      "drain": test_drain();
       default: fail_now($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -4004,6 +4828,7 @@
     trace = $test$plusargs("trace");
     if ($value$plusargs("test=%s", text)) test_name = text;
     if ($value$plusargs("seed=%d", seed)) ;
+    void'($value$plusargs("error_limit=%d", error_limit));
     random_seed(seed ^ 64'(test_name.len() * 7919) ^ {32'd0, test_name.getc(0), test_name.getc(test_name.len() - 1)});
     for (int d = 0; d < 2; d++) begin
       auto_mode[d] = 0;
