Dalmatian-LPM closure
=====================

Dalmatian-LPM is built as three levels: the root stage partition
``lpm_root``, the bucket group partition ``lpm_group``, placed four times,
and the top level ``dalmatian_lpm``, built on the views of both. Both
partitions pass sign-off with the SRAM check derate of design review row
M1: the root (run R8, SIGNOFF PASS, 28 checks) and the group (run G8,
SIGNOFF PASS, 28 checks), and so does the group with the disable-bit ECO
(run E7, SIGNOFF PASS, 29 checks). The top on their views gives SIGNOFF
FAIL on its mutant check alone (run T16, 28 checks pass, mutants 25 of 30
against 26); slew, setup (+1.1 ps) and hold (+14.3 ps) pass. On the ECO'd
group it was last signed off on T15 (SIGNOFF OPEN on T15's 14 slew pins).
``make signoff`` has run four times from a clean checkout (S1 to S3 and
S5), and a fifth (S6) built both partitions and stopped during the top's
flow. S4 built every level in one checkout, each restarted from the stage
that a fix changed; T10 to T16 restarted S5's top from its detailed
routing, R7 S5's root from its placement, R8 R7's routed root, and G8 S5's
routed group. Flat timing across the levels has run in T3, S4, T10, T13,
T15 and T16.

Setup slack is at SS (0.63 V, 100 C) with 5% derates and 25 ps of setup
uncertainty, and hold slack at the corner named. Figures on paths through the
SRAMs rest on typical-only macro views with a 10% derate and are estimates.

lpm_root
--------

The root was first routed and signed off in run R1, with the detailed
router stopped after three rounds. It was rebuilt in runs R2, S1 and S2.

Setup. R1 missed by 67.7 ps on 74 endpoints, from the schedule registers
into the macro address pins. In S1 the worst path started at
``command_bank[0]`` (-65.9 ps on 61 endpoints). That register drove the
bank select of all ten macros, the hold registers and the read-back through
buffers with fanouts of 60 and 36 (run P3). Each macro now has copies of
``clear`` and of the command bank that only it uses (run P3). S2 misses by
24.5 ps on 12 endpoints, a command copy (``g_copy[2].u_command``) into
``rdb_data[47]``.

Power grid. R1 read 4.98% on VSS at the junction of the logic columns. The
rail at y = 114.48 um lay on the edge of a macro halo, and pdngen put no via
stack on it (run C2). The halo of each macro grid now stops half a row short
of the rows' halo. R2 read VDD 0.46% and VSS 0.48%, and S2 reads 0.27%.

Routing. R1, R2 and S1 stopped the detailed router after three rounds and
kept 4,299, 4,100 and 4,016 violations. Run D1 took S1's global route to
the end and reached no violation after nine rounds, with no DRC marker and
no short, so the limit was the bound on rounds and not the floorplan. The
flow now allows 21 rounds. S2 ended with 2 violations and 1 short (VDD to
``u_array/_00689_`` on M3).

Clock tree. S1 left the SRAM clocks behind their registers (-24.4 to
+3.3 ps at FF against a planned lead of 20 to 35 ps) and the observation
register at the end of scan chain 0 at 47.0 ps of port skew against
41.65 ps. The tree builder had put the SRAM clock pins on a macro tree,
four to a leaf buffer, and padded the register tree with 27 delay buffers
to match it (run C3). The SRAM pins now leave the clock net before the
tree, and after it each gets a buffer fed from a free-running net of the
register tree. Port registers far from the mean move to nearer leaves. In
S2 port skew (28.4 ps) and register clock slew (54.3 ps at TT) pass, and
the hold buffers fell from 2,120 to 1,205. The SRAM lead is +12.5 to
+38.4 ps, with 4 of 10 macros outside the band.

Slew. S1 had 243 pins over 320 ps at SS, up to 538 ps, on the ``test_mode``
select of the read multiplexers in the SRAM wrappers and on the
``command_bank`` fan-out. The slew was made in the wire on M2 and M3. The
timing repair and incremental routes that followed the last slew repair at
global route changed those nets again, and the global-route estimate read
low for them (run E1). A slew repair now follows the timing repair of the
global-route stage. S2 has no pin over the limit.

Hold. Hold passed in S1 (+7.2 ps at FF). In S2 it misses at the
``upd_data`` and ``upd_word`` input ports into the command registers, by
9.1 ps at SS on 20 endpoints, 2.9 ps at TT and 2.4 ps at FF on 2. Their
budgets count from the mean register arrival. The record of S2 gives no
further cause.

Equivalence. S2 fails equivalence on one register
(``u_array.hold_sum[0][109]``) and one macro input (``g_macro[5]``
``wd_in[109]``). The scan reorder after the tree walked back from the scan
output of chain 1 through a slew-repair buffer (``load_slew9998``) that
also fed logic, and moved its input to the new last flop. From 8473c00 the
walk passes only buffers that serve the scan output alone. The tree stage
run again with the fix on S2's placement leaves ``load_slew9998`` on
``hold_sum[0][109]`` and moves only the scan output's own buffer
(``wire9997``). The equivalence check has not run on a database with the
fix. The RTL check also finds 43 of 2,240 registers that differ and 40
registers on each side without a partner (``node_bit_below`` in the RTL,
``count_child`` in the netlist). Apart from the macro input above, this was
not traced.

.. list-table:: ``lpm_root``, latest figures
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Sign-off verdict
     - SIGNOFF PASS, 28 checks
     - R8
   * - Setup at SS
     - +6.95 ps
     - R8
   * - Hold at FF
     - +6.64 ps
     - R8
   * - Port skew (41.65 ps)
     - 38.5 ps
     - R8
   * - Register clock slew at TT (60 ps)
     - 52.8 ps
     - R8
   * - SRAM clock lead at FF (plan 20 to 35 ps)
     - +19.7 to +51.7 ps, earliest driving register +7.8 ps, 3 of 10
       outside the aim
     - R8
   * - Router violations, DRC markers (sampled), LVS shorts
     - 0, 0, 0
     - R8
   * - Static drop (1.0%)
     - 0.34%
     - R8
   * - Placed cells; starting utilization, SLVT share
     - 25,203; 54.2%, 3.3%
     - R8; S3
   * - Hold buffers
     - 1,104
     - R8
   * - Scan shift simulation
     - PASS on S3's root; not simulated on R8's, the delivered database
     - S3
   * - Equivalence and RTL check
     - PASS
     - S3, R8

S3 rebuilt the root with the scan reorder fix, and equivalence, the RTL
check and LVS pass. The flow now repairs setup and hold on the extracted
routing before fill and routes the changed nets again (run R3). On a copy
of S3's routed database that stage gave sign-off setup of +3.5 ps at SS and
hold of +2.7 ps at FF, with every check but routing passing (26 checks).
Open are the router violations, the SRAM lead of 2 macros, and a rebuild
by ``make signoff`` with the stage. S3's last router violation, a via on a
track too close to a macro edge, is removed by routing obstructions on such
tracks, and a full reroute with them ended on five other markers (run R4).

S4 signed off R3's root (S3's database with the route repair stage) in the
current checkout: SIGNOFF OPEN, 27 checks passing, setup +3.5 ps, hold
+2.7 ps at FF, port skew 24.6 ps, clock slew 58.9 ps, drop 0.28%, and one
router violation, the M2 spacing at ``g_macro[8]``'s pin. The root's own
checks pass but the SRAM lead (12.4 to 35.4 ps at FF, 3 outside). The
macro-edge obstructions of run R4 clear that violation when its net is
routed again, but R3's database predates them. The root built from
synthesis in S4 with them came out of the tree stage worse than S3's, and
its route repair stopped on a pin without an access point. The restart in
the same process did not recover (931 violations), so it was not used.

