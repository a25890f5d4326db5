diff -ruN a/rtl/fei.sv b/rtl/fei.sv
--- a/rtl/fei.sv
+++ b/rtl/fei.sv
@@ -82,6 +82,10 @@
   logic [1:0]          log_enable;
   logic [1:0]          log_wrap;
   logic [1:0]          log_clear;
+  logic [1:0]          log_consume;
+  logic [7:0]          log_consume_count;
+  logic [1:0][6:0]     log_oldest;
+  logic [1:0]          log_oldest_read;
   logic [1:0]          log_read;
   logic [6:0]          log_read_entry;
   logic [1:0]          log_read_done;
@@ -253,6 +257,9 @@
     .enable       (log_enable[DS]),
     .wrap         (log_wrap[DS]),
     .clear        (log_clear[DS]),
+    .consume      (log_consume[DS]),
+    .consume_count (log_consume_count),
+    .oldest_read  (log_oldest_read[DS]),
     .record_valid (record_valid[DS]),
     .record       (record[DS]),
     .read         (log_read[DS]),
@@ -260,6 +267,7 @@
     .read_done    (log_read_done[DS]),
     .holding      (log_holding[DS]),
     .state        (log_state[DS]),
+    .oldest       (log_oldest[DS]),
     .full_event   (log_full_event[DS]),
     .drop_event   (log_drop_event[DS])
   );
@@ -271,6 +279,9 @@
     .enable       (log_enable[US]),
     .wrap         (log_wrap[US]),
     .clear        (log_clear[US]),
+    .consume      (log_consume[US]),
+    .consume_count (log_consume_count),
+    .oldest_read  (log_oldest_read[US]),
     .record_valid (record_valid[US]),
     .record       (record[US]),
     .read         (log_read[US]),
@@ -278,6 +289,7 @@
     .read_done    (log_read_done[US]),
     .holding      (log_holding[US]),
     .state        (log_state[US]),
+    .oldest       (log_oldest[US]),
     .full_event   (log_full_event[US]),
     .drop_event   (log_drop_event[US])
   );
@@ -361,11 +373,15 @@
     .log_enable      (log_enable),
     .log_wrap        (log_wrap),
     .log_clear       (log_clear),
+    .log_consume     (log_consume),
+    .log_consume_count (log_consume_count),
     .log_read        (log_read),
     .log_read_entry  (log_read_entry),
     .log_read_done   (log_read_done),
     .log_holding     (log_holding),
     .log_state       (log_state),
+    .log_oldest      (log_oldest),
+    .log_oldest_read (log_oldest_read),
     .log_full_event  (log_full_event),
     .log_drop_event  (log_drop_event),
     .time_at_entry   (time_at_entry),
diff -ruN a/rtl/fei_log.sv b/rtl/fei_log.sv
--- a/rtl/fei_log.sv
+++ b/rtl/fei_log.sv
@@ -6,6 +6,9 @@
   input  logic         enable,
   input  logic         wrap,
   input  logic         clear,
+  input  logic         consume,
+  input  logic [7:0]   consume_count,
+  input  logic         oldest_read,
 
   input  logic         record_valid,
   input  logic [127:0] record,
@@ -16,6 +19,7 @@
   output logic [127:0] holding,
 
   output logic [31:0]  state,
+  output logic [6:0]   oldest,
   output logic         full_event,
   output logic         drop_event
 );
@@ -31,6 +35,10 @@
   logic         overflow;
   logic [6:0]   next_entry;
   logic [7:0]   held;
+  logic [7:0]   overwritten;
+  logic [9:0]   balance;
+  logic [7:0]   kept;
+  logic         overwrite;
   logic [15:0]  dropped;
   logic [127:0] write_record;
   logic         read_pending;
@@ -69,21 +77,36 @@
     buffer_record <= record;
   end
 
