module result_merge_checks
  import lpm_pkg::*;
(
  input logic                          clk,
  input logic                          rst_n,
  input logic [PIPES-1:0]              merged_valid,
  input logic [PIPES*NEXTHOP_BITS-1:0] merged_nexthop
);

  bit reset_seen = 1'b0;  // the output register has been reset once

  // Survivor 11 drops pipe 0's valid mask on next hop bit 2, which shows only
  // if a merged next hop is nonzero while its valid is low. Values are read as
  // the output register samples them, in every cycle out of reset.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      for (int p = 0; p < PIPES; p++) begin
        if (!merged_valid[p] && merged_nexthop[p*NEXTHOP_BITS +: NEXTHOP_BITS] != '0) begin
          $error("result merge: pipe %0d merged next hop %05x with merged valid low",
                 p, merged_nexthop[p*NEXTHOP_BITS +: NEXTHOP_BITS]);
        end
      end
    end
  end

endmodule

bind lpm_result_merge result_merge_checks u_nexthop_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .merged_valid   (merged_valid),
  .merged_nexthop (merged_nexthop)
);