S5 rebuilt the root from a clean checkout with ``make signoff``, and it
came out as S4's up to detailed routing (10 violations after 21 rounds).
The route repair met the same pin without an access point, and the second
attempt, in a process of its own (run R5), took the changed nets from
1,209 to 33 violations in seven rounds, and the pass over those nets to 5.
The five lie at one supply via stack (x 28.4 um, y 115.5 to 117.7 um), one
of them a short to VDD that LVS reports too. Sign-off also misses setup by
28.4 ps at SS on 13 endpoints, a request input through six hold buffers,
and port skew by 1.9 ps at SS on one register, where the repair had read
+10.5 ps on its own extraction. Hold passes at +5.7 ps at FF. The SRAM
lead is 19.6 to 49.9 ps. So R3's root stays the best one, and the root
from synthesis is open on routing at via stacks, on its input hold
buffers and on the lead.

The six hold buffers on that request input include an HB4xp67 delay cell
of 117 ps at SS. The flow's dont-use list bars every ``*xp*`` cell, but
ORFS sets it in each step's own script, and the fill step, where the route
repair runs, set none, so S5's route repair put in 86 HB4xp67. The route
repair now sets the list itself (run T9). The input registers also sit on
a leaf whose buffer takes 58 ps at both SS and FF, because its 27 um of M2
and M3 wire dominates, so they are 49 ps before the mean at SS and 37 ps
after it at FF. Run R6 took S5's routed root through the fill step again
with the list set and with routing obstructions over the violations beside
supply wires. The obstructions made the last pass route 45 nets and end at
about 80 violations where S5's had ended at 5, so they were taken out
again. With the list set, setup is met at +0.8 ps and hold at +9.1 ps,
while port skew stays at 43.5 ps on the same register, and the
obstructions left 32 router violations and 9 shorts beside the via stack.
The flow now runs with the list and without the obstructions, and the
root has not been built that way.

Under the lead rule of the specification as it now stands (no driving
register clocked after its SRAM at FF), the root's clock report passes: the
earliest driving register is 3.8 ps after its macro (S5).

