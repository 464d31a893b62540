// Shifts random bits through every scan chain of a final netlist and measures each chain's length.
`timescale 1ns/1ps
module scan_shift_tb;
  import lpm_pkg::*;

`ifdef SCAN_SHIFT_TOP
  localparam int CHAINS = SCAN_CHAINS;
`else
  localparam int CHAINS = PARTITION_CHAINS;
`endif

  // SHIFT MODE
  logic              clk = 1'b0;
  logic              hclk = 1'b0;
  logic              rst_n = 1'b1;
  logic              hresetn = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

`ifdef SCAN_SHIFT_TOP
  dalmatian_lpm u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .hclk     (hclk),
    .hresetn  (hresetn),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  `SCAN_SHIFT_DUT u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // SHIFT
  // Each falling edge samples scan_out and then drives the next scan_in
  // bits, so a chain of n flops gives out[t] = in[t - n], inverted when n is
  // odd.
  string             level;
  int                cycles;
  int                max_delay;
  int                scan_flops;
  int                seed;
  int                random_state;
  logic [CHAINS-1:0] sent[];
  logic [CHAINS-1:0] seen[];

  initial begin
    if (!$value$plusargs("level=%s", level) || !$value$plusargs("max_delay=%d", max_delay) ||
        !$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("scan_shift: +level, +max_delay and +scan_flops are required");
      $display("scan_shift %s: FAIL", level);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    cycles = 4 * max_delay + 64;
    sent = new[cycles];
    seen = new[cycles];
    random_state = seed;
    void'($urandom(random_state));

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      sent[t] = CHAINS'({$urandom, $urandom});
      scan_in = sent[t];
    end
    report();
    $finish;
  end

  // CHAIN LENGTHS
  // A delay d fits a chain when every bit from cycle d on is the bit sent d
  // cycles earlier, with one fixed polarity. The first max_delay cycles flush
  // the power-up state, and the compared window is at least three times the
  // longest delay searched. Exactly one delay and polarity must fit.
  task automatic report();
    int  total = 0;
    bit  pass = 1'b1;

    $display("scan_shift %0s: %0d cycles at 10 ns, seed %0d, delays searched 0 to %0d", level, cycles, seed,
             max_delay);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int fits = 0;
      int delay = -1;
      bit inverted = 1'b0;

      for (int d = 0; d <= max_delay; d++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit match = 1'b1;
          for (int t = d; t < cycles && match; t++) begin
            logic [CHAINS-1:0] output_bits;
            logic [CHAINS-1:0] input_bits;
            output_bits = seen[t];
            input_bits = sent[t - d];
            if (output_bits[chain] !== (input_bits[chain] ^ polarity[0])) begin
              match = 1'b0;
            end
          end
          if (match) begin
            fits++;
            delay = d;
            inverted = polarity[0];
          end
        end
      end

      if (fits == 1) begin
        total += delay;
        $display("chain %0d: delay %0d cycles, %0s, %0d bits compared", chain, delay,
                 inverted ? "inverted" : "not inverted", cycles - delay);
      end else if (fits == 0) begin
        pass = 1'b0;
        $display("chain %0d: FAIL, scan_out[%0d] follows scan_in[%0d] at no delay up to %0d", chain, chain,
                 chain, max_delay);
      end else begin
        pass = 1'b0;
        $display("chain %0d: FAIL, %0d delays fit", chain, fits);
      end
    end

    if (total == scan_flops) begin
      $display("sum of delays %0d, scan flops in the netlists %0d", total, scan_flops);
    end else begin
      pass = 1'b0;
      $display("sum of delays %0d, scan flops in the netlists %0d, FAIL", total, scan_flops);
    end
    $display("scan_shift %0s: %0s", level, pass ? "PASS" : "FAIL");
  endtask

endmodule
