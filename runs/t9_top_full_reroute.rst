T9 and T10: the top on S5's views, routed again in full after DRT-1231
======================================================================

The top of run S5 never left its fill step: each attempt of the route fix
met DRT-1231 at a new pin and destroyed that pin's net, and the session
ended in the third attempt. Run T9 took S5's routed top (``5_2_route.odb``,
S5's views of both partitions) through the fill step again at commit
d9cd3b1, 8 threads, with the slew repair of run T8 in the route repair and
a new rule in the route fix: attempts after ``ROUTE_FIX_FULL_AFTER`` (1 at
the top) destroy every signal wire and route the whole design from its
guides::

    [ERROR DRT-1231] Pin g_group_foot\[0\].u_merge_station.out_nexthop\[6\]$_DFF_P_/D does not have access point
    Route fix: attempt 1 ended with status 2 (5_3_route_fix_1.log)
    [WARNING FLW-0353] Route fix: attempt 2, so the wires of all 15167 signal nets are routed again.
    [INFO DRT-0267] cpu time = 03:41:28, elapsed time = 00:38:32, memory = 6855.89 (MB), peak = 9505.25 (MB)

The first attempt met the error at the same pin as S5's. The full route
went 7,591 / 676 / 465 / 23 / 4 / 0 in six rounds, and the pass over
violations had nothing left to do. The route repair's slew step found 166
violations and added 153 buffers; its setup repair went from -45.0 to
+4.0 ps and its hold repair added 22 buffers.

Sign-off without DRC (``--only`` every other check, 6 jobs) was stopped
after the timing groups, because they showed a fault of the route repair:

.. list-table::
   :header-rows: 1

   * - Check, SS unless named
     - S4
     - T9
   * - Setup
     - -4.7 ps on 5 endpoints
     - -332.5 ps on 93, fan-out station into ``g_group_foot[3]``'s
   * - Signal slew over 320 ps
     - 137 pins, worst 459 ps
     - 271 pins, worst 791 ps
   * - Capacitance over the limit
     - none
     - 19 pins, worst 38.5 fF against 23.0 fF
   * - Register clock slew at TT
     - 97.9 ps on 49 pins
     - 82.6 ps on 34 pins
   * - Port skew
     - 49.9 ps at FF on 2
     - 46.3 ps at FF on 1 (``upd_write``)

The worst path crosses the strip through two ``wire*`` buffers of the slew
step, both HB1xp67 delay cells with 31 and 38 fF on their outputs::

    2   31.3193    0.5982    0.2461    0.9674 ^ wire11647/Y (HB1xp67_ASAP7_75t_L)
    2   38.4568    0.7422    0.3094    1.4593 ^ wire11636/Y (HB1xp67_ASAP7_75t_L)

The flow's dont-use list bars every ``*xp*`` cell, but ORFS sets it in each
step's own script and the fill step sets none, so the route repair could
take any cell. T9's top holds 173 such cells after the fill step and none
before it (151 HB1xp67, 22 HB4xp67), and S5's root 86 HB4xp67 from its hold
repair, one of them on the request input that misses setup by 28.4 ps. The
route repair now sets the list itself (commit 8c5b20c).

Passed in T9's partial sign-off: lock, size, structure, placement, design,
grid, equivalence, parasitics, corners, crossings, exceptions, constrained,
sdc and rtl. The group's LEF now equals the view that the top was made
with, so its pending row was removed. DRC, LVS, routing, IR drop, power,
bench, coverage, mutants and levels were not reached.

T10: the route repair with the dont-use list
--------------------------------------------

T10 repeated T9 from S5's ``5_2_route.odb`` at commit 8c5b20c, 6 threads.
The slew step again found 166 violations and added 153 buffers, the hold
repair added 26, and the top holds no ``*xp*`` cell after the fill step.
The route fix met DRT-1231 at the same pin in its first attempt, and the
full route went 8,033 / 687 / 422 / 15 / 1 / 1 / 0 in seven rounds (44
minutes, beside two other runs). Sign-off without DRC, 6 jobs, on S5's
partition runs::

    SIGNOFF PARTIAL dalmatian_lpm (not signed off): 23 passed; open: mutants, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc
    fail setup/func/SS: -0.00254 ns (at least 0), u_group3/rdb_data[54] to u_update_engine.readback_data[54]$_DFF_P_/D; 1 of 7767 endpoints miss
    fail slew/func/SS: 13 pins over; worst g_group_foot[3].u_fanout_station/out_best_nexthop[8]$_DFF_P_/D 0.4097 ns (at most 0.32)
    fail slew/func/TT: 81.995 ps (at most 60), g_group_foot[1].u_fanout_station/out_valid[3]$_SDFF_PN0_/CLK; 34 of 3124 pins over
    fail port_skew/func/FF/clk: 0.046481 ns (at most 0.04165), u_update_engine.upd_write$_DFF_P_/CLK at 0.2877, mean 0.3341

.. list-table::
   :header-rows: 1

   * - Figure
     - S4
     - T9
     - T10
   * - Setup at SS
     - -4.7 ps on 5
     - -332.5 ps on 93
     - -2.5 ps on 1, ``u_group3``'s read-back into the update engine
   * - Hold at FF
     - +11.3 ps
     - +9.0 ps
     - +11.0 ps
   * - Signal pins over 320 ps at SS
     - 137, worst 459 ps
     - 271, worst 791 ps
     - 13, worst 410 ps
   * - Register clock slew at TT (60 ps)
     - 97.9 ps on 49 pins
     - 82.6 ps on 34
     - 82.0 ps on 34
   * - Port skew (41.65 ps)
     - 49.9 ps at FF on 2
     - 46.3 ps at FF on 1
     - 46.5 ps at FF on 1
   * - Router violations, LVS
     - 0, pass
     - 0, not reached
     - 0, pass
   * - Static drop (2.0%)
     - VDD 1.59%
     - not reached
     - 1.59%
   * - Mutants (26 of 30 needed)
     - 25
     - not reached
     - 25

Routing, LVS, IR drop, power, the bench, coverage, gatesim, equivalence
and the rtl check pass. The levels check fails on the root, whose S5 run
failed. DRC ran last on its own (12 jobs, 48 minutes) and passes in the
449 sampled windows of 2,244, failing only on its pending row from run T3,
which is removed::

    fail pending/*: nothing fails under the pending row dalmatian_lpm:drc:*: remove the row
    note: 716624 markers lie in 16 rules that stock blocks break too, and are not judged

.. figure:: img/dalmatian_lpm_t10_final.png

   The top of run T10, routed, with the partitions shown by their outlines
   (``scripts/layout_image.tcl``).