The port skew of S5's root came from a late clock gate, not from a leaf's
wire: every sink of the hold-sum gate's far leaf came 42 to 44 ps after the
mean at SS, and the tree stage moves a port register only to a leaf of its
own gate. The tree stage now feeds anew the clock input of a gate whose
port registers lie more than 20 ps off the mean, so that they centre on
it. Run R7 rebuilt the root that way from S5's placement: the worst port
register went from 39.5 to 19.9 ps off the mean on placement estimates and
read 38.6 ps at sign-off, so port skew passes. R7 also takes the macro
check derate of design review row M1. Hold passes at +6.5 ps at FF, the
SRAM lead is 19.8 to 51.8 ps (earliest register +7.9 ps), and DRC, mutants
and the other checks pass. The route fix left setup at -3.0 ps at one command copy into
``g_macro[6]``'s address, where the route repair had read +5.3 ps, and one
M3 short to VDD beside a supply via stack at x 82.53 um, a wire 3 nm into
the stack's M3 pad, the class of S5's short. A touch-up stage after the
fill step (``make touchup-lpm_root``) extracts the routed database, repairs
setup by Vt swaps alone (6 cells) and routes the swapped cells' nets again;
setup then reads +7.0 ps, and the root's sign-off gives SIGNOFF OPEN with
26 checks passed and the short as its one open item. A second plain pass
of the route fix over the violating nets made the count worse and was taken
out, a pass with the pad column obstructed was stopped at 19 violations
after six rounds, and the net routed again alone took the same track.

The short's cause is the track grid: the pad's left edge lies 6 nm from
the M3 track at x 82.521 um, and the router kept its 18 nm wire there
through every round. The touch-up stage now reads the route fix's report
for shorts between a signal and a supply, obstructs the wire's track over
the pad's length and one spacing at both ends, routes the net again and
removes the obstruction. Run R8 took R7's route-fixed database through the
new touch-up: the router went 102 ... 1 / 1 / 0, and the root gives
**SIGNOFF PASS** with 28 checks (setup +6.95 ps, hold +6.64 ps, port skew
38.5 ps, clock slew 52.8 ps, IR drop 0.34%, DRC 0 in its sampled windows,
25,203 cells). R8 is not a run from a clean checkout: it restarted from R7's
database, which R7 had rebuilt from S5's placement.

lpm_group
---------

The group was first routed and signed off in run R1, with the detailed
router stopped after three rounds, and rebuilt in runs S1 and S2.

Setup. R1 missed by 137 ps on 414 endpoints, on the read-back and SRAM
address paths. Those passed in S1, which missed by 72.7 ps on 180
endpoints, every one the clear register into the SRAM write data (worst
``g_macro[7]``). ``clear``, ``command_word[0]`` and ``command_bank`` sat at
the south edge beside the update pins, while the macros they fed reach up
to the north edge. One register drove the write data of all ten macros
through a tree of five buffers (run P3). The per-macro copies of run P3
answer this. At placement on S1's outline, which the flow now keeps, the
worst path from a command register or copy reads +10.3 ps against +1.1 ps
before. The copies have not been through detailed routing or sign-off. D1,
on S1's global route without the copies, read -62.0 ps on 135 endpoints
(``command_word`` and ``clear`` into the SRAM write data). The global-route
stage of S2 ended at -42.3 ps on the flow's estimate.

Output setup. S1 missed by 57.9 ps on ``rdb_data[51]``, 6 ports. The nets of
``rdb_data[51]`` and ``[52]`` run 240 um, mostly on M3 (run E1). Run P3 left
this budget miss unaddressed, and no later run has measured it.

Power grid. R1 read VSS 1.75% and VDD 1.15% at the first buffers of the
clock tree. A row beside the right SRAM column ended 4.1 um past the last
regular M5 strap, with a clock leaf buffer there (run C2). Each row end
more than 1 um from the strap pattern now gets a strap pair 0.3 um inside
it. S1 reads VDD 0.49% and VSS 0.37%, and hold passes at every corner
(+2.1 ps at FF).

Routing. R1 and S1 stopped the detailed router after three rounds (8,820
violations, 264 DRC markers and 502 LVS shorts in S1). D1 took S1's global
route to fifteen rounds and left 1 violation, an M3 spacing between VSS and
a signal net at (77.0, 112.9) um, with no marker and no short. S2 was at
2,886 violations after nine rounds when its record was written, against
124 after nine rounds in D1.

Clock tree. S1 left the SRAM lead at -71.5 to -10.4 ps at FF, port skew at
62.6 ps on 9 of 539 port registers (worst ``rdb_data[62]``), and 124 ps of
clock slew at TT on the two scan observation registers of the wrapper of
``g_macro[9]``. The causes were those of the root, with 34 delay buffers in
the register tree (run C3). ``rdb_data[62]`` sat on a leaf whose buffer
input had 116 ps of slew, and the observation registers on a leaf 100 um
away. The fix is the one given for the root. On S1's placement at the tree
stage it gave leads of +23.2 to +34.7 ps and port registers within 18.9 ps
of the mean at FF and 19.2 ps at SS, with hold buffers down from 3,312 to
1,798 (run C3). The tree stage of S2 gave
+24.4 to +32.1 ps and 1,391 hold buffers.

The tree stage of S2 first stopped on ``ODB-0362``, an attempt to destroy
the dont_touch ECO spare ``eco_spare_034``. The scan reorder removed every
buffer without loads, and the spares have none. From 28817e2 it removes
only the buffers of the old links, and the group was run again from its
tree stage at that commit, which precedes the scan reorder fix 8473c00.

