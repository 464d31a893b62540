E5 and E6: placing and sizing the ECO's fold
============================================

On S5's group the ECO missed setup by 121.1 ps (run E4). The fold's
inverter stood at the middle of its cells, so the rebuild XOR2x2 that drives
the kept disable-bit net carried 28.4 fF, and the fold's AND gate drove a
long wire to its register.

E5: new cells at their loads
----------------------------

The ECO stage now places a new cell that drives old cells at those loads,
and one that drives only new cells at its old driver (commit 8c6b990). The
inverter then stands beside the XOR and the AND gates beside the
``entry_length`` registers. Run beside S5's group as before, 5 threads::

    ECO instances: 31957 at start, 0 moved, 84 added, 0 removed, 100.00% in place
    [INFO FLW-0311] ECO detailed route: 2925 s.
    patch check: 5231 endpoints, 0 missing, 0 differ

The router went 2,322 / 384 / 246 / 48 / 23 / 23 / 3 / 3 / 0. Sign-off (4
jobs) passed placement, size, structure, grid, design, equivalence, frozen,
LVS, parasitics, corners, crossings, routing, exceptions, clocks,
constrained, sdc, macros, bench, power, coverage, IR drop and rtl, and
missed two::

    fail setup/func/SS: -0.045988 ns (at least 0), u_array/g_macro[9].g_bucket.u_sram/u_macro/rd_out[191] to entry_length[1][2]$_DFF_P_/D; 24 of 6748 endpoints miss
    fail slew/func/SS: 22 pins over; worst eco_cell_140/B 0.3992 ns (at most 0.32)

The run was stopped before mutants, gatesim, DRC and the record, to free
memory for runs T10 and E6.

.. list-table::
   :header-rows: 1

   * - Worst path, SS
     - E4 (S5's ECO)
     - E5
   * - Rebuild XOR2x2 (kept net)
     - 60 ps, 28.4 fF
     - 32 ps, 0.7 fF
   * - Fold inverter
     - INVx2, 171 ps, 17.5 fF
     - INVx1, 100 ps, 29.4 fF, slew 330 ps
   * - Fold AND gate
     - AND2x2, 126 ps
     - AND2x2, 168 ps
   * - Setup
     - -121.1 ps on 34 endpoints
     - -46.0 ps on 24
   * - Slew over 320 ps
     - none
     - 22 pins, worst 399 ps

The inverter now drives the long wire, and the repair left it at x1, because
on placement estimates its net had 12.9 fF of wire and the extraction gave
26.5 fF. The repair's estimate met its 100 ps margin, so it changed nothing.

E6: the repair on global routes, wire capacitance doubled
---------------------------------------------------------

The ECO stage now routes the touched nets globally before the repair and
times them on those routes, with the platform's wire capacitance scaled by
``ECO_WIRE_CAP_SCALE`` = 2.0, the ratio that E5 measured (commit 5231513).
Stopped after global routing, the repair found 21 slew violations and added
38 buffers in 21 nets, and the fold's inverter became INVx2 driving a
BUFx6f beside it::

    ECO instances: 31957 at start, 0 moved, 122 added, 0 removed, 100.00% in place

The whole stage then ran at commit 5231513 with 4 threads beside runs T10
and R6. The router went 2,669 / 618 / 452 / 105 / 49 / 26 / 21 / 20 / 19 /
19 / 12 / 12 / 0 in 13 rounds (4,583 s), and the patch check again found
5,231 endpoints with 0 differing. The first sign-off failed only on the
pending row of E4's setup miss, which no longer failed. With the row
removed, sign-off with ``--record``::

    SIGNOFF PASS lpm_group_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen group (S5)
     - E4
     - E5
     - E6
   * - Setup at SS
     - +4.15 ps
     - -121.1 ps
     - -46.0 ps
     - +2.7 ps, at a macro's write data
   * - Hold at FF
     - +9.5 ps
     - +9.4 ps
     - +9.4 ps
     - +9.2 ps
   * - Slew over 320 ps
     - none
     - none
     - 22 pins
     - none
   * - Cells added, moved, removed
     - 
     - 87, 0, 0
     - 84, 0, 0
     - 122, 0, 0
   * - Port skew, clock slew at TT
     - 34.7 ps, 47.1 ps
     - 
     - 
     - 35.0 ps, 48.2 ps
   * - Static drop, power
     - 0.54%, 81.2 mW
     - 
     - 
     - 0.54%, 81.2 mW

The worst setup path of the ECO'd group is now one of the frozen group's
own (a command copy into ``g_macro[6]``'s write data, 1.4 ps worse than
S5's on the same path), and no path through the fold is among the worst.
The goal on cells moved and removed, 0% against at most 5%, passes. The
lock check was not applicable, since the trial ran outside the project's
checkout.

.. figure:: img/lpm_group_e6_final.png
   :width: 300

   The ECO'd group of run E6, routed (``scripts/layout_image.tcl``).
