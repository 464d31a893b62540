T9: the top on S5's views, routed again in full after DRT-1231
==============================================================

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
route repair now sets the list itself (commit 8c5b20c), and run T10 repeats
T9 with it.

Passed in T9's partial sign-off: lock, size, structure, placement, design,
grid, equivalence, parasitics, corners, crossings, exceptions, constrained,
sdc and rtl. The group's LEF now equals the view that the top was made
with, so its pending row was removed. DRC, LVS, routing, IR drop, power,
bench, coverage, mutants and levels were not reached.