Slew. S1 had 109 pins over 320 ps at SS, worst 509 ps, on the clear
fan-out, the ``test_mode`` select of the read multiplexers and two long
read-back port nets, none on read data (run E1). With the slew repair after
the timing repair of the global-route stage, a copy of S1 went from 23
pins over 320 ps to 0 at the global-route estimate (run E1). No routed
figure exists yet.

Entry 3 and S4. The detailed router of S3 ended at 448 violations after 21
rounds. Run D2 traced them to the logic column, whose vertical tracks the
macros' read data, the hold registers' gathers and the write data filled.
Entry 3, which lookups do not test, is no longer stored (specification,
Coded banks), and the group lost 23% of its synthesized cells and 24% of
its global-route wire (run G4). Run S4 routed it with the macro-edge
obstructions of run R4, to no violation in 14 rounds, and its route repair
closed setup and hold on the extraction. Sign-off passes every check
(SIGNOFF PASS, 28 checks). Its first sign-off had failed on the spare tie
nets, which shared their cells' names, and on 266 n-wells without a tap in
the ECO room's blockage strips. The fill step now fills the strips and
renames such nets.

The SRAM clock lead is the one target left open. It is +25.9 to +30.9 ps
at the tree stage on placement estimates and 6.0 to 28.9 ps on the routed
clock, with 6 of 10 macros under the plan's 20 ps. Hold passes at every
corner, so the shortfall costs no margin that sign-off measures.

.. list-table:: ``lpm_group``, latest figures
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Sign-off verdict
     - SIGNOFF PASS, 28 checks; with the SRAM check derate too
     - S4, S5 (make signoff); G8
   * - Setup at SS
     - +4.2 ps; +6.97 ps with the SRAM check derate and the touch-up
     - S4; G8
   * - Hold
     - +9.5 ps at FF, +16.1 ps at TT, +24.2 ps at SS; +6.80 ps at FF with
       the SRAM check derate
     - S4; G8
   * - Port skew (41.65 ps)
     - 34.7 ps
     - S4
   * - Register clock slew (60 ps)
     - 47.1 ps
     - S4
   * - SRAM clock lead at FF (plan 20 to 35 ps)
     - +6.0 to +28.9 ps, 6 of 10 under
     - S4
   * - Router violations, DRC markers (76 of 377 windows), LVS
     - 0, 0, pass
     - S4
   * - Static drop (1.0%)
     - 0.54%
     - S4
   * - Placed cells, starting utilization, SLVT share
     - 28,521, 51.1%, 1.3%
     - S4
   * - Hold buffers
     - 1,352
     - S4
   * - Scan shift simulation
     - PASS on S4's group; not simulated on G8's or on E7's ECO'd group,
       the delivered databases
     - S4

The disable-bit ECO (run E2) was first tried on S1's routed group, where
synthesis had swept the rebuilt bit 63 and the patch took 168 cells. The
group now keeps that bit (run E3). On S4's signed-off group the patch is
the 84-gate fold, every instance stays in place, and the ECO's netlist
equals its synthesis on 5,231 endpoints. Its sign-off missed setup by
235 ps at SS on 69 endpoints, at the fold's x1 inverter and x2 AND gates.
The ECO's repair had read the constraints before the tree was marked
built, so it timed the port budgets from an ideal clock (-352 ps on the
read-back outputs, which pass sign-off), spent its passes there and never
reached the fold (run E4). With that fixed and a 100 ps margin for the
estimate's short wires, the fold is sized to x4 and the estimated slack on
the entry-length registers is +92.5 ps. One router violation was left
beside a supply strap in S4.

S5 rebuilt the group from a clean checkout with ``make signoff`` and it
passes sign-off again, with S4's figures (SIGNOFF PASS, 28 checks). Its
own checks pass but the SRAM lead, 6.0 to 28.9 ps at FF. A trim of the
feeds on the extracted wires, judged on a copy, gave leads of -20.9 to
28.2 ps once routed and was not kept (run L1).

The specification now requires that no register driving an SRAM's address
or enables be clocked after the SRAM at FF, with 20 to 35 ps as the tree's
aim (Design review, rows M1 to M3). Three of S5's group macros miss that
by up to 2.4 ps, and sign-off hold passes on every macro input.
S7's group misses it at one macro, ``g_macro[9]``, by 7.8 ps. The route
touch-up now swaps the feed buffers of such a macro to SLVT on the final
extraction, nearest the macro first, until its earliest driving register
comes 2 ps after it. On a copy of S7's group (run L2) that took four
buffers of ``g_macro[9]`` and one of ``g_macro[7]``, the earliest register
came to +2.8 ps, the clock report passes, and the checks run on the copy
(slack, clocks, electrical, routing) pass with setup +9.3 ps and hold
+9.8 ps. S7's delivered group was built before this step.

