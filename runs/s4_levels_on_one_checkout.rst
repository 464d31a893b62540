S4: every level on one checkout, stage by stage
===============================================

S4 is not a ``make signoff`` from a clean checkout. It builds every level in
one checkout of main that was brought forward as the fixes below landed,
and restarts each level from the stage that a fix changed, so that each
level's database was made by the scripts committed for that stage. Every
level ran with 5 to 7 threads beside the others. The checkout's build
folder starts empty apart from the group's synthesis to tree stage, copied
from run G4, whose scripts for those stages are unchanged.

Group
-----

The group of G4 (entry 3 not stored) was routed again from its tree stage
with the macro-edge obstructions of run R4, which block 20 M3 and 10 M2
strips there::

    [INFO FLW-0330] Tracks beside the macros: 20 strips blocked on M3.
    [INFO FLW-0330] Tracks beside the macros: 10 strips blocked on M2.
    [INFO DRT-0199]   Number of violations = 0.

The detailed router went 20,223 / 7,740 / 7,466 / 994 / 336 / 135 / 56 / 16
/ 10 / 10 / 9 / 7 / 7 / 0 in 14 rounds. The route repair stage found
-41.3 ps of setup on its extraction (29 endpoints at the SRAM address pins),
resized 33 cells, put in 14 hold buffers and routed the 86 changed nets in
six rounds (568 / 71 / 50 / 5 / 5 / 0).

The first sign-off of that database failed on two faults of the flow, both
fixed in the fill step (``flow/scripts/pre_fill.tcl``):

