--- a/tb/classifier_tb.sv
+++ b/tb/classifier_tb.sv
@@ -140,6 +140,11 @@
   localparam logic [15:0] REG_CMD    = 16'h0c;
   localparam logic [15:0] REG_DATA0  = 16'h10;
 
+  localparam logic [15:0] REG_PROBE_COUNT          = 16'h20;
+  localparam logic [15:0] REG_PASS_COUNT           = 16'h24;
+  localparam logic [15:0] REG_FALSE_POSITIVE_COUNT = 16'h28;
+  localparam int          STATS                    = 3;
+
   localparam logic [31:0] ADDR_MASK  = 32'h0000_f7ff;
   localparam logic [31:0] CLEAR_BUSY = 32'h1;
   localparam logic [31:0] CORE_RESET = 32'h2;
@@ -171,6 +176,12 @@
   bit           has_new       = 1'b0;
   bit           has_matchset  = 1'b0;
 
+  // model counts a packet and a case, with the tables as loaded and updated
+  logic [31:0]  case_stats      [MAX_PACKETS];
+  logic [31:0]  case_stats_new  [MAX_PACKETS];
+  logic [31:0]  case_totals     [STATS];
+  logic [31:0]  case_totals_new [STATS];
+
   function automatic bit file_exists(input string path);
     int fd;
     fd = $fopen(path, "r");
@@ -182,7 +193,7 @@
 
   task automatic load_case(input string name);
     string directory;
-    directory = {"tests/cases/", name, "/"};
+    directory = {"build/classifier_stats/src/tests/cases/", name, "/"};
     case_name = name;
 
     // a header still offered belongs to the old case
@@ -204,14 +215,29 @@
     $readmemh({directory, "apb.hex"}, case_apb, 0, write_count - 1);
     $readmemh({directory, "packets.hex"}, case_packets, 0, packet_count - 1);
     $readmemh({directory, "expected.hex"}, case_expected, 0, packet_count - 1);
+    if (!file_exists({directory, "packet_stats.hex"}) || !file_exists({directory, "stats.hex"})) begin
+      fail({"missing filter statistics files in ", directory});
+      finish_run();
+    end
+    $readmemh({directory, "packet_stats.hex"}, case_stats, 0, packet_count - 1);
+    $readmemh({directory, "stats.hex"}, case_totals);
+    for (int index = 0; index < STATS; index++) begin
+      case_sums[index] = 0;
+      for (int i = 0; i < packet_count; i++)
+        case_sums[index] += packet_count_of(case_stats[i], index);
+    end
     has_new      = file_exists({directory, "expected_new.hex"});
     has_matchset = file_exists({directory, "matchset.hex"});
     if (update_count > 0)
       $readmemh({directory, "update.hex"}, case_update, 0, update_count - 1);
-    if (has_new)
+    if (has_new) begin
       $readmemh({directory, "expected_new.hex"}, case_new, 0, packet_count - 1);
+      $readmemh({directory, "packet_stats_new.hex"}, case_stats_new, 0, packet_count - 1);
+      $readmemh({directory, "stats_new.hex"}, case_totals_new);
+    end
     if (has_matchset)
       $readmemh({directory, "matchset.hex"}, case_matchset, 0, packet_count - 1);
+    stats_case_begin();
     $display("case %s: %0d writes, %0d packets, %0d update writes from packet %0d",
              name, write_count, packet_count, update_count, update_start);
   endtask
@@ -325,10 +351,13 @@
                                        output logic [31:0] rdata, output bit error);
     rdata = '0;
     error = 1'b0;