The ECO on S5's group missed setup by 121.1 ps at first (run E4), because
the fold's inverter stood at the middle of its cells and loaded the held
rebuild XOR with 28.4 fF. With new cells placed at their loads, or beside
their old driver when they drive only new cells, the miss fell to 46.0 ps
with 22 pins over the slew limit, the inverter left at x1 on a net that
extracted at twice its estimate (run E5). With the repair timed on the
touched nets' global routes at twice the platform's wire capacitance, the
fold's inverter drives a BUFx6f, and the ECO's sign-off gives SIGNOFF PASS with
28 checks, setup +2.7 ps at SS and hold +9.2 ps at FF (run E6). Every instance of the frozen group stays in place: 0 moved, 0
removed, 122 added, and the router ended at 0 violations in 13 rounds.

The group's constraints now derate its SRAMs' setup and hold checks by 10%
(design review, row M1), which took S5's group to -0.9 ps of setup at a
macro's write data (run H1). Run G8 took S5's routed group through the
touch-up stage: 14 Vt swaps, setup +7.0 ps in its own view, the 46 nets of
the swapped cells routed again to 0 violations. It gives **SIGNOFF PASS**
with 28 checks: setup +6.97 ps at SS, hold +6.80 ps at FF, port skew
34.7 ps, clock slew 47.1 ps, IR drop 0.54%, DRC 0 in the sampled windows,
28,521 cells. Its clock report reads as S5's. A first try, whose repair
was allowed same-footprint sizes, widened one AND3 over its neighbour, so
the stage now swaps Vt alone and undoes any change of width. The ECO on G8
(run E7: 125 cells added, 0 moved, patch equal to the patched synthesis
on 5,231 endpoints, router 0 in 12 rounds) gives **SIGNOFF PASS** with 29
checks: setup +3.6 ps, hold +6.8 ps.

dalmatian_lpm
-------------

Placement. Run T1 missed ``hclk`` setup by 113.2 ps at the first stage of
the ``ALIVE`` synchronizer. Synthesis had merged the update engine's
``ALIVE`` register into the root's reset register, so the crossing's
``set_max_delay`` matched nothing. Each partition's reset register now sits
in its update station, which synthesis keeps, and run T2 placed at
+36.8 ps.

Strip. With a 23.76 um strip, global routing of a trial overflowed in the
east-west direction under ``u_group1``, where the update bus and the
AHB-Lite side meet (8,312 overflows after 25 rounds). The strip is now
34.56 um tall, and the top places without routability-driven inflation (run
T3).

First sign-off. T3, on the views of R1's partitions, missed setup by
51.5 ps on 50 endpoints (the update bus into the update stations) and hold
by 47.6 ps at FF on 21 scan inputs of the update station under
``u_group1``. One branch of the clock tree drove a result register through
408 ps of slew. The static drop was VSS 28.2% and VDD 4.55%. Run C2 traced
these and fixed them in the flow:

* The VSS drop came from the top rail of the strip, at y = 35.64 um, which
  lay on the edge of a macro halo and had vias to M5 only in the channels
  (22 vias, 466 after the fix).
* The VDD drop came from the single 1.6 um M8 and M9 straps, which carried
  up to 15.7 mA a segment. Each became a group of three 2 um straps.
* The clock slew came from leaf nets of the tree builder that ran up to
  150 um along the strip. Registers more than 40 um from their leaf buffer
  now move to a nearer leaf of the same tree.
* The hold misses on the scan inputs came from a chain that hopped between
  clock branches. Chains are now ordered by clock branch.
* Scan outputs 10 and 11 had no buffer. The stitcher now adds one.

T4 was built with these fixes on the same R1 views. Its sign-off left out
DRC, mutants, bench, coverage and the RTL check. Setup is -50.6 ps on 34
endpoints (the update bus into the update station of ``u_group3``), and
hold is -33.3 ps at SS on the result inputs of the merge station under
``u_group3``. Register clock pins over 60 ps fell from 83 to 25 (worst
101 ps). The drop fell to VDD 2.88% and VSS 2.91%, against 2.0%. Slew got
worse on the scan enable net of the fan-out station under ``u_group3``
(783 ps).

Clock trunk. In S1 the top was built on the views of S1's partitions and
stopped in the global-route stage, which had not ended after 2 h 15 min. The
tree builder had taken the partition clock pins as macro sinks and balanced
the strip against the longest internal path of the views, with 21 delay
buffers (about 330 ps) ahead of the strip's tree. The tree stage added 8,345
hold buffers, and the merge stations missed hold by 143 ps (run T5). The
partition pins now leave the clock net before the tree, and after it a trunk
of BUFx16f every 70 um feeds a driver beside each pin. The trunk is balanced
on a global route, the top's tree uses the platform's clock wire estimate,
and hold is repaired at global route. On S1's placement and views, the
global-route stage took 19 min 22 s with 3,098 hold buffers and ended at
-72.6 ps of setup and -24.5 ps of hold on 6 endpoints, on global-route
parasitics (run T5). A third round that delayed the clock-gate branches
moved the hold misses onto scan links (-115 ps before repair against
-63.8 ps), so the flow does not keep it.

