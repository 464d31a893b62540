S6: the release run's partitions, rebuilt
=========================================

Release run S6 (``make signoff`` from a clean checkout in its own clone)
built both partitions and stopped in the top's detailed route. Its root
failed routing and LVS, and its group failed the clock check, where the
recorded runs R8 and G8 pass. Both faults came from the current flow on a
clean build, so we fixed the flow and rebuilt the two partitions in the
same clone, from the stage that each fix changes. The top was not built
again yet.

Root: route fix with the fill out
---------------------------------

The route fix routes the nets that the route repair changed. It ran with
the fill in place, and S6's root stopped on ``DRT-1231`` at
``command_low[58]$_DFF_P_/SE``, then left 94 violations after eight rounds
and 160 after the pass that routes the violating nets again, 8 of them
shorts to supply pads. The touch-up brought that to 3 (two M3 spacings to
the supply and one M5 short).

The fill now goes out while the route fix's router runs and comes back
after it, as in the flow, where fill follows the first detailed route.
The first try (commit 39b3002) still stopped on the same pin, so the stop
is not the fill's, but it converged better. Its eight rounds ended at 26,
still halving, and the pass over the 17 violating nets then went to 517 and
81 after six rounds, so we stopped it. The router now runs up to 16
rounds (``ROUTE_FIX_END_ITERATION``).

.. list-table::
   :header-rows: 1

   * - Try
     - Router violations by round
     - Result
   * - S6 (fill in, 8 rounds)
     - 2,277 … 115, 94; violating nets again: 1,138 … 165, 160
     - touch-up 292 … 3, SIGNOFF FAIL (routing, LVS)
   * - 39b3002 (fill out, 8 rounds)
     - 1,746, 442, 331, 140, 109, 91, 59, 26; violating nets again: 517, 149, 123, 107, 85, 81
     - stopped
   * - 92e795c (fill out, 16 rounds)
     - 2,044, 500, 391, 185, 137, 105, 102, 98, 97, 67, 56, 56, 6, 6, 0
     - touch-up 84, 38, 32, 3, 3, 0

The route repair changed 100 cells and 240 nets, the route fix took 79
minutes (peak 15.1 GB at 7 threads) after one stop on the same pin, and
the touch-up swapped cells on 5 nets and found no supply short.

The root's sign-off (3 jobs, at adf1ff8's pending list) gives **SIGNOFF
PASS lpm_root: 28 passed**::

    setup_slack_ns 0.005025   hold_slack_ns 0.007665   port_skew_ns 0.025870
    clock_slew_ps 36.746      ir_drop_pct 0.256        router_violations 0
    drc_violations 0          mutants_percent 86.7     placed_cells 25241

Its three pending rows from S6 were taken out before the run.

.. image:: img/lpm_root_s6_final.png

Group: far leaves of the tree
-----------------------------

S6's group failed the clock check with port skew 47.0 ps at SS (limit
41.65 ps) and register clock slew 90.5 ps at TT (limit 60 ps), both at
``g_copy[8].u_command/q[1]``. The tree's branch ``clknet_3_3__leaf_clk_regs``
drove 7 leaf buffers up to 88 um away, and on the extracted wires their
inputs saw twice the estimated slew (164.6 ps at SS for 84.6 ps). The
routed port-leaf step then moved 16 late port registers, 5 of them to leaf
13, whose far sinks became the misses. Runs C4 and C5 found the cause and
the fix (see "C4 and C5: the group's clock branches and leaves on the routed wires"). The tree stage now
gives far leaf buffers a driver of their own, a leaf takes at most two
port registers on the routed wires, and the route repair splits a leaf
over 45 ps at SS. The group was rebuilt from its tree stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - S6
     - S6 rebuilt from the tree (c644702 and later)
   * - Far drivers at the tree stage
     - none
     - 4 (two on ``clk_regs``, two on ``hold_clk``)
   * - Port registers off the mean, tree stage (estimates)
     - 18.9 ps after 2 moves and a feed
     - 16.8 ps, no move
   * - Port registers off the mean, routed (route repair)
     - 43.6 ps, 16 moved
     - 27.8 ps, none moved
   * - Leaves split on the routed wires
     - (no split at the partitions)
     - 1 (leaf 13, 55.4 ps at SS)
   * - Detailed route
     - 61 min
     - 50 min, 20,210 … 5, 0
   * - Sign-off clock check
     - port skew 47.0 ps at SS (2 registers), slew 90.5 ps at TT (6 pins)
     - port skew 47.5 ps at SS (1 register), slew passes

The route fix routed the changed nets in one attempt (router 201, 59, 34,
34, 0 at its end), and the touch-up swapped cells on 22 nets. The group's
sign-off (6 jobs, at adf1ff8's pending list, which had no row for it yet)
gives SIGNOFF FAIL lpm_group: 27 passed; failed: clocks. Setup is +6.6 ps,
hold +8.5 ps, mutants 93.3%, DRC 0, 28,504 cells. The clock check fails on
one register, the one that S6 missed on::

    FAIL  clocks       8 of 10 items passed, 838 s
            fail port_skew/func/SS/clk: 0.047483 ns (at most 0.04165),
            g_copy[8].u_command/q[1]$_DFFE_PP_/CLK at 0.3596, mean 0.3121;
            1 of 587 port registers over

Register clock slew now passes, and so do timing, routing, LVS, IR,
power, equivalence, the bench and coverage. The register was within 27.8 ps
of the mean on the first routing's extraction. The leaf split then moved 3
of leaf 13's 7 sinks to a second buffer on the same input, and the route
fix routed both leaves again, after which the register came 47.5 ps late.
The route repair times nothing after the split, so the split's effect on
the sinks that stay is not seen. This is on the pending list.

What was not run
----------------

The top was not built again on the new partitions, so S6 is not finished.

T16's top, signed off again on the bench with the coded-read sweep (12
runs, 4 jobs, beside these builds), gives SIGNOFF OPEN dalmatian_lpm: 29
passed; open: mutants (25 of 30, the tool item on the pending list).
Setup +1.1 ps, hold +14.3 ps, port skew 39.1 ps, clock slew 48.8 ps, IR
1.59%, DRC 0, router 0. A first try with the sweep as a 13th run failed
sign-off's design check, which admits at most 12 runs.
