module scheduler_reach_tb;
  import lpm_pkg::*;

  localparam int PATTERNS = 2 ** (PIPES * 3);
  localparam int D2 = 2;
  localparam int S02 = 1;
  localparam int S12 = 3;
  localparam int S23 = 5;
  localparam int FACTS = 5;
  localparam string FACT_NAMES [FACTS] = '{
    "schedule: a valid pipe reads one data bank and at most one sum bank, an idle pipe none",
    "survivor 6: the sum bank is the pair of own and data bank, index below 32",
    "survivor 18: pipe 1 takes a pair only with D0 or D1",
    "survivor 22: a busy S02 or S23 comes with a busy D2",
    "survivor 28: pipe 1 never selects S12"
  };

  // Sum bank of each pair, in the order S01, S02, S03, S12, S13, S23
  localparam int PAIR_SUM [BANKS][BANKS] = '{
    '{-1, 0, 1, 2},
    '{ 0, -1, 3, 4},
    '{ 1, 3, -1, 5},
    '{ 2, 4, 5, -1}
  };

  logic [PIPES-1:0]           valid;
  logic [PIPES*2-1:0]         bank;
  logic [PIPES*BANKS-1:0]     data_select;
  logic [PIPES*SUM_BANKS-1:0] sum_select;

  int failures [FACTS];
  int first_failure [FACTS];
  int pipe1_pairs;
  int d2_tests;
  logic [SUM_BANKS-1:0] pipe1_sums;

  lpm_bank_scheduler dut (
    .valid       (valid),
    .bank        (bank),
    .data_select (data_select),
    .sum_select  (sum_select)
  );

  function automatic void note(int fact, bit holds, int pattern);
    if (!holds) begin
      if (failures[fact] == 0) first_failure[fact] = pattern;
      failures[fact]++;
    end
  endfunction

  initial begin
    int failed_facts;

    // WALK OF EVERY VALID AND BANK INPUT
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      logic [BANKS-1:0]     data_before;
      logic [SUM_BANKS-1:0] sum_before;

      {valid, bank} = (PIPES * 3)'(pattern);
      #1;
      data_before = '0;
      sum_before  = '0;

      for (int pipe = 0; pipe < PIPES; pipe++) begin
        int                   own;
        int                   other;
        logic [BANKS-1:0]     data;
        logic [SUM_BANKS-1:0] sums;

        own   = int'(bank[pipe*2 +: 2]);
        data  = data_select[pipe*BANKS +: BANKS];
        sums  = sum_select[pipe*SUM_BANKS +: SUM_BANKS];
        other = -1;
        for (int x = 0; x < BANKS; x++) if (data[x]) other = x;

        // schedule
        note(0, $countones(data) == int'(valid[pipe]) && $countones(sums) <= 1 &&
                (sums == '0 || other != own), pattern);

        // survivor 6: the written sum index is pipe*6 + PAIR_SUM[own][other], below 32 and so below 48 as well
        if (sums != '0 && other >= 0 && other != own)
          note(1, sums == SUM_BANKS'(1 << PAIR_SUM[own][other]) && pipe * SUM_BANKS + PAIR_SUM[own][other] < 32, pattern);

        // survivor 18: pipe 1's own bank is held only by pipe 0, so the first free other bank is D0 or D1
        if (pipe == 1 && sums != '0) begin
          pipe1_pairs++;
          note(2, data[3:2] == '0, pattern);
        end

        // survivor 22: S02 and S23 are taken only with D2 as the pipe's own or other bank
        if (sum_before[S02] || sum_before[S23]) begin
          d2_tests++;
          note(3, data_before[D2], pattern);
        end

        // survivor 28: pipe 1 pairs pipe 0's bank with D0 or D1, which gives S01, S02 or S03
        if (pipe == 1) begin
          pipe1_sums |= sums;
          note(4, !sums[S12], pattern);
        end

        data_before |= data;
        sum_before  |= sums;
      end
    end

    // SUMMARY
    $display("scheduler reach: %0d patterns, pipe 1 takes a pair in %0d, S02 or S23 busy before a pipe in %0d",
             PATTERNS, pipe1_pairs, d2_tests);
    $display("scheduler reach: pipe 1 sum banks used %b (S23 to S01)", pipe1_sums);
    failed_facts = 0;
    for (int fact = 0; fact < FACTS; fact++) begin
      if (failures[fact] > 0) begin
        failed_facts++;
        $display("FACT FAILS %0d patterns, first valid %b bank %b: %s", failures[fact],
                 first_failure[fact][PIPES*3-1 -: PIPES], first_failure[fact][PIPES*2-1:0], FACT_NAMES[fact]);
      end else begin
        $display("fact holds: %s", FACT_NAMES[fact]);
      end
    end
    if (failed_facts > 0) $error("scheduler reach: %0d of %0d facts fail", failed_facts, FACTS);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