Test controls. On S1's placed top, ``scan_en`` was a chain of 75 buffers
and ``test_mode`` reached the partitions through two BUFx3 (615 ps at
``u_root/test_mode``). A trunk along the strip now drives both. At
placement the strip's scan enables went from 275 to 143 ps and the
partitions' ``test_mode`` from 615 to 25 ps (run E1).

Power grid. G1 traced the remaining drop to the M6 run from the middle of
each partition pin to the nearest M7 strap of its net, and to M8 and M9
straps that pdngen had built only in part. Three M7 pairs now stand in
every free third over each partition, and M8 is filled. Our own estimate,
not sign-off, reads VDD 1.64% and VSS 1.27% on the floorplan (run G1).

Mutants. T3 caught 24 of 30 mutants against 26 needed. The bench run
``test=bypass`` raised this to 25 of 30 (run V2). The five left change no
output under any input that the interface allows.

.. list-table:: ``dalmatian_lpm``, latest figures
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Setup at SS, sign-off on R1's views
     - -50.6 ps on 34 endpoints
     - T4
   * - Hold, sign-off on R1's views
     - -33.3 ps at SS, 58 endpoints at FF (worst -24.3 ps)
     - T4
   * - Setup and hold after the global-route stage, trunk, S1's views
     - -72.6 ps, -24.5 ps on 6 endpoints (estimate)
     - T5
   * - Hold buffers with the trunk
     - 3,098
     - T5
   * - Register clock pins over 60 ps at TT
     - 25, worst 101 ps
     - T4
   * - Port skew
     - 109 ps on 2 registers
     - T4
   * - Signal pins over 320 ps
     - 244, worst 783 ps
     - T4
   * - Router violations after three rounds, LVS shorts
     - 3,049, 203
     - T4
   * - DRC markers (sampled)
     - 1,153
     - T3
   * - Static drop, sign-off (2.0%)
     - VDD 2.88%, VSS 2.91%
     - T4
   * - Static drop, current grid, our estimate
     - VDD 1.64%, VSS 1.27%
     - G1
   * - M7 tracks free
     - 9,124 of 10,584 (86.2%)
     - T4
   * - Mutants caught
     - 25 of 30, 26 needed
     - V2
   * - Standard cells at the end
     - 22,723
     - T4
   * - Verdict
     - FAIL, 15 checks pass
     - T4

Run T6 built the top with the current flow on S3's root and an early view
of S3's group (from its global route), routed it to no violation in six
rounds, and ran part of the sign-off on it:

.. list-table:: ``dalmatian_lpm``, run T6, in part
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS
     - -31.0 ps on 14 endpoints, ``u_group1``'s merge station into the
       result merge
   * - Hold at FF
     - -29.6 ps on 39 endpoints, the update engine into ``u_group1``'s
       update station
   * - Port skew, register clock slew at TT
     - 48.5 ps on 2 port registers, 77.7 ps on 15 pins
   * - Signal pins over 320 ps at SS
     - 146, worst 405 ps
   * - Router violations
     - 0
   * - Hold buffers
     - 3,718

Its parasitics, power and IR-drop checks failed on a naming fault of the
test-control trees, which is fixed. The top has no full sign-off on views
of the current partitions. Open are setup and hold at ``u_group1``'s
stations, port skew and clock slew at the update stations, the hold buffers
and the 6 buffers ahead of the strip's tree, the drop at sign-off, DRC and
LVS, and the mutant bar.

S4 built the top on the group's routed views before its repair stage and
R3's root, and ran the route repair stage on the final views. The stage
closed setup and hold on its extraction (-20.7 to +5.3 ps, -37.4 to
+10.1 ps), and the route fix after fill cleared the 148 router violations
that the router's restart left at the clock root. At sign-off hold passes
at every corner (+11.3 ps at FF), and so do IR drop (VDD 1.59%, VSS 1.21%
on G1's grid), LVS and routing. Open are setup (-4.7 ps on 5 request
inputs), port skew (49.9 ps at FF), register clock slew (97.9 ps at TT on
49 pins at the merge stations), 137 pins over the signal slew limit, the
group LEF view that changed after the top was routed, and the top's
mutant bar. The trunk balances the groups at FF, and ``u_group1``'s port
registers then come 55 ps after the strip's at SS, behind 11 equalizing
buffers.

S5's top never left its fill step, because each attempt of the route fix
met DRT-1231 at a new pin. The route fix now routes every signal net from
its guides after the first such attempt, which took 39 to 44 minutes and
ended at 0 violations (runs T9 and T10). T9 showed that the route repair's
slew step had used HB1xp67 delay cells as wire buffers, since the fill step
set no dont-use list, and missed setup by 332 ps. With the list set, T10 on
S5's partitions misses setup by 2.5 ps at one endpoint (``u_group3``'s
read-back into the update engine), port skew by 4.9 ps at FF on one
register, register clock slew at 34 pins (82.0 ps at TT) and signal slew at
13 pins (worst 410 ps). Hold (+11.0 ps at FF), routing, LVS, IR drop
(1.59%), power, the bench, coverage and gatesim pass, and so does DRC in
its own run on 449 sampled windows of 2,244.

