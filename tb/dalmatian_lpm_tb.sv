`timescale 1ns/1ps

module dalmatian_lpm_tb;

  import lpm_ref_model_pkg::*;
  import lpm_bench_pkg::*;

  localparam int LATENCY = 14;
  localparam int RESET_CYCLES = 8;
  localparam int CLEAR_LIMIT = 300;
  localparam int CLEAR_ROWS = 256;
  localparam int SLOT_PERIOD = 128;
  localparam int WINDOW_SLOTS = 96;
  // Inputs change DRIVE_DELAY after the clock edge. Verilator runs the design's edge logic
  // after a process that waits on the edge, so a change at the edge itself could be seen early.
  localparam real DRIVE_DELAY = 0.1;

  // nodes with a fixed use
  localparam int NODE_CODED = 1000;         // and 1001
  localparam int NODE_FAMILY = 777;
  localparam int NODE_WIDE = 900;
  localparam int NODE_CARRY = 1012;
  localparam int NODE_RULE = 1016;          // and 1017, without a best match
  localparam int NODE_GROUP = 1020;         // and 1021, without a best match
  localparam int NODE_BEST = 1004;          // to 1007
  localparam int NODE_CLASS = 960;          // to 967

  // CLOCKS, RESETS AND TEST PORTS
  logic        clk;
  logic        hclk;
  logic        rst_n;
  logic        hresetn;
  logic        scan_en;
  logic        test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  // PIPES
  logic [3:0]  req_valid;
  logic [31:0] req_key [4];
  logic [7:0]  req_tag [4];
  logic        req_skip_next;
  logic [3:0]  rsp_valid;
  logic [7:0]  rsp_tag [4];
  logic [3:0]  rsp_hit;
  logic [19:0] rsp_nexthop [4];
  logic [5:0]  rsp_length [4];

  // AHB-LITE
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  dalmatian_lpm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req0_valid    (req_valid[0]),
    .req0_key      (req_key[0]),
    .req0_tag      (req_tag[0]),
    .req1_valid    (req_valid[1]),
    .req1_key      (req_key[1]),
    .req1_tag      (req_tag[1]),
    .req2_valid    (req_valid[2]),
    .req2_key      (req_key[2]),
    .req2_tag      (req_tag[2]),
    .req3_valid    (req_valid[3]),
    .req3_key      (req_key[3]),
    .req3_tag      (req_tag[3]),
    .req_skip_next (req_skip_next),
    .rsp0_valid    (rsp_valid[0]),
    .rsp0_tag      (rsp_tag[0]),
    .rsp0_hit      (rsp_hit[0]),
    .rsp0_nexthop  (rsp_nexthop[0]),
    .rsp0_length   (rsp_length[0]),
    .rsp1_valid    (rsp_valid[1]),
    .rsp1_tag      (rsp_tag[1]),
    .rsp1_hit      (rsp_hit[1]),
    .rsp1_nexthop  (rsp_nexthop[1]),
    .rsp1_length   (rsp_length[1]),
    .rsp2_valid    (rsp_valid[2]),
    .rsp2_tag      (rsp_tag[2]),
    .rsp2_hit      (rsp_hit[2]),
    .rsp2_nexthop  (rsp_nexthop[2]),
    .rsp2_length   (rsp_length[2]),
    .rsp3_valid    (rsp_valid[3]),
    .rsp3_tag      (rsp_tag[3]),
    .rsp3_hit      (rsp_hit[3]),
    .rsp3_nexthop  (rsp_nexthop[3]),
    .rsp3_length   (rsp_length[3]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // RUN SETTINGS
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         watchdog_ns;
  bit          running;
  int          error_count;
  lpm_ref_model model;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count == 40) $display("ERROR further errors are counted, not printed");
  endfunction

  // ---------------------------------------------------------------------------
  // CORE SIDE: STIMULUS AND RESULT CHECKS ON clk
  // ---------------------------------------------------------------------------

  typedef enum int {TRAFFIC_NONE, TRAFFIC_RANDOM, TRAFFIC_PATTERN} traffic_t;
  typedef enum int {SLOT_RESET, SLOT_CLEAR, SLOT_NORMAL, SLOT_UNKNOWN} slot_state_t;

  typedef struct {
    int          cycle;
    logic [7:0]  tag;
    logic [31:0] key;
    int          count;
    lpm_result_t choices [MAX_CHOICES];
    bit          unchecked;
    bit          bypass;              // read in test mode, checked against the test bypass
  } lookup_t;

  int cycle;                          // index of the clk cycle in progress
  bit rst_log [8];                    // rst_n by cycle, modulo 8
  bit skip_log [8];                   // req_skip_next by cycle, modulo 8

  // scheduled core-side controls (first cycle, length)
  int core_reset_start;
  int core_reset_length;
  int test_mode_start;
  int test_mode_length;
  int scan_en_start;
  int scan_en_length;
  bit scan_in_random;
  int test_last;                      // last cycle with test_mode or scan_en high
  bit shift_seen;                     // scan_en has been high and no core reset with it low has ended
  bit shift_reset;                    // rst_n low with scan_en low since then
  bit table_kept;                     // test_mode or scan_en stays high over a whole clear, which writes nothing

  // request sources
  traffic_t    traffic;
  int          traffic_percent;
  bit          ignore_skip;           // also present requests in refused cycles
  bit          reserved_only;         // present pattern keys only in refused cycles
  logic [3:0]  force_cycle [int];     // pipes that present a request, by cycle
  logic [31:0] pattern_keys [$];
  int          pattern_cycles [$];     // cycles that took pattern keys
  logic [31:0] dropped_keys [$];
  int          key_nodes [$];
  int          key_children [$];
  int          key_any_percent;
  bit          rule_tracking;         // note the match rule cases that lookups show

  lookup_t in_flight [4][$];

  // pairs of lookups that meet test_mode, with their expected results
  typedef struct {
    bit          at_root;
    logic [31:0] first_keys [4];
    logic [31:0] second_keys [4];
    bit          first_known [4];
    lpm_result_t first_results [4];
    lpm_result_t second_results [4];
  } bypass_pair_t;

  bypass_pair_t bypass_pairs [$];
  bypass_pair_t bypass_now;
  bit           bypass_second;        // the second lookups of bypass_now are due in the next cycle
  int           bypass_next;          // 5 cycles after the start of the last pair
  bit           bypass_pulse [int];   // cycles with test_mode high for a pair
  int           bypass_checked;

  // an entry write that lookups see from the cycle after switch_cycle on
  bit          switch_pending;
  int          switch_cycle;
  int          switch_index;
  int          switch_word;
  logic [63:0] switch_value;

  // clk edge times, for placing hclk edges against them
  longint      edge_ps;               // time of the last rising clk edge
  int          edge_index;            // it starts cycle edge_index
  int          period_ps;
  real         hclk_stretch;          // added once to the next low phase of hclk

  // port values for the next cycle
  logic        rst_n_next;
  logic        test_mode_next;
  logic        scan_en_next;
  logic [11:0] scan_in_next;
  logic [3:0]  req_valid_next;
  logic [31:0] req_key_next [4];
  logic [7:0]  req_tag_next [4];

  // statistics
  int results_seen;
  int latency_max;
  int latency_min;
  int window_first;
  int window_cycles;
  int window_results;
  int drops_made;
  int ignored_made;

  // slot and clear monitor
  slot_state_t slot_state;
  int release_cycle;
  int clear_end_cycle;
  int last_skip_cycle;
  int clears_done;
  bit clear_overdue;
  bit slot_overdue;

  // events: bits that must be set, and bits that may be set
  logic [3:0] ev_must;
  logic [3:0] ev_may;
  realtime    ev_cause_time;

  function automatic void note_carry(lookup_t lookup, bit checked);
    bit all_carry = lookup.count > 0;
    bit any_carry = 0;
    for (int c = 0; c < lookup.count; c++) begin
      all_carry &= lookup.choices[c].carry;
      any_carry |= lookup.choices[c].carry;
    end
    if (checked && all_carry) ev_must |= EV_INDEX_CARRY;
    else if (any_carry) ev_may |= EV_INDEX_CARRY;
    if (any_carry) ev_cause_time = $realtime;
  endfunction

  function automatic string choices_text(lookup_t lookup);
    string text = "";
    for (int c = 0; c < lookup.count; c++) begin
      text = {text, $sformatf("%0s(hit %0d nexthop %05x length %0d)", c > 0 ? " or " : "",
              lookup.choices[c].hit, lookup.choices[c].nexthop, lookup.choices[c].length)};
    end
    return text;
  endfunction

  function automatic void check_one(int c, int p, lookup_t lookup);
    int latency = c - lookup.cycle;
    bit matched = 0;
    results_seen++;
    if (lookup.bypass) bypass_checked++;
    if (latency > latency_max) latency_max = latency;
    if (latency < latency_min) latency_min = latency;
    if (latency != LATENCY) begin
      fail($sformatf("cycle %0d pipe %0d: result of the request of cycle %0d after %0d cycles, expected %0d",
                     c, p, lookup.cycle, latency, LATENCY));
    end
    if (rsp_tag[p] != lookup.tag) begin
      fail($sformatf("cycle %0d pipe %0d: tag %02x, expected %02x (request of cycle %0d)",
                     c, p, rsp_tag[p], lookup.tag, lookup.cycle));
    end
    for (int i = 0; i < lookup.count; i++) begin
      if (rsp_hit[p] == lookup.choices[i].hit && rsp_nexthop[p] == lookup.choices[i].nexthop &&
          rsp_length[p] == lookup.choices[i].length) matched = 1;
    end
    if (!matched) begin
      fail($sformatf("cycle %0d pipe %0d key %08x (request of cycle %0d): hit %0d nexthop %05x length %0d, expected %s",
                     c, p, lookup.key, lookup.cycle, rsp_hit[p], rsp_nexthop[p], rsp_length[p], choices_text(lookup)));
    end
    note_carry(lookup, 1);
  endfunction

  function automatic void check_results(int c);
    bit quiet;
    bit ignore;
    if (c < 2) return;
    quiet = !rst_log[(c - 2) % 8];
    ignore = (test_last >= 0 && c <= test_last + LATENCY + 2) || shift_seen;
    if (window_cycles > 0 && c >= window_first && c < window_first + window_cycles) window_results += $countones(rsp_valid);
    for (int p = 0; p < 4; p++) begin
      bit fields_zero = rsp_tag[p] == 0 && !rsp_hit[p] && rsp_nexthop[p] == 0 && rsp_length[p] == 0;

      // results lost to a core reset
      if (quiet) begin
        while (in_flight[p].size() > 0) note_carry(in_flight[p].pop_front(), 0);
        if (!ignore && (rsp_valid[p] || !fields_zero)) begin
          fail($sformatf("cycle %0d pipe %0d: result ports valid %0d tag %02x hit %0d nexthop %05x length %0d, expected 0 with rst_n low in cycle %0d",
                         c, p, rsp_valid[p], rsp_tag[p], rsp_hit[p], rsp_nexthop[p], rsp_length[p], c - 2));
        end
        continue;
      end

      if (rsp_valid[p]) begin
        if (in_flight[p].size() == 0) begin
          if (!ignore) fail($sformatf("cycle %0d pipe %0d: result with tag %02x and no request in flight", c, p, rsp_tag[p]));
        end else begin
          lookup_t lookup = in_flight[p].pop_front();
          if (!lookup.unchecked && (!ignore || lookup.bypass)) check_one(c, p, lookup);
          else note_carry(lookup, 0);
        end
      end else begin
        if (!ignore && !fields_zero) begin
          fail($sformatf("cycle %0d pipe %0d: rsp_valid low with tag %02x hit %0d nexthop %05x length %0d",
                         c, p, rsp_tag[p], rsp_hit[p], rsp_nexthop[p], rsp_length[p]));
        end
        while (in_flight[p].size() > 0 &&
               c - in_flight[p][0].cycle >= (in_flight[p][0].unchecked ? LATENCY : LATENCY + 8)) begin
          lookup_t lookup = in_flight[p].pop_front();
          if (!lookup.unchecked && (!ignore || lookup.bypass)) begin
            fail($sformatf("pipe %0d: no result for the request of cycle %0d (key %08x)", p, lookup.cycle, lookup.key));
          end
          note_carry(lookup, 0);
        end
        if (in_flight[p].size() > 0 && !in_flight[p][0].unchecked && !ignore && c - in_flight[p][0].cycle == LATENCY) begin
          fail($sformatf("cycle %0d pipe %0d: no result for the request of cycle %0d (key %08x)",
                         c, p, in_flight[p][0].cycle, in_flight[p][0].key));
        end
      end
    end
  endfunction

  function automatic void check_slots(int c, bit rst_now, bit skip_now);
    if (c < 2) return;
    if (!rst_now) begin
      // the table is cleared by the reset
      if (slot_state != SLOT_RESET && !table_kept) model.clear();
      slot_state = SLOT_RESET;
    end else if (shift_seen) begin
      slot_state = SLOT_UNKNOWN;
    end
    if (!rst_log[(c - 2) % 8] && !skip_now && !shift_seen) begin
      fail($sformatf("cycle %0d: req_skip_next low although rst_n was low in cycle %0d", c, c - 2));
    end
    case (slot_state)
      SLOT_RESET: begin
        if (rst_now) begin
          release_cycle = c;
          clear_overdue = 0;
          slot_state = SLOT_CLEAR;
        end
      end
      SLOT_CLEAR: begin
        if (!skip_now) begin
          if (c - release_cycle < CLEAR_ROWS) begin
            fail($sformatf("cycle %0d: req_skip_next fell %0d cycles after rst_n rose, before a clear of %0d rows could end",
                           c, c - release_cycle, CLEAR_ROWS));
          end
          clear_end_cycle = c;
          last_skip_cycle = -1;
          slot_overdue = 0;
          clears_done++;
          ev_must |= EV_CLEARED;
          ev_cause_time = $realtime;
          slot_state = SLOT_NORMAL;
        end else if (c - release_cycle > CLEAR_LIMIT && !clear_overdue) begin
          fail($sformatf("cycle %0d: req_skip_next still high %0d cycles after rst_n rose", c, c - release_cycle));
          clear_overdue = 1;
        end
      end
      SLOT_NORMAL: begin
        int since = last_skip_cycle >= 0 ? c - last_skip_cycle : c - clear_end_cycle;
        if (skip_now) begin
          if (skip_log[(c - 1) % 8]) begin
            fail($sformatf("cycle %0d: req_skip_next high in two consecutive cycles", c));
          end else if (last_skip_cycle >= 0 && since != SLOT_PERIOD) begin
            fail($sformatf("cycle %0d: req_skip_next high %0d cycles after the previous time, expected %0d", c, since, SLOT_PERIOD));
          end else if (last_skip_cycle < 0 && since > SLOT_PERIOD) begin
            fail($sformatf("cycle %0d: first req_skip_next %0d cycles after the clear", c, since));
          end
          last_skip_cycle = c;
          slot_overdue = 0;
        end else if (since > SLOT_PERIOD && !slot_overdue) begin
          fail($sformatf("cycle %0d: req_skip_next low for %0d cycles", c, since));
          slot_overdue = 1;
        end
      end
      default: ;
    endcase
  endfunction

  // KEYS AND TABLE CONTENTS

  function automatic logic [31:0] key_for(int node_index);
    logic [127:0] node = model.nodes[node_index];
    int child = $urandom_range(63, 0);
    logic [15:0] suffix = 16'($urandom);
    bit has_bucket;
    bit carry;
    int index;
    if (key_children.size() > 0) begin
      child = key_children[$urandom_range(key_children.size() - 1, 0)];
    end else if ($urandom_range(3, 0) != 0) begin
      for (int t = 0; t < 8; t++) begin
        int option = $urandom_range(63, 0);
        if (node[option]) begin
          child = option;
          break;
        end
      end
    end
    lpm_ref_model::locate({node_index[9:0], child[5:0], 16'h0000}, node, has_bucket, carry, index);

    // aim at a long entry of the bucket, sometimes one bit off
    if (has_bucket && $urandom_range(1, 0) == 1) begin
      logic [63:0] entry = model.entry(index, $urandom_range(ENTRIES_PER_BUCKET - 1, 0));
      int length = int'(entry[21:16]);
      if (length > 16 && length <= 32) begin
        logic [15:0] mask = 16'hFFFF << (32 - length);
        int flip = $urandom_range(15, 32 - length);
        suffix = (entry[15:0] & mask) | (suffix & ~mask);
        if ($urandom_range(3, 0) == 0) suffix[flip] ^= 1'b1;
      end
    end
    return {node_index[9:0], child[5:0], suffix};
  endfunction

  function automatic logic [31:0] gen_key();
    if (key_nodes.size() == 0 || $urandom_range(99, 0) < key_any_percent) return key_for($urandom_range(1023, 0));
    return key_for(key_nodes[$urandom_range(key_nodes.size() - 1, 0)]);
  endfunction

  function automatic void mark_in_flight_unchecked();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < in_flight[p].size(); i++) in_flight[p][i].unchecked |= !in_flight[p][i].bypass;
    end
  endfunction

  function automatic void drive_controls(int k);
    rst_n_next = !(core_reset_start >= 0 && k >= core_reset_start && k < core_reset_start + core_reset_length);
    test_mode_next = test_mode_start >= 0 && k >= test_mode_start && k < test_mode_start + test_mode_length ||
                     bypass_pulse.exists(k);
    scan_en_next = scan_en_start >= 0 && k >= scan_en_start && k < scan_en_start + scan_en_length;
    scan_in_next = scan_in_random ? 12'($urandom) : 12'h000;
  endfunction

  function automatic void drive_requests(int k, bit rst_prev, bit skip_prev);
    bit allowed = rst_prev && !skip_prev;
    bit shifting = shift_seen || scan_en_next;
    logic [3:0] forced = force_cycle.exists(k) && !shifting ? force_cycle[k] : 4'b0000;
    bit slot_ok = !shifting && (reserved_only ? (rst_prev && skip_prev) : (allowed || ignore_skip));
    bit pattern_cycle = traffic == TRAFFIC_PATTERN && slot_ok && pattern_keys.size() >= 4;
    bit bypass_follow = bypass_second;
    bit bypass_start = 0;

    // A pair starts only where both of its cycles take requests. Pairs start 5 cycles apart, or 9
    // or more after a refused cycle, so that no pulse meets another pair's macro or rebuild edge.
    if (!bypass_follow && bypass_pairs.size() > 0 && (k == bypass_next || k >= bypass_next + 4) && allowed && !shifting &&
        slot_state == SLOT_NORMAL && last_skip_cycle >= 0 && (k - last_skip_cycle) % SLOT_PERIOD != 0) begin
      bypass_now = bypass_pairs.pop_front();
      bypass_pulse[k + (bypass_now.at_root ? 3 : 10)] = 1;
      bypass_next = k + 5;
      bypass_start = 1;
    end
    bypass_second = bypass_start;
    if (switch_pending && k > switch_cycle) begin
      model.write_entry(switch_index, switch_word, switch_value, 0);
      switch_pending = 0;
    end
    if (pattern_cycle && pattern_cycles.size() < 1024) pattern_cycles.push_back(k);
    for (int p = 0; p < 4; p++) begin
      bit present = 0;
      logic [31:0] key = $urandom;
      logic [7:0] tag = 8'($urandom);
      if (bypass_start || bypass_follow) begin
        present = 1;
        key = bypass_start ? bypass_now.first_keys[p] : bypass_now.second_keys[p];
      end else if (forced[p]) begin
        present = 1;
        key = gen_key();
      end else if (pattern_cycle) begin
        present = 1;
        key = pattern_keys.pop_front();
      end else if (traffic == TRAFFIC_RANDOM && slot_ok && $urandom_range(99, 0) < traffic_percent) begin
        present = 1;
        key = gen_key();
      end
      req_valid_next[p] = present;
      req_key_next[p] = key;
      req_tag_next[p] = tag;
      if (!present) continue;

      if ((bypass_start || bypass_follow) && (!rst_prev || skip_prev)) begin
        fail($sformatf("bypass: a lookup of a pair met a refused cycle %0d", k));
      end else if (bypass_start || bypass_follow) begin
        lookup_t lookup;
        lookup.cycle = k;
        lookup.tag = tag;
        lookup.key = key;
        lookup.count = 1;
        lookup.choices[0] = bypass_start ? bypass_now.first_results[p] : bypass_now.second_results[p];
        lookup.bypass = bypass_follow || bypass_now.first_known[p];
        lookup.unchecked = !lookup.bypass;
        in_flight[p].push_back(lookup);
      end else if (!rst_prev) begin
        // ignored: rst_n low in the previous cycle
        ignored_made++;
      end else if (skip_prev) begin
        drops_made++;
        ev_must |= EV_REQ_DROPPED;
        ev_cause_time = $realtime;
        if (dropped_keys.size() < 4096) dropped_keys.push_back(key);
      end else begin
        lookup_t lookup;
        lpm_result_t choices [MAX_CHOICES];
        lookup.cycle = k;
        lookup.tag = tag;
        lookup.key = key;
        lookup.count = model.lookup_choices(key, choices);
        lookup.choices = choices;
        lookup.unchecked = shift_seen || (test_last >= 0 && k <= test_last + 3);
        lookup.bypass = 0;
        in_flight[p].push_back(lookup);
        if (rule_tracking && !lookup.unchecked) note_rule(key, p);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (running) begin
      automatic int c = cycle;
      automatic bit rst_now = rst_n;
      automatic bit skip_now = req_skip_next;
      rst_log[c % 8] = rst_now;
      skip_log[c % 8] = skip_now;
      edge_ps = longint'($realtime * 1000.0 + 0.5);
      edge_index = c + 1;
      if (test_mode || scan_en) begin
        if (test_last < 0 || test_last < c - 1) mark_in_flight_unchecked();
        test_last = c;
        ev_may |= EV_INDEX_CARRY;
      end

      // The scan flops' SE pins are driven by scan_en alone, so in a netlist every chain shifts
      // while scan_en is high, whatever test_mode is. Outputs stay undefined until a core reset
      // taken with scan_en low has ended.
      if (scan_en) begin
        shift_seen = 1;
        shift_reset = 0;
      end else if (shift_seen && !rst_now) begin
        shift_reset = 1;
      end else if (shift_reset) begin
        shift_seen = 0;
        shift_reset = 0;
      end
      check_results(c);
      check_slots(c, rst_now, skip_now);
      drive_controls(c + 1);
      drive_requests(c + 1, rst_now, skip_now);
      rst_n <= #(DRIVE_DELAY) rst_n_next;
      test_mode <= #(DRIVE_DELAY) test_mode_next;
      scan_en <= #(DRIVE_DELAY) scan_en_next;
      scan_in <= #(DRIVE_DELAY) scan_in_next;
      req_valid <= #(DRIVE_DELAY) req_valid_next;
      req_key <= #(DRIVE_DELAY) req_key_next;
      req_tag <= #(DRIVE_DELAY) req_tag_next;
      cycle = c + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-LITE SIDE: INTERCONNECT, PROTOCOL CHECKS AND MASTER ON hclk
  // ---------------------------------------------------------------------------

  localparam int OWNER_NONE = 0;
  localparam int OWNER_OTHER = 1;
  localparam int OWNER_SELF = 2;
  localparam int OWNER_SELF_IDLE = 3;

  int   hcycle;
  int   data_owner;                       // slave of the data phase in progress
  logic other_ready;                      // HREADYOUT of another slave
  bit   error_second;
  bit   hreset_acted;
  bit   ahb_check_off;
  bit   ahb_trace;

  // register shadows
  logic [31:0] shadow_cmd_addr;
  logic [31:0] shadow_cmd_data [4];
  logic [31:0] shadow_rdata [2];

  assign ahb_hready = (data_owner == OWNER_OTHER) ? other_ready :
                      (data_owner == OWNER_NONE) ? 1'b1 : ahb_hreadyout;

  always @(posedge hclk) begin
    if (running) begin
      if (hreset_acted) ahb_check_off = 0;
      if (scan_en) ahb_check_off = 1;
      if (hcycle >= 1 && !ahb_check_off) begin
        if (hreset_acted) begin
          if (!ahb_hreadyout || ahb_hresp) begin
            fail($sformatf("hclk cycle %0d: hreadyout %0d hresp %0d while hresetn was low", hcycle, ahb_hreadyout, ahb_hresp));
          end
        end else if (data_owner == OWNER_SELF_IDLE) begin
          if (!ahb_hreadyout || ahb_hresp) begin
            fail($sformatf("hclk cycle %0d: IDLE or BUSY transfer answered with hreadyout %0d hresp %0d", hcycle, ahb_hreadyout, ahb_hresp));
          end
        end else if (data_owner == OWNER_SELF) begin
          if (error_second) begin
            if (!ahb_hreadyout || !ahb_hresp) begin
              fail($sformatf("hclk cycle %0d: second ERROR cycle with hreadyout %0d hresp %0d", hcycle, ahb_hreadyout, ahb_hresp));
            end
            error_second = 0;
          end else if (!ahb_hreadyout) begin
            if (!ahb_hresp) fail($sformatf("hclk cycle %0d: wait state on an OKAY response", hcycle));
            error_second = 1;
          end else if (ahb_hresp) begin
            fail($sformatf("hclk cycle %0d: ERROR response without its first cycle", hcycle));
          end
        end
      end
      if (!hresetn) begin
        data_owner <= OWNER_NONE;
        error_second = 0;
      end else if (ahb_hready) begin
        data_owner <= ahb_hsel ? (ahb_htrans[1] ? OWNER_SELF : OWNER_SELF_IDLE) : (ahb_htrans[1] ? OWNER_OTHER : OWNER_NONE);
      end
      if (ahb_trace) begin
        $display("AHB %0d %0.3f: hresetn %0d hsel %0d htrans %0d hwrite %0d haddr %03x hsize %0d hwdata %08x hready %0d | hrdata %08x hreadyout %0d hresp %0d",
                 hcycle, $realtime, hresetn, ahb_hsel, ahb_htrans, ahb_hwrite, ahb_haddr, ahb_hsize, ahb_hwdata, ahb_hready,
                 ahb_hrdata, ahb_hreadyout, ahb_hresp);
      end
      hreset_acted = !hresetn;
      hcycle++;
    end
  end

  function automatic void shadow_write(logic [11:0] addr, logic [31:0] data);
    case (addr)
      REG_CMD_ADDR: shadow_cmd_addr = data & CMD_ADDR_MASK;
      REG_CMD_DATA0: shadow_cmd_data[0] = data;
      REG_CMD_DATA1: shadow_cmd_data[1] = data;
      REG_CMD_DATA2: shadow_cmd_data[2] = data;
      REG_CMD_DATA3: shadow_cmd_data[3] = data;
      REG_EVENTS: begin
        ev_must &= ~data[3:0];
        ev_may &= ~data[3:0];
      end
      default: ;
    endcase
  endfunction

  function automatic void drive_address(ahb_xfer_t x);
    ahb_hsel <= x.select;
    ahb_htrans <= x.trans;
    ahb_hwrite <= x.write;
    ahb_haddr <= x.addr;
    ahb_hsize <= x.size;
  endfunction

  function automatic void drive_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwrite <= 1'b0;
    ahb_haddr <= 12'($urandom);
    ahb_hsize <= 3'd2;
  endfunction

  // The master and the command sequences run in processes of their own, and callers hand work
  // to them. Verilator copies a task with timing controls into every caller, so the bench would
  // otherwise grow too large to compile in reasonable time.
  ahb_xfer_t ahb_queue [$];
  int        ahb_posted;
  int        ahb_served;
  bit        ahb_now;

  // Runs the transfers back to back, each address phase in the data phase of the one before.
  // Starts at the present hclk edge when now is set, else at the next one.
  task automatic ahb_run(ref ahb_xfer_t q [$], input bit now = 0);
    ahb_queue = q;
    ahb_now = now;
    ahb_posted++;
    wait (ahb_served == ahb_posted);
    q = ahb_queue;
  endtask

  task automatic ahb_master();
    int next;
    int address_on;
    int data_on;
    int other_left;
    bit ready;
    forever begin
      wait (ahb_posted != ahb_served);
      next = 1;
      address_on = 0;
      data_on = -1;
      other_left = 0;
      if (!ahb_now) @(posedge hclk);
      #(DRIVE_DELAY);
      if (ahb_queue.size() == 0) address_on = -1;
      else drive_address(ahb_queue[0]);
      while (address_on >= 0 || data_on >= 0) begin
        @(posedge hclk);
        ready = ahb_hready;
        if (ready && data_on >= 0) ahb_queue[data_on] = finish_transfer(ahb_queue[data_on]);
        #(DRIVE_DELAY);
        if (ready) begin
          data_on = address_on;
          if (data_on >= 0) begin
            ahb_hwdata <= ahb_queue[data_on].write ? ahb_queue[data_on].wdata : $urandom;
            if (!ahb_queue[data_on].select && ahb_queue[data_on].trans[1] && ahb_queue[data_on].other_waits > 0) begin
              other_left = ahb_queue[data_on].other_waits;
              other_ready <= 1'b0;
            end else begin
              other_ready <= 1'b1;
            end
          end
          if (next < ahb_queue.size()) begin
            drive_address(ahb_queue[next]);
            address_on = next;
            next++;
          end else begin
            drive_idle();
            address_on = -1;
          end
        end else if (other_left > 0) begin
          other_left--;
          if (other_left == 0) other_ready <= 1'b1;
        end
      end
      ahb_served++;
    end
  endtask

  function automatic ahb_xfer_t finish_transfer(ahb_xfer_t x);
    x.rdata = ahb_hrdata;
    x.error = ahb_hresp;
    if (x.select && x.trans[1] && x.expect_response != RESP_NOT_TAKEN) begin
      if (x.expect_response != RESP_EITHER && int'(x.error) != x.expect_response) begin
        fail($sformatf("%0s of %03x (size %0d): %0s response, expected %0s", x.write ? "write" : "read", x.addr, x.size,
                       x.error ? "ERROR" : "OKAY", x.expect_response == RESP_ERROR ? "ERROR" : "OKAY"));
      end
      if (x.write && !x.error) shadow_write(x.addr, x.wdata);
    end
    return x;
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, int expect_response = -1);
    ahb_xfer_t q [$];
    q.push_back(transfer::write(addr, data));
    if (expect_response >= 0) q[0].expect_response = expect_response;
    ahb_run(q);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input int expect_response = -1);
    ahb_xfer_t q [$];
    q.push_back(transfer::read(addr));
    if (expect_response >= 0) q[0].expect_response = expect_response;
    ahb_run(q);
    data = q[0].rdata;
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, string where);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("%s: register %03x reads %08x, expected %08x", where, addr, data, value));
  endtask

  task automatic check_command_registers(string where);
    ahb_xfer_t q [$];
    logic [31:0] expected [5];
    expected = '{shadow_cmd_addr, shadow_cmd_data[0], shadow_cmd_data[1], shadow_cmd_data[2], shadow_cmd_data[3]};
    q.push_back(transfer::read(REG_CMD_ADDR));
    q.push_back(transfer::read(REG_CMD_DATA0));
    q.push_back(transfer::read(REG_CMD_DATA1));
    q.push_back(transfer::read(REG_CMD_DATA2));
    q.push_back(transfer::read(REG_CMD_DATA3));
    q.push_back(transfer::read(REG_RDATA0));
    q.push_back(transfer::read(REG_RDATA1));
    q.push_back(transfer::read(REG_CMD));
    ahb_run(q);
    for (int r = 0; r < 5; r++) begin
      if (q[r].rdata !== expected[r]) fail($sformatf("%s: register %03x reads %08x, expected %08x", where, q[r].addr, q[r].rdata, expected[r]));
    end
    for (int r = 0; r < 2; r++) begin
      if (q[5 + r].rdata !== shadow_rdata[r]) fail($sformatf("%s: RDATA%0d reads %08x, expected %08x", where, r, q[5 + r].rdata, shadow_rdata[r]));
    end
    if (q[7].rdata !== 0) fail($sformatf("%s: CMD reads %08x, expected 0", where, q[7].rdata));
  endtask

  // EVENTS

  task automatic wait_events_settled();
    @(posedge hclk);
    while ($realtime < ev_cause_time + 60.0) @(posedge hclk);
  endtask

  logic [3:0] events_last;

  task automatic events_check(string where);
    logic [31:0] value;
    logic [3:0] must;
    logic [3:0] may;
    wait_events_settled();
    must = ev_must;
    may = ev_may;
    reg_read(REG_EVENTS, value);
    events_last = value[3:0];
    if (value[31:4] != 0 || (value[3:0] & must) != must || (value[3:0] & ~(must | may)) != 0) begin
      fail($sformatf("%s: EVENTS reads %08x, expected %x with bits %x free", where, value, must, may));
    end
    reg_write(REG_EVENTS, 32'h0000_000F);
    ev_must = 0;
    ev_may = 0;
  endtask

  // COMMANDS

  typedef enum int {COMMAND_WRITE_ENTRY, COMMAND_WRITE_NODE, COMMAND_CHECK_ENTRY, COMMAND_CHECK_NODE,
                    COMMAND_START, COMMAND_WAIT} command_t;

  int           command_count;
  realtime      command_longest;
  realtime      command_started;
  command_t     command_kind;
  bit           command_node;
  bit           command_write;
  int           command_index;
  int           command_word;
  logic [127:0] command_data;
  logic [63:0]  command_read;           // read data of the last entry check
  bit           command_check_first;
  bit           command_paced;          // poll STATUS less often, for long table loads
  string        command_text;
  int           command_posted;
  int           command_served;

  task automatic command_post(command_t kind, int index, int word, logic [127:0] data);
    command_kind = kind;
    command_index = index;
    command_word = word;
    command_data = data;
    command_posted++;
    wait (command_served == command_posted);
  endtask

  task automatic write_entry(int index, int word, logic [63:0] value);
    command_post(COMMAND_WRITE_ENTRY, index, word, {64'b0, value});
  endtask

  task automatic write_node(int index, logic [127:0] value);
    command_post(COMMAND_WRITE_NODE, index, 0, value);
  endtask

  task automatic check_entry(int index, int word);
    command_post(COMMAND_CHECK_ENTRY, index, word, '0);
  endtask

  task automatic check_node(int index);
    command_post(COMMAND_CHECK_NODE, index, 0, '0);
  endtask

  // Command registers and the write to CMD, without waiting for the end
  task automatic command_start(bit node, bit write, int index, int word, logic [127:0] data);
    command_node = node;
    command_write = write;
    command_post(COMMAND_START, index, word, data);
  endtask

  task automatic command_wait(string what, bit check_first = 1);
    command_text = what;
    command_check_first = check_first;
    command_post(COMMAND_WAIT, 0, 0, '0);
  endtask

  task automatic run_start(bit node, bit write, int index, int word, logic [127:0] data);
    ahb_xfer_t q [$];
    q.push_back(transfer::write(REG_CMD_ADDR, {15'b0, node, 4'b0, 2'(word), 10'(index)}));
    if (write) begin
      q.push_back(transfer::write(REG_CMD_DATA0, data[31:0]));
      q.push_back(transfer::write(REG_CMD_DATA1, data[63:32]));
      if (node) begin
        q.push_back(transfer::write(REG_CMD_DATA2, data[95:64]));
        q.push_back(transfer::write(REG_CMD_DATA3, data[127:96]));
      end
    end
    q.push_back(transfer::write(REG_CMD, {31'b0, write}));
    ahb_run(q);
    command_started = $realtime;
    command_count++;
  endtask

  task automatic run_wait(string what, bit check_first);
    ahb_xfer_t q [$];
    int polls = 0;
    do begin
      q.delete();
      q.push_back(transfer::read(REG_STATUS));
      ahb_run(q);
      if (polls == 0 && check_first && !q[0].rdata[1]) fail($sformatf("%s: STATUS.BUSY low in the first read after the write to CMD", what));
      polls++;

      // A write takes at least one slot period after its first poll. A poll every 8 hclk cycles
      // still starts the next command well before the next reserved slot.
      if (command_paced && q[0].rdata[1]) repeat (polls == 1 ? 48 : 8) @(posedge hclk);
    end while (q[0].rdata[1] && polls < 400);
    if (q[0].rdata[1]) fail($sformatf("%s: STATUS.BUSY still high after %0d reads", what, polls));
    if ($realtime - command_started > command_longest) command_longest = $realtime - command_started;
  endtask

  task automatic run_read(bit node, int index, int word, output logic [63:0] value);
    ahb_xfer_t q [$];
    run_start(node, 0, index, word, '0);
    run_wait($sformatf("read of %0s %0d word %0d", node ? "node" : "bucket", index, word), 1);
    q.push_back(transfer::read(REG_RDATA0));
    q.push_back(transfer::read(REG_RDATA1));
    ahb_run(q);
    value = {q[1].rdata, q[0].rdata};
    shadow_rdata = '{q[0].rdata, q[1].rdata};
  endtask

  task automatic command_server();
    logic [63:0] low;
    logic [63:0] high;
    forever begin
      wait (command_posted != command_served);
      case (command_kind)
        COMMAND_WRITE_ENTRY: begin
          model.write_entry(command_index, command_word, command_data[63:0], 1);
          run_start(0, 1, command_index, command_word, command_data);
          run_wait($sformatf("write of bucket %0d entry %0d", command_index, command_word), 1);
          model.settle(0, command_index);
        end
        COMMAND_WRITE_NODE: begin
          model.write_node(command_index, command_data, 1);
          run_start(1, 1, command_index, 0, command_data);
          run_wait($sformatf("write of node %0d", command_index), 1);
          model.settle(1, command_index);
        end
        COMMAND_CHECK_ENTRY: begin
          run_read(0, command_index, command_word, low);
          command_read = low;
          if (!model.resolve_entry(command_index, command_word, low)) begin
            fail($sformatf("bucket %0d entry %0d reads %016x, expected %016x", command_index, command_word, low,
                           model.entry(command_index, command_word)));
          end
        end
        COMMAND_CHECK_NODE: begin
          run_read(1, command_index, 0, low);
          run_read(1, command_index, 1, high);
          if (!model.resolve_node(command_index, {high, low})) begin
            fail($sformatf("node %0d reads %032x, expected %032x", command_index, {high, low}, model.nodes[command_index]));
          end
        end
        COMMAND_START: run_start(command_node, command_write, command_index, command_word, command_data);
        default: run_wait(command_text, command_check_first);
      endcase
      command_served++;
    end
  endtask

  // RESETS

  task automatic fabric_reset(bit now = 0);
    if (!now) @(posedge hclk);
    #(DRIVE_DELAY) hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    #(DRIVE_DELAY) hresetn = 1'b1;
    ev_must = 0;
    ev_may = 0;
    shadow_rdata = '{32'h0, 32'h0};
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_clear(int clears_before, string where);
    int limit = cycle + 2000;
    while (clears_done <= clears_before && cycle < limit) @(posedge clk);
    if (clears_done <= clears_before) fail($sformatf("%s: the table clear did not end", where));
    repeat (6) @(posedge hclk);
    reg_expect(REG_STATUS, 32'h1, $sformatf("%s: STATUS after the clear", where));
  endtask

  task automatic wait_patterns();
    while (pattern_keys.size() > 0) @(posedge clk);
    wait_cycles(LATENCY + 4);
  endtask

  // TABLE CONTENTS

  logic [127:0] family [4];
  logic [63:0]  family_entry [4];

  // Bucket of a random child with a bucket, or a random bucket when the node has none
  function automatic int bucket_of(int node_index);
    logic [127:0] node = model.nodes[node_index];
    for (int t = 0; t < 64; t++) begin
      int child = $urandom_range(63, 0);
      bit has_bucket;
      bit carry;
      int index;
      lpm_ref_model::locate({node_index[9:0], child[5:0], 16'h0000}, node, has_bucket, carry, index);
      if (has_bucket) return index;
    end
    return $urandom_range(1023, 64);
  endfunction

  // Nodes 4r+b of rows 0 to rows-1 in every bank, and entries in buckets they reach
  task automatic load_root_rows(int rows, int entry_count);
    int loaded [$];
    for (int r = 0; r < rows; r++) begin
      for (int b = 0; b < 4; b++) begin
        write_node(4 * r + b, contents::random_node(64, 960, $urandom_range(20, 4)));
        loaded.push_back(4 * r + b);
        key_nodes.push_back(4 * r + b);
      end
    end
    for (int e = 0; e < entry_count; e++) begin
      write_entry(bucket_of(loaded[$urandom_range(loaded.size() - 1, 0)]), $urandom_range(3, 0), contents::random_entry());
    end
  endtask

  // Node values whose halves mixed give results that neither whole value gives:
  // value v has child v only, base v, and its own best match; bucket v holds one short entry.
  function automatic void make_family();
    for (int v = 0; v < 4; v++) begin
      family[v] = {29'($urandom), 1'b1, 4'($urandom_range(10, 0)), 20'($urandom), 10'(v), 64'(1) << v};
      family_entry[v] = contents::make_entry($urandom_range(16, 1), 16'($urandom));
    end
  endfunction

  task automatic load_family_buckets();
    for (int v = 0; v < 4; v++) write_entry(v, 0, family_entry[v]);
  endtask

  function automatic void focus_family();
    key_nodes = '{NODE_FAMILY};
    key_children = '{0, 1, 2, 3, 4, 5, 6, 7};
    key_any_percent = 0;
  endfunction

  function automatic void focus_rows(int rows);
    key_nodes.delete();
    key_children.delete();
    for (int n = 0; n < 4 * rows; n++) key_nodes.push_back(n);
  endfunction

  // BANK PATTERNS

  int patterns_passing;               // patterns that pass over a pair for a busy data macro
  int patterns_hidden;                // of them, patterns whose results would not show that pair taken
  bit pairs_passed [64];              // passed pairs by 16 pipe + 4 bank + x

  // Keys of one bank pattern. With different rows, rows and keys are drawn again until the results
  // would show each pair that the pattern passes over for a busy data macro, had it been taken.
  function automatic void push_bank_pattern(bit at_root, int group, int pattern, bit same_row);
    int banks [4];
    int rows [4];
    bit [31:0] keys [4];
    int passed [$];
    int shown = FAULT_NONE;
    for (int p = 0; p < 4; p++) banks[p] = (pattern >> (2 * p)) & 3;
    for (int attempt = 0; attempt < 16; attempt++) begin
      int order [$];
      for (int r = 0; r < (at_root ? 8 : 4); r++) order.push_back(r);
      order.shuffle();
      for (int p = 0; p < 4; p++) begin
        rows[p] = same_row ? order[0] : order[p];
        if (at_root) begin
          keys[p] = key_for(4 * rows[p] + banks[p]);
        end else begin
          int child = 16 * rows[p] + 4 * banks[p] + group;
          logic [63:0] entry = model.entry(child, $urandom_range(ENTRIES_PER_BUCKET - 1, 0));
          logic [15:0] key_suffix = entry[15:0];
          if ($urandom_range(1, 0) == 1) key_suffix ^= 16'(1 << $urandom_range(15, 0));
          keys[p] = {10'(NODE_GROUP), 6'(child), key_suffix};
        end
      end
      if (same_row) break;
      shown = schedule::fault_shown(model, at_root, group, banks, rows, keys, passed);
      if (shown != FAULT_HIDDEN) break;
    end
    if (shown != FAULT_NONE) patterns_passing++;
    if (shown == FAULT_HIDDEN) patterns_hidden++;
    foreach (passed[i]) pairs_passed[passed[i]] = 1;
    for (int p = 0; p < 4; p++) pattern_keys.push_back(keys[p]);
  endfunction

  task automatic random_update();
    int pick = $urandom_range(9, 0);
    int node_index = key_nodes[$urandom_range(key_nodes.size() - 1, 0)];
    if (pick < 5) write_entry(bucket_of(node_index), $urandom_range(3, 0), contents::random_entry());
    else if (pick < 7) write_node(node_index, contents::random_node(64, 960, $urandom_range(20, 4)));
    else if (pick < 9) check_entry(bucket_of(node_index), $urandom_range(3, 0));
    else check_node(node_index);
  endtask

  // MATCH RULE CASES

  // Cases by group, pipe and entry, noted when the result of a lookup shows them
  bit decision_seen [4][4][4][64];          // the entry's match decision, by LENGTH
  bit corner_seen [4][4][4][16][2];         // length 17 + index, key off in the last compared (0) or first uncompared bit (1)
  bit tie_seen [4][4][4][4];                // exactly two entries match, with one length
  bit longer_seen [4][4][4][4];             // exactly two entries match, the first index longer
  bit best_seen [4][4][2][2];               // no entry matches, by bucket present and BEST_VALID
  int cases_total;
  int cases_missing;

  function automatic void note_rule(logic [31:0] key, int p);
    bit [127:0] node = model.nodes[key[31:22]];
    bit [255:0] row;
    bit has_bucket;
    bit carry;
    int index;
    int group;
    int matching [$];
    lpm_ref_model::locate(key, node, has_bucket, carry, index);
    if (carry) return;
    if (!has_bucket) begin
      best_seen[p][p][0][node[98]] = 1;
      return;
    end
    group = index % 4;
    row = model.buckets[index];
    for (int e = 0; e < ENTRIES_PER_BUCKET; e++) begin
      logic [63:0] entry = row[64*e +: 64];
      int length = int'(entry[21:16]);
      logic [15:0] offset = key[15:0] ^ entry[15:0];
      if (lpm_ref_model::entry_matches(key, entry)) matching.push_back(e);
      if (!decision::shown(key, node, row, e)) continue;
      decision_seen[group][p][e][length] = 1;
      if (length >= 17 && length <= 32) begin
        if (offset == 16'(1 << (32 - length))) corner_seen[group][p][e][length - 17][0] = 1;
        if (length < 32 && offset == 16'(1 << (31 - length))) corner_seen[group][p][e][length - 17][1] = 1;
      end
    end
    if (matching.size() == 0) best_seen[group][p][1][node[98]] = 1;
    if (matching.size() == 2) begin
      logic [63:0] first = row[64*matching[0] +: 64];
      logic [63:0] second = row[64*matching[1] +: 64];
      if (first[21:16] == second[21:16]) begin
        if (first[41:22] != second[41:22]) tie_seen[group][p][matching[0]][matching[1]] = 1;
      end else if (first[21:16] > second[21:16]) begin
        longer_seen[group][p][matching[0]][matching[1]] = 1;
      end else begin
        longer_seen[group][p][matching[1]][matching[0]] = 1;
      end
    end
  endfunction

  function automatic void case_seen(bit seen, string text, int group, int p, int first, int second);
    cases_total++;
    if (seen) return;
    cases_missing++;
    if (cases_missing <= 8) fail($sformatf("%0s not seen in group %0d on pipe %0d (%0d, %0d)", text, group, p, first, second));
  endfunction

  // The case loops are kept flat, because Verilator unrolls short loops and nested ones would copy
  // case_seen thousands of times.
  function automatic void check_corner_coverage();
    cases_total = 0;
    cases_missing = 0;
    for (int c = 0; c < 2048; c++) begin
      int group = c / 512;
      int p = c / 128 % 4;
      int e = c / 32 % 4;
      int length = 17 + c / 2 % 16;
      int kind = c % 2;
      if (e >= ENTRIES_PER_BUCKET || kind == 1 && length == 32) continue;
      case_seen(corner_seen[group][p][e][length - 17][kind],
                kind == 0 ? "entry, length: key off in the last compared bit" : "entry, length: key off in the first uncompared bit",
                group, p, e, length);
    end
    for (int c = 0; c < 256; c++) begin
      int group = c / 64;
      int p = c / 16 % 4;
      int e = c / 4 % 4;
      int other = c % 4;
      if (e >= ENTRIES_PER_BUCKET || other >= ENTRIES_PER_BUCKET) continue;
      if (other > e) case_seen(tie_seen[group][p][e][other], "entries: tie", group, p, e, other);
      if (other != e) case_seen(longer_seen[group][p][e][other], "entries: first longer", group, p, e, other);
      if (e == 0 && other < 2) begin
        case_seen(best_seen[group][p][1][other], "best match with a bucket, BEST_VALID", group, p, other, 0);
        if (group == p) case_seen(best_seen[group][p][0][other], "no bucket, BEST_VALID", group, p, other, 0);
      end
    end
    $display("banks: %0d of %0d match rule cases seen in every group and on every pipe", cases_total - cases_missing, cases_total);
  endfunction

  function automatic void check_length_coverage();
    cases_total = 0;
    cases_missing = 0;
    for (int c = 0; c < 4096; c++) begin
      int length = c % 64;
      if (c / 64 % 4 >= ENTRIES_PER_BUCKET || length >= 17 && length <= 32 || length > 32 && !over_long_planned(c / 1024, c / 64 % 4, length)) continue;
      case_seen(decision_seen[c / 1024][c / 256 % 4][c / 64 % 4][length], "entry, length: decision", c / 1024, c / 256 % 4, c / 64 % 4, length);
    end
    $display("lengths: %0d of %0d planned entry lengths seen, by position, group and pipe", cases_total - cases_missing, cases_total);
  endfunction

  // Each key once on every pipe, in its own random order on each pipe
  function automatic void push_on_every_pipe(logic [31:0] keys [$]);
    logic [31:0] lanes [4][$];
    for (int p = 0; p < 4; p++) begin
      lanes[p] = keys;
      lanes[p].shuffle();
    end
    foreach (keys[k]) begin
      for (int p = 0; p < 4; p++) pattern_keys.push_back(lanes[p][k]);
    end
  endfunction

  // Entry writes are planned first and then run by one loop, because Verilator copies a task with
  // timing controls into every caller and unrolls short loops around it.
  typedef struct {
    int          index;
    int          word;
    logic [63:0] value;
  } entry_write_t;

  entry_write_t planned [$];

  task automatic write_planned();
    while (planned.size() > 0) begin
      entry_write_t next = planned.pop_front();
      write_entry(next.index, next.word, next.value);
    end
  endtask

  // Each read must return the planned value itself, as well as the model's
  task automatic check_planned(string where);
    while (planned.size() > 0) begin
      entry_write_t next = planned.pop_front();
      check_entry(next.index, next.word);
      if (command_read !== next.value) begin
        fail($sformatf("%s: bucket %0d entry %0d reads %016x, expected %016x", where, next.index, next.word,
                       command_read, next.value));
      end
    end
  endtask

  // Rows 0 to 3 of every group: bucket 4j + group, child 4j + group of NODE_GROUP, for j = 0 to 15.
  // Entry e has length 17 + (j + 4e) % 16, so every entry position takes every length from 17 to 32
  // in every group. Entry 0 and entry 1 + j % 3 share one suffix, and the other two another. The two
  // suffixes differ in bits 15 and 14, so a key one bit away from one suffix never matches the other
  // pair, and a key that matches both entries of a pair shows that the longer one wins.
  function automatic void plan_corner_buckets();
    for (int index = 0; index < 64; index++) begin
      int j = index / 4;
      logic [15:0] suffix = 16'($urandom);
      logic [15:0] other = suffix ^ {2'b11, 14'($urandom)};
      for (int e = 0; e < 4; e++) begin
        bit paired = e == 0 || e == 1 + j % 3;
        planned.push_back('{index, e, contents::numbered_entry(17 + (j + 4 * e) % 16, paired ? suffix : other, e)});
      end
    end
  endfunction

  // Ties: bucket 900 + k, child k of NODE_RULE, is in group k % 4. Its pairs are entry 0 with entry
  // 1 + k / 4 and the other two, each pair with one length and one suffix as above.
  function automatic void plan_tie_buckets();
    for (int k = 0; k < 12; k++) begin
      logic [15:0] suffix = 16'($urandom);
      logic [15:0] other = suffix ^ {2'b11, 14'($urandom)};
      int length = $urandom_range(32, 17);
      int other_length = $urandom_range(32, 17);
      for (int e = 0; e < 4; e++) begin
        bit paired = e == 0 || e == 1 + k / 4;
        planned.push_back('{900 + k, e, contents::numbered_entry(paired ? length : other_length, paired ? suffix : other, e)});
      end
    end
  endfunction

  task automatic load_rule_buckets();
    logic [19:0] nexthop = 20'($urandom);
    write_node(NODE_GROUP, {29'($urandom), 1'b1, 4'($urandom_range(10, 0)), 20'($urandom), 10'd0, 64'hFFFF_FFFF_FFFF_FFFF});
    write_node(NODE_GROUP + 1, {29'($urandom), 1'b0, 4'($urandom_range(10, 1)), 20'($urandom), 10'd0, 64'hFFFF_FFFF_FFFF_FFFF});
    write_node(NODE_RULE, {29'($urandom), 1'b1, 4'($urandom_range(10, 0)), 20'($urandom), 10'd900, 64'h0000_0000_0000_0FFF});
    write_node(NODE_RULE + 1, {29'($urandom), 1'b0, 4'($urandom_range(10, 1)), 20'($urandom), 10'd900, 64'h0000_0000_0000_0FFF});

    // Nodes NODE_BEST + v have buckets on even children only, child 2c reaching bucket c. Their best
    // matches set every field bit both ways, and the last one is not valid but has nonzero fields.
    for (int v = 0; v < 4; v++) begin
      logic [3:0] length = v == 0 ? 4'd10 : v == 1 ? 4'd5 : v == 2 ? 4'd0 : 4'($urandom_range(10, 1));
      logic [19:0] best_nexthop = v == 0 ? nexthop : v == 1 ? ~nexthop : 20'($urandom) | 20'h1;
      write_node(NODE_BEST + v, {29'($urandom), 1'(v < 3), length, best_nexthop, 10'd0, 64'h5555_5555_5555_5555});
    end
    plan_corner_buckets();
    plan_tie_buckets();
    write_planned();
  endtask

  function automatic void push_rule_keys();
    logic [31:0] keys [$];

    // every entry of rows 0 to 3 of every group, with and without a best match
    for (int index = 0; index < 64; index++) begin
      for (int e = 0; e < 4; e++) begin
        logic [63:0] entry = model.entry(index, e);
        int length = int'(entry[21:16]);
        for (int n = 0; n < 2; n++) begin
          logic [15:0] node_child = {10'(NODE_GROUP + n), 6'(index)};
          keys.push_back({node_child, entry[15:0] ^ 16'(1 << (32 - length))});
          if (length < 32) keys.push_back({node_child, entry[15:0] ^ 16'(1 << (31 - length))});
          keys.push_back({node_child, entry[15:0]});
        end
      end
    end

    // both pairs of every tie bucket
    for (int k = 0; k < 12; k++) begin
      for (int pair = 0; pair < 2; pair++) begin
        logic [63:0] entry = model.entry(900 + k, pair == 0 ? 0 : k / 4 == 0 ? 2 : 1);
        int length = int'(entry[21:16]);
        for (int n = 0; n < 2; n++) begin
          logic [15:0] node_child = {10'(NODE_RULE + n), 6'(k)};
          keys.push_back({node_child, entry[15:0]});
          keys.push_back({node_child, entry[15:0] ^ 16'(1 << (32 - length))});
          if (length < 32) keys.push_back({node_child, entry[15:0] ^ 16'(1 << (31 - length))});
          keys.push_back({node_child, 16'($urandom)});
        end
      end
    end

    // best matches, without a bucket (odd children) and with one
    for (int v = 0; v < 4; v++) begin
      for (int i = 0; i < 8; i++) begin
        keys.push_back({10'(NODE_BEST + v), 6'(2 * $urandom_range(31, 0) + 1), 16'($urandom)});
        keys.push_back({10'(NODE_BEST + v), 6'(2 * $urandom_range(31, 0)), 16'($urandom)});
      end
    end
    push_on_every_pipe(keys);
  endfunction

  // Lengths above 32 in entry e of a group: 33, 63 and those with one bit set below bit 5 in every
  // position of every group, and each other one in every position of one group and in every group.
  // Covering them all would take another 300 entry writes, about 77,000 cycles.
  function automatic bit over_long_planned(int group, int e, int length);
    return length == 33 || length == 63 || $countones(length - 32) == 1 || (length + e) % 4 == group;
  endfunction

  // Buckets 4k + group in every group. For k below 64, entry k / 16 has length 1 + k % 16 and the
  // others are empty. Buckets k = 64 to 79 hold the lengths above 32, the nth planned one of each
  // entry in bucket 64 + n, and bucket k = 80 holds four entries of length 0. In bucket k = 81 + e,
  // entry e has a length above 32 and the others lengths from 1 to 32. Every bucket from k = 64 on
  // has one suffix in all its entries. Node NODE_CLASS + n reaches buckets 64n to 64n + 63, and
  // nodes NODE_CLASS + 6 and + 7, without a best match, reach buckets 256 to 383 again.
  task automatic load_length_buckets();
    for (int n = 0; n < 8; n++) begin
      write_node(NODE_CLASS + n, {29'($urandom), 1'(n < 6), 4'($urandom_range(10, 0)), 20'($urandom) | 20'h1,
                                  10'(64 * (n < 6 ? n : n - 2)), 64'hFFFF_FFFF_FFFF_FFFF});
    end
    for (int index = 0; index < 256; index++) begin
      int k = index / 4;
      planned.push_back('{index, k / 16, contents::numbered_entry(1 + k % 16, 16'($urandom), k / 16)});
    end
    for (int group = 0; group < 4; group++) begin
      logic [15:0] suffixes [21];
      int count [4] = '{0, 0, 0, 0};
      foreach (suffixes[n]) suffixes[n] = 16'($urandom);
      for (int length = 33; length < 64; length++) begin
        for (int e = 0; e < 4; e++) begin
          if (!over_long_planned(group, e, length)) continue;
          planned.push_back('{4 * (64 + count[e]) + group, e, contents::numbered_entry(length, suffixes[count[e]], e)});
          count[e]++;
        end
      end
      for (int e = 0; e < 4; e++) planned.push_back('{4 * 80 + group, e, contents::numbered_entry(0, suffixes[16], e)});
      for (int slot = 0; slot < 16; slot++) begin
        int e = slot % 4;
        int length = e == slot / 4 ? $urandom_range(63, 33) : $urandom_range(32, 1);
        planned.push_back('{4 * (81 + slot / 4) + group, e, contents::numbered_entry(length, suffixes[17 + slot / 4], e)});
      end
    end
    write_planned();
  endtask

  function automatic void push_length_keys();
    logic [31:0] keys [$];
    for (int index = 0; index < 4 * 85; index++) begin
      logic [15:0] suffix = 16'($urandom);
      for (int e = 0; e < 4; e++) begin
        logic [63:0] entry = model.entry(index, e);
        if (index >= 256 && entry != 0) suffix = entry[15:0];
      end
      for (int n = 0; n < (index < 256 ? 1 : 2); n++) begin
        logic [15:0] node_child = {10'(NODE_CLASS + index / 64 + 2 * n), 6'(index % 64)};
        keys.push_back({node_child, 16'($urandom)});
        keys.push_back({node_child, suffix});
      end
    end
    push_on_every_pipe(keys);
  endfunction

  // ---------------------------------------------------------------------------
  // TESTS
  // ---------------------------------------------------------------------------

  task automatic startup();
    ahb_xfer_t q [$];
    logic [31:0] data = $urandom;

    // both resets at their minimum length from power-up
    repeat (RESET_CYCLES) @(posedge hclk);
    #(DRIVE_DELAY) hresetn = 1'b1;

    // first hclk cycle after hresetn: read and write, core still clearing
    q.push_back(transfer::read(REG_ID));
    q.push_back(transfer::write(REG_CMD_DATA0, data));
    q.push_back(transfer::read(REG_CMD_DATA0));
    q.push_back(transfer::read(REG_STATUS));
    q.push_back(transfer::write(REG_CMD, 32'h1));
    q[4].expect_response = RESP_ERROR;
    ahb_run(q, 1);
    if (q[0].rdata !== ID_VALUE) fail($sformatf("start-up: ID reads %08x, expected %08x", q[0].rdata, ID_VALUE));
    if (q[2].rdata !== data) fail($sformatf("start-up: CMD_DATA0 reads %08x, expected %08x", q[2].rdata, data));
    if (q[3].rdata !== 32'h0) fail($sformatf("start-up: STATUS reads %08x during the clear, expected 0", q[3].rdata));

    // command registers are not reset
    reg_write(REG_CMD_ADDR, 32'h0);
    for (int r = 0; r < 4; r++) reg_write(REG_CMD_DATA0 + 12'(4 * r), 32'h0);
    wait_clear(0, "start-up");
    events_check("start-up");
  endtask

  task automatic test_workload();
    traffic = TRAFFIC_RANDOM;
    key_any_percent = 5;
    load_root_rows(8, 48);
    events_check("table load");

    // sustained lookups with route updates running
    window_first = cycle + 64;
    window_cycles = SLOT_PERIOD * WINDOW_SLOTS;
    while (cycle < window_first + window_cycles) random_update();
    while (cycle < window_first + window_cycles + 4) @(posedge clk);
    $display("FIGURE lookups_per_128_cycles %0d", window_results / WINDOW_SLOTS);
    if (window_results < 508 * WINDOW_SLOTS) begin
      fail($sformatf("%0d results in %0d cycles, expected %0d", window_results, window_cycles, 508 * WINDOW_SLOTS));
    end
    events_check("workload");
    for (int r = 0; r < 4; r++) begin
      int node_index = key_nodes[$urandom_range(key_nodes.size() - 1, 0)];
      check_node(node_index);
      check_entry(bucket_of(node_index), $urandom_range(3, 0));
    end
  endtask

  task automatic test_banks();
    traffic = TRAFFIC_RANDOM;
    key_any_percent = 0;
    load_root_rows(8, 24);

    // rule buckets with no lookups running, which keeps the load short
    traffic = TRAFFIC_NONE;
    command_paced = 1;
    load_rule_buckets();

    // index carry: base 1000, children 0 to 29 and 40 to 45
    write_node(NODE_CARRY, {29'h0, 1'b1, 4'd9, 20'h0CAFE, 10'd1000, 64'h0000_3F00_3FFF_FFFF});
    write_entry(1000, 0, contents::make_entry(5, 16'($urandom)));
    write_entry(1023, 2, contents::make_entry(30, 16'($urandom)));
    command_paced = 0;
    events_check("banks: table load");

    // all bank patterns at the root and in every group, same row and different rows
    traffic = TRAFFIC_PATTERN;
    rule_tracking = 1;
    for (int level = 0; level < 5; level++) begin
      string where = level == 0 ? "root" : $sformatf("group %0d", level - 1);
      patterns_passing = 0;
      patterns_hidden = 0;
      foreach (pairs_passed[i]) pairs_passed[i] = 0;
      for (int same = 1; same >= 0; same--) begin
        for (int pattern = 0; pattern < 256; pattern++) push_bank_pattern(level == 0, level - 1, pattern, same != 0);
      end
      wait_patterns();
      $display("banks: %0s, %0d of 256 patterns pass over %0d kinds of pair for a busy data macro, %0d of them with results that would not show the pair taken",
               where, patterns_passing, pairs_passed.sum() with (int'(item)), patterns_hidden);
      if (patterns_passing == 0 || patterns_hidden > 0) begin
        fail($sformatf("banks: %0s, %0d bank patterns with different rows would not show a pair taken with a busy data macro", where, patterns_hidden));
      end
    end

    // rule corners, ties, pairs and best matches on every pipe
    push_rule_keys();
    wait_patterns();
    rule_tracking = 0;
    check_corner_coverage();
    events_check("banks: patterns");

    // an index taken modulo 1,024 would find these entries
    write_entry(0, 2, contents::make_entry(15, 16'($urandom)));
    write_entry(6, 2, contents::make_entry(15, 16'($urandom)));
    write_entry(11, 2, contents::make_entry(15, 16'($urandom)));
    // index carry: exactly 1,024 alone, then 30 set bits below the child, then every case
    key_children = '{24};
    for (int i = 0; i < 4; i++) pattern_keys.push_back(key_for(NODE_CARRY));
    wait_patterns();
    events_check("banks: index 1,024");
    key_children = '{40};
    for (int i = 0; i < 4; i++) pattern_keys.push_back(key_for(NODE_CARRY));
    wait_patterns();
    events_check("banks: index 1,030");
    key_children = '{0, 5, 23, 24, 29, 30, 39, 40, 45, 63};
    for (int i = 0; i < 160; i++) pattern_keys.push_back(key_for(NODE_CARRY));
    wait_patterns();
    if ((ev_must & EV_INDEX_CARRY) == 0) fail("banks: no lookup reached index 1,024");
    events_check("banks: index carry");

    // carrying lookups in two consecutive cycles only, at several hclk phases
    key_children = '{40};
    for (int trial = 0; trial < 4; trial++) begin
      pattern_cycles.delete();
      for (int i = 0; i < 8; i++) pattern_keys.push_back(key_for(NODE_CARRY));
      wait_patterns();
      $display("banks: lookups of index 1,030 on every pipe in cycles %0d and %0d", pattern_cycles[0], pattern_cycles[1]);
      events_check($sformatf("banks: index carry in two consecutive cycles, trial %0d", trial));
      wait_cycles($urandom_range(7, 1));
    end

    // a dropped request with a carrying key sets no INDEX_CARRY
    reserved_only = 1;
    for (int p = 0; p < 4; p++) pattern_keys.push_back({10'(NODE_CARRY), 6'd40, 16'($urandom)});
    wait_patterns();
    reserved_only = 0;
    events_check("banks: dropped carry");
    key_children.delete();

    // coded-read sweep, on rows whose sums are all ones and all zeros
    test_coded_reads();
  endtask

  task automatic test_lengths();
    traffic = TRAFFIC_NONE;
    command_paced = 1;
    load_length_buckets();
    command_paced = 0;
    events_check("lengths: table load");

    // every entry length beside 17 to 32 in every position, with and without a best match
    traffic = TRAFFIC_PATTERN;
    rule_tracking = 1;
    push_length_keys();
    wait_patterns();
    rule_tracking = 0;
    check_length_coverage();
    events_check("lengths: lookups");
  endtask

  // Buckets 256 to 271, children 0 to 15 of NODE_WIDE, are one row of every bank in every group.
  // Entries 0 to 2 take routes of lengths 20, 24 and 28 with one suffix. Entry 3 is then written
  // with a route of length 32 and that suffix, which would win every lookup of the suffix if it
  // were stored, while every pipe looks these buckets up.
  task automatic entry_3_not_stored();
    logic [15:0] suffixes [16];
    logic [63:0] loaded [16][3];
    logic [31:0] keys [$];
    string where = "updates: entry 3";
    key_nodes = '{NODE_WIDE};
    key_children.delete();
    for (int c = 0; c < 16; c++) begin
      suffixes[c] = 16'($urandom);
      key_children.push_back(c);
      for (int w = 0; w < 3; w++) begin
        loaded[c][w] = contents::numbered_entry(20 + 4 * w, suffixes[c], w);
        planned.push_back('{256 + c, w, loaded[c][w]});
      end
    end
    write_planned();

    // the suffix of each bucket on every pipe finds entry 2, before and after
    for (int c = 0; c < 16; c++) keys.push_back({10'(NODE_WIDE), 6'(c), suffixes[c]});
    traffic = TRAFFIC_PATTERN;
    push_on_every_pipe(keys);
    wait_patterns();
    traffic = TRAFFIC_RANDOM;
    for (int c = 0; c < 16; c++) planned.push_back('{256 + c, 3, contents::numbered_entry(32, suffixes[c], 3)});
    write_planned();
    traffic = TRAFFIC_PATTERN;
    push_on_every_pipe(keys);
    wait_patterns();
    traffic = TRAFFIC_RANDOM;
    foreach (keys[c]) begin
      lpm_result_t choices [MAX_CHOICES];
      int count = model.lookup_choices(keys[c], choices);
      if (count != 1 || !choices[0].hit || choices[0].nexthop != loaded[c][2][41:22] || choices[0].length != 28) begin
        fail($sformatf("%s: key %08x has %0d expected results, the first next hop %05x length %0d, not entry 2 of bucket %0d",
                       where, keys[c], count, choices[0].nexthop, choices[0].length, 256 + c));
      end
    end

    // entry 3 reads zero, entries 0 to 2 as loaded
    for (int c = 0; c < 16; c++) begin
      planned.push_back('{256 + c, 3, 64'b0});
      for (int w = 0; w < 3; w++) planned.push_back('{256 + c, w, loaded[c][w]});
    end
    check_planned(where);
    $display("%s: written with nonzero routes in 16 buckets, %0d lookups of their suffixes and 64 reads checked", where, 8 * keys.size());
  endtask

  task automatic test_updates();
    int wide_child = $urandom_range(63, 0);
    int group = $urandom_range(3, 0);
    int row = $urandom_range(3, 0);
    int word_order [8] = '{0, 1, 2, 3, 1, 1, 3, 0};
    int family_order [7] = '{0, 1, 2, 3, 1, 0, 2};
    traffic = TRAFFIC_RANDOM;
    key_any_percent = 5;
    load_root_rows(4, 12);
    write_node(NODE_WIDE, {29'($urandom), 1'b1, 4'd3, 20'($urandom), 10'd256, 64'hFFFF_FFFF_FFFF_FFFF});

    // back to back on one bucket
    key_nodes = '{NODE_WIDE};
    key_children = '{wide_child};
    foreach (word_order[i]) write_entry(256 + wide_child, word_order[i], contents::random_entry());
    for (int w = 0; w < 4; w++) check_entry(256 + wide_child, w);

    // back to back on one row of one group, every bank
    key_children.delete();
    for (int r = 0; r < 4; r++) for (int b = 0; b < 4; b++) key_children.push_back(16 * r + 4 * b + group);
    for (int round = 0; round < 2; round++) begin
      for (int b = 0; b < 4; b++) write_entry(256 + 16 * row + 4 * b + group, $urandom_range(3, 0), contents::random_entry());
    end
    for (int b = 0; b < 4; b++) for (int w = 0; w < 4; w++) check_entry(256 + 16 * row + 4 * b + group, w);

    // back to back on one node row, every bank
    focus_rows(4);
    for (int b = 0; b < 4; b++) write_node(4 * row + b, contents::random_node(64, 960, $urandom_range(20, 4)));
    for (int b = 3; b >= 0; b--) write_node(4 * row + b, contents::random_node(64, 960, $urandom_range(20, 4)));
    for (int b = 0; b < 4; b++) check_node(4 * row + b);

    // whole node writes with every pipe on that node
    make_family();
    load_family_buckets();
    focus_family();
    foreach (family_order[i]) write_node(NODE_FAMILY, family[family_order[i]]);
    check_node(NODE_FAMILY);

    // requests in reserved slots while updates use them
    ignore_skip = 1;
    write_node(NODE_FAMILY, family[3]);
    key_nodes = '{NODE_WIDE};
    key_children = '{wide_child};
    write_entry(256 + wide_child, 2, contents::random_entry());
    ignore_skip = 0;
    check_node(NODE_FAMILY);
    for (int w = 0; w < 4; w++) check_entry(256 + wide_child, w);

    // entry 3 is not stored
    entry_3_not_stored();
    events_check("updates");
    focus_rows(4);
  endtask

  task automatic test_core_reset();
    int offsets [20] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 16, 24, 40, 80, 120, 160, 200, 240, 280};
    traffic = TRAFFIC_RANDOM;
    key_any_percent = 5;
    load_root_rows(2, 8);
    events_check("core reset: table load");

    // rst_n alone in mid-traffic
    for (int round = 0; round < 3; round++) begin
      ahb_xfer_t q [$];
      int clears_before = clears_done;
      int start;
      wait_cycles($urandom_range(300, 20));
      start = cycle + 2;
      if (round == 0) force_cycle[start + RESET_CYCLES] = 4'hF;
      core_reset_start = start;

      // first hclk cycle after the release: registers work, CMD is refused
      wait (rst_n === 1'b0);
      wait (rst_n === 1'b1);
      @(posedge hclk);
      q.push_back(transfer::read(REG_STATUS));
      q.push_back(transfer::write(REG_CMD, 32'h1));
      q.push_back(transfer::write(REG_CMD_DATA2, $urandom));
      q.push_back(transfer::read(REG_CMD_DATA2));
      q[1].expect_response = RESP_ERROR;
      ahb_run(q, 1);
      if (q[0].rdata !== 32'h0) fail($sformatf("core reset: STATUS reads %08x after rst_n, expected 0", q[0].rdata));
      if (q[3].rdata !== q[2].wdata) fail($sformatf("core reset: CMD_DATA2 reads %08x, expected %08x", q[3].rdata, q[2].wdata));

      // requests in the clear are dropped
      if (round == 1) ignore_skip = 1;
      wait_clear(clears_before, "core reset");
      ignore_skip = 0;
      events_check($sformatf("core reset %0d", round));

      // the table reads back zero
      check_node(0);
      check_node(5);
      check_entry(bucket_of(1), 0);
      check_entry($urandom_range(1023, 0), 2);
      key_nodes.delete();
      load_root_rows(2, 4);
    end

    // rst_n at each offset of a node write
    make_family();
    foreach (offsets[i]) begin
      int clears_before;
      int first = $urandom_range(3, 0);
      int second = (first + $urandom_range(3, 1)) % 4;
      focus_family();
      write_entry(first, 0, family_entry[first]);
      write_entry(second, 0, family_entry[second]);
      write_node(NODE_FAMILY, family[first]);
      wait_cycles($urandom_range(5, 0));

      clears_before = clears_done;
      model.write_node(NODE_FAMILY, family[second], 1);
      command_start(1, 1, NODE_FAMILY, 0, family[second]);
      core_reset_start = cycle + 2 + offsets[i];
      command_wait($sformatf("core reset at offset %0d", offsets[i]), 0);
      wait_clear(clears_before, $sformatf("core reset at offset %0d", offsets[i]));
      if (offsets[i] < 120) ev_must |= EV_CMD_DISCARDED;
      else ev_may |= EV_CMD_DISCARDED;
      events_check($sformatf("core reset at offset %0d", offsets[i]));
      $display("core reset %0d cycles after the write to CMD: EVENTS %x", offsets[i], events_last);
      check_node(NODE_FAMILY);
      check_entry(second, 0);
    end
    key_children.delete();
  endtask

  task automatic test_fabric_reset();
    int offsets [20] = '{-1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 16, 24, 40, 60, 80, 100, 120, 140};
    int present = 0;
    traffic = TRAFFIC_RANDOM;
    key_any_percent = 5;
    load_root_rows(2, 8);
    make_family();
    load_family_buckets();
    write_node(NODE_FAMILY, family[0]);
    events_check("fabric reset: table load");

    // hresetn alone in mid-traffic, and an access in its first cycle
    for (int round = 0; round < 3; round++) begin
      ahb_xfer_t q [$];
      logic [31:0] data = $urandom;
      repeat ($urandom_range(100, 10)) @(posedge hclk);
      fabric_reset();
      if (round == 0) begin
        q.push_back(transfer::write(REG_CMD_DATA0, data));
        q.push_back(transfer::read(REG_CMD_DATA0));
      end else if (round == 1) begin
        q.push_back(transfer::read(REG_ID));
        q.push_back(transfer::write(REG_CMD_ADDR, data));
        q.push_back(transfer::read(REG_CMD_ADDR));
      end else begin
        q.push_back(transfer::read(REG_EVENTS));
        q.push_back(transfer::read(REG_RDATA0));
      end
      ahb_run(q, 1);
      if (round == 0 && q[1].rdata !== data) fail($sformatf("fabric reset: CMD_DATA0 reads %08x, expected %08x", q[1].rdata, data));
      if (round == 1 && q[0].rdata !== ID_VALUE) fail($sformatf("fabric reset: ID reads %08x", q[0].rdata));
      if (round == 1 && q[2].rdata !== (data & CMD_ADDR_MASK)) fail($sformatf("fabric reset: CMD_ADDR reads %08x", q[2].rdata));
      if (round == 2 && (q[0].rdata !== 0 || q[1].rdata !== 0)) fail($sformatf("fabric reset: EVENTS %08x RDATA0 %08x, expected 0", q[0].rdata, q[1].rdata));
      check_command_registers("fabric reset");
      reg_expect(REG_STATUS, 32'h1, "fabric reset: STATUS");
      repeat (100) @(posedge hclk);
      events_check("fabric reset");
    end

    // a transfer while hresetn is low is not taken
    begin
      ahb_xfer_t q [$];
      @(posedge hclk);
      #(DRIVE_DELAY) hresetn = 1'b0;
      q.push_back(transfer::write(REG_CMD_DATA1, ~shadow_cmd_data[1]));
      q[0].expect_response = RESP_NOT_TAKEN;
      ahb_run(q, 1);
      repeat (RESET_CYCLES) @(posedge hclk);
      #(DRIVE_DELAY) hresetn = 1'b1;
      ev_must = 0;
      ev_may = 0;
      shadow_rdata = '{32'h0, 32'h0};
      check_command_registers("transfer in hresetn");
    end

    // hresetn at each offset of a node write
    focus_family();
    foreach (offsets[i]) begin
      ahb_xfer_t q [$];
      logic [31:0] status;
      int next = (present + $urandom_range(3, 1)) % 4;
      bit free = offsets[i] < 4;
      string where = $sformatf("fabric reset at offset %0d", offsets[i]);
      model.write_node(NODE_FAMILY, family[next], 1);
      command_start(1, 1, NODE_FAMILY, 0, family[next]);
      // offset -1: hresetn acts at the first edge after the write to CMD
      repeat (offsets[i]) @(posedge hclk);
      fabric_reset(offsets[i] < 0);

      // first cycle: write and read; BUSY reads 0
      q.push_back(transfer::write(REG_CMD_DATA0, $urandom));
      q.push_back(transfer::read(REG_CMD_DATA0));
      q.push_back(transfer::read(REG_STATUS));
      q.push_back(transfer::read(REG_EVENTS));
      ahb_run(q, 1);
      if (q[1].rdata !== q[0].wdata) fail($sformatf("%s: CMD_DATA0 reads %08x, expected %08x", where, q[1].rdata, q[0].wdata));
      if (q[2].rdata[31:1] !== 0) fail($sformatf("%s: STATUS reads %08x after hresetn", where, q[2].rdata));
      if (q[3].rdata !== 0) fail($sformatf("%s: EVENTS reads %08x after hresetn", where, q[3].rdata));
      check_command_registers(where);
      present = next;

      if (i % 2 == 1) begin
        // a node write straight after the reset
        do begin
          reg_read(REG_STATUS, status);
          if (status[1]) fail($sformatf("%s: STATUS.BUSY reads 1 after hresetn", where));
        end while (!status[0]);
        next = (present + $urandom_range(3, 1)) % 4;
        write_node(NODE_FAMILY, family[next]);
        present = next;
      end else begin
        for (int poll = 0; poll < 100; poll++) begin
          reg_read(REG_STATUS, status);
          if (status !== 32'h1) fail($sformatf("%s: STATUS reads %08x after hresetn, expected 1", where, status));
        end
        // a command that the core had taken has run to its end
        if (!free) model.settle(1, NODE_FAMILY);
      end
      check_node(NODE_FAMILY);
      present = model.nodes[NODE_FAMILY] == family[0] ? 0 : model.nodes[NODE_FAMILY] == family[1] ? 1 :
                model.nodes[NODE_FAMILY] == family[2] ? 2 : 3;
      if (i % 2 == 0) $display("hresetn %0d hclk cycles after the write to CMD: the command %0s", offsets[i],
                               present == next ? "ran" : "was withdrawn");
    end
    events_check("fabric reset sweep");
    key_children.delete();
  endtask

  task automatic test_both_resets();
    traffic = TRAFFIC_RANDOM;
    key_any_percent = 5;
    make_family();
    for (int round = 0; round < 5; round++) begin
      ahb_xfer_t q [$];
      int clears_before;
      int first = $urandom_range(3, 0);
      int second = (first + $urandom_range(3, 1)) % 4;
      string where = $sformatf("both resets %0d", round);
      focus_family();
      write_entry(first, 0, family_entry[first]);
      write_entry(second, 0, family_entry[second]);
      write_node(NODE_FAMILY, family[first]);
      key_nodes.push_back(0);
      key_children.delete();
      write_node(0, contents::random_node(64, 960, 12));
      write_entry(bucket_of(0), $urandom_range(3, 0), contents::random_entry());

      // both resets while a command runs
      model.write_node(NODE_FAMILY, family[second], 1);
      command_start(1, 1, NODE_FAMILY, 0, family[second]);
      repeat ($urandom_range(130, 0)) @(posedge hclk);
      clears_before = clears_done;
      core_reset_start = cycle + 2;
      force_cycle[core_reset_start + RESET_CYCLES] = 4'hF;
      fabric_reset();

      // first cycle after hresetn
      q.push_back(transfer::write(REG_CMD_DATA3, $urandom));
      q.push_back(transfer::read(REG_CMD_DATA3));
      q.push_back(transfer::read(REG_STATUS));
      ahb_run(q, 1);
      if (q[1].rdata !== q[0].wdata) fail($sformatf("%s: CMD_DATA3 reads %08x, expected %08x", where, q[1].rdata, q[0].wdata));
      if (q[2].rdata !== 0) fail($sformatf("%s: STATUS reads %08x, expected 0", where, q[2].rdata));
      wait_clear(clears_before, where);
      events_check(where);
      check_node(NODE_FAMILY);
      check_node(0);
    end
    key_children.delete();
  endtask

  task automatic test_ahb();
    ahb_xfer_t q [$];
    logic [31:0] data;
    logic [11:0] unmapped [10] = '{12'h00C, 12'h030, 12'h034, 12'h03C, 12'h040, 12'h100, 12'h404, 12'h7FC, 12'h800, 12'hFFC};
    logic [31:0] address_patterns [7] = '{32'hFFFF_FFFF, 32'h0, 32'h0000_03FF, 32'h0000_0C00, 32'h0001_0000, 32'hFFFE_E000, 32'h0};
    int clears_before;
    traffic = TRAFFIC_RANDOM;
    key_any_percent = 0;
    load_root_rows(1, 4);

    // read-only and write-only registers
    reg_expect(REG_ID, ID_VALUE, "ahb: ID");
    reg_expect(REG_STATUS, 32'h1, "ahb: STATUS");
    reg_expect(REG_CMD, 32'h0, "ahb: CMD");
    reg_expect(REG_EVENTS, 32'h0, "ahb: EVENTS");

    // every field of the command registers
    address_patterns[6] = $urandom;
    foreach (address_patterns[i]) begin
      reg_write(REG_CMD_ADDR, address_patterns[i]);
      reg_expect(REG_CMD_ADDR, address_patterns[i] & CMD_ADDR_MASK, "ahb: CMD_ADDR");
    end
    for (int r = 0; r < 4; r++) begin
      logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_5A5A, $urandom};
      foreach (patterns[i]) begin
        reg_write(REG_CMD_DATA0 + 12'(4 * r), patterns[i]);
        reg_expect(REG_CMD_DATA0 + 12'(4 * r), patterns[i], $sformatf("ahb: CMD_DATA%0d", r));
      end
    end

    // RDATA holds the last read command, and writes to it are refused
    write_entry(77, 1, {32'hDEAD_BEEF, 32'h1234_5678});
    check_entry(77, 1);
    check_command_registers("ahb: after a read command");
    write_entry(78, 2, contents::random_entry());
    check_command_registers("ahb: after a write command");
    reg_write(REG_RDATA0, 32'h0);
    reg_write(REG_RDATA1, 32'h0);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'h3);
    reg_expect(REG_ID, ID_VALUE, "ahb: ID after a write");
    reg_expect(REG_STATUS, 32'h1, "ahb: STATUS after a write");
    check_command_registers("ahb: after writes to read-only registers");

    // addresses outside the map
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_read(unmapped[i], data);
    end
    check_command_registers("ahb: after unmapped accesses");

    // sizes other than 32 bits, and unaligned addresses
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      q.delete();
      q.push_back(transfer::write(REG_CMD_DATA1, $urandom, 3'(size)));
      q.push_back(transfer::read(REG_CMD_DATA1, 3'(size)));
      q.push_back(transfer::write(REG_CMD, 32'h1, 3'(size)));
      q.push_back(transfer::write(REG_EVENTS, 32'hF, 3'(size)));
      ahb_run(q);
    end
    for (int offset = 1; offset < 4; offset++) begin
      reg_write(REG_CMD_DATA2 + 12'(offset), $urandom);
      reg_read(REG_CMD_DATA2 + 12'(offset), data);
      reg_write(REG_CMD + 12'(offset), 32'h1);
      reg_write(REG_CMD_ADDR + 12'(offset), $urandom);
    end
    reg_expect(REG_STATUS, 32'h1, "ahb: STATUS after refused CMD writes");
    check_command_registers("ahb: after refused sizes and offsets");

    // writes while BUSY are refused, reads are not; an ERROR followed at once by more transfers
    begin
      logic [63:0] value = contents::random_entry();
      model.write_entry(79, 2, value, 1);
      q.delete();
      q.push_back(transfer::write(REG_CMD_ADDR, {15'b0, 1'b0, 4'b0, 2'd2, 10'd79}));
      q.push_back(transfer::write(REG_CMD_DATA0, value[31:0]));
      q.push_back(transfer::write(REG_CMD_DATA1, value[63:32]));
      q.push_back(transfer::write(REG_CMD, 32'h1));
      q.push_back(transfer::write(REG_CMD_DATA0, ~value[31:0]));
      q.push_back(transfer::write(REG_CMD_ADDR, 32'h0));
      q.push_back(transfer::write(REG_CMD, 32'h0));
      q.push_back(transfer::write(REG_CMD_DATA3, 32'h0));
      q.push_back(transfer::write(REG_CMD_DATA1, 32'h0));
      q.push_back(transfer::read(REG_CMD_DATA0));
      q.push_back(transfer::read(REG_CMD_ADDR));
      q.push_back(transfer::read(REG_CMD));
      q.push_back(transfer::write(REG_CMD_DATA2, 32'h0));
      q.push_back(transfer::read(REG_STATUS));
      for (int i = 4; i <= 8; i++) q[i].expect_response = RESP_ERROR;
      q[12].expect_response = RESP_ERROR;
      ahb_run(q);
      command_count++;
      command_started = $realtime;
      if (q[9].rdata !== value[31:0]) fail($sformatf("ahb: CMD_DATA0 reads %08x while BUSY, expected %08x", q[9].rdata, value[31:0]));
      if (q[10].rdata !== shadow_cmd_addr) fail($sformatf("ahb: CMD_ADDR reads %08x while BUSY", q[10].rdata));
      if (q[11].rdata !== 0) fail($sformatf("ahb: CMD reads %08x while BUSY", q[11].rdata));
      if (q[13].rdata !== 32'h3) fail($sformatf("ahb: STATUS reads %08x while BUSY, expected 3", q[13].rdata));
      command_wait("ahb: write with refused writes", 0);
      model.settle(0, 79);
      check_command_registers("ahb: after refused writes");
      check_entry(79, 2);
    end

    // wait states from another slave, and transfers to another slave
    q.delete();
    q.push_back(transfer::other(1, REG_CMD_DATA0, 3));
    q.push_back(transfer::write(REG_CMD_DATA0, 32'h1357_9BDF));
    q.push_back(transfer::other(0, REG_CMD_DATA1, 2));
    q.push_back(transfer::read(REG_CMD_DATA0));
    q.push_back(transfer::other(1, REG_CMD_DATA1, 1));
    q.push_back(transfer::write(REG_EVENTS, 32'h0));
    q.push_back(transfer::other(1, REG_CMD, 4));
    q.push_back(transfer::read(REG_STATUS));
    q.push_back(transfer::other(1, REG_CMD_DATA2, 0));
    ahb_run(q);
    if (q[3].rdata !== 32'h1357_9BDF) fail($sformatf("ahb: CMD_DATA0 reads %08x after wait states", q[3].rdata));
    if (q[7].rdata !== 32'h1) fail($sformatf("ahb: STATUS reads %08x after a CMD write to another slave", q[7].rdata));
    check_command_registers("ahb: after other slaves' transfers");

    // SEQ beats, BUSY and IDLE transfers
    q.delete();
    q.push_back(transfer::write(REG_CMD_DATA0, $urandom));
    q.push_back(transfer::write(REG_CMD_DATA1, $urandom));
    q.push_back(transfer::write(REG_CMD_DATA1, $urandom));
    q.push_back(transfer::write(REG_CMD_DATA2, $urandom));
    q.push_back(transfer::write(REG_CMD_DATA3, $urandom));
    q.push_back(transfer::write(REG_CMD, 32'h1));
    q.push_back(transfer::write(REG_CMD, 32'h1));
    q.push_back(transfer::read(REG_CMD_DATA1));
    q.push_back(transfer::read(REG_STATUS));
    q[1].trans = HTRANS_SEQ;
    q[2].trans = HTRANS_BUSY;
    q[3].trans = HTRANS_SEQ;
    q[4].trans = HTRANS_SEQ;
    q[5].trans = HTRANS_IDLE;
    q[6].trans = HTRANS_BUSY;
    q[7].trans = HTRANS_SEQ;
    ahb_run(q);
    if (q[7].rdata !== q[1].wdata) fail($sformatf("ahb: CMD_DATA1 reads %08x after a BUSY transfer, expected %08x", q[7].rdata, q[1].wdata));
    if (q[8].rdata !== 32'h1) fail($sformatf("ahb: STATUS reads %08x after IDLE and BUSY writes to CMD", q[8].rdata));
    check_command_registers("ahb: after SEQ, BUSY and IDLE");

    // every EVENTS bit: set by its cause, cleared alone
    events_check("ahb: before the event causes");
    clears_before = clears_done;
    model.write_node(1, contents::random_node(64, 960, 8), 1);
    command_start(1, 1, 1, 0, model.nodes[1]);
    core_reset_start = cycle + 2 + 20;
    command_wait("ahb: command under a core reset", 0);

    // CMD refused during the clear
    reg_write(REG_CMD, 32'h1, RESP_ERROR);
    reg_expect(REG_STATUS, 32'h0, "ahb: STATUS during the clear");
    wait_clear(clears_before, "ahb");
    write_node(NODE_CARRY, {29'h0, 1'b0, 4'd0, 20'h0, 10'd1000, 64'hFFFF_FFFF_FFFF_FFFF});
    traffic = TRAFFIC_PATTERN;
    for (int i = 0; i < 4; i++) pattern_keys.push_back({10'(NODE_CARRY), 6'd63, 16'($urandom)});
    wait_patterns();
    reserved_only = 1;
    for (int i = 0; i < 4; i++) pattern_keys.push_back({10'(NODE_CARRY), 6'd0, 16'($urandom)});
    wait_patterns();
    reserved_only = 0;
    traffic = TRAFFIC_RANDOM;
    wait_events_settled();
    reg_expect(REG_EVENTS, 32'hF, "ahb: EVENTS with every cause");
    q.delete();
    for (int size = 0; size < 8; size++) begin
      if (size != 2) q.push_back(transfer::write(REG_EVENTS, 32'hF, 3'(size)));
    end
    q.push_back(transfer::write(REG_EVENTS + 12'h1, 32'hF));
    q.push_back(transfer::write(REG_EVENTS + 12'h2, 32'hF));
    ahb_run(q);
    reg_expect(REG_EVENTS, 32'hF, "ahb: EVENTS after refused writes");
    reg_write(REG_EVENTS, 32'h0);
    reg_write(REG_EVENTS, 32'hFFFF_FFF0);
    reg_expect(REG_EVENTS, 32'hF, "ahb: EVENTS after writes of 0");
    for (int b = 0; b < 4; b++) begin
      reg_write(REG_EVENTS, 32'(1 << b));
      reg_expect(REG_EVENTS, 32'hF & ~((32'h2 << b) - 1), $sformatf("ahb: EVENTS after clearing bit %0d", b));
    end
    ev_must = 0;
    ev_may = 0;
    key_nodes.delete();
    load_root_rows(1, 4);
    events_check("ahb: end");
  endtask

  task automatic test_drops();
    traffic = TRAFFIC_RANDOM;
    key_any_percent = 5;
    load_root_rows(2, 8);
    events_check("drops: table load");

    // requests in every cycle, reserved slots included
    dropped_keys.delete();
    ignore_skip = 1;
    wait_cycles(1000);
    ignore_skip = 0;
    if (drops_made == 0) fail("drops: no request met a reserved slot");
    events_check("drops: reserved slots");

    // the dropped keys again, in allowed cycles
    traffic = TRAFFIC_PATTERN;
    while (dropped_keys.size() > 0) pattern_keys.push_back(dropped_keys.pop_front());
    while (pattern_keys.size() % 4 != 0) pattern_keys.push_back(gen_key());
    wait_patterns();
    traffic = TRAFFIC_RANDOM;

    // requests in the reserved slots of updates on the rows they look up
    make_family();
    load_family_buckets();
    focus_family();
    ignore_skip = 1;
    write_node(NODE_FAMILY, family[1]);
    write_node(NODE_FAMILY, family[2]);
    write_entry(2, 0, family_entry[3]);
    ignore_skip = 0;
    check_node(NODE_FAMILY);
    check_entry(2, 0);
    events_check("drops: during updates");

    // requests in the clear: the first cycle after rst_n is ignored, later ones dropped
    begin
      int clears_before = clears_done;
      int start = cycle + 2;
      force_cycle[start + RESET_CYCLES] = 4'hF;
      core_reset_start = start;
      while (cycle <= start + RESET_CYCLES + 1) @(posedge clk);
      events_check("drops: first cycle after rst_n");
      force_cycle[cycle + 4] = 4'hF;
      while (cycle <= start + RESET_CYCLES + 120) @(posedge clk);
      if ((ev_must & EV_REQ_DROPPED) == 0) fail("drops: no request was dropped in the clear");
      events_check("drops: one cycle in the clear");

      // dropped requests in two consecutive cycles only
      force_cycle[cycle + 4] = 4'hF;
      force_cycle[cycle + 5] = 4'hF;
      wait_clear(clears_before, "drops");
      events_check("drops: two consecutive cycles in the clear");
    end
    for (int trial = 0; trial < 3; trial++) begin
      int clears_before = clears_done;
      core_reset_start = cycle + 2;
      while (cycle <= core_reset_start + RESET_CYCLES + 20 + 7 * trial) @(posedge clk);
      force_cycle[cycle + 4] = 4'hF;
      force_cycle[cycle + 5] = 4'hF;
      wait_clear(clears_before, "drops");
      events_check($sformatf("drops: two consecutive cycles in the clear, trial %0d", trial));
    end
    drops_before_core_reset();
    drops_close_together();
    focus_rows(0);
    load_root_rows(2, 8);
    wait_cycles(500);
    events_check("drops: end");
  endtask

  // Read-back of the loaded rows, and lookups with all four pipes on one bank, which rebuild three
  // of them from sums. Child 2 of family value 2 is bucket 2, so its lookups all go to group 2.
  task automatic scan_table_check();
    traffic = TRAFFIC_PATTERN;
    for (int i = 0; i < 64; i++) begin
      for (int p = 0; p < 4; p++) begin
        logic [31:0] family_key = {10'(NODE_FAMILY), 6'd2, 16'($urandom)};
        pattern_keys.push_back(i < 48 ? key_for(4 * $urandom_range(1, 0) + i % 4) : family_key);
      end
    end
    wait_patterns();
    traffic = TRAFFIC_RANDOM;
    for (int n = 0; n < 8; n++) check_node(n);
    check_node(NODE_FAMILY);
    for (int v = 0; v < 4; v++) check_entry(v, 0);
    check_entry(2, 1);
  endtask

  // Both resets after scan_en has been high, which in a netlist leaves every register on a chain
  // undefined. test_mode rises in the last cycle of scan_en and stays high over the clear, so the
  // SRAM chip enables stay low until every register is set again and the table keeps its rows.
  // hresetn does not reset the command registers, so they are written again.
  task automatic scan_recover(string where);
    int clears_before = clears_done;
    int scan_end = scan_en_start + scan_en_length;
    test_mode_start = scan_end - 1;
    test_mode_length = 40 + RESET_CYCLES + CLEAR_LIMIT;
    table_kept = 1;
    while (cycle < scan_end) @(posedge clk);
    core_reset_start = cycle + 2;
    @(posedge hclk);
    fabric_reset();
    wait_clear(clears_before, where);
    while (cycle < test_mode_start + test_mode_length + 20) @(posedge clk);
    table_kept = 0;
    reg_write(REG_CMD_ADDR, 32'h0);
    for (int r = 0; r < 4; r++) reg_write(REG_CMD_DATA0 + 12'(4 * r), 32'h0);
  endtask

  task automatic test_scan();
    traffic = TRAFFIC_RANDOM;
    key_any_percent = 5;
    load_root_rows(2, 8);
    make_family();
    load_family_buckets();
    write_node(NODE_FAMILY, family[2]);
    key_nodes.push_back(NODE_FAMILY);
    events_check("scan: table load");

    // test_mode, then scan_en, in mid-traffic with no command in progress
    for (int pulse = 0; pulse < 4; pulse++) begin
      int start = cycle + 2 + $urandom_range(40, 0);
      int length = pulse < 2 ? 6 : 150;
      if (pulse % 2 == 0) begin
        test_mode_start = start;
        test_mode_length = length;
        while (cycle < start + length + 60) @(posedge clk);
      end else begin
        scan_en_start = start;
        scan_en_length = length;
        scan_recover("scan: scan_en pulse");
      end
    end
    scan_table_check();
    events_check("scan: pulses");

    // rst_n at its minimum length under test_mode alone, then under scan_en alone, held over the
    // whole clear. The clear runs and ends, but it writes nothing, so the table keeps its rows.
    // A netlist takes no reset while scan_en is high, so under scan_en the clear is not checked
    // and both resets follow.
    for (int control = 0; control < 2; control++) begin
      string where = control == 0 ? "scan: rst_n with test_mode high" : "scan: rst_n with scan_en high";
      int clears_before = clears_done;
      int start = cycle + 2;
      int length = 40 + RESET_CYCLES + CLEAR_LIMIT;
      table_kept = 1;
      core_reset_start = start + 4;
      if (control == 0) begin
        test_mode_start = start;
        test_mode_length = length;
        wait_clear(clears_before, where);
        while (cycle < start + length + 20) @(posedge clk);
      end else begin
        scan_en_start = start;
        scan_en_length = length;
        scan_recover(where);
      end
      table_kept = 0;
      events_check(where);
      scan_table_check();
    end

    // An entry write and a node write, each started and ended with test_mode high. The interface
    // leaves the command's outcome open. We expect the usual one, BUSY high at the first read and
    // falling within the normal time, and the table unchanged.
    begin
      int start = cycle + 2;
      test_mode_start = start;
      test_mode_length = 4000;
      while (cycle < start + 4) @(posedge clk);
      command_start(0, 1, 2, 1, {64'b0, contents::make_entry(24, 16'($urandom))});
      command_wait("scan: entry write with test_mode high", 1);
      command_start(1, 1, 3, 0, contents::random_node(64, 960, 9));
      command_wait("scan: node write with test_mode high", 1);
      test_mode_length = cycle + 4 - start;
      while (cycle < start + test_mode_length + 20) @(posedge clk);
      events_check("scan: writes with test_mode high");
      scan_table_check();
    end

    // a core reset with test_mode and scan_en low sets CLEARED and clears the table
    begin
      int clears_before = clears_done;
      core_reset_start = cycle + 2;
      wait_clear(clears_before, "scan: core reset");
      events_check("scan: core reset");
      scan_table_check();
    end

    // shift mode, then both resets
    begin
      int clears_before;
      key_nodes.delete();
      load_root_rows(1, 4);
      scan_in_random = 1;
      test_mode_start = cycle + 4;
      test_mode_length = 200;
      scan_en_start = test_mode_start;
      scan_en_length = test_mode_length;
      while (cycle < test_mode_start + test_mode_length) @(posedge clk);
      scan_in_random = 0;
      clears_before = clears_done;
      core_reset_start = cycle + 2;
      @(posedge hclk);
      fabric_reset();
      wait_clear(clears_before, "scan: shift and both resets");
      reg_write(REG_CMD_ADDR, 32'h0);
      for (int r = 0; r < 4; r++) reg_write(REG_CMD_DATA0 + 12'(4 * r), 32'h0);
      events_check("scan: shift and both resets");
      key_nodes.delete();
      load_root_rows(2, 8);
      for (int n = 0; n < 8; n++) check_node(n);
      wait_cycles(300);
      events_check("scan: end");
    end
  endtask

  // ---------------------------------------------------------------------------
  // TEST BYPASS: LOOKUPS THAT MEET test_mode
  // ---------------------------------------------------------------------------

  // Results follow the specification's read data in test mode. A pair is two lookups on the same
  // banks in consecutive cycles, with test_mode high for one cycle. The first lookup's rebuild
  // edge (4 at the root, 11 in a group) ends that cycle, so it reads the macros' write data. The
  // second lookup's macro edge ends it, so it reads nothing and rebuilds the rows that the first
  // lookup read, which its own rows differ from.

  localparam int BYPASS_ROWS = 2;

  function automatic logic [31:0] bypass_key(bit at_root, int group, int bank, int row);
    if (at_root) return {10'(4 * row + bank), 6'($urandom), 16'($urandom)};
    return {10'(NODE_GROUP), 6'(16 * row + 4 * bank + group), 16'($urandom)};
  endfunction

  function automatic lpm_result_t bypass_result(bit at_root, logic [31:0] key, bit [255:0] row);
    lpm_result_t result = '0;
    {result.hit, result.nexthop, result.length} = schedule::result_with(model, at_root, key, row);
    return result;
  endfunction

  // Pairs of the given bank patterns after a command on bank command_bank of row command_row. Pair
  // i reads new_rows[i] directly and hold_rows[i] through a sum without the command's bank, and
  // those reads are left unchecked where the lists end, unless known_later keeps their last rows.
  // A rebuild through a sum of the command's bank reads the row of the sum's other bank at the
  // command row, in every pair.
  function automatic void plan_bypass_pairs(bit at_root, int group, int patterns [$], int command_bank, int command_row,
                                            bit [255:0] new_rows [$], bit [255:0] hold_rows [$], bit known_later,
                                            bit fixed_suffix = 0, logic [15:0] suffix = '0);
    foreach (patterns[i]) begin
      bypass_pair_t pair;
      int banks [4];
      int data [4];
      int sums [4];
      int passed [$];
      for (int p = 0; p < 4; p++) banks[p] = (patterns[i] >> (2 * p)) & 3;
      schedule::plan(banks, data, sums, passed);
      pair.at_root = at_root;
      for (int p = 0; p < 4; p++) begin
        int row = $urandom_range(BYPASS_ROWS - 1, 0);
        bit [255:0] read;
        pair.first_keys[p] = bypass_key(at_root, group, banks[p], row);
        pair.second_keys[p] = bypass_key(at_root, group, banks[p], BYPASS_ROWS - 1 - row);
        if (fixed_suffix) begin
          pair.first_keys[p][15:0] = suffix;
          pair.second_keys[p][15:0] = suffix;
        end
        if (sums[p] < 0) begin
          pair.first_known[p] = i < new_rows.size() || known_later;
          read = new_rows[i < new_rows.size() ? i : new_rows.size() - 1];
        end else if (banks[p] == command_bank || data[p] == command_bank) begin
          pair.first_known[p] = 1;
          read = schedule::row_value(model, at_root, group, banks[p] == command_bank ? data[p] : banks[p], command_row);
        end else begin
          pair.first_known[p] = i < hold_rows.size() || known_later;
          read = hold_rows[i < hold_rows.size() ? i : hold_rows.size() - 1];
        end
        pair.first_results[p] = bypass_result(at_root, pair.first_keys[p], read);
        pair.second_results[p] = bypass_result(at_root, pair.second_keys[p], schedule::row_value(model, at_root, group, banks[p], row));
      end
      bypass_pairs.push_back(pair);
    end
  endfunction

  task automatic wait_bypass_pairs();
    while (bypass_pairs.size() > 0 || bypass_second) @(posedge clk);
    wait_cycles(LATENCY + 16);
  endtask

  // Root nodes 0 to 7 without buckets and with distinct best matches, and in every group buckets
  // 0 to 31 of NODE_GROUP, each with one short entry and a distinct next hop
  function automatic logic [127:0] bypass_node(int index);
    return {29'($urandom), 1'b1, 4'($urandom_range(10, 0)), 10'(index), 10'($urandom), 10'($urandom), 64'h0};
  endfunction

  task automatic load_bypass_rows();
    for (int n = 0; n < 4 * BYPASS_ROWS; n++) write_node(n, bypass_node(n));
    write_node(NODE_GROUP, {29'($urandom), 1'b1, 4'($urandom_range(10, 0)), 20'($urandom), 10'd0, 64'hFFFF_FFFF_FFFF_FFFF});
    for (int index = 0; index < 16 * BYPASS_ROWS; index++) begin
      write_entry(index, 0, {22'($urandom), 10'(index), 10'($urandom), 6'($urandom_range(16, 1)), 16'($urandom)});
    end
  endtask

  task automatic test_bypass();
    int every [$];
    traffic = TRAFFIC_NONE;
    command_paced = 1;
    load_bypass_rows();
    command_paced = 0;
    events_check("bypass: table load");
    for (int pattern = 0; pattern < 256; pattern++) every.push_back(pattern);

    // Root: a node write on each bank of row 0, then an entry write that leaves its data on the
    // update bus. The first pulse reads the node as written and as it was. It loads the bus data
    // into both halves of the command data, and the node into the hold row. Three pulses on,
    // the command data may come from command registers that test mode loaded on the hclk side.
    for (int bank = 0; bank < 4; bank++) begin
      logic [127:0] previous = model.nodes[bank];
      logic [127:0] value = bypass_node(bank);
      logic [63:0] bus = contents::random_entry();
      value[83:74] = ~previous[83:74];
      write_node(bank, value);
      write_entry(100 + bank, 0, bus);
      plan_bypass_pairs(1, 0, every, bank, 0, '{{128'b0, value}, {128'b0, bus, bus}, {128'b0, bus, bus}},
                        '{{128'b0, previous}, {128'b0, value}, {128'b0, bus, bus}, {128'b0, bus, bus}}, 0);
      wait_bypass_pairs();
    end
    $display("bypass: root, %0d results checked", bypass_checked);

    for (int group = 0; group < 4; group++) begin
      int checked_before = bypass_checked;
      int directs [$] = '{8'b11_10_01_00};
      logic [15:0] suffix = 16'($urandom);
      logic [255:0] previous;

      // Entry 1 is written twice with routes that match the same keys, and then entry 2 in the next
      // group, which leaves other data and another entry on the shared update bus. Command data and
      // entry take the write's values alone, so the direct reads show the second route.
      write_entry(group, 1, {22'($urandom), 20'($urandom), 6'd32, suffix});
      previous = model.buckets[group];
      write_entry(group, 1, {22'($urandom), 20'($urandom), 6'd32, suffix});
      write_entry((group + 1) % 4, 2, {22'($urandom), 20'($urandom), 6'd32, ~suffix});
      plan_bypass_pairs(0, group, directs, 0, 0, '{model.buckets[group]}, '{previous}, 0, 1, suffix);
      wait_bypass_pairs();

      // A write to entry 3 changes no stored bit, so every read stays known through the pulses
      for (int bank = 0; bank < 4; bank++) begin
        int index = 4 * bank + group;
        write_entry(index, 3, contents::random_entry());
        plan_bypass_pairs(0, group, every, bank, 0, '{model.buckets[index]}, '{model.buckets[index]}, 1);
        wait_bypass_pairs();
      end
      $display("bypass: group %0d, %0d results checked", group, bypass_checked - checked_before);
    end

    // the pulses left the table as it was
    for (int n = 0; n < 4 * BYPASS_ROWS; n++) check_node(n);
    for (int index = 0; index < 16 * BYPASS_ROWS; index += 5) check_entry(index, index % 4);
    events_check("bypass: end");
  endtask

  // ---------------------------------------------------------------------------
  // TEST CODED_READS: EVERY STORED BIT THROUGH EVERY MACRO A PIPE READS
  // ---------------------------------------------------------------------------

  // Rows 0 to 5 of every bank are loaded at the root and in every group. Row r holds a value in
  // the banks of coded_split[r] and its complement in the other two, so a sum bank reads all ones
  // where its banks differ and all zeros where they agree. Rows 2t and 2t + 1 split the banks
  // the same way with the sides swapped, so every ordered pair of banks has a row where the
  // first holds the value and the second its complement. A lookup is aimed where every bit of
  // its row counts: in a group the key is one entry's suffix, and at the root it takes the
  // node's highest child (bitmap and base) or a child without a bucket (best match).

  localparam int CODED_ROWS = 6;
  localparam int CODED_PASSES = 32;

  int         coded_split [CODED_ROWS] = '{4'b0011, 4'b1100, 4'b0101, 4'b1010, 4'b1001, 4'b0110};
  bit         coded_reached [4][10];           // pipe and macro that some bank pattern reads
  bit [255:0] coded_shown [5][4][10][2];       // level, pipe, macro, value of the macro's bit

  // Row value of split type t. Type 1 inverts every field of type 0 and keeps it a plain
  // route, so the bits that a complement cannot show take both values in one bank.
  function automatic logic [255:0] coded_value(bit at_root, int t, logic [255:0] first);
    logic [255:0] value = '0;
    if (at_root) begin
      logic [9:0] base = 10'($urandom_range(895, 128));
      logic [63:0] bitmap = 64'({$urandom, $urandom});
      logic [3:0] length = $urandom_range(1, 0) ? 4'd5 : 4'd10;
      logic [19:0] nexthop = 20'($urandom);
      if (t == 1) begin
        base = ~first[73:64];
        bitmap = ~first[63:0];
        length = ~first[97:94];
        nexthop = ~first[93:74];
      end
      bitmap[63] = 1'b1;
      return {128'b0, 29'($urandom), 1'b1, length, nexthop, base, bitmap};
    end
    for (int e = 0; e < ENTRIES_PER_BUCKET; e++) begin
      logic [15:0] suffix = 16'($urandom);
      logic [19:0] nexthop = 20'($urandom);
      logic [20:0] reserved = 21'($urandom);
      if (e > 0) suffix[15:14] = value[15:14] ^ 2'(e);
      if (t == 1) begin
        suffix = ~first[64*e +: 16];
        nexthop = ~first[64*e + 22 +: 20];
        reserved = ~first[64*e + 42 +: 21];
      end
      value[64*e +: 64] = {1'b0, reserved, nexthop, 6'd32, suffix};
    end
    return value;
  endfunction

  // The complement of a route: at the root the best match is not valid, and in a group every
  // length of 32 becomes 31
  function automatic logic [255:0] coded_complement(bit at_root, logic [255:0] value);
    logic [255:0] inverse = ~value;
    if (at_root) return {128'b0, inverse[127:0]};
    for (int e = 0; e < 4; e++) inverse[64*e + 63] = 1'b0;
    for (int e = ENTRIES_PER_BUCKET; e < 4; e++) inverse[64*e +: 64] = '0;
    return inverse;
  endfunction

  function automatic int coded_highest(logic [63:0] bitmap);
    for (int c = 63; c > 0; c--) if (bitmap[c]) return c;
    return 0;
  endfunction

  // Node 4 row + bank at the root, and in a group bucket 16 row + 4 bank + group, child index % 64
  // of NODE_CODED + index / 64. A root node with a bucket on its highest child has it in the
  // bucket of that child.
  task automatic load_coded_rows();
    logic [255:0] values [3];
    int targets [$];
    write_node(NODE_CODED, {29'($urandom), 1'b1, 4'($urandom_range(10, 0)), 20'($urandom), 10'd0, 64'hFFFF_FFFF_FFFF_FFFF});
    write_node(NODE_CODED + 1, {29'($urandom), 1'b1, 4'($urandom_range(10, 0)), 20'($urandom), 10'd64, 64'hFFFF_FFFF_FFFF_FFFF});
    for (int level = 0; level < 5; level++) begin
      bit at_root = level == 0;
      for (int t = 0; t < 3; t++) values[t] = coded_value(at_root, t, values[0]);
      for (int row = 0; row < CODED_ROWS; row++) begin
        for (int bank = 0; bank < 4; bank++) begin
          logic [255:0] value = values[row / 2];
          if (!coded_split[row][bank]) value = coded_complement(at_root, value);
          if (at_root) begin
            write_node(4 * row + bank, value[127:0]);
            targets.push_back(int'(value[73:64]) + $countones(value[63:0] & ~(64'hFFFF_FFFF_FFFF_FFFF << coded_highest(value[63:0]))));
          end else begin
            for (int e = 0; e < ENTRIES_PER_BUCKET; e++) planned.push_back('{16 * row + 4 * bank + level - 1, e, value[64*e +: 64]});
          end
        end
      end
    end
    targets.sort();
    foreach (targets[i]) begin
      if (i > 0 && targets[i] == targets[i - 1]) continue;
      planned.push_back('{targets[i], 0, {1'b0, 21'($urandom), 20'($urandom), 6'($urandom_range(16, 1)), 16'($urandom)}});
    end
    write_planned();
  endtask

  function automatic logic [31:0] coded_key(bit at_root, int group, int bank, int row);
    if (at_root) begin
      int node_index = 4 * row + bank;
      logic [127:0] node = model.nodes[node_index];
      int child = coded_highest(node[63:0]);
      if ($urandom_range(1, 0) == 1 && node[63:0] != 64'hFFFF_FFFF_FFFF_FFFF) begin
        do child = $urandom_range(63, 0); while (node[child]);
      end
      return {10'(node_index), 6'(child), 16'($urandom)};
    end else begin
      int index = 16 * row + 4 * bank + group;
      logic [63:0] entry = model.entry(index, $urandom_range(ENTRIES_PER_BUCKET - 1, 0));
      return {10'(NODE_CODED + index / 64), 6'(index % 64), entry[15:0]};
    end
  endfunction

  function automatic logic [255:0] coded_bits(bit at_root);
    logic [255:0] bits = '0;
    if (at_root) return {157'b0, 99'h7_FFFF_FFFF_FFFF_FFFF_FFFF_FFFF};
    for (int e = 0; e < ENTRIES_PER_BUCKET; e++) bits[64*e +: 42] = '1;
    return bits;
  endfunction

  // A bit is shown when its inversion in the row that the pipe rebuilds changes the result. Each
  // macro that the pipe reads then shows its own value of that bit.
  function automatic void note_coded_read(int level, int p, int bank, int row, logic [31:0] key, int data, int sum);
    bit at_root = level == 0;
    int group = level - 1;
    bit [255:0] value = schedule::row_value(model, at_root, group, bank, row);
    bit [255:0] partner = sum < 0 ? 256'b0 : schedule::row_value(model, at_root, group, data, row);
    bit [255:0] wanted = coded_bits(at_root);
    bit [26:0] right = schedule::result_with(model, at_root, key, value);
    int own = sum < 0 ? data : sum;
    for (int b = 0; b < 256; b++) begin
      bit own_bit = value[b] ^ partner[b];
      if (!wanted[b]) continue;
      if (coded_shown[level][p][own][own_bit][b] && (sum < 0 || coded_shown[level][p][data][partner[b]][b])) continue;
      if (schedule::result_with(model, at_root, key, value ^ (256'b1 << b)) == right) continue;
      coded_shown[level][p][own][own_bit][b] = 1;
      if (sum >= 0) coded_shown[level][p][data][partner[b]][b] = 1;
    end
  endfunction

  function automatic int coded_missing(int level, bit report);
    logic [255:0] wanted = coded_bits(level == 0);
    string names [10] = '{"D0", "D1", "D2", "D3", "S01", "S02", "S03", "S12", "S13", "S23"};
    int missing = 0;
    for (int p = 0; p < 4; p++) begin
      for (int m = 0; m < 10; m++) begin
        if (!coded_reached[p][m]) continue;
        for (int v = 0; v < 2; v++) begin
          logic [255:0] absent = wanted & ~coded_shown[level][p][m][v];
          missing += $countones(absent);
          if (report && absent != 0) begin
            fail($sformatf("coded reads: %0s, pipe %0d, %0s: %0d bits never shown at %0d, the lowest bit %0d",
                           level == 0 ? "root" : $sformatf("group %0d", level - 1), p, names[m], $countones(absent), v,
                           $clog2(absent & -absent)));
          end
        end
      end
    end
    return missing;
  endfunction

  task automatic test_coded_reads();
    traffic = TRAFFIC_NONE;
    command_paced = 1;
    load_coded_rows();
    command_paced = 0;
    events_check("coded reads: table load");

    // macros that each pipe reads in some bank pattern
    for (int pattern = 0; pattern < 256; pattern++) begin
      int banks [4];
      int data [4];
      int sums [4];
      int passed [$];
      for (int p = 0; p < 4; p++) banks[p] = (pattern >> (2 * p)) & 3;
      schedule::plan(banks, data, sums, passed);
      for (int p = 0; p < 4; p++) begin
        coded_reached[p][data[p]] = 1;
        if (sums[p] >= 0) coded_reached[p][sums[p]] = 1;
      end
    end

    // every bank pattern in rows drawn at random, until every bit has shown both values
    traffic = TRAFFIC_PATTERN;
    for (int level = 0; level < 5; level++) begin
      int passes = 0;
      while (passes < CODED_PASSES && coded_missing(level, 0) > 0) begin
        for (int pattern = 0; pattern < 256; pattern++) begin
          int banks [4];
          int rows [4];
          logic [31:0] keys [4];
          int data [4];
          int sums [4];
          int passed [$];
          for (int p = 0; p < 4; p++) begin
            banks[p] = (pattern >> (2 * p)) & 3;
            rows[p] = $urandom_range(CODED_ROWS - 1, 0);
            keys[p] = coded_key(level == 0, level - 1, banks[p], rows[p]);
          end
          schedule::plan(banks, data, sums, passed);
          for (int p = 0; p < 4; p++) begin
            note_coded_read(level, p, banks[p], rows[p], keys[p], data[p], sums[p]);
            pattern_keys.push_back(keys[p]);
          end
        end
        passes++;
      end
      $display("coded reads: %0s, %0d passes over the 256 bank patterns", level == 0 ? "root" : $sformatf("group %0d", level - 1), passes);
      void'(coded_missing(level, 1));
      wait_patterns();
    end
    events_check("coded reads: lookups");
  endtask

  // ---------------------------------------------------------------------------
  // PROTOCOL CASES: SEQUENCES FROM THE CROSSING AND UPDATE PIPELINE MODELS
  // ---------------------------------------------------------------------------

  localparam int PHASE_STEPS = 5;
  localparam int NODE_ROW = 640;

  // hclk edge position within a clk period, (step + 0.5) / PHASE_STEPS, never on a clk edge
  function automatic real phase(int step);
    return (real'(step % PHASE_STEPS) + 0.5) / real'(PHASE_STEPS);
  endfunction

  // Time of the clk edge that starts cycle position, plus the fraction of a period in position
  function automatic realtime edge_time(real position);
    return (real'(edge_ps) + (position - real'(edge_index)) * real'(period_ps)) / 1000.0;
  endfunction

  function automatic real cycles_since(realtime time_ns, int first);
    return (time_ns - edge_time(real'(first))) * 1000.0 / real'(period_ps);
  endfunction

  function automatic logic [31:0] command_address(bit node, int index, int word);
    return {15'b0, node, 4'b0, 2'(word), 10'(index)};
  endfunction

  function automatic logic [63:0] read_value(bit node, int index, int word);
    return node ? 64'(model.nodes[index] >> (64 * (word % 2))) : model.entry(index, word);
  endfunction

  // Places a rising hclk edge at time target and returns at that edge. Only a low phase is
  // stretched, so hclk is slowed for one cycle and no period is shorter than 2.0 ns.
  task automatic hclk_place(realtime target);
    @(posedge hclk);
    while ($realtime + 4.0 <= target) @(posedge hclk);
    if (target < $realtime + 2.0) begin
      fail($sformatf("hclk edge wanted at %0.3f ns, less than one period ahead", target));
    end else begin
      hclk_stretch = target - $realtime - 2.0;
      @(posedge hclk);
    end
  endtask

  task automatic wait_slot_known();
    while (slot_state != SLOT_NORMAL || last_skip_cycle < 0) @(posedge clk);
  endtask

  // First reserved slot (the cycle after req_skip_next) at or after cycle earliest
  function automatic int slot_after(real earliest);
    int slot = last_skip_cycle + 1;
    while (real'(slot) < earliest) slot += SLOT_PERIOD;
    return slot;
  endfunction

  // Command registers without CMD
  task automatic load_command(bit node, bit write, int index, int word, logic [127:0] data);
    ahb_xfer_t q [$];
    q.push_back(transfer::write(REG_CMD_ADDR, command_address(node, index, word)));
    if (write) begin
      for (int r = 0; r < (node ? 4 : 2); r++) q.push_back(transfer::write(REG_CMD_DATA0 + 12'(4 * r), data[32 * r +: 32]));
    end
    ahb_run(q);
  endtask

  // Write to CMD whose data phase ends at the hclk edge at time request_edge, where the request rises
  task automatic start_at(bit write, realtime request_edge, int expect_response, output bit error);
    ahb_xfer_t q [$];
    q.push_back(transfer::write(REG_CMD, {31'b0, write}));
    q[0].expect_response = expect_response;
    hclk_place(request_edge - 4.0);
    ahb_run(q, 1);
    error = q[0].error;
    command_started = $realtime;
    command_count++;
  endtask

  task automatic poll_busy(string where, output realtime fall);
    ahb_xfer_t q [$];
    int polls = 0;
    do begin
      q.delete();
      q.push_back(transfer::read(REG_STATUS));
      ahb_run(q, 1);
      polls++;
    end while (q[0].rdata[1] && polls < 400);
    if (q[0].rdata[1]) fail($sformatf("%s: STATUS.BUSY still high after %0d reads", where, polls));
    fall = $realtime;
    if (fall - command_started > command_longest) command_longest = fall - command_started;
  endtask

  // HRESETN ACROSS A READ

  // From the first cycle after the release: BUSY reads 0 and RDATA 0, and a read of another row
  // returns that row. A late acknowledge of the cut read would complete it with the cut read's data.
  task automatic read_after_fabric_reset(bit quiet, bit node, int index, int word, string where);
    ahb_xfer_t q [$];
    logic [63:0] expected = read_value(node, index, word);
    logic [63:0] value;
    int polls = quiet ? 80 : 1;
    for (int i = 0; i < polls; i++) q.push_back(transfer::read(REG_STATUS));
    q.push_back(transfer::read(REG_RDATA0));
    q.push_back(transfer::read(REG_RDATA1));
    q.push_back(transfer::write(REG_CMD_ADDR, command_address(node, index, word)));
    q.push_back(transfer::write(REG_CMD, 32'h0));
    ahb_run(q, 1);
    for (int i = 0; i < polls; i++) begin
      if (q[i].rdata !== 32'h1) begin
        fail($sformatf("%s: STATUS reads %08x in hclk cycle %0d after hresetn, expected 1", where, q[i].rdata, i + 1));
        break;
      end
    end
    if (q[polls].rdata !== 0 || q[polls + 1].rdata !== 0) begin
      fail($sformatf("%s: RDATA reads %08x%08x after hresetn, expected 0", where, q[polls + 1].rdata, q[polls].rdata));
    end
    command_started = $realtime;
    command_count++;
    command_wait(where, 1);
    q.delete();
    q.push_back(transfer::read(REG_RDATA0));
    q.push_back(transfer::read(REG_RDATA1));
    ahb_run(q);
    value = {q[1].rdata, q[0].rdata};
    shadow_rdata = '{q[0].rdata, q[1].rdata};
    if (value !== expected) begin
      fail($sformatf("%s: the next read of %0s %0d word %0d returns %016x, expected %016x", where,
                     node ? "node" : "bucket", index, word, value, expected));
    end
  endtask

  task automatic protocol_fabric_reset_reads();
    bit error;
    write_entry(300, 1, contents::make_entry(24, 16'($urandom)));
    write_entry(301, 2, contents::make_entry(28, 16'($urandom)));
    write_node(10, contents::random_node(64, 960, 9));
    write_node(11, contents::random_node(64, 960, 9));

    // hresetn a few clk cycles after the request rises, when the engine has copied the read.
    // The phase steps move the request across the synchronizer's clk edges.
    for (int delay = 0; delay < 3; delay++) begin
      for (int step = 0; step < PHASE_STEPS; step++) begin
        string where = $sformatf("hresetn %0d hclk cycles after a read request at phase %0.1f", delay + 1, phase(step));
        load_command(0, 0, 300, 1, '0);
        start_at(0, edge_time(real'(cycle) + 16.0 + phase(step)), RESP_OKAY, error);
        repeat (delay) @(posedge hclk);
        fabric_reset(1);
        read_after_fabric_reset((delay + step) % 2 == 1, 0, 301, 2, where);
      end
    end

    // A read that finishes at once, its request rising just before a reserved slot reaches the
    // SRAM stage, so that its acknowledge rises while hresetn is low.
    for (int point = 0; point < 24; point++) begin
      real offset = -20.0 + 1.25 * point;
      bit node = point % 2 == 1;
      string where = $sformatf("hresetn %0d hclk cycles after a %0s read request %0.2f cycles from a reserved slot",
                               point % 3 + 1, node ? "node" : "bucket", offset);
      int slot;
      load_command(node, 0, node ? 10 : 300, 1, '0);
      wait_slot_known();
      slot = slot_after(real'(cycle) + 16.0 - offset);
      start_at(0, edge_time(real'(slot) + offset), RESP_OKAY, error);
      repeat (point % 3) @(posedge hclk);
      fabric_reset(1);
      read_after_fabric_reset(0, !node, node ? 301 : 11, node ? 2 : 0, where);
    end
    events_check("protocol: hresetn across reads");
  endtask

  // HRESETN ACROSS A WRITE

  task automatic protocol_write_kind();
    int ran = 0;
    int kept = 0;
    bit error;
    for (int delay = 0; delay < 3; delay++) begin
      for (int step = 0; step < PHASE_STEPS; step++) begin
        bit node = (delay + step) % 2 == 0;
        int index = node ? 12 : 302;
        int word = $urandom_range(ENTRIES_PER_BUCKET - 1, 0);   // a write to entry 3 shows no outcome
        logic [127:0] value = node ? contents::random_node(64, 960, 9) : {64'b0, contents::random_entry()};
        load_command(node, 1, index, word, value);
        if (node) model.write_node(index, value, 1);
        else model.write_entry(index, word, value[63:0], 1);
        start_at(1, edge_time(real'(cycle) + 16.0 + phase(step)), RESP_OKAY, error);
        repeat (delay) @(posedge hclk);
        fabric_reset(1);

        // A write run or withdrawn leaves the old row or the new one. A write run as a read looks
        // like a withdrawn one, so it is caught only where withdrawal is ruled out: with hresetn
        // two or more hclk cycles after the rise, the rise has crossed before the fall starts.
        if (node) check_node(index);
        else check_entry(index, word);
        if (node ? model.nodes[index] == value : model.entry(index, word) == value[63:0]) begin
          ran++;
        end else begin
          kept++;
          if (delay > 0) fail($sformatf("protocol: write of %0s %0d withdrawn with hresetn %0d hclk cycles after its request",
                                        node ? "node" : "bucket", index, delay + 1));
        end
      end
    end
    $display("protocol: hresetn 1 to 3 hclk cycles after a write request: %0d writes ran, %0d withdrawn", ran, kept);
    events_check("protocol: hresetn across writes");
  endtask

  // NODE WRITE ACROSS A RESERVED SLOT

  task automatic node_write_at(real offset, inout int present, output bit late);
    int next = (present + $urandom_range(3, 1)) % 4;
    int slot;
    bit error;
    realtime fall;
    real since;
    load_command(1, 1, NODE_FAMILY, 0, family[next]);
    model.write_node(NODE_FAMILY, family[next], 1);
    wait_slot_known();
    slot = slot_after(real'(cycle) + 16.0 - offset);
    start_at(1, edge_time(real'(slot) + offset), RESP_OKAY, error);
    poll_busy($sformatf("node write %0.2f cycles from a reserved slot", offset), fall);
    model.settle(1, NODE_FAMILY);
    present = next;

    // The read slot is this slot or a later one, so the write slot is 128 cycles later at least.
    since = cycles_since(fall, slot);
    if (since < real'(SLOT_PERIOD)) begin
      fail($sformatf("node write %0.2f cycles before a reserved slot: BUSY fell %0.1f cycles after the slot", -offset, since));
    end
    late = since > 1.5 * SLOT_PERIOD;
  endtask

  task automatic protocol_node_slot();
    real offsets [$];
    bit lates [$];
    int boundary = -1;
    int present = 0;
    int missed = 0;
    make_family();
    load_family_buckets();
    write_node(NODE_FAMILY, family[0]);
    focus_family();
    traffic_percent = 100;

    // A write slot one period later tells the first beats that missed the slot. Coarse steps find
    // the offset where that starts, and fine steps of 0.4 cycles sweep the 8 cycles around it.
    for (int point = 0; point <= 16; point++) begin
      bit late;
      offsets.push_back(-120.0 + 8.0 * point + phase(point));
      node_write_at(offsets[point], present, late);
      lates.push_back(late);
    end
    for (int point = 16; point >= 1; point--) if (!lates[point - 1] && lates[point]) boundary = point - 1;
    if (boundary < 0) begin
      fail("protocol: no node write in the 128-cycle window waited for a later reserved slot");
    end else begin
      for (int point = 0; point < 20; point++) begin
        bit late;
        node_write_at(offsets[boundary] + 0.4 * point, present, late);
        missed += int'(late);
      end
      $display("protocol: node writes %0.2f to %0.2f cycles from a reserved slot: %0d of 20 waited for the next slot",
               offsets[boundary], offsets[boundary] + 7.6, missed);
    end
    check_node(NODE_FAMILY);
    events_check("protocol: node writes across reserved slots");
    traffic_percent = 50;
    focus_rows(2);
  endtask

  // LOOKUPS ON THE ROW OF AN ENTRY WRITE

  task automatic protocol_same_row();
    int group = $urandom_range(3, 0);
    int bank = $urandom_range(3, 0);
    int row = $urandom_range(62, 0);
    int index = 16 * row + 4 * bank + group;
    int first_word = $urandom_range(ENTRIES_PER_BUCKET - 1, 0);
    int lengths [4] = '{18, 20, 22, 19};
    logic [15:0] suffix = 16'($urandom);
    bit error;

    // child c of NODE_ROW is bucket 16 row + group + c, so children 0, 4, 8 and 12 are the four banks of one row
    write_node(NODE_ROW, {29'($urandom), 1'b1, 4'd6, 20'($urandom), 10'(16 * row + group), 64'h0000_0000_0000_FFFF});
    for (int other = 0; other < 4; other++) begin
      if (other != bank) write_entry(16 * row + 4 * other + group, $urandom_range(3, 0), contents::random_entry());
    end
    for (int w = 0; w < 4; w++) write_entry(index, w, contents::make_entry(lengths[w], suffix));

    for (int trial = 0; trial < 2; trial++) begin
      int word = (first_word + 2 * trial) % ENTRIES_PER_BUCKET;
      logic [63:0] value = contents::make_entry(26 + 4 * trial, suffix);
      string where = $sformatf("protocol: lookups on bucket %0d while entry %0d is written", index, word);
      int slot;
      load_command(0, 1, index, word, {64'b0, value});
      wait_slot_known();
      slot = slot_after(real'(cycle) + 80.0);

      // The request rises 60 cycles before this slot, long before the command reaches the group,
      // so this slot is its read slot and the next one its write slot. Lookups before the write
      // slot see the old row and later ones the new row.
      switch_cycle = slot + SLOT_PERIOD;
      switch_index = index;
      switch_word = word;
      switch_value = value;
      switch_pending = 1;

      // pipes 0 and 1 on the row in every cycle (pipe 1 rebuilt from a sum), pipes 2 and 3 in every other cycle
      traffic = TRAFFIC_PATTERN;
      for (int k = cycle; k < slot + SLOT_PERIOD + 64; k++) begin
        for (int p = 0; p < 4; p++) begin
          int child = (p < 2 || k % 2 == 0) ? 4 * bank : $urandom_range(15, 0);
          pattern_keys.push_back({10'(NODE_ROW), 6'(child), suffix ^ 16'($urandom_range(3, 0))});
        end
      end
      start_at(1, edge_time(real'(slot) - 60.0 + phase(trial)), RESP_OKAY, error);
      command_wait(where, 1);
      wait_patterns();
      traffic = TRAFFIC_RANDOM;
      if (switch_pending) fail($sformatf("%s: the bench did not reach the write slot", where));
      check_entry(index, word);
    end
    events_check("protocol: lookups on the row of an entry write");
  endtask

  // DROPS AND CORE RESETS

  task automatic drops_before_core_reset();
    for (int step = 0; step < 3; step++) begin
      for (int lead = -2; lead <= 3; lead++) begin
        bit prior = lead < 0;
        string where = {$sformatf("drops: rst_n %0d cycles after a drop, phase %0.1f", lead, phase(2 * step)),
                        prior ? ", toggle high before" : ""};
        int clears_before = clears_done;
        int slot;

        // a drop long before, so that the reset returns the toggle to 0
        wait_slot_known();
        if (prior) begin
          slot = slot_after(real'(cycle) + 4.0);
          force_cycle[slot] = 4'(1 << $urandom_range(3, 0));
          while (cycle <= slot) @(posedge clk);
          events_check($sformatf("%s: drop before", where));
        end

        // the drop, then rst_n
        slot = slot_after(real'(cycle) + 40.0);
        force_cycle[slot] = 4'(1 << $urandom_range(3, 0));
        core_reset_start = slot + lead;
        hclk_place(edge_time(real'(slot) + phase(2 * step)));
        wait_clear(clears_before, where);

        // With rst_n low in the cycle before, the request is ignored and nothing may set
        // REQ_DROPPED. Otherwise REQ_DROPPED is free, because the reset can come before the toggle
        // flips, or ALIVE can fall on the hclk side before the flip leaves the third stage.
        if (lead >= 0) begin
          ev_must &= ~EV_REQ_DROPPED;
          ev_may |= EV_REQ_DROPPED;
        end
        events_check(where);
        if (lead >= 0) $display("%s: REQ_DROPPED %0d", where, events_last[1]);
      end
    end
  endtask

  task automatic drops_close_together();
    for (int trial = 0; trial < 8; trial++) begin
      int clears_before = clears_done;
      string where = $sformatf("drops: close drops, reset %0d", trial);
      core_reset_start = cycle + 2;
      while (cycle < core_reset_start + RESET_CYCLES + 2) @(posedge clk);

      // two pairs of drops in the clear, each pair on its own
      for (int half = 0; half < 2; half++) begin
        int gap = 1 + (2 * trial + half) % 8;
        int first = cycle + 12;
        force_cycle[first] = 4'(1 << $urandom_range(3, 0));
        force_cycle[first + gap] = 4'(1 << $urandom_range(3, 0));
        hclk_place(edge_time(real'(first + gap) + phase(trial + 2 * half)));
        while (cycle <= first + gap) @(posedge clk);
        if ((ev_must & EV_REQ_DROPPED) == 0) fail($sformatf("%s: the requests %0d cycles apart were not dropped", where, gap));
        if (half == 0) events_check($sformatf("%s: drops %0d cycles apart", where, gap));
      end
      wait_clear(clears_before, where);
      events_check($sformatf("%s: drops %0d cycles apart", where, 1 + (2 * trial + 1) % 8));
    end
  endtask

  task automatic protocol_command_in_reset();
    int discarded = 0;
    int refused = 0;
    key_nodes.push_back(14);
    for (int lag = 0; lag < 6; lag++) begin
      for (int step = 0; step < 3; step++) begin
        string where = $sformatf("protocol: write to CMD %0d hclk cycles after rst_n, phase %0.1f", lag, phase(2 * step));
        logic [127:0] value = contents::random_node(64, 960, 9);
        int clears_before = clears_done;
        int start;
        bit error;
        value[98] = 1'b1;

        // rst_n, then the write to CMD lag hclk cycles later
        load_command(1, 1, 14, 0, value);
        start = cycle + 16;
        core_reset_start = start;
        start_at(1, edge_time(real'(start) + phase(2 * step)) + 2.0 * lag, RESP_EITHER, error);

        // A write taken by the AHB-Lite side must be withdrawn with CMD_DISCARDED, and a refused
        // one starts nothing. The clear must leave the node at zero in both cases.
        wait_clear(clears_before, where);
        if (!error) ev_must |= EV_CMD_DISCARDED;
        events_check(where);
        check_node(14);
        if (error) refused++;
        else discarded++;
      end
    end
    $display("protocol: writes to CMD during rst_n: %0d refused, %0d withdrawn", refused, discarded);
  endtask

  // A read with rst_n at lead cycles from its read slot. Without a reset, the time at which
  // the read data reach RDATA is measured instead.
  task automatic read_with_core_reset(bit node, int index, int word, int lead, int step, bit measure,
                                      inout real copy_cycle, output bit discarded);
    ahb_xfer_t q [$];
    logic [63:0] previous = {shadow_rdata[1], shadow_rdata[0]};
    logic [63:0] expected;
    logic [63:0] value;
    string where = measure ? $sformatf("protocol: %0s read", node ? "node" : "bucket") :
                   $sformatf("protocol: rst_n %0d cycles after the reserved slot of a %0s read", lead, node ? "node" : "bucket");
    int clears_before = clears_done;
    int slot;
    bit error;

    // a new row value, not 0 and not the present RDATA
    do begin
      if (node) write_node(index, contents::random_node(64, 960, 9));
      else write_entry(index, word, contents::random_entry());
      expected = read_value(node, index, word);
    end while (expected[31:0] == previous[31:0] || expected[31:0] == 0);

    load_command(node, 0, index, word, '0);
    wait_slot_known();
    slot = slot_after(real'(cycle) + 60.0);
    if (!measure) core_reset_start = slot + lead;
    start_at(0, edge_time(real'(slot) - 40.0 + phase(step)), RESP_OKAY, error);
    discarded = 0;

    // time of the RDATA change, or the reset and its outcome
    if (measure) begin
      for (int i = 0; i < 64; i++) q.push_back(transfer::read(REG_RDATA0));
      ahb_run(q, 1);
      copy_cycle = -1.0;
      for (int i = 0; i < 64; i++) begin
        if (copy_cycle < 0.0 && q[i].rdata == expected[31:0]) copy_cycle = cycles_since(command_started + 2.0 * (i + 2), slot);
      end
      if (copy_cycle < 0.0) fail($sformatf("%s: RDATA0 did not change within 64 hclk cycles", where));
      command_wait(where, 0);
    end else begin
      while (cycle <= slot + lead) @(posedge clk);
      wait_clear(clears_before, where);
      if (lead <= 0) ev_must |= EV_CMD_DISCARDED;
      else ev_may |= EV_CMD_DISCARDED;
      events_check(where);
      discarded = events_last[3];
    end

    // A completed read has loaded RDATA with the row, and a discarded one has left RDATA alone
    q.delete();
    q.push_back(transfer::read(REG_RDATA0));
    q.push_back(transfer::read(REG_RDATA1));
    ahb_run(q);
    value = {q[1].rdata, q[0].rdata};
    shadow_rdata = '{q[0].rdata, q[1].rdata};
    if (discarded && value !== previous) begin
      fail($sformatf("%s: RDATA reads %016x with CMD_DISCARDED, expected %016x from before", where, value, previous));
    end else if (!discarded && value !== expected) begin
      fail($sformatf("%s: RDATA reads %016x without CMD_DISCARDED, expected the row %016x", where, value, expected));
    end
  endtask

  task automatic protocol_reset_after_ack();
    for (int kind = 0; kind < 2; kind++) begin
      bit node = kind == 1;
      int index = node ? 13 : 303;
      int word = node ? 1 : 2;
      real copy_cycle = 0.0;
      bit discarded;
      string outcomes = "";

      // RDATA changes a full acknowledge crossing after the acknowledge rises, and rst_n acts two
      // cycles after it is asserted. The sweep puts rst_n from 13 to 7 cycles before that change.
      read_with_core_reset(node, index, word, 0, 0, 1, copy_cycle, discarded);
      $display("protocol: %0s read data reach RDATA %0.1f cycles after the reserved slot", node ? "node" : "bucket", copy_cycle);
      for (int point = 0; point < 8; point++) begin
        int lead = point == 0 ? -1 : int'(copy_cycle) - 14 + point;
        read_with_core_reset(node, index, word, lead, point, 0, copy_cycle, discarded);
        outcomes = {outcomes, $sformatf(" %0d:%0s", lead, discarded ? "discarded" : "completed")};
      end
      $display("protocol: %0s read, rst_n cycles after the slot and outcome:%0s", node ? "node" : "bucket", outcomes);
    end
  endtask

  task automatic test_protocol();
    traffic = TRAFFIC_RANDOM;
    traffic_percent = 50;
    key_any_percent = 5;
    load_root_rows(1, 4);
    events_check("protocol: table load");
    protocol_fabric_reset_reads();
    protocol_write_kind();
    protocol_node_slot();
    protocol_same_row();
    protocol_command_in_reset();
    protocol_reset_after_ack();
  endtask

  // ---------------------------------------------------------------------------
  // RUN
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    traffic = TRAFFIC_NONE;
    ignore_skip = 0;
    wait_cycles(LATENCY + 12);
    for (int p = 0; p < 4; p++) begin
      if (in_flight[p].size() > 0) fail($sformatf("pipe %0d: %0d requests without a result at the end", p, in_flight[p].size()));
    end
    $display("seed %0d, %0d cycles, %0d results, %0d dropped and %0d ignored requests, %0d commands, longest command %0.1f ns",
             seed, cycle, results_seen, drops_made, ignored_made, command_count, command_longest);
    if (results_seen > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    int clk_high_ps;
    int clk_low_ps;
    int hclk_phase_ps;

    running = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 400000.0;
    ahb_trace = $test$plusargs("ahb_trace");
    void'($urandom(seed));
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    // power-up values
    clk = 0;
    hclk = 0;
    rst_n = 0;
    hresetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    req_valid = 0;
    for (int p = 0; p < 4; p++) begin
      req_key[p] = 0;
      req_tag[p] = 0;
    end
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 0;
    other_ready = 1;
    data_owner = OWNER_NONE;
    error_second = 0;
    hreset_acted = 1;
    ahb_check_off = 0;
    hcycle = 0;
    ahb_posted = 0;
    ahb_served = 0;
    ahb_now = 0;
    cycle = 0;
    foreach (rst_log[i]) rst_log[i] = 0;
    foreach (skip_log[i]) skip_log[i] = 1;
    core_reset_start = 0;
    core_reset_length = RESET_CYCLES;
    test_mode_start = -1;
    test_mode_length = 0;
    scan_en_start = -1;
    scan_en_length = 0;
    scan_in_random = 0;
    test_last = -1;
    shift_seen = 0;
    shift_reset = 0;
    table_kept = 0;
    traffic = TRAFFIC_NONE;
    traffic_percent = 100;
    ignore_skip = 0;
    reserved_only = 0;
    key_any_percent = 5;
    rule_tracking = 0;
    cases_total = 0;
    cases_missing = 0;
    results_seen = 0;
    latency_max = 0;
    latency_min = 1 << 30;
    window_first = 0;
    window_cycles = 0;
    window_results = 0;
    drops_made = 0;
    ignored_made = 0;
    slot_state = SLOT_RESET;
    release_cycle = 0;
    clear_end_cycle = 0;
    last_skip_cycle = -1;
    clears_done = 0;
    clear_overdue = 0;
    slot_overdue = 0;
    ev_must = 0;
    ev_may = 0;
    ev_cause_time = 0;
    shadow_cmd_addr = 0;
    shadow_cmd_data = '{0, 0, 0, 0};
    shadow_rdata = '{0, 0};
    command_count = 0;
    command_longest = 0;
    command_started = 0;
    command_posted = 0;
    command_served = 0;
    command_node = 0;
    command_write = 0;
    command_check_first = 0;
    command_paced = 0;
    command_read = 0;
    error_count = 0;
    bypass_second = 0;
    bypass_next = 0;
    bypass_checked = 0;
    switch_pending = 0;
    switch_cycle = 0;
    switch_index = 0;
    switch_word = 0;
    switch_value = 0;
    edge_ps = 0;
    edge_index = 0;
    hclk_stretch = 0.0;
    model = new();

    // clk from +period_ns, hclk at 2.0 ns with a random phase
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    period_ps = clk_high_ps + clk_low_ps;
    hclk_phase_ps = $urandom_range(1999, 1);
    fork
      forever begin
        #(clk_low_ps / 1000.0) clk = 1'b1;
        #(clk_high_ps / 1000.0) clk = 1'b0;
      end
      begin
        #(hclk_phase_ps / 1000.0);
        forever begin
          hclk = 1'b1;
          #1.0 hclk = 1'b0;
          #(1.0 + hclk_stretch);
          hclk_stretch = 0.0;
        end
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
      ahb_master();
      command_server();
    join_none
    running = 1;

    startup();
    case (test_name)
      "workload": test_workload();
      "banks": test_banks();
      "lengths": test_lengths();
      "updates": test_updates();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "both_resets": test_both_resets();
      "ahb": test_ahb();
      "drops": test_drops();
      "coded_reads": test_coded_reads();
      "scan": test_scan();
      "protocol": test_protocol();
      "bypass": test_bypass();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