* The ECO spares' tie cells and their nets had the same names, so Yosys
  stopped on the final netlist, and the equivalence, RTL, structure,
  crossings, gate simulation, power and IR checks could not run::

    ERROR: Cannot add cell `\eco_spare_tie_0' because a signal with the same name was already created

  The 22 nets had no parasitics for the same reason.
* LVS found 266 n-wells without a tap. The ECO room's three blockage
  strips (x 63.0 to 74.0 um) cut each row of the entry-match region into
  pieces shorter than the tap spacing, and no filler went into the strips.

The fill step now releases the room's strips before filler placement (the
ECO removes fillers anyway) and renames any net named like an instance.
The stage was run again on the same routed database, with the same
repair::

    [INFO FLW-0340] ECO room: 3 blockage strips released for fill.
    [INFO FLW-0341] Net names: 22 nets named like an instance renamed.

.. figure:: img/lpm_group_s4_final.png

   S4's routed group: the macro columns at the west and east edges, the
   logic column between them, the pins at the foot.

Sign-off of the group after the fill step was run again::

    SIGNOFF PASS lpm_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - ``lpm_group``
     - S1 (last sign-off)
     - S4
   * - Setup at SS
     - -72.7 ps, 180 endpoints
     - +4.2 ps
   * - Hold at FF / TT / SS
     - +2.1 ps at FF
     - +9.5 / +16.1 / +24.2 ps
   * - Port skew (41.65 ps)
     - 62.6 ps
     - 34.7 ps
   * - Register clock slew (60 ps)
     - 124 ps on 2 pins
     - 47.1 ps
   * - Router violations, DRC markers (sampled), LVS
     - 8,820, 264, 502 shorts
     - 0, 0 (76 of 377 windows), pass
   * - Static drop (1.0%)
     - VDD 0.49%, VSS 0.37%
     - 0.54%
   * - Placed cells, hold buffers
     - 37,337
     - 28,521, 1,352
   * - Routed wire
     - not recorded
     - 576,188 um
   * - Power (sign-off's activity)
     - not recorded
     - 81.2 mW, 73.6 mW of it in the macros

The own checks on the same database: ``make targets-lpm_group`` passes
(starting utilization 51.1% against 52% within one point, SLVT 1.3%),
``make scan-shift-lpm_group`` passes (two chains of 1,189 flops), and
``make clock-report-lpm_group`` fails on the SRAM clock lead::

    Macro clock lead: 6.0 to 28.9 ps over 10 macros, band 20.0 to 35.0 ps: FAIL, 6 outside

At the tree stage the leads were +25.9 to +30.9 ps on placement estimates.
Where the routed clock lost the difference has not been traced, and
nothing after the tree stage measures or corrects the lead. Hold passes at
every corner.

Root
----

The root was built from synthesis in the same checkout, with the
macro-edge obstructions. Its tree stage first stopped::

    Error: cts.tcl, 90 SRAM clock taps: no clock at command_row[3]$_DFFE_PP_/CLK at corner fast

The port-leaf step feeds a leaf buffer anew from the free-running tree,
and one of the nets it tried was that leaf's own output, a loop that left
the leaf's registers without a clock. The clock taps now never tap the net
that the fed buffer drives or any net behind it. With that fix the tree
stage passed, but worse than S3's on the same RTL: SRAM leads 25.9 to
49.6 ps at FF (S3 24.9 to 33.1), port registers up to 39.5 ps off the mean
(S3 23.4), and -123.9 ps of setup before the repair (S3 -63.1). The
placement before it differs from S3's only by the tie cells that macro
placement now leaves to the global placer.

The detailed router ended at 10 violations after 21 rounds (17,942 /
7,176 / ... / 11 / 11 / 10). The route repair stage resized 33 cells for
setup (-3.2 to +10.5 ps) and put in 16 hold buffers (-14.1 to +3.1 ps,
short of its 10 ps margin), and its router then stopped at once::

    [ERROR DRT-1231] Pin u_array/hold_row\[4\]$_DFF_P_/SE does not have access point

The stage now routes such a pin's net again and restarts the router in
the same process. Here the restarted router began at 2,116 violations and
ended at 931 after eight rounds, so the restart in the same process does
not recover the routing. We stopped the root there. S4 signs off the root
of run R3 instead (S3's root with the route repair stage), which the top
was also built on.

Top
---

The top was started from synthesis at 13:22 on early views: the group's
from G4's routed database before its repair stage, and the root's from
R3's final database. Its tree stage balanced the trunk at FF::

    [INFO FLW-0133] Clock trunk: u_group1 behind 11 equalizing buffers, port registers at 368.3 ps (fast)
    [INFO FLW-0131] Clock trunk: u_group1 at slow, pin 305.0 ps, port registers 572.5 ps, 526 strip registers facing it 517.7 ps

At SS the groups behind many equalizing buffers come late: ``u_group1``'s
port registers 55 ps after the strip registers that face them. The
global-route stage's repair ended at -39.2 ps of hold after 3,020 rounds,
on the update engine into ``u_group1``'s update station (RSZ-0064). The
detailed router reached no violation in seven rounds (7,658 / 690 / 420 /
11 / 5 / 5 / 0). The run was held there until the group's final views
were written, and the route repair stage then ran on them and on R3's root
views:

.. list-table::
   :header-rows: 1

   * - ``dalmatian_lpm``, route repair's extraction
     - Before
     - After
   * - Setup, functional case, SS
     - -20.7 ps
     - +5.3 ps (4 cells resized)
   * - Hold, test controls free, FF
     - -37.4 ps
     - +10.1 ps (52 hold buffers)

Its router stopped in the second round on a pin that the repair had not
touched::

    [ERROR DRT-1231] Pin u_update_engine.copy_data\[29\]$_DFF_P_/D does not have access point
    [WARNING FLW-0323] Route repair: u_update_engine.copy_data\[29\]$_DFF_P_/D had no access point, so cmd_data\[29\] is routed again.

The restart in the same process went 1,021 / 311 / 298 / 148 and then held
148 violations for five rounds, 129 of them on clock nets against the
supply rails, all at x 320 to 380 um near the strip's clock root. The
route fix (``flow/scripts/route_fix.tcl``) then routed the 86 nets of those
violations again from new guides, to no violation (516 / 38 / 4 / 2 / 2 /
0). In S4 it ran on the repair stage's database through ``make run``, and
the fill stage now runs it as ``POST_FILLCELL_TCL``.

When the finish was started, make ran the top's synthesis again, because
the group's new Liberty view is one of its inputs. The later stages were
kept by their dates. The sign-off's equivalence check compares that
netlist with the layout.

The top's sign-off ran on S4's group and R3's root (``-j 8``, recorded).
Its hold now passes at every corner, as do IR drop on G1's grid and bump
points, LVS, routing, equivalence and the function checks but mutants:

.. list-table::
   :header-rows: 1

   * - ``dalmatian_lpm``
     - T6 (early group view)
     - S4
   * - Setup at SS
     - -31.0 ps, 14 endpoints
     - -4.7 ps, 5 endpoints, pipe request inputs into the request stage
   * - Hold at FF / TT / SS
     - -29.6 ps at FF
     - +11.3 / +23.7 / +37.4 ps
   * - Port skew (41.65 ps)
     - 48.5 ps
     - 49.9 ps at FF on 2 of 315, 43.1 ps at SS on 1
   * - Register clock slew at TT (60 ps)
     - 77.7 ps on 15 pins
     - 97.9 ps on 49 pins, the group feet's merge stations
   * - Signal pins over 320 ps at SS
     - 146, worst 405 ps
     - 137, worst 459 ps
   * - Static drop (2.0%)
     - not run (netlist fault)
     - VDD 1.59%, VSS 1.21%
   * - Router violations, LVS
     - 0, not run
     - 0, passes
   * - Mutants (26 of 30)
     - 
     - 25 of 30, the proof of mutant 28 did not finish

The group's LEF view was written again after the top was routed, and the
macro check finds 12 differences from the view in the top's database,
among them the obstructions on LVTN, LVTP, RVTN, RVTP and SLVTN.

ECO
---

The disable-bit ECO ran on S4's signed-off group (``make eco-layout``,
then the new ``make eco-finish``). Its first try stopped at once::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net entry_disable_rebuilt\[2\]

The stage now frees the kept nets before the patch connects to them. With
the bit kept, the patch is the fold alone: 72 AND2 and 12 INV, 84 cells,
against 168 in run E2. The frozen checks hold::

    ECO instances: 31957 at start, 0 moved, 84 added, 0 removed, 100.00% in place
    ECO outline unchanged: 1
    ECO pins unchanged: 1
    patch check: 5231 endpoints, 0 missing, 0 differ

The router went 2,911 / 531 / 420 / 137 / 28 / 21 / 21 and then held one
violation to its end (85 min in all), an M3 spacing between
``bucket_data[593]`` and VSS at (77.03, 102.60) um, beside the same supply
strap as G4's three.

The ECO's sign-off passes equivalence, LVS, the frozen checks, hold
(+9.3 ps at FF), clocks and power, and fails setup::

    fail setup/func/SS: -0.23528 ns (at least 0), u_array/g_macro[9].g_bucket.u_sram/u_macro/rd_out[127] to entry_length[0][10]$_DFF_P_/D; 69 of 6748 endpoints miss, by 8.711 ns in all

The kept disable-bit nets have no load in the frozen group, so nothing
timed or sized their rebuild gates, and the ECO's repair may touch only
the new cells. The fold therefore starts from slow gates, 235 ps short at
SS, against the 30 ps of slack that the plan keeps on that path (Design
review, R4). 14 pins of the new cells are over the slew limit. The RTL and
mutant checks could not run, because the ECO's design list lacked
``lpm_register_copy.sv``, which is now added.

Flat timing
-----------

``make flat-sta`` on the three sign-off netlists and their parasitics::

    flat_sta: FAIL (func slow: setup -0.037 ns, hold 0.017 ns, 17 findings; func fast: setup 0.208 ns, hold -0.005 ns, 1 findings; shift fast: setup 0.657 ns, hold -0.005 ns, 1 findings)

Of the partition port budgets 16 are over, worst ``u_group3``'s ``fwd_*``
inputs (0.482 ns against 0.300 ns), the ``scan_in*`` inputs of every
partition (up to 0.497 ns against 0.250 ns) and the read-back outputs of
the root and ``u_group3`` (0.503 and 0.554 ns against 0.500 ns). T3 had
-180 ps of setup and 31 budgets over.

Not run in S4: ``make signoff`` from a clean checkout, the ECO'd top, and
the ECO's RTL and mutant checks with the corrected design list. The top's
DRC had not ended after 50 minutes and was stopped with its sign-off, so
the top has no verdict, no DRC figure and no line in ``runs/signoff.csv``.
The ECO's sign-off was stopped the same way before its DRC and gate
simulation ended.