The top's layout stands for the ECO, since the group keeps its outline,
pins and pin order. ``make eco-top`` merges its GDS again with E6's group,
and the top's sign-off on the ECO group's views (``dalmatian_lpm_eco``,
without DRC) gives the frozen top's misses, setup at -3.3 ps on the same
endpoint, with hold at +11.0 ps and IR drop at 1.59%. Its levels check
takes the ECO'd group's passing run and fails only on the root's. DRC was
not run on the ECO'd top.

The top's clock misses came from its routed leaves: a BUFx24 leaf of 38
registers spanning 73 um of a fan-out station had 86 ps of slew at SS and
82 at TT, all of it the wire's, and ``upd_write`` sat 46 ps early at FF on a
gated leaf with no sibling within reach. The route repair now splits a
leaf whose sinks see more than 55 ps at SS, moves port registers more than
30 ps off the mean to a nearer leaf, and delays an early one by up to
three buffers ahead of its clock pin. In T12 every clock check passes (port
skew 40.8 ps, register clock slew 52.7 ps at TT), but setup misses by
14.1 ps on 9 endpoints and hold by 5.1 ps at FF on 13, which T10 met: the
repair timed the changed leaves on their old extraction before the route fix
routed every net again, and sign-off read 17.0 ps less setup and 15.1 ps
less hold than the repair's own view. Run T11, with the repair's wire
estimates scaled by 1.7, made the slew step buffer twice as much and missed
setup by 87.6 ps, so the scaling was taken out. Routing and extracting the
clock changes before the timing repair was tried in T13a: its routing met
the router's ``DRT-1231`` at the pin that stops every top run's route fix,
and the repair then timed nets without wires; it is not in the flow.

T13 rebuilt the top from S5's routing on the views of the passing root and
group (R8, G8). Its levels, clock, LVS, routing, IR and DRC checks pass;
setup missed by 17.1 ps on the read-back paths and hold by 6.7 ps at FF,
and 14 pins stay over the slew limit. The route touch-up now also sizes
cells and puts in hold buffers on the extracted final routing, with the
fill cells taken out and every unchanged cell locked. T14 ran it on T13's
database: 106 hold buffers, and hold and the read-back paths passed, with
setup 0.5 ps short at a request input that the stage's 5 ps margin had not
reached. With a 15 ps margin, T15 ran it once more (12 Vt swaps, 2 hold
buffers). Its sign-off gives SIGNOFF OPEN
with 28 checks passed: setup +0.6 ps at SS, hold +10.2 ps at FF, port skew
39.5 ps, register clock slew 48.8 ps at TT, IR drop 1.59%, DRC in 449
sampled windows, mutants 27 of 30. The one open item is signal slew, 14
pins over 320 ps at SS (worst 385 ps), on strip nets that the route
repair's slew step buffered on estimates.

T16 ran the touch-up again on T15's database, now with a slew step on the
final extraction (``repair_design`` with the changed nets on placement
estimates, and a buffer halfway along the wire for a load still over the
limit) and a 15 ps hold margin: 34 + 1 buffers, 3 cells sized, 1 Vt swap,
157 hold buffers, 394 nets routed again. Its first tries stopped on
``DRT-1231`` at an untouched scan-enable pin, and routing again in the same
process ended at 107 violations. Each routing attempt now runs in a process
of its own, and at the top with the fill out, as in the flow's first route;
T16's routed to 0 in one attempt. Its sign-off gives SIGNOFF FAIL on the
mutant check alone, 25 of 30 (T13 to T15 read 26 or 27): slew passes,
setup +1.1 ps at SS, hold +14.3 ps at FF, port skew 39.1 ps, register
clock slew 48.8 ps, IR drop 1.59%, DRC in 449 sampled windows, LVS and
levels pass.

Scan shift was last simulated at the top in T4, through all 12 chains with
R1's partition netlists, before T5 reordered the top's chains by clock
leaf. The delivered top (T16) and the top on the ECO'd group have not been
simulated, and neither have R8's root, G8's group or E7's ECO'd group.

Flat timing
-----------

In S4 flat timing reads -37 ps of setup at SS and -5 ps of hold at FF, with
16 partition port budgets over, the ``scan_in*`` inputs of every partition
and ``u_group3``'s ``fwd_*`` inputs (0.482 ns against 0.300 ns) worst. The
paragraphs below give T3's run.

``make flat-sta`` times both levels flat, with the sign-off netlist of
every level and the parasitics of each instance. It ran in T3, on R1's
partitions and T3's top. The first pass left 140,389 drivers unannotated,
because the script set the path divider of sta to the ``|`` of the SPEF
files. With that fixed, every driver with a load is annotated.

