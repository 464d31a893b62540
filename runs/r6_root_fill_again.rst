R6: the root's fill step again, with the dont-use list and obstructions
=======================================================================

S5's root from synthesis ended its fill step with 5 router violations and
one short beside a supply via stack at x 28.4 um, where a VSS and a VDD M5
strap stand 72 nm apart and each has an M2 to M5 stack at every row. The
three nets (``u_array/_08100_``, ``net9829``, ``net9890``) are long vertical
M3 wires that take the track between the two stacks' M3 pads, and 29 nets
have M3 wires within 0.2 um of the five markers. The request input that
missed setup had an HB4xp67 delay cell among its hold buffers, which the
fill step's missing dont-use list let the route repair use (run T9).

Run R6 took S5's routed root (``5_2_route.odb``) through the fill step
again at commit 8c5b20c, 5 threads, beside runs T10 and E6. The route
repair set the dont-use list and added 18 hold buffers, and the root holds
no ``*xp*`` cell after it (S5: 86 HB4xp67). The route fix met DRT-1231 at
the same pin as S5 (``u_array/hold_row[4]$_DFF_P_/SE``), and its second
attempt went 1,154 / 158 / 117 / 13 / 12 / 12 / 4 in seven rounds, against
S5's 1,209 to 33.

The pass over the nets with violations then put a routing obstruction,
grown by 0.2 um, over each violation that names a supply net, and routed
again the nets with wires under the obstructions::

    [INFO FLW-0354] Route fix: 3 obstructions over violations at supply wires, 42 nets with wires under them.

It went 801 / 131 / 121 / 89 / 80 / 80 / 32 / 32 and ended with 32
violations, where S5's pass over its 3 nets had ended with 5. Routing the
neighbours again costs more than it mends, so the obstructions were taken
out (commit 660c1e4).

Sign-off of the timing and layout groups (``--only``, 5 jobs)::

    SIGNOFF FAIL lpm_root (not signed off): 9 passed; failed: slack; open: routing, lvs, clocks
    fail pending/setup/*: nothing fails under the pending row lpm_root:slack:setup/*: remove the row
    fail port_skew/func/SS/clk: 0.043514 ns (at most 0.04165), u_array/hold_sum[0][375]$_DFF_P_/CLK at 0.3343, mean 0.2907

.. list-table::
   :header-rows: 1

   * - Figure
     - S5
     - R6
   * - Setup at SS
     - -28.4 ps on 13 endpoints, ``req_tag[29]``
     - +0.8 ps
   * - Hold at FF
     - +5.7 ps
     - +9.1 ps
   * - Port skew (41.65 ps)
     - 43.5 ps at SS
     - 43.5 ps at SS, the same register
   * - Router violations, LVS shorts
     - 5, 1
     - 32 in the sign-off's count, 9 shorts, all within 3 um of x 28.4 um
   * - Static drop, power
     - 0.33%, 106.4 mW
     - passes, not compared

The dont-use list closes the root's setup: the request inputs no longer
carry the HB4xp67, and the worst path is now ``upd_write`` into a command
copy at +0.8 ps. Routing got worse with the obstructions, as above. The
root has not been run with the list and without the obstructions, which is
what the flow now does, so its routing at the via stack is that of S5 at
best. Electrical, IR drop, power, equivalence, structure, placement, grid,
parasitics and corners pass. The function checks, DRC, mutants and the
record were not run.