-    if (address[1:0] != 2'd0 || address > 16'h1c) begin
+    if (address[1:0] != 2'd0 || address > REG_FALSE_POSITIVE_COUNT) begin
       error = 1'b1;
       return;
     end
+    // counter values are judged against the traffic by their own tasks
+    if (address >= REG_PROBE_COUNT)
+      return;
     case (address)
       REG_CTRL:   if (write) ctrl_model = wdata & 32'h1; else rdata = ctrl_model;
       REG_ADDR:   if (write) addr_model = wdata & ADDR_MASK; else rdata = addr_model;
@@ -404,6 +433,7 @@
         apb_pwdata  = request.write ? request.wdata : $urandom;
         @(negedge pclk);
         apb_penable = 1'b1;
+        stats_mark_start();
         settled     = pclk_settled;
         waited      = 0;
         apb_status  = APB_TIMEOUT;
@@ -425,7 +455,11 @@
           end
           @(negedge pclk);
           waited++;
+          if (waited == 2)
+            stats_mark_taken();
         end
+        stats_mark_end(apb_status == APB_OK && !command_cut && settled >= 4 && pclk_settled == settled + waited
+                       && waited == REGISTER_WAITS);
         if (apb_status == APB_TIMEOUT)
           fail($sformatf("APB %s of %04h did not complete", request.write ? "write" : "read", request.address));
 
@@ -538,11 +572,236 @@
   endtask
 
   // ==========================================================================
+  // Filter statistics
+  // ==========================================================================
+  // The ports do not show the cycle in which the core takes an access, so a
+  // counter access during traffic is judged within bounds. Below are the
+  // packets returned before its access phase began, above the packets taken
+  // before it completed. Results leave in the order their headers were taken,
+  // so both bounds are differences of running totals.
+  localparam int MAX_PROBES = 1 << PAIR_W;
+
+  string       stats_names  [STATS] = '{"PROBE_COUNT", "PASS_COUNT", "FALSE_POSITIVE_COUNT"};
+  logic [31:0] stats_last   [STATS];
+  longint      case_sums    [STATS];
+  longint      case_counted [STATS];
+  bit          update_planned = 1'b0;
+
+  // running totals since the last core reset, and at the start of the case
+  longint      taken_total    [STATS];
+  longint      returned_total [STATS];
+  longint      case_returned  [STATS];
+
+  // totals when the last access phase began, one pclk edge into it and when
+  // it ended
+  longint      start_returned [STATS];
+  longint      edge_taken     [STATS];
+  longint      end_taken      [STATS];
+
+  // last value written, or 0 at a core reset, and the totals around it
+  logic [31:0] base_value    [STATS];
+  longint      base_taken    [STATS];
+  longint      base_returned [STATS];
+
+  function automatic int packet_count_of(input logic [31:0] word, input int index);
+    return int'(word[23 - 8*index -: 8]);
+  endfunction
+
+  function automatic logic [15:0] stats_address(input int index);
+    return REG_PROBE_COUNT + 16'(4 * index);
+  endfunction
+
+  function automatic void stats_restart();
+    for (int index = 0; index < STATS; index++) begin
+      taken_total[index]    = 0;
+      returned_total[index] = 0;
+      case_returned[index]  = 0;
+      base_value[index]     = '0;
+      base_taken[index]     = 0;
+      base_returned[index]  = 0;
+    end
+  endfunction
+
+  function automatic void stats_case_begin();
+    case_returned = returned_total;
+  endfunction
+
+  // While the table update may run, a packet is taken at the larger of its
+  // counts in the two versions, and corrected when its result shows which
+  // version it met.
+  function automatic int packet_most(input logic [31:0] word, input logic [31:0] word_new, input int index);
+    if (!update_planned || packet_count_of(word_new, index) < packet_count_of(word, index))
+      return packet_count_of(word, index);
+    return packet_count_of(word_new, index);
+  endfunction
+
+  function automatic void stats_accept(input logic [31:0] word, input logic [31:0] word_new);
+    for (int index = 0; index < STATS; index++)
+      taken_total[index] += packet_most(word, word_new, index);
+  endfunction
+
+  function automatic void stats_return(input logic [31:0] word, input logic [31:0] word_new, input bit met_new);
+    for (int index = 0; index < STATS; index++) begin
+      int count;
+      count = packet_count_of(met_new ? word_new : word, index);
+      returned_total[index] += count;
+      taken_total[index]    -= packet_most(word, word_new, index) - count;
+    end
+  endfunction
+
+  function automatic void stats_mark_start();
+    start_returned = returned_total;
+  endfunction
+
+  function automatic void stats_mark_taken();
+    edge_taken = taken_total;
+  endfunction
+
+  // With exactly four wait states the core's acknowledge was caught at the
+  // first pclk edge after the access phase began, so the core took the access
+  // and a written counter took its value before the second edge. The totals
+  // half a cycle after that edge then bound the access more tightly than
+  // those at its end.
+  function automatic void stats_mark_end(input bit on_time);
+    end_taken = on_time ? edge_taken : taken_total;
+  endfunction
+
+  // Counter read, judged modulo 2^32 against the value last written
+  task automatic stats_read(input int index, output logic [31:0] value);
+    int          status;
+    logic [31:0] difference;
+    longint      low;
+    longint      high;
+    apb_access(1'b0, stats_address(index), 32'd0, value, status);
+    low = start_returned[index] - base_taken[index];
+    if (low < 0)
+      low = 0;
+    high       = end_taken[index] - base_returned[index];
+    difference = value - base_value[index];
+    stats_last[index] = value;
+    if (status != APB_OK)
+      fail($sformatf("%s read ended with status %0d", stats_names[index], status));
+    else if ($isunknown(value))
+      fail($sformatf("%s reads %08h", stats_names[index], value));
+    else if (longint'(difference) < low || longint'(difference) > high)
+      fail($sformatf("%s reads %08h, %0d past %08h, expected %0d to %0d", stats_names[index], value,
+                     difference, base_value[index], low, high));
+  endtask
+
+  task automatic stats_read_all();
+    logic [31:0] value;
+    for (int index = 0; index < STATS; index++)
+      stats_read(index, value);
+  endtask
+
+  function automatic void stats_rebase(input int index, input logic [31:0] value);
+    base_value[index]    = value;
+    base_returned[index] = start_returned[index];
+    base_taken[index]    = end_taken[index];
+  endfunction
+
+  task automatic stats_write(input int index, input logic [31:0] value);
+    logic [31:0] rdata;
+    int          status;
+    apb_access(1'b1, stats_address(index), value, rdata, status);
+    if (status != APB_OK)
+      fail($sformatf("%s write ended with status %0d", stats_names[index], status));
+    else
+      stats_rebase(index, value);
+  endtask
+
+  // Counter write cut by an APB reset. The core takes a register access a few
+  // clk cycles after the request rises, so a reset two pclk edges into the
+  // access phase comes after the write has landed, and one in the setup
+  // phase keeps the request from rising at all.
+  task automatic stats_write_cut(input int index, input logic [31:0] value, input bit taken);
+    logic [31:0] rdata;
+    int          status;
+    fork
+      begin
+        apb_access(1'b1, stats_address(index), value, rdata, status);
+      end
+      begin
+        if (taken) begin
+          @(posedge apb_penable);
+          repeat (2) @(posedge pclk);
+          #3.1;
+        end else begin
+          @(posedge apb_psel);
+          #1.0;
+        end
+        presetn   = 1'b0;
+        apb_abort = 1'b1;
+        repeat (3) @(posedge pclk);
+        #1.0 presetn = 1'b1;
+      end
+    join
+    apb_abort = 1'b0;
+    if (status != APB_ABORTED)
+      fail($sformatf("%s write under an APB reset ended with status %0d", stats_names[index], status));
+    if (taken)
+      stats_rebase(index, value);
+  endtask
+
+  // Half of one pass of the case carries each counter past zero
+  task automatic stats_preload();
+    for (int index = 0; index < STATS; index++)
+      stats_write(index, ~32'(case_sums[index] / 2));
+  endtask
+
+  // Counts over the whole case against the model's totals, read at rest. A
+  // counter whose last write met no event of a packet in flight is exact.
+  // Across the table update only PROBE_COUNT is, and the other two lie
+  // between the totals of the two versions.
+  task automatic stats_case_check();
+    stats_read_all();
+    for (int index = 0; index < STATS; index++) begin
+      logic [31:0] difference;
+      longint      low;
+      longint      high;
+      if (base_taken[index] != base_returned[index]) begin
+        fail($sformatf("%s written during traffic, no case total", stats_names[index]));
+        continue;
+      end
+      difference          = stats_last[index] - base_value[index];
+      case_counted[index] = longint'(difference) + base_returned[index] - case_returned[index];
+      low  = case_totals[index];
+      high = case_totals[index];
+      if (update_planned && index > 0) begin
+        if (case_totals_new[index] < low)
+          low = case_totals_new[index];
+        else
+          high = case_totals_new[index];
+      end
+      if (case_counted[index] < low || case_counted[index] > high)
+        fail($sformatf("%s counted %0d over case %s, the model gives %0d to %0d", stats_names[index],
+                       case_counted[index], case_name, low, high));
+    end
+    $display("case %s counts: %s %0d, %s %0d, %s %0d", case_name, stats_names[0], case_counted[0],
+             stats_names[1], case_counted[1], stats_names[2], case_counted[2]);
+  endtask
+
+  // The workload's false-positive rate, from the counters alone
+  task automatic report_false_positives();
+    logic [31:0] probes;
+    logic [31:0] falses;
+    probes = stats_last[0] - base_value[0];
+    falses = stats_last[2] - base_value[2];
+    if (probes == 0) begin
+      fail("no probes counted over the workload");
+      return;
+    end
+    $display("FIGURE false_positive_permille %0.2f", 1000.0 * real'(falses) / real'(probes));
+  endtask
+
+  // ==========================================================================
   // Header and result traffic
   // ==========================================================================
   typedef struct {
-    int      packet;
-    realtime accepted;
+    int          packet;
+    realtime     accepted;
+    logic [31:0] stats;
+    logic [31:0] stats_new;
   } sent_t;
 
   sent_t   in_flight [$];
@@ -635,6 +894,7 @@
     res_waiting     = 1'b0;
     headers_blocked = 1'b1;
     results_blocked = 1'b1;
+    stats_restart();
   endfunction
 
   // --------------------------------------------------------------------------
@@ -700,23 +960,28 @@
     sent_t sent;
     bit    old_fits;
     bit    new_fits;
-    sent = in_flight[0];
+    bit    met_new;
+    sent    = in_flight[0];
+    met_new = 1'b0;
     if (!has_new || $realtime < update_begin) begin
       void'(result_matches(case_expected[sent.packet], "expected", 1'b1));
       checked_old++;
     end else if (sent.accepted > update_end) begin
       void'(result_matches(case_new[sent.packet], "expected_new", 1'b1));
       checked_new++;
