diff -ruN a/rtl/classifier.sv b/rtl/classifier.sv
--- a/rtl/classifier.sv	2026-12-25 00:14:29.122721720 +0000
+++ b/rtl/classifier.sv	2026-12-25 00:14:29.131639642 +0000
@@ -88,6 +88,10 @@
 
   logic                  stage_enable;
 
+  logic                  stats_write;
+  logic [1:0]            stats_index;
+  logic [2:0][31:0]      stats_value;
+
   apb_port u_apb (
     .pclk           (pclk),
     .rst_n          (apb_rst_n),
@@ -137,7 +141,10 @@
     .ctl_wdata       (ctl_wdata),
     .ctl_done        (link_ctl_done),
     .ctl_rdata       (link_ctl_rdata),
-    .stage_enable    (stage_enable)
+    .stage_enable    (stage_enable),
+    .stats_write     (stats_write),
+    .stats_index     (stats_index),
+    .stats_value     (stats_value)
   );
 
   // --------------------------------------------------------------------------
@@ -324,6 +331,22 @@
   );
 
   // --------------------------------------------------------------------------
+  // Filter statistics
+  // --------------------------------------------------------------------------
+  filter_stats u_stats (
+    .clk               (clk),
+    .rst_n             (core_rst_n),
+    .link_filter_valid (link_filter_valid),
+    .link_filter_pass  (link_filter_pass),
+    .link_hit_valid    (link_hit_valid),
+    .link_hit_data     (link_hit_data),
+    .stats_write       (stats_write),
+    .stats_index       (stats_index),
+    .stats_wdata       (apb_req_wdata),
+    .stats_value       (stats_value)
+  );
+
+  // --------------------------------------------------------------------------
   // Bank links and banks
   // --------------------------------------------------------------------------
   logic [BANKS-1:0]              bank_probe_valid;
diff -ruN a/rtl/control_engine.sv b/rtl/control_engine.sv
--- a/rtl/control_engine.sv	2026-12-25 00:14:29.122856812 +0000
+++ b/rtl/control_engine.sv	2026-12-25 00:14:29.132055741 +0000
@@ -37,7 +37,12 @@
   input  logic [BANKS-1:0][31:0] ctl_rdata,
 
   // header admission
-  output logic                  stage_enable
+  output logic                  stage_enable,
+
+  // filter statistics
+  output logic                  stats_write,
+  output logic [1:0]            stats_index,
+  input  logic [2:0][31:0]      stats_value
 );
 
   localparam logic [2:0] REG_CTRL   = 3'd0;
@@ -45,6 +50,8 @@
   localparam logic [2:0] REG_ADDR   = 3'd2;
   localparam logic [2:0] REG_CMD    = 3'd3;
 
