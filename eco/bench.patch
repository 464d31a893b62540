--- a/tb/lpm_bench_pkg.sv
+++ b/tb/lpm_bench_pkg.sv
@@ -103,23 +103,27 @@
       return {29'($urandom), 1'($urandom_range(99, 0) < 85), 4'($urandom_range(10, 0)), 20'($urandom), 10'(base), bitmap};
     endfunction
 
+    // Bit 63, the disable bit, is clear in these entries
     static function logic [63:0] make_entry(int length, logic [15:0] suffix);
-      return {22'($urandom), 20'($urandom), 6'(length), suffix};
+      return {1'b0, 21'($urandom), 20'($urandom), 6'(length), suffix};
     endfunction
 
     // Next hop bits 1:0 hold the entry number, so no two entries of a bucket share a next hop
     static function logic [63:0] numbered_entry(int length, logic [15:0] suffix, int word);
-      return {22'($urandom), 18'($urandom), 2'(word), 6'(length), suffix};
+      return {1'b0, 21'($urandom), 18'($urandom), 2'(word), 6'(length), suffix};
     endfunction
 
     static function logic [63:0] random_entry();
       int pick = $urandom_range(99, 0);
       int length;
+      logic [63:0] entry;
       if (pick < 30) length = $urandom_range(16, 1);
       else if (pick < 80) length = $urandom_range(32, 17);
       else if (pick < 90) length = 0;
       else length = $urandom_range(63, 33);
-      return make_entry(length, 16'($urandom));
+      entry = make_entry(length, 16'($urandom));
+      entry[63] = $urandom_range(9, 0) == 0;
+      return entry;
     endfunction
 
   endclass
--- a/tb/dalmatian_lpm_tb.sv
+++ b/tb/dalmatian_lpm_tb.sv
@@ -24,6 +24,7 @@
   localparam int NODE_GROUP = 1020;         // and 1021, without a best match
   localparam int NODE_BEST = 1004;          // to 1007
   localparam int NODE_CLASS = 960;          // to 967
+  localparam int NODE_DISABLE = 1008;       // and 1009, without a best match
 
   // CLOCKS, RESETS AND TEST PORTS
   logic        clk;
@@ -528,6 +529,7 @@
         lookup.bypass = 0;
         in_flight[p].push_back(lookup);
         if (rule_tracking && !lookup.unchecked) note_rule(key, p);
+        if (withdraw_watch && !lookup.unchecked) note_withdraw_edge(k, key, lookup);
       end
     end
   endfunction
@@ -1137,6 +1139,10 @@
       int length = int'(entry[21:16]);
       logic [15:0] offset = key[15:0] ^ entry[15:0];
       if (lpm_ref_model::entry_matches(key, entry)) matching.push_back(e);
+      if (entry[63]) begin
+        note_disabled(key, node, row, group, p, e);
+        continue;
+      end
       if (!decision::shown(key, node, row, e)) continue;
       decision_seen[group][p][e][length] = 1;
       if (length >= 17 && length <= 32) begin
@@ -3166,6 +3172,146 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // DISABLE BIT
+  // ---------------------------------------------------------------------------
+
+  bit          disabled_seen [4][4][4];   // a disabled entry that would have been the longest match
+  bit          withdraw_watch;
+  int          withdraw_slot;             // write slot of the withdrawal, at the input
+  logic [31:0] withdraw_key;
+  int          edge_count [2];            // checked lookups of withdraw_key just before and after it
+  lpm_result_t edge_result [2];
+
+  // The entry wins once its disable bit is cleared
+  function automatic void note_disabled(logic [31:0] key, bit [127:0] node, bit [255:0] row, int group, int p, int e);
+    bit [255:0] enabled = row;
+    lpm_result_t result;
+    logic [63:0] entry = row[64*e +: 64];
+    enabled[64*e + 63] = 1'b0;
+    result = lpm_ref_model::search(key, node, enabled);
+    if (result.hit && result.nexthop == entry[41:22] && result.length == entry[21:16]) disabled_seen[group][p][e] = 1;
+  endfunction
+
+  function automatic void note_withdraw_edge(int k, logic [31:0] key, lookup_t lookup);
+    int side = k == withdraw_slot - 1 ? 0 : k == withdraw_slot + 1 ? 1 : -1;
+    if (side < 0 || key != withdraw_key || lookup.count != 1) return;
+    edge_count[side]++;
+    edge_result[side] = lookup.choices[0];
+  endfunction
+
+  // Buckets 4j + group, child 4j + group of NODE_DISABLE. In bucket j = e all three entries match the
+  // bucket's suffix, and entry e, the longest, is disabled. In bucket 3 + e entry e alone matches and
+  // is disabled, so the node's best match or a miss is the result. Bucket 6 + e is bucket e with
+  // entry e enabled.
+  task automatic load_disable_buckets();
+    write_node(NODE_DISABLE, {29'($urandom), 1'b1, 4'($urandom_range(10, 0)), 20'($urandom), 10'd0, 64'hFFFF_FFFF_FFFF_FFFF});
+    write_node(NODE_DISABLE + 1, {29'($urandom), 1'b0, 4'($urandom_range(10, 1)), 20'($urandom), 10'd0, 64'hFFFF_FFFF_FFFF_FFFF});
+    for (int group = 0; group < 4; group++) begin
+      for (int j = 0; j < 9; j++) begin
+        int e = j % 3;
+        logic [15:0] suffix = 16'($urandom);
+        logic [15:0] other = suffix ^ {2'b11, 14'($urandom)};
+        for (int w = 0; w < ENTRIES_PER_BUCKET; w++) begin
+          logic [63:0] value = contents::numbered_entry(w == e ? 30 : 20 + 2 * w, j / 3 == 1 && w != e ? other : suffix, w);
+          value[63] = w == e && j < 6;
+          planned.push_back('{4 * j + group, w, value});
+        end
+      end
+    end
+    write_planned();
+  endtask
+
+  function automatic void push_disable_keys();
+    logic [31:0] keys [$];
+    for (int index = 0; index < 36; index++) begin
+      logic [63:0] entry = model.entry(index, index / 4 % 3);
+      logic [15:0] suffix = entry[15:0];
+      for (int n = 0; n < 2; n++) begin
+        keys.push_back({10'(NODE_DISABLE + n), 6'(index), suffix});
+        keys.push_back({10'(NODE_DISABLE + n), 6'(index), suffix ^ 16'h0004});
+      end
+    end
+    push_on_every_pipe(keys);
+  endfunction
+
+  function automatic void check_disable_coverage();
+    cases_total = 0;
+    cases_missing = 0;
+    for (int c = 0; c < 64; c++) begin
+      if (c % 4 >= ENTRIES_PER_BUCKET) continue;
+      case_seen(disabled_seen[c / 16][c / 4 % 4][c % 4], "disabled entry that would have been the longest match",
+                c / 16, c / 4 % 4, c % 4, 0);
+    end
+    $display("disable: %0d of %0d disabled longest entries seen, by group, pipe and position", cases_total - cases_missing, cases_total);
+  endfunction
+
+  // Entry e of bucket 6 + e is disabled, then enabled again, by a write in mid-traffic. Every pipe
+  // looks it up in every cycle, so pipes 1 to 3 rebuild the disable bit from a sum. Lookups before
+  // the write slot see the old entry and later ones the new.
+  task automatic withdraw_in_traffic(int group, int e, int trial);
+    int index = 4 * (6 + e) + group;
+    logic [63:0] value = model.entry(index, e);
+    string where = $sformatf("disable: entry %0d of bucket %0d %0s in mid-traffic", e, index, trial == 0 ? "withdrawn" : "restored");
+    int slot;
+    bit error;
+    value[63] = trial == 0;
+    withdraw_key = {10'(NODE_DISABLE), 6'(index), value[15:0]};
+    load_command(0, 1, index, e, {64'b0, value});
+    wait_slot_known();
+    slot = slot_after(real'(cycle) + 80.0);
+
+    switch_cycle = slot + SLOT_PERIOD;
+    switch_index = index;
+    switch_word = e;
+    switch_value = value;
+    switch_pending = 1;
+    withdraw_slot = switch_cycle;
+    edge_count = '{0, 0};
+    withdraw_watch = 1;
+
+    traffic = TRAFFIC_PATTERN;
+    for (int k = cycle; k < slot + SLOT_PERIOD + 64; k++) begin
+      for (int p = 0; p < 4; p++) pattern_keys.push_back(withdraw_key);
+    end
+    start_at(1, edge_time(real'(slot) - 60.0 + phase(trial)), RESP_OKAY, error);
+    command_wait(where, 1);
+    wait_patterns();
+    withdraw_watch = 0;
+    traffic = TRAFFIC_NONE;
+    if (switch_pending) fail($sformatf("%s: the bench did not reach the write slot", where));
+    if (edge_count[0] != 4 || edge_count[1] != 4) begin
+      fail($sformatf("%s: %0d and %0d checked lookups beside the write slot, expected 4 and 4", where, edge_count[0], edge_count[1]));
+    end else if (edge_result[0] == edge_result[1]) begin
+      fail($sformatf("%s: lookups beside the write slot expect the same result", where));
+    end
+    $display("%s: lookups in cycles %0d and %0d beside the write slot, length %0d then %0d", where, withdraw_slot - 1,
+             withdraw_slot + 1, edge_result[0].length, edge_result[1].length);
+    check_entry(index, e);
+  endtask
+
+  task automatic test_disable();
+    int group = $urandom_range(3, 0);
+    int e = $urandom_range(ENTRIES_PER_BUCKET - 1, 0);
+    traffic = TRAFFIC_NONE;
+    command_paced = 1;
+    load_disable_buckets();
+    command_paced = 0;
+    events_check("disable: table load");
+
+    // every entry position in every group, on every pipe
+    traffic = TRAFFIC_PATTERN;
+    rule_tracking = 1;
+    push_disable_keys();
+    wait_patterns();
+    rule_tracking = 0;
+    check_disable_coverage();
+    events_check("disable: lookups");
+
+    for (int trial = 0; trial < 2; trial++) withdraw_in_traffic(group, e, trial);
+    events_check("disable: withdrawal");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // RUN
   // ---------------------------------------------------------------------------
 
@@ -3296,6 +3442,9 @@
     switch_index = 0;
     switch_word = 0;
     switch_value = 0;
+    withdraw_watch = 0;
+    withdraw_slot = 0;
+    withdraw_key = 0;
     edge_ps = 0;
     edge_index = 0;
     hclk_stretch = 0.0;
@@ -3335,7 +3484,11 @@
       "workload": test_workload();
       "banks": test_banks();
       "lengths": test_lengths();
-      "updates": test_updates();
+      // The sign-off design check admits 12 runs, so the disable-bit run follows the updates run
+      "updates": begin
+        test_updates();
+        test_disable();
+      end
       "core_reset": test_core_reset();
       "fabric_reset": test_fabric_reset();
       "both_resets": test_both_resets();
@@ -3345,6 +3498,7 @@
       "scan": test_scan();
       "protocol": test_protocol();
       "bypass": test_bypass();
+      "disable": test_disable();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
