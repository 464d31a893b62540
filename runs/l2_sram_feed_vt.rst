L2: SRAM feed buffers to SLVT in the group's route touch-up
===========================================================

S7's finished group fails the project's clock report at one SRAM:
``g_macro[9]``'s earliest driving register is clocked 7.8 ps after the
macro at FF (mean lead -0.7 ps), where the specification asks that no
driving register come after its SRAM. The tree stage had put every lead at
22.3 to 32.5 ps on placement estimates; the routed wires took the rest,
as in S5, G8 and L1.

Probe on a copy
---------------

On a copy of S7's ``6_final.odb``, with S7's extraction, the four buffers
of ``g_macro[9]``'s feed (``..._clock_feed_0`` to ``_2`` and
``..._clock_buffer``, all BUFx6f LVT) were swapped to BUFx6f SLVT, which
has the same footprint. The clock report then read the macro's clock
10.7 ps earlier at FF (earliest register +2.8 ps, lead 10.0 ps). An STA
session on the same files read the macro's clock 29.6 ps earlier at SS,
so setup into the macro fell from +33.0 ps to +3.4 ps
(``wd_in[179]``), then the worst of the group, before any repair. Hold
into the macro gained, and hold from it lost nothing at FF (+9.8 ps
worst, unchanged). The probe's scripts were not kept; the stage below
replaces them.

The stage
---------

``flow/scripts/sram_clock_feed_vt.tcl``, sourced by the route touch-up
when ``TOUCHUP_SRAM_LEAD = 1`` (set for the group), reads each macro's
lead over its earliest driving register at the fast corner on the final
extraction. Below ``TOUCHUP_SRAM_LEAD_FLOOR`` (2 ps) it swaps the feed's
buffers to SLVT, nearest the macro first, until the floor is met. The
touch-up's setup repair runs after it, and the nets of the swapped
buffers are routed again with its other swaps.

L2 ran ``make touchup-lpm_group NUM_CORES=4`` and then
``make flow-lpm_group-finish NUM_CORES=4`` on a copy of S7's group in a
clone with the stage (S7's ``5_3_fillcell.odb`` as input)::

    [INFO FLW-0366] SRAM clock lead: u_array/g_macro[7].g_bucket.u_sram/u_macro earliest register 0.5 ps, after 1 feed buffers to SLVT 3.4 ps (...)
    [INFO FLW-0366] SRAM clock lead: u_array/g_macro[9].g_bucket.u_sram/u_macro earliest register -7.7 ps, after 4 feed buffers to SLVT 2.9 ps (...)
    [INFO FLW-0368] SRAM clock lead: 5 feed buffers swapped to SLVT.

The setup repair then took the flow's view from -5.6 ps to +8.8 ps, as in
S7's own touch-up; hold read +10.2 ps (S7: +9.7 ps). 16 nets were routed
again: 308, 20, 3, 2, 2, 0.

Results
-------

``make clock-report-lpm_group`` on L2's finished group passes in all four
sessions. At FF:

.. list-table::
   :header-rows: 1

   * - Macro
     - S7: lead, earliest register (ps)
     - L2: lead, earliest register (ps)
   * - ``g_macro[7]`` (1 buffer to SLVT)
     - 8.0, +0.4
     - 10.9, +3.3
   * - ``g_macro[9]`` (4 buffers to SLVT)
     - -0.7, -7.8
     - 10.0, +2.8
   * - the other eight
     - unchanged (12.2 to 31.8 mean, earliest +3.2 to +21.7)
     - unchanged

::

    Macro clock lead: 10.0 to 31.8 ps (earliest register 2.8 ps) over 10 macros: PASS, 0 under 0.0 ps, 6 more outside the aim of 20.0 to 35.0 ps

``signoff run signoff/lpm_group.toml --only slack,clocks,electrical,routing
-j 3`` on L2's group: SIGNOFF PARTIAL with all four checks passed; setup
+9.3 ps at SS (output ``rdb_data[55]``, as in S7), +9.9 ps on internal
paths, hold +9.8 ps at FF, port skew 29.3 ps, register clock slew
32.6 ps, router 0. The other checks were not run on L2.

What this does not change
-------------------------

S7's delivered group was built before this stage and keeps the miss; the
pending list names it. The top of S7 was being built on S7's group views
while L2 ran, so L2's group was not put in its place. The next rebuild
of the group from its route fix applies the stage. Six macros stay under
the tree's aim of 20 ps on the mean, which the specification gives as an
aim, not a floor.