Functional setup at SS misses by 180 ps on 1,838 endpoints, worst from a
fan-out station in the strip into the bucket inputs of ``u_group3``. Hold
misses by 28 ps at SS and 55 ps at FF on 196 endpoints (``rst_n`` into the
top's reset register, scan inputs of the update stations). Of the partition
port budgets, 31 are over, the ``fwd_*`` inputs of the group copies worst
(0.570 ns against 0.300 ns in ``u_group3``). Shift-mode setup passes at
+547 ps.

Two causes stand open in the Design review (rows K1 and K2). The port
registers of the partitions and the strip registers that face them share
only the clock port, so the 5% derates act on about 425 ps of unshared
latency on each side, about 43 ps of hold at FF and 65 ps of setup at SS. At
SS the strip registers also came up to 21 ps after the port registers of the
groups. With the trunk at the tree stage, on placement parasitics, port
registers less the strip registers facing them read -5.8 to +12.6 ps at FF
and -20.6 to +1.8 ps at SS (run T5).

In T10, on S5's partitions and T10's top, flat timing reads -42 ps of
setup at SS on 2 endpoints and -5 ps of hold at FF (in both modes), with 16
partition port budgets over, as in S4. The worst are the root's ``fwd_*``
outputs (0.461 ns against 0.300 ns) and the ``scan_in*`` inputs of every
partition. With the ECO'd group of run E6 in all four places, ``make
flat-sta-eco`` reads -46 ps of setup at SS on 2 endpoints and -5 ps of
hold at FF, with the same 16 budgets over.

In T13, on R8's root, G8's group and T13's top (``make flat-sta``, 5 min),
flat timing reads -53 ps of setup at SS on 7 endpoints and -16 ps of hold
at FF on 97, with 16 budgets over. The setup miss is the request input
``req3_valid`` (-53 ps), whose flat reference is the whole design's mean
register arrival, 533.2 ps at SS against the top registers' 482.7 ps, and
the read-back paths (-9.9 ps, which pass at the top on the views since
T14). The hold miss is the fan-out station under ``u_group1`` into that
group's input registers (-15.5 ps), the path that T14's hold buffers
mended at the top on the views. On T15 (``make flat-sta``, 6 min) flat
timing reads -53 ps of setup on 2 endpoints, both ``req3_valid``, and
-1.4 ps of hold at FF on 7, the same fan-out station into ``u_group1``,
with the same 16 budgets over.
On T16, with the touch-up's hold margin at 15 ps, flat timing reads
-54 ps of setup on the same 2 endpoints and meets hold (+4 ps at FF in both
modes), with the same 16 budgets over.
With the ECO'd group in all four places (``make flat-sta-eco``, run E8 on
T16's top, E7's group and R8's root) it reads -53 ps of setup on the same
two endpoints and +3.2 ps of hold at FF, with the same 16 budgets over.

.. list-table:: Flat timing, latest figures
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Functional setup at SS
     - -54 ps on 2 endpoints
     - T16
   * - Hold at FF
     - +4 ps, func and shift
     - T16
   * - Shift-mode setup
     - +502 ps at SS
     - T16
   * - Partition port budgets over
     - 16, worst the root's ``fwd_*`` outputs at 0.468 ns against 0.300 ns
     - T16

Clean build
-----------

Release run S6 built every level with ``make signoff`` from a clean
checkout. Its partitions missed where the recorded R8 and G8 pass, so the
flow was fixed and both were rebuilt in the same clone from the stage that
each fix changes (run record "S6: the release run's partitions, rebuilt").

- Root. The route fix now takes the fill out while its router runs and
  gives the router up to 16 rounds. S6's root had stopped at 160
  violations with the fill in, 8 of them shorts to supply pads. Rebuilt
  from its fill step, the router reached 0 in 15 rounds and the touch-up
  0 again after its Vt swaps. The root gives SIGNOFF PASS with 28 checks
  (setup +5.0 ps, hold +7.7 ps, port skew 25.9 ps).
- Group. S6's tree left far leaf buffers on long branch nets, and port
  skew read 47.0 ps at SS. Far leaf buffers now get a driver of their own
  at the tree stage, and a routed leaf over 45 ps at SS is split. Rebuilt
  from its tree, the group's port registers came within 27.8 ps of the
  mean on the routed wires, so none moved, and register clock slew passes.
  One register, ``g_copy[8].u_command/q[1]``, still ends 47.5 ps after the
  mean at SS, after the route repair split its leaf, so the group's clock
  check fails on it (on the pending list).

The top was not built again on these partitions.

The databases of S6 and of every earlier run were lost with a change of
machine, and release run S7 rebuilt the partitions from a clean clone.
The group's global route stopped on ``GRT-0116`` in the incremental route
after the hold repair's 50 buffers, where the first route had no
overflow. The stage now routes every net again after such a stop, which
gave 0 overflow. The group's route touch-up also moves port registers
that the final routing puts more than 30 ps off the mean. S7's route
repair split no leaf and put the group's port registers within 29.2 ps of
the mean, and the root's within 39.0 ps. Both routed (the group's route
fix to 0, the root's to one M3 spacing to VDD before its touch-up), and
both touch-ups routed to 0. Both partitions give SIGNOFF PASS with 28
checks: the root with setup +4.5 ps, hold +7.6 ps, port skew 39.3 ps and
register clock slew 42.4 ps, the group with +9.3 ps, +9.8 ps, 29.3 ps
and 32.6 ps. Scan shift passes on both. The ECO on S7's group gives
SIGNOFF PASS with 29 checks (setup +10.0 ps, hold +9.8 ps). S7's top and
ECO'd top were not finished at the time of this note.