+      met_new = 1'b1;
     end else begin
       old_fits = result_matches(case_expected[sent.packet], "expected", 1'b0);
       new_fits = result_matches(case_new[sent.packet], "expected_new", 1'b0);
       window_old += int'(old_fits);
       window_new += int'(new_fits && !old_fits);
+      met_new     = new_fits && !old_fits;
       if (!old_fits && !new_fits) begin
         void'(result_matches(case_expected[sent.packet], "expected", 1'b1));
         void'(result_matches(case_new[sent.packet], "expected_new", 1'b1));
       end
     end
+    stats_return(sent.stats, sent.stats_new, met_new);
     void'(in_flight.pop_front());
     popped_now = 1'b1;
     completed++;
@@ -889,7 +1154,9 @@
     if (header_pending && hdr_ready === 1'b1) begin
       if (in_flight.size() + int'(popped_now) >= 32)
         fail($sformatf("header taken with %0d packets in flight", in_flight.size() + int'(popped_now)));
-      in_flight.push_back('{pending_packet, $realtime});
+      in_flight.push_back('{pending_packet, $realtime, case_stats[pending_packet],
+                            case_stats_new[pending_packet]});
+      stats_accept(case_stats[pending_packet], case_stats_new[pending_packet]);
       header_pending    = 1'b0;
       last_accept_cycle = cycle;
       send_next++;
@@ -988,6 +1255,7 @@
     read_status(value);
     if (value !== (CLEAR_BUSY | CORE_RESET))
       fail($sformatf("STATUS %08h after a core reset, expected %08h", value, CLEAR_BUSY | CORE_RESET));
+    stats_read_all();
     foreach (register_list[i]) begin
       apb_read(register_list[i], value, status);
       if (status != APB_OK || value !== 32'd0)
@@ -1194,8 +1462,20 @@
     end
     apb_read_check(REG_CMD);
 
+    // filter statistics at rest, every bit and each counter on its own
+    for (int pass = 0; pass < 3; pass++) begin
+      for (int index = 0; index < STATS; index++)
+        stats_write(index, pass == 0 ? 32'hffff_ffff : pass == 1 ? 32'h0 : $urandom);
+      stats_read_all();
+    end
+
     // unmapped and unaligned offsets have no effect
-    apb_checked(1'b1, 16'h0020, 32'h1);
+    apb_checked(1'b1, 16'h002c, 32'h1);
+    apb_checked(1'b0, 16'h002c, 32'h0);
+    apb_checked(1'b1, 16'h0026, 32'hffff_ffff);
+    apb_checked(1'b0, 16'h0030, 32'h0);
+    apb_checked(1'b1, 16'h0064, 32'h1);
+    apb_checked(1'b1, 16'h0424, 32'h1);
     apb_checked(1'b1, 16'h0011, 32'hdead_beef);
     apb_checked(1'b1, 16'h0002, 32'h1);
     apb_checked(1'b1, 16'h8000, 32'h1);
@@ -1205,6 +1485,7 @@
     apb_read_check(REG_CTRL);
     apb_read_check(REG_DATA0);
     expect_status(32'h0);
+    stats_read_all();
 
     // bad ops and targets
     foreach (bad_commands[i]) begin
@@ -1262,12 +1543,18 @@
     valid_percent = 60;
     ready_percent = 70;
     send(packet_count, 0);
-    read_back(3);
+    stats_read_all();
+    read_back(1);
+    stats_read_all();
+    read_back(2);
     wait_done(200000);
+    stats_read_all();
+    stats_preload();
 
     // disable in mid-traffic, after which no header may be taken
     send(packet_count, 0);
     send_hold = 1'b1;
+    stats_read(2, value);
     wait_cycles(60);
     apb_write(REG_CTRL, 32'h0);
     headers_blocked = 1'b1;
@@ -1279,20 +1566,47 @@
     read_back(2);
     expect_status(32'h0);
     wait_done(200000);
+    stats_case_check();
   endtask
 
   // Sustained traffic with hdr_valid and res_ready held high
-  task automatic run_rate(input string name, input string figure, input real limit, input int min_results = 0);
+  task automatic run_rate(input string name, input string figure, input real limit, input int min_results = 0,
+                          input bit busy_registers = 1'b0);
     load_case(name);
     power_on();
     load_tables();
+    stats_preload();
     send_hold     = 1'b1;
     ready_percent = 100;
     send(packet_count, 0);
+    if (busy_registers)
+      stats_in_traffic();
     wait_done(packet_count * 40 + 5000);
     report_rate(figure, limit, min_results);
   endtask
 
+  // No peak packet has a false positive, so FALSE_POSITIVE_COUNT written in
+  // mid-traffic reads back exactly.
+  task automatic stats_in_traffic();
+    wait_cycles(400);
+    stats_write(2, 32'h7fff_fffd);
+    for (int round = 0; round < 4; round++) begin
+      wait_cycles(300);
+      stats_read_all();
+    end
+  endtask
+
+  task automatic run_workload();
+    run_rate("workload", "cycles_per_packet", 4.0);
+    stats_case_check();
+    report_false_positives();
+  endtask
+
+  task automatic run_peak();
+    run_rate("peak", "peak_cycles_per_packet", 2.0, 1500, 1'b1);
+    stats_case_check();
+  endtask
+
   task automatic run_matches();
     run_rate("matches", "matches_cycles_per_packet", 0.0);
     send_hold     = 1'b0;
@@ -1300,6 +1614,7 @@
     ready_percent = 40;
     send(packet_count, 0);
     wait_done(100000);
+    stats_case_check();
   endtask
 
   // Table update while traffic runs
@@ -1309,9 +1624,11 @@
     load_case("update");
     power_on();
     load_tables();
-    send_hold     = 1'b1;
-    ready_percent = 85;
+    send_hold      = 1'b1;
+    ready_percent  = 85;
+    update_planned = 1'b1;
     send(packet_count, 0);
+    stats_read_all();
     while (send_next < update_start)
       @(negedge clk);
     for (int i = 0; i < update_count; i++) begin
@@ -1325,7 +1642,9 @@
     end
     update_end = $realtime;
     $display("update applied between %0t and %0t, %0d headers sent", update_begin, update_end, send_next);
+    stats_read_all();
     wait_done(200000);
+    stats_case_check();
     $display("update: %0d packets checked against expected, %0d against expected_new, %0d in the window (%0d old, %0d new only)",
              checked_old, checked_new, completed - checked_old - checked_new, window_old, window_new);
     if (checked_old < update_start / 2 || checked_new < 100)
@@ -1398,6 +1717,7 @@
       for (int i = 0; i < packet_count; i++) begin
         case_packets[i]  = {4'hb, 4'(bank), 8'(i), 104'd0};
         case_expected[i] = {4'hb, 4'(bank), 8'(i), 176'd0};
+        case_stats[i]    = {8'd0, 8'(MAX_PROBES), 16'd0};
       end
       first = completion_cycle.size();
       send(packet_count, 0);
@@ -1420,10 +1740,11 @@
     int          status;
     @(posedge pclk);
     #1.0 rst_n = 1'b1;
-    apb_access(1'b1, REG_DATA0 + 4, 32'h5a5a_0f0f, rdata, status);
+    apb_access(1'b1, REG_PASS_COUNT, 32'h5a5a_0f0f, rdata, status);
     if (status != APB_ERROR)
       fail($sformatf("access in the first pclk cycle after a core reset ended with status %0d, expected an error",
                      status));
+    stats_read(1, rdata);
     wait_core_reset_seen();
   endtask
 
@@ -1447,6 +1768,11 @@
     send(packet_count, 0);
     wait_cycles(900);
 
+    // counters near the top, so that the reset must clear the high bits too
+    for (int index = 0; index < STATS; index++)
+      stats_write(index, 32'hffff_c000);
+    stats_read_all();
+
     // reset in mid-traffic, with accesses during it
     while (!(hdr_valid === 1'b1 && hdr_ready === 1'b1 && res_valid === 1'b1))
       @(negedge clk);
@@ -1514,11 +1840,14 @@
       apb_read_check(REG_DATA0 + 4);
     end
 
-    // reload and run on
-    load_case("update");
+    // Both passes of the matches case from this reset give its model totals.
+    // The case also gives every bank passed probes, which the update case
+    // does not, so a verify queue left out of the reset shows here.
+    load_case("matches");
     load_tables();
-    send(300, 0);
+    send(2 * packet_count, 0);
     wait_done(200000);
+    stats_case_check();
   endtask
 
   // A presetn pulse between two pclk edges resets apb_port at one edge only.
@@ -1588,6 +1917,8 @@
     ready_percent = 70;
     send(packet_count, 0);
     wait_cycles(400);
+    stats_write(0, 32'h8000_0000);
+    stats_write(2, 32'h5a5a_5a5a);
 
     // APB reset during a register read and during a BANK_READ
     for (int round = 0; round < 2; round++) begin
@@ -1612,7 +1943,8 @@
       if (round == 1)
         void'(model_command({25'd0, 3'd6, CMD_BANK_READ}));
 
-      // the first access after the reset runs with its own result
+      // the first accesses after the reset read the counters
+      stats_read_all();
       apb_write(REG_DATA0 + 8, 32'hc3c3_0000 | round);
       apb_read_check(REG_DATA0 + 8);
       apb_read_check(REG_DATA0);
@@ -1692,6 +2024,92 @@
     scan_mode_resets();
   endtask
 
+  // Counter writes, wrap and both resets while traffic runs
+  task automatic run_stats();
+    logic [31:0] rdata;
+    int          status;
+    load_case("update");
+    power_on();
+    load_tables();
+    send_hold     = 1'b0;
+    valid_percent = 80;
+    ready_percent = 70;
+
+    // wrap in traffic, from a few events below 2^32
+    for (int index = 0; index < STATS; index++)
+      stats_write(index, 32'hffff_fff8 | 32'($urandom_range(7, 0)));
+    send(packet_count, 0);
+    for (int round = 0; round < 3; round++) begin
+      wait_cycles($urandom_range(300, 100));
+      stats_read_all();
+    end
+
+    // writes in traffic, the first of each counter near the top again
+    for (int round = 0; round < 2 * STATS; round++) begin
+      wait_cycles($urandom_range(200, 50));
+      stats_write(round % STATS, round < STATS ? 32'hffff_ff80 | 32'($urandom_range(127, 0)) : $urandom);
+      stats_read_all();
+    end
+    wait_done(200000);
+    stats_read_all();
+
+    // writes at rest read back exactly, and so do the counts after them
+    for (int index = 0; index < STATS; index++)
+      stats_write(index, $urandom);
+    stats_read_all();
+    send(300, 0);
+    wait_done(200000);
+    stats_read_all();
+
+    // APB resets alone in traffic, idle and cutting counter writes
+    send(packet_count, 0);
+    wait_cycles(300);
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (3) @(posedge pclk);
+    #1.0 presetn = 1'b1;
+    stats_read_all();
+    wait_cycles(150);
+    stats_write_cut(1, 32'h8000_0000, 1'b0);
+    stats_read_all();
+    wait_cycles(150);
+    stats_write_cut(2, 32'hffff_fffc, 1'b1);
+    stats_read_all();
+    wait_done(200000);
+    stats_read_all();
+
+    // core reset alone in traffic, cutting a counter write, then counters at 0
+    send(packet_count, 0);
+    wait_cycles(300);
+    fork
+      begin
+        apb_access(1'b1, REG_PROBE_COUNT, 32'h1234_5678, rdata, status);
+      end
+      begin
+        @(posedge apb_penable);
+        @(posedge pclk);
+        #1.0 rst_n = 1'b0;
+        #4.0 rst_n = 1'b1;
+      end
+    join
+    if (status != APB_ERROR)
+      fail($sformatf("PROBE_COUNT write cut by a core reset ended with status %0d, expected an error", status));
+    wait_core_reset_seen();
+    stats_read_all();
+    wait_clear(1'b1);
+    if (lost == 0)
+      fail("no header was in flight at the core reset");
+
+    // counting starts again from 0 with the reloaded tables
+    apb_write(REG_STATUS, CORE_RESET);
+    load_tables();
+    send(300, 0);
+    wait_cycles(250);
+    stats_read_all();
+    wait_done(200000);
+    stats_read_all();
+  endtask
+
   // --------------------------------------------------------------------------
   // Request and acknowledge handshake
   // --------------------------------------------------------------------------
@@ -2112,12 +2530,15 @@
       void'($urandom(seed));
     $display("classifier_tb: test %s, clk period %0.3f ns", test_name, period_ns);
     if (!(test_name inside {"basic", "workload", "peak", "matches", "update", "backpressure", "core_reset",
-                            "apb_reset", "reset_edges", "handshake", "reset_spacing"}))
+                            "apb_reset", "reset_edges", "handshake", "reset_spacing", "stats"}))
       fail($sformatf("unknown test %s", test_name));
     @(run_done);
     wait_cycles(20);
     if (res_valid !== 1'b0)
       fail("res_valid high after the last result");
+    stats_read_all();
+    $display("%0s: %s %08h, %s %08h, %s %08h", test_name, stats_names[0], stats_last[0], stats_names[1],
+             stats_last[1], stats_names[2], stats_last[2]);
     $display("%0s: %0d headers taken, %0d results, %0d lost to resets, %0d APB accesses, %0d cycles",
              test_name, accepted_total, completed, lost, apb_accesses, cycle);
     finish_run();
@@ -2134,7 +2555,7 @@
   initial begin
     #0.01;
     if (test_name == "workload") begin
-      run_rate("workload", "cycles_per_packet", 4.0);
+      run_workload();
       ->run_done;
     end
   end
@@ -2142,7 +2563,7 @@
   initial begin
     #0.01;
     if (test_name == "peak") begin
-      run_rate("peak", "peak_cycles_per_packet", 2.0, 1500);
+      run_peak();
       ->run_done;
     end
   end
@@ -2210,6 +2631,14 @@
       ->run_done;
     end
   end
+
+  initial begin
+    #0.01;
+    if (test_name == "stats") begin
+      run_stats();
+      ->run_done;
+    end
+  end
 
   // Watchdog, about twice the normal length of each run
   initial begin
