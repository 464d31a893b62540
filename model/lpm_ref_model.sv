// Reference model of the Dalmatian-LPM route table, its lookup rule and its command updates.
package lpm_ref_model_pkg;

  // The model does not import the design's package, so that it also runs against netlists.
  localparam int ENTRIES_PER_BUCKET = 3;
  localparam int NODES = 1024;
  localparam int BUCKETS = 1024;
  localparam int MAX_CHOICES = 8;

  typedef struct packed {
    logic        carry;     // the bucket index reached 1,024
    logic        hit;
    logic [19:0] nexthop;
    logic [5:0]  length;
  } lpm_result_t;

  // A row value that a lookup may still see while a command on that row is open
  typedef struct packed {
    logic         node;
    logic [9:0]   index;
    logic [255:0] value;
  } lpm_alternative_t;

  class lpm_ref_model;

    bit [127:0] nodes [NODES];
    bit [255:0] buckets [BUCKETS];
    lpm_alternative_t alternatives [$];

    function new();
      clear();
    endfunction

    // TABLE STATE

    function void clear();
      foreach (nodes[n]) nodes[n] = '0;
      foreach (buckets[i]) buckets[i] = '0;
      alternatives.delete();
    endfunction

    function bit [63:0] entry(int index, int word);
      return buckets[index][64*word +: 64];
    endfunction

    // Keep the present value of a row as an alternative before a write changes it.
    function void keep(bit node, int index);
      bit [255:0] value = node ? {128'b0, nodes[index]} : buckets[index];
      foreach (alternatives[a]) begin
        if (alternatives[a].node == node && int'(alternatives[a].index) == index && alternatives[a].value == value) return;
      end
      alternatives.push_back('{node: node, index: index[9:0], value: value});
    endfunction

    // A tolerant write leaves the old row visible to lookups until settle() or resolve.
    function void write_node(int index, bit [127:0] value, bit tolerant = 1);
      if (tolerant) keep(1, index);
      nodes[index] = value;
    endfunction

    // A group stores only the entries that lookups test. A write to another entry changes no
    // bucket, and a read of it returns zero.
    function void write_entry(int index, int word, bit [63:0] value, bit tolerant = 1);
      if (word >= ENTRIES_PER_BUCKET) return;
      if (tolerant) keep(0, index);
      buckets[index][64*word +: 64] = value;
    endfunction

    function void settle(bit node, int index);
      for (int a = alternatives.size() - 1; a >= 0; a--) begin
        if (alternatives[a].node == node && int'(alternatives[a].index) == index) alternatives.delete(a);
      end
    endfunction

    // Read-back of a whole node: the row takes the value read, which must be an allowed one.
    function bit resolve_node(int index, bit [127:0] value);
      bit found = (nodes[index] == value);
      foreach (alternatives[a]) begin
        if (alternatives[a].node && int'(alternatives[a].index) == index && alternatives[a].value[127:0] == value) found = 1;
      end
      if (!found) return 0;
      nodes[index] = value;
      settle(1, index);
      return 1;
    endfunction

    function bit resolve_entry(int index, int word, bit [63:0] value);
      if (buckets[index][64*word +: 64] == value) return 1;
      foreach (alternatives[a]) begin
        if (!alternatives[a].node && int'(alternatives[a].index) == index && alternatives[a].value[64*word +: 64] == value) begin
          buckets[index] = alternatives[a].value;
          settle(0, index);
          return 1;
        end
      end
      return 0;
    endfunction

    // LOOKUP RULE

    static function lpm_result_t best_match(bit [127:0] node);
      lpm_result_t result = '0;
      if (node[98]) begin
        result.hit = 1;
        result.nexthop = node[93:74];
        result.length = {2'b00, node[97:94]};
      end
      return result;
    endfunction

    static function void locate(bit [31:0] key, bit [127:0] node, output bit has_bucket, output bit carry, output int index);
      int child = int'(key[21:16]);
      int below = 0;
      has_bucket = 0;
      carry = 0;
      index = 0;
      if (!node[child]) return;
      for (int c = 0; c < child; c++) below += int'(node[c]);
      index = int'(node[73:64]) + below;
      if (index >= BUCKETS) begin
        carry = 1;
        return;
      end
      has_bucket = 1;
    endfunction

    static function bit entry_matches(bit [31:0] key, bit [63:0] entry);
      int length = int'(entry[21:16]);
      bit [15:0] mask;
      if (length < 1 || length > 32) return 0;
      if (length <= 16) return 1;
      mask = 16'hFFFF << (32 - length);
      return ((entry[15:0] ^ key[15:0]) & mask) == 16'h0000;
    endfunction

    // Longest matching entry of the row, the lowest entry winning a tie, else the node's best match
    static function lpm_result_t search(bit [31:0] key, bit [127:0] node, bit [255:0] row);
      lpm_result_t result = best_match(node);
      int longest = 0;
      for (int e = 0; e < ENTRIES_PER_BUCKET; e++) begin
        bit [63:0] entry = row[64*e +: 64];
        if (entry_matches(key, entry) && int'(entry[21:16]) > longest) begin
          longest = int'(entry[21:16]);
          result.hit = 1;
          result.nexthop = entry[41:22];
          result.length = entry[21:16];
        end
      end
      return result;
    endfunction

    static function lpm_result_t lookup_in(bit [31:0] key, bit [127:0] node, bit [255:0] row);
      bit has_bucket;
      bit carry;
      int index;
      lpm_result_t result;
      locate(key, node, has_bucket, carry, index);
      if (has_bucket) return search(key, node, row);
      result = best_match(node);
      result.carry = carry;
      return result;
    endfunction

    // Every result allowed while some rows are open: each allowed node, each allowed bucket row.
    function int lookup_choices(bit [31:0] key, ref lpm_result_t choices [MAX_CHOICES]);
      bit [127:0] node_options [$];
      int count = 0;
      node_options.push_back(nodes[key[31:22]]);
      foreach (alternatives[a]) begin
        if (alternatives[a].node && alternatives[a].index == key[31:22]) node_options.push_back(alternatives[a].value[127:0]);
      end
      foreach (node_options[n]) begin
        bit has_bucket;
        bit carry;
        int index;
        bit [255:0] row_options [$];
        locate(key, node_options[n], has_bucket, carry, index);
        if (has_bucket) begin
          row_options.push_back(buckets[index]);
          foreach (alternatives[a]) begin
            if (!alternatives[a].node && int'(alternatives[a].index) == index) row_options.push_back(alternatives[a].value);
          end
        end else begin
          row_options.push_back(256'b0);
        end
        foreach (row_options[r]) begin
          lpm_result_t result = lookup_in(key, node_options[n], row_options[r]);
          bit seen = 0;
          for (int c = 0; c < count; c++) if (choices[c] == result) seen = 1;
          if (!seen && count < MAX_CHOICES) begin
            choices[count] = result;
            count++;
          end
        end
      end
      return count;
    endfunction

  endclass

endpackage
