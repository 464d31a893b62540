// Bucket group: coded bucket array, entry match and longest select for four pipes.
module lpm_group
  import lpm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [PARTITION_CHAINS-1:0]           scan_in,
  output logic [PARTITION_CHAINS-1:0]           scan_out,

  // LOOKUPS IN
  input  logic [PIPES-1:0]                      fwd_valid,
  input  logic [PIPES-1:0]                      fwd_bucket,
  input  logic [PIPES*2-1:0]                    fwd_bank,
  input  logic [PIPES*BUCKET_ROW_BITS-1:0]      fwd_row,
  input  logic [PIPES*SUFFIX_BITS-1:0]          fwd_suffix,
  input  logic [PIPES*TAG_BITS-1:0]             fwd_tag,
  input  logic [PIPES-1:0]                      fwd_best_valid,
  input  logic [PIPES*NODE_BEST_LENGTH_BITS-1:0] fwd_best_length,
  input  logic [PIPES*NEXTHOP_BITS-1:0]         fwd_best_nexthop,
  input  logic                                  fwd_reserved,

  // RESULTS OUT
  output logic [PIPES-1:0]                      res_valid,
  output logic [PIPES*TAG_BITS-1:0]             res_tag,
  output logic [PIPES-1:0]                      res_hit,
  output logic [PIPES*NEXTHOP_BITS-1:0]         res_nexthop,
  output logic [PIPES*LENGTH_BITS-1:0]          res_length,

  // UPDATE BUS
  input  logic                                  upd_valid,
  input  logic                                  upd_write,
  input  logic                                  upd_first,
  input  logic                                  upd_last,
  input  logic [1:0]                            upd_bank,
  input  logic [BUCKET_ROW_BITS-1:0]            upd_row,
  input  logic [1:0]                            upd_word,
  input  logic [UPD_DATA_BITS-1:0]              upd_data,
  input  logic                                  upd_clear,

  // READ-BACK
  output logic                                  rdb_valid,
  output logic [UPD_DATA_BITS-1:0]              rdb_data
);

  localparam int WORD_BITS = 2;

  // INPUT REGISTER
  logic [PIPES-1:0]                       in_valid;
  logic                                   in_reserved;
  logic [PIPES-1:0]                       in_bucket;            // lookup with a bucket
  logic [PIPES*2-1:0]                     in_bank;
  logic [PIPES*BUCKET_ROW_BITS-1:0]       in_row;
  logic [PIPES*SUFFIX_BITS-1:0]           in_suffix;
  logic [PIPES*TAG_BITS-1:0]              in_tag;
  logic [PIPES-1:0]                       in_best_valid;
  logic [PIPES*NODE_BEST_LENGTH_BITS-1:0] in_best_length;
  logic [PIPES*NEXTHOP_BITS-1:0]          in_best_nexthop;

  // MACRO STAGE
  logic [PIPES-1:0]                       read_valid;
  logic [PIPES-1:0]                       read_bucket;
  logic [PIPES*SUFFIX_BITS-1:0]           read_key;
  logic [PIPES*TAG_BITS-1:0]              read_tag;
  logic [PIPES-1:0]                       read_best_valid;
  logic [PIPES*NODE_BEST_LENGTH_BITS-1:0] read_best_length;
  logic [PIPES*NEXTHOP_BITS-1:0]          read_best_nexthop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PIPES*BUCKET_BITS-1:0]           bucket_data;          // reserved entry bits unused
  /* verilator lint_on UNUSEDSIGNAL */

  // ENTRY STAGE
  logic [PIPES-1:0]                       entry_valid;
  logic [PIPES-1:0]                       entry_bucket;
  logic [PIPES*SUFFIX_BITS-1:0]           entry_key;
  logic [PIPES*TAG_BITS-1:0]              entry_tag;
  logic [PIPES-1:0]                       entry_best_valid;
  logic [PIPES*NODE_BEST_LENGTH_BITS-1:0] entry_best_length;
  logic [PIPES*NEXTHOP_BITS-1:0]          entry_best_nexthop;
  logic [SUFFIX_BITS-1:0]                 entry_suffix  [PIPES][ENTRIES_PER_BUCKET];
  logic [LENGTH_BITS-1:0]                 entry_length  [PIPES][ENTRIES_PER_BUCKET];
  logic [NEXTHOP_BITS-1:0]                entry_nexthop [PIPES][ENTRIES_PER_BUCKET];

  // UPDATE COMMAND
  logic                                   command_accept;
  logic                                   command_busy;
  logic                                   command_write;
  logic [BUCKET_ROW_BITS-1:0]             command_row;
  logic [WORD_BITS-1:0]                   command_word;         // read-back word
  logic                                   data_clk;
  logic [UPD_DATA_BITS-1:0]               command_data;
  logic                                   command_read_done;
  logic                                   command_write_done;
  logic [BUCKET_BITS-1:0]                 command_row_data;
  logic                                   clear;
  logic [BUCKET_ROW_BITS-1:0]             clear_row;

  // COMMAND COPIES, ONE A MACRO
  logic [1:0]                             macro_bank [MACROS];
  logic [WORD_BITS-1:0]                   macro_word [MACROS];
  logic [BUCKET_BITS-1:0]                 macro_mask [MACROS];
  logic [MACROS-1:0]                      macro_clear;

  assign scan_out = '0;

  // INPUT REGISTER
  // No lookup runs in a reserved slot or during a clear. The bank of a pipe
  // that reads nothing is held at 0, so an unknown bank never reaches the
  // schedule table.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid    <= '0;
      in_bucket   <= '0;
      in_reserved <= 1'b0;
    end else begin
      in_valid    <= fwd_valid & ~{PIPES{fwd_reserved | upd_clear}};
      in_bucket   <= fwd_valid & fwd_bucket & ~{PIPES{fwd_reserved | upd_clear}};
      in_reserved <= fwd_reserved;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      in_bank[p*2 +: 2] <= fwd_bank[p*2 +: 2] & {2{fwd_valid[p] & fwd_bucket[p]}};
    end
    in_row          <= fwd_row;
    in_suffix       <= fwd_suffix;
    in_tag          <= fwd_tag;
    in_best_valid   <= fwd_best_valid;
    in_best_length  <= fwd_best_length;
    in_best_nexthop <= fwd_best_nexthop;
  end

  // UPDATE BUS INPUT
  // The command registers are the update input register. A beat that
  // arrives while a command runs is ignored, as it would overwrite it.
  assign command_accept = upd_valid & upd_first & upd_last & ~command_busy;

  always_ff @(posedge clk) begin
    if (command_accept) begin
      command_write <= upd_write;
      command_row   <= upd_row;
      command_word  <= upd_word;
    end
  end

  lpm_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (command_accept & upd_write),
    .test_enable(scan_en | test_mode),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    command_data <= upd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= upd_clear;
    end
  end

  always_ff @(posedge clk) begin
    clear_row <= upd_row;
  end

  // COMMAND COPIES
  // Each macro has its own copy of clear and of the command's bank and word,
  // which drives only that macro's logic. One register for all ten macros
  // missed setup at the far macros (run S1). A copy is a module that
  // synthesis keeps, as it would merge equal registers.
  for (genvar m = 0; m < MACROS; m++) begin : g_copy
    logic [1+WORD_BITS:0] command_copy;

    lpm_register_copy #(.WIDTH(1)) u_clear (
      .clk (clk),
      .load(1'b1),
      .d   (upd_clear & rst_n),
      .q   (macro_clear[m])
    );

    lpm_register_copy #(.WIDTH(2 + WORD_BITS)) u_command (
      .clk (clk),
      .load(command_accept),
      .d   ({upd_bank, upd_word}),
      .q   (command_copy)
    );

    assign macro_bank[m] = command_copy[WORD_BITS +: 2];
    assign macro_word[m] = command_copy[WORD_BITS-1:0];

    always_comb begin
      for (int w = 0; w < BUCKET_BITS / ENTRY_BITS; w++) begin
        macro_mask[m][w*ENTRY_BITS +: ENTRY_BITS] = {ENTRY_BITS{macro_word[m] == WORD_BITS'(w)}};
      end
    end
  end

  // CODED BUCKET ARRAY
  lpm_coded_array #(
    .ROW_BITS   (BUCKET_BITS),
    .ROWS       (BUCKET_ROWS),
    .STORED_BITS(ENTRIES_PER_BUCKET * ENTRY_BITS)
  ) u_array (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .read_valid        (in_bucket),
    .read_bank         (in_bank),
    .read_row          (in_row),
    .read_data         (bucket_data),
    .slot_reserved     (in_reserved),
    .command_load      (command_accept),
    .command_write     (command_write),
    .command_row       (command_row),
    .command_data      ({(BUCKET_BITS / ENTRY_BITS){command_data}}),
    .command_busy      (command_busy),
    .command_read_done (command_read_done),
    .command_write_done(command_write_done),
    .command_row_data  (command_row_data),
    .macro_bank        (macro_bank),
    .macro_mask        (macro_mask),
    .macro_clear       (macro_clear),
    .clear             (clear),
    .clear_row         (clear_row)
  );

  // MACRO STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bucket       <= in_bucket;
    read_key          <= in_suffix;
    read_tag          <= in_tag;
    read_best_valid   <= in_best_valid;
    read_best_length  <= in_best_length;
    read_best_nexthop <= in_best_nexthop;
  end

  // ENTRY REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_bucket       <= read_bucket;
    entry_key          <= read_key;
    entry_tag          <= read_tag;
    entry_best_valid   <= read_best_valid;
    entry_best_length  <= read_best_length;
    entry_best_nexthop <= read_best_nexthop;
    for (int p = 0; p < PIPES; p++) begin
      for (int e = 0; e < ENTRIES_PER_BUCKET; e++) begin
        entry_suffix[p][e]  <= bucket_data[p*BUCKET_BITS + e*ENTRY_BITS + ENTRY_SUFFIX_LSB +: SUFFIX_BITS];
        entry_length[p][e]  <= bucket_data[p*BUCKET_BITS + e*ENTRY_BITS + ENTRY_LENGTH_LSB +: LENGTH_BITS];
        entry_nexthop[p][e] <= bucket_data[p*BUCKET_BITS + e*ENTRY_BITS + ENTRY_NEXTHOP_LSB +: NEXTHOP_BITS];
      end
    end
  end

  // ECO HOOK
  // The rebuilt disable bit of every tested entry is kept through synthesis,
  // although no logic reads it, so that the disable-bit ECO only has to fold
  // it into the entry length (Design review, R4).
  (* keep *) logic [PIPES*ENTRIES_PER_BUCKET-1:0] entry_disable_rebuilt;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      for (int e = 0; e < ENTRIES_PER_BUCKET; e++) begin
        entry_disable_rebuilt[p*ENTRIES_PER_BUCKET + e] = bucket_data[p*BUCKET_BITS + e*ENTRY_BITS + ENTRY_DISABLE_BIT];
      end
    end
  end

  // ENTRY MATCH AND LONGEST SELECT
  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    logic [ENTRIES_PER_BUCKET-1:0] match;
    logic [ENTRIES_PER_BUCKET-1:0] winner;
    logic [NEXTHOP_BITS-1:0]       entry_nexthop_win;
    logic [LENGTH_BITS-1:0]        entry_length_win;
    logic                          use_entry;
    logic                          use_best;

    // Suffix bit i is compared for lengths of 32-i and above
    always_comb begin
      for (int e = 0; e < ENTRIES_PER_BUCKET; e++) begin
        logic [SUFFIX_BITS-1:0] differ;
        logic [SUFFIX_BITS-1:0] compared;
        differ = entry_suffix[p][e] ^ entry_key[p*SUFFIX_BITS +: SUFFIX_BITS];
        for (int i = 0; i < SUFFIX_BITS; i++) begin
          compared[i] = (entry_length[p][e] >= LENGTH_BITS'(KEY_BITS - i));
        end
        match[e] = entry_bucket[p] &&
                   entry_length[p][e] != '0 &&
                   entry_length[p][e] <= LENGTH_BITS'(KEY_BITS) &&
                   (differ & compared) == '0;
      end
    end

    // Longest length wins, the lowest entry on a tie
    always_comb begin
      for (int e = 0; e < ENTRIES_PER_BUCKET; e++) begin
        winner[e] = match[e];
        for (int f = 0; f < ENTRIES_PER_BUCKET; f++) begin
          if (f < e && match[f] && entry_length[p][f] >= entry_length[p][e]) begin
            winner[e] = 1'b0;
          end
          if (f > e && match[f] && entry_length[p][f] > entry_length[p][e]) begin
            winner[e] = 1'b0;
          end
        end
      end
    end

    always_comb begin
      entry_nexthop_win = '0;
      entry_length_win  = '0;
      for (int e = 0; e < ENTRIES_PER_BUCKET; e++) begin
        entry_nexthop_win = entry_nexthop_win | ({NEXTHOP_BITS{winner[e]}} & entry_nexthop[p][e]);
        entry_length_win  = entry_length_win | ({LENGTH_BITS{winner[e]}} & entry_length[p][e]);
      end
    end

    assign use_entry = entry_valid[p] & (match != '0);
    assign use_best  = entry_valid[p] & (match == '0) & entry_best_valid[p];

    // GROUP OUTPUT REGISTER
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        res_valid[p] <= 1'b0;
      end else begin
        res_valid[p] <= entry_valid[p];
      end
    end

    always_ff @(posedge clk) begin
      res_tag[p*TAG_BITS +: TAG_BITS]             <= {TAG_BITS{entry_valid[p]}} & entry_tag[p*TAG_BITS +: TAG_BITS];
      res_hit[p]                                  <= use_entry | use_best;
      res_nexthop[p*NEXTHOP_BITS +: NEXTHOP_BITS] <= ({NEXTHOP_BITS{use_entry}} & entry_nexthop_win) |
                                                     ({NEXTHOP_BITS{use_best}} &
                                                      entry_best_nexthop[p*NEXTHOP_BITS +: NEXTHOP_BITS]);
      res_length[p*LENGTH_BITS +: LENGTH_BITS]    <= ({LENGTH_BITS{use_entry}} & entry_length_win) |
                                                     ({LENGTH_BITS{use_best}} &
                                                      LENGTH_BITS'(entry_best_length[p*NODE_BEST_LENGTH_BITS +: NODE_BEST_LENGTH_BITS]));
    end
  end

  // READ-BACK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdb_valid <= 1'b0;
    end else begin
      rdb_valid <= command_read_done | command_write_done;
    end
  end

  always_ff @(posedge clk) begin
    rdb_data <= {UPD_DATA_BITS{command_read_done}} & command_row_data[command_word*ENTRY_BITS +: ENTRY_BITS];
  end

endmodule