+  localparam int STATS_COUNTERS = 3;
+
   localparam int TRIE_ROWS = 2048;
 
   typedef enum logic [2:0] {
@@ -136,6 +143,7 @@
   // Request decode
   // --------------------------------------------------------------------------
   logic        offset_mapped;
+  logic        stats_mapped;
   logic [2:0]  offset_index;
   logic        data_select;
   logic [1:0]  data_word;
@@ -147,6 +155,8 @@
   logic [31:0] read_value;
 
   assign offset_mapped      = (apb_req_addr[15:5] == '0) && (apb_req_addr[1:0] == 2'b00);
+  assign stats_mapped       = (apb_req_addr[15:6] == '0) && apb_req_addr[5] && (apb_req_addr[1:0] == 2'b00)
+                              && (apb_req_addr[4:2] < 3'(STATS_COUNTERS));
   assign offset_index       = apb_req_addr[4:2];
   assign data_select        = offset_index[2];
   assign data_word          = offset_index[1:0];
@@ -324,14 +334,17 @@
             request_dropped <= 1'b0;
             core_ack_rdata <= '0;
             core_ack_error <= 1'b0;
-            if (!offset_mapped) begin
+            if (!offset_mapped && !stats_mapped) begin
               core_ack_error <= 1'b1;
               core_ack       <= 1'b1;
               state          <= STATE_RELEASE;
             end else if (!apb_req_write) begin
-              core_ack_rdata <= read_value;
+              core_ack_rdata <= stats_mapped ? stats_value[stats_index] : read_value;
               core_ack       <= 1'b1;
               state          <= STATE_RELEASE;
+            end else if (stats_mapped) begin
+              core_ack <= 1'b1;
+              state    <= STATE_RELEASE;
             end else if (!request_is_command) begin
               if (data_select) begin
                 data[data_word] <= apb_req_wdata;
@@ -450,4 +463,8 @@
 
   assign stage_enable = ctrl_enable & ~clear_busy;
 
+  // The counters take the write data straight from the held request.
+  assign stats_write = (state == STATE_IDLE) && request && apb_req_write && stats_mapped;
+  assign stats_index = apb_req_addr[3:2];
+
 endmodule
diff -ruN a/rtl/filter_stats.sv b/rtl/filter_stats.sv
--- a/rtl/filter_stats.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/filter_stats.sv	2026-12-25 00:14:29.132376802 +0000
@@ -0,0 +1,179 @@
+// ============================================================================
+// filter_stats.sv -- filter result and false-positive counters
+// ============================================================================
+module filter_stats
+  import hrs_pkg::*;
+(
+  input  logic                       clk,
+  input  logic                       rst_n,
+
+  // bank link results
+  input  logic [BANKS-1:0]           link_filter_valid,
+  input  logic [BANKS-1:0]           link_filter_pass,
+  input  logic [BANKS-1:0]           link_hit_valid,
+  input  logic [BANKS-1:0][HIT_W-1:0] link_hit_data,
+
+  // register writes from the control engine
+  input  logic                       stats_write,
+  input  logic [1:0]                 stats_index,
+  input  logic [31:0]                stats_wdata,
+
+  // counter values
+  output logic [2:0][31:0]           stats_value
+);
+
+  localparam int COUNTERS = 3;
+  localparam int EVENT_W  = $clog2(BANKS + 1);
+
+  // --------------------------------------------------------------------------
+  // Probe state, one bank at a time
+  // --------------------------------------------------------------------------
+  // A bank verifies one probe at a time and its records arrive in order, so
+  // one flag a bank tells whether an earlier record of the probe carried an ID.
+  logic [BANKS-1:0] hit_done;
+  logic [BANKS-1:0] hit_has_id;
+  logic [BANKS-1:0] earlier_id;
+
+  always_comb begin
+    for (int bank = 0; bank < BANKS; bank++) begin
+      hit_done[bank]   = link_hit_data[bank][31];
+      hit_has_id[bank] = (link_hit_data[bank][30:29] != 2'd0);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      earlier_id <= '0;
+    end else begin
+      for (int bank = 0; bank < BANKS; bank++) begin
+        if (link_hit_valid[bank]) begin
+          earlier_id[bank] <= !hit_done[bank] && (earlier_id[bank] || hit_has_id[bank]);
+        end
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Event register
+  // --------------------------------------------------------------------------
+  logic [BANKS-1:0] event_probe;
+  logic [BANKS-1:0] event_pass;
+  logic [BANKS-1:0] event_false;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      event_probe <= '0;
+      event_pass  <= '0;
+      event_false <= '0;
+    end else begin
+      event_probe <= link_filter_valid;
+      event_pass  <= link_filter_valid & link_filter_pass;
+      event_false <= link_hit_valid & hit_done & ~hit_has_id & ~earlier_id;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Write register
+  // --------------------------------------------------------------------------
+  // The write is registered here, so that the control engine's decode and
+  // the counter's adder are not in one cycle.
+  logic [COUNTERS-1:0] write_select;
+  logic [31:0]         write_data;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      write_select <= '0;
+      write_data   <= '0;
+    end else begin
+      for (int counter = 0; counter < COUNTERS; counter++) begin
+        write_select[counter] <= stats_write && (stats_index == 2'(counter));
+      end
+      if (stats_write) begin
+        write_data <= stats_wdata;
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Counters
+  // --------------------------------------------------------------------------
+  // A write replaces the count, and the events of the same cycle are added to
+  // the written value, so that no event is lost.
+  //
+  // Each counter is held as its low byte, the carry out of that byte and the
+  // upper 24 bits, which take the carry one cycle later, so that no carry runs
+  // from the event adder through the whole word in one cycle. The count with
+  // the waiting carry added is copied into a read register, which the control
+  // engine reads without an incrementer in its path.
+  //
+  // The upper 24 bits are incremented as three bytes. Two flags a counter,
+  // registered with the count, tell whether its lowest 8 and lowest 16 upper
+  // bits are all ones, so that the carry reaches each byte through one gate
+  // and no carry chain is longer than a byte.
+  logic [COUNTERS-1:0][BANKS-1:0]   events;
+  logic [COUNTERS-1:0][EVENT_W-1:0] event_count;
+  logic [COUNTERS-1:0][7:0]         count_low;
+  logic [COUNTERS-1:0]              count_carry;
+  logic [COUNTERS-1:0][23:0]        count_high;
+  logic [COUNTERS-1:0][23:0]        high_value;
+  logic [COUNTERS-1:0]              ones_8;
+  logic [COUNTERS-1:0]              ones_16;
+  logic [COUNTERS-1:0]              ones_8_next;
+  logic [COUNTERS-1:0]              ones_16_next;
+  logic [COUNTERS-1:0][7:0]         low_base;
+  logic [COUNTERS-1:0][8:0]         low_sum;
+  logic [COUNTERS-1:0][31:0]        count_read;
+
+  assign events = {event_false, event_pass, event_probe};
+
+  always_comb begin
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      event_count[counter] = '0;
+      for (int bank = 0; bank < BANKS; bank++) begin
+        event_count[counter] = event_count[counter] + EVENT_W'(events[counter][bank]);
+      end
+      high_value[counter][7:0]   = count_high[counter][7:0] + 8'(count_carry[counter]);
+      high_value[counter][15:8]  = count_high[counter][15:8]
+                                 + 8'(count_carry[counter] & ones_8[counter]);
+      high_value[counter][23:16] = count_high[counter][23:16]
+                                 + 8'(count_carry[counter] & ones_16[counter]);
+      // the flags of the next count: after a write, of the written value;
+      // after an increment, set where the bits were all ones but the lowest
+      if (write_select[counter]) begin
+        ones_8_next[counter]  = &write_data[15:8];
+        ones_16_next[counter] = &write_data[23:8];
+      end else if (count_carry[counter]) begin
+        ones_8_next[counter]  = count_high[counter][7:0] == 8'hFE;
+        ones_16_next[counter] = count_high[counter][15:0] == 16'hFFFE;
+      end else begin
+        ones_8_next[counter]  = ones_8[counter];
+        ones_16_next[counter] = ones_16[counter];
+      end
+      low_base[counter]    = write_select[counter] ? write_data[7:0] : count_low[counter];
+      low_sum[counter]     = {1'b0, low_base[counter]} + 9'(event_count[counter]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      count_low   <= '0;
+      count_carry <= '0;
+      count_high  <= '0;
+      ones_8      <= '0;
+      ones_16     <= '0;
+      count_read  <= '0;
+    end else begin
+      for (int counter = 0; counter < COUNTERS; counter++) begin
+        count_read[counter]  <= {high_value[counter], count_low[counter]};
+        count_low[counter]   <= low_sum[counter][7:0];
+        count_carry[counter] <= low_sum[counter][8];
+        count_high[counter]  <= write_select[counter] ? write_data[31:8] : high_value[counter];
+        ones_8[counter]      <= ones_8_next[counter];
+        ones_16[counter]     <= ones_16_next[counter];
+      end
+    end
+  end
+
+  assign stats_value = count_read;
+
+endmodule