+  // A consume counts from the oldest record as last read or consumed. Records that wrap
+  // mode has overwritten since then are already gone, so they are taken off the count.
+  // The records kept are held + overwritten - count, at least 0, in one three-input sum
+  // rather than a compare, a select and a subtract in series.
+  assign balance = {2'b00, held} + {2'b00, overwritten} - {2'b00, consume_count};
+  assign kept = (!consume || consume_count <= overwritten) ? held : (balance[9] ? 8'd0 : balance[7:0]);
+  assign overwrite = store & (kept == 8'd128);
+
   // pointers and counts
   always_ff @(posedge clk) begin
     if (rst || clear) begin
       next_entry <= 7'd0;
       held <= 8'd0;
+      overwritten <= 8'd0;
       dropped <= 16'd0;
       full_event <= 1'b0;
       drop_event <= 1'b0;
     end else begin
-      full_event <= store & (held == 8'd127);
+      full_event <= store & (kept == 8'd127);
       drop_event <= overflow | (commit & ~store);
+      held <= kept;
+      if (oldest_read || (consume && consume_count != 8'd0)) begin
+        overwritten <= {7'd0, overwrite};
+      end else if (overwrite && overwritten != 8'd255) begin
+        overwritten <= overwritten + 8'd1;
+      end
       if (store) begin
         next_entry <= next_entry + 7'd1;
-        if (!full) begin
-          held <= held + 8'd1;
+        if (kept != 8'd128) begin
+          held <= kept + 8'd1;
         end
       end
       if ((overflow || (commit && !store)) && dropped != 16'hFFFF) begin
@@ -93,6 +116,7 @@
   end
 
   assign state = {dropped, full, next_entry, held};
+  assign oldest = next_entry - held[6:0];
 
   // words 0 and 1 in the first macro, 2 and 3 in the second
   for (genvar m = 0; m < 2; m++) begin : bank
diff -ruN a/rtl/fei_regs.sv b/rtl/fei_regs.sv
--- a/rtl/fei_regs.sv
+++ b/rtl/fei_regs.sv
@@ -36,11 +36,15 @@
   output logic [1:0]                   log_enable,
   output logic [1:0]                   log_wrap,
   output logic [1:0]                   log_clear,
+  output logic [1:0]                   log_consume,
+  output logic [7:0]                   log_consume_count,
   output logic [1:0]                   log_read,
   output logic [6:0]                   log_read_entry,
   input  logic [1:0]                   log_read_done,
   input  logic [1:0][127:0]            log_holding,
   input  logic [1:0][31:0]             log_state,
+  input  logic [1:0][6:0]              log_oldest,
+  output logic [1:0]                   log_oldest_read,
   input  logic [1:0]                   log_full_event,
   input  logic [1:0]                   log_drop_event,
 
@@ -48,7 +52,7 @@
   output logic                         irq_level
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4645_4901;
+  localparam logic [31:0] ID_VALUE = 32'h4645_4902;
   localparam logic [31:0] COUNT_MAX = 32'hFFFF_FFFF;
 
   logic [13:0]      byte_address;
@@ -72,9 +76,11 @@
   logic             access_error;
   logic             write_strobe;
 
-  logic [14:0]      status;
-  logic [14:0]      irq_enable;
-  logic [14:0]      status_set;
+  logic [16:0]      status;
+  logic [16:0]      irq_enable;
+  logic [16:0]      status_set;
+  logic [1:0][7:0]  log_threshold;
+  logic [1:0]       log_fill;
   logic [31:0]      mon_drops;
   logic [7:0][31:0] events;
   logic [31:0]      replays;
@@ -93,7 +99,7 @@
   assign in_global = (byte_address[13:8] == 6'd0) && (byte_address[7:0] <= 8'h14);
   assign in_events = (byte_address[13:8] == 6'd0) && (byte_address[7:5] == 3'b010);
   assign in_track = (byte_address[13:4] == 10'h010);
-  assign in_log_control = (byte_address[13:6] == 8'h06) && (byte_address[4:3] == 2'b00);
+  assign in_log_control = (byte_address[13:6] == 8'h06) && !byte_address[4];
   assign in_rules = (byte_address[13:10] == 4'b0001);
   assign in_entries = (byte_address[13:12] == 2'b10);
   assign mapped = in_global | in_events | in_track | in_log_control | in_rules | in_entries;
@@ -148,8 +154,8 @@
       case (byte_address[4:2])
         3'd0: misc_word = ID_VALUE;
         3'd1: misc_word = 32'(RULES);
-        3'd2: misc_word = {17'd0, status};
-        3'd3: misc_word = {17'd0, irq_enable};
+        3'd2: misc_word = {15'd0, status};
+        3'd3: misc_word = {15'd0, irq_enable};
         3'd4: misc_word = time_now;
         3'd5: misc_word = mon_drops;
         default: misc_word = 32'd0;
@@ -164,11 +170,12 @@
         default: misc_word = replays;
       endcase
     end else if (in_log_control) begin
-      if (byte_address[2]) begin
-        misc_word = log_state[byte_address[5]];
-      end else begin
-        misc_word = {30'd0, log_wrap[byte_address[5]], log_enable[byte_address[5]]};
-      end
+      case (byte_address[3:2])
+        2'd0: misc_word = {16'd0, log_threshold[byte_address[5]], 6'd0, log_wrap[byte_address[5]], log_enable[byte_address[5]]};
+        2'd1: misc_word = log_state[byte_address[5]];
+        2'd3: misc_word = {25'd0, log_oldest[byte_address[5]]};
+        default: misc_word = 32'd0;
+      endcase
     end else if (in_entries) begin
       case (byte_address[3:2])
         2'd1: misc_word = log_holding[byte_address[11]][63:32];
@@ -298,16 +305,19 @@
   // control registers
   always_ff @(posedge clk) begin
     if (rst) begin
-      irq_enable <= 15'd0;
+      irq_enable <= 17'd0;
       track_enable <= 1'b0;
       track_timeout <= 24'd0;
       log_enable <= 2'b00;
       log_wrap <= 2'b00;
       log_clear <= 2'b00;
+      log_threshold <= '0;
+      log_consume <= 2'b00;
     end else begin
       log_clear <= 2'b00;
+      log_consume <= 2'b00;
       if (write_strobe && in_global && byte_address[4:2] == 3'd3) begin
-        irq_enable <= bus_wdata[14:0];
+        irq_enable <= bus_wdata[16:0];
       end
       if (write_strobe && in_track && byte_address[3:2] == 2'd0) begin
         track_enable <= bus_wdata[0];
@@ -315,24 +325,46 @@
       if (write_strobe && in_track && byte_address[3:2] == 2'd1) begin
         track_timeout <= bus_wdata[23:0];
       end
-      if (write_strobe && in_log_control && !byte_address[2]) begin
+      if (write_strobe && in_log_control && byte_address[3:2] == 2'd0) begin
         log_enable[byte_address[5]] <= bus_wdata[0];
         log_wrap[byte_address[5]] <= bus_wdata[1];
         log_clear[byte_address[5]] <= bus_wdata[2];
+        log_threshold[byte_address[5]] <= bus_wdata[15:8];
+      end
+      if (write_strobe && in_log_control && byte_address[3:2] == 2'd2) begin
+        log_consume[byte_address[5]] <= 1'b1;
       end
     end
   end
 
+  // consume count, held for the log's cycle after the access
+  always_ff @(posedge clk) begin
+    if (write_strobe && in_log_control && byte_address[3:2] == 2'd2) begin
+      log_consume_count <= bus_wdata[7:0];
+    end
+  end
+
+  // fill level against each log's threshold, 0 turning it off; a clear empties the log
+  for (genvar d = 0; d < 2; d++) begin : fill
+    assign log_fill[d] = (log_threshold[d] != 8'd0) && (log_state[d][7:0] >= log_threshold[d]) && !log_clear[d];
+  end
+
+  // access cycle of a LOG_OLDEST read, from which the log counts overwrites
+  for (genvar d = 0; d < 2; d++) begin : oldest_mark
+    assign log_oldest_read[d] = decode_valid && !access_write && in_log_control
+      && (byte_address[3:2] == 2'd3) && (byte_address[5] == 1'(d));
+  end
+
   // status, set wins over clear
-  assign status_set = {arrival_error, event_drops != 2'd0, log_drop_event, log_full_event, event_valid};
+  assign status_set = {log_fill, arrival_error, event_drops != 2'd0, log_drop_event, log_full_event, event_valid};
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      status <= 15'd0;
+      status <= 17'd0;
       irq_level <= 1'b0;
     end else begin
       if (write_strobe && in_global && byte_address[4:2] == 3'd2) begin
-        status <= (status & ~bus_wdata[14:0]) | status_set;
+        status <= (status & ~bus_wdata[16:0]) | status_set;
       end else begin
         status <= status | status_set;
       end
