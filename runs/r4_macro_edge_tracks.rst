R4: the root's last router violation and the tracks beside the macros
=====================================================================

S3's root ended detailed routing with one violation, and so did R3's repair
stage and a reroute of the net alone. The detailed router's report gives
the same spacing each time::

    violation type: Metal Spacing
        srcs: net:u_array/macro_data\[196\] inst:u_array/g_macro\[8\].g_node.u_sram/u_macro
        bbox = (92.3270, 127.0080) - (92.3400, 127.0260) on Layer M2

Cause
-----

The net does not connect to the macro. It is the output of the bypass gate
``g_macro[8].g_node.u_sram/_310_`` (at 87.5, 136.9 um), and it runs south to
the gates of the west logic column near y = 99 um. On its way it goes down
the channel between the logic rows and ``g_macro[8]``'s pin edge on M3,
from y = 127.017 to 116.145 um, on the track at x = 92.313 um, and turns
west onto M2 at its north end. The marker is the M2 pad of that V2.

``g_macro[8]`` (R0) has its west edge at x = 92.340 um. The M3 tracks lie
at 0.009 + 0.036 k um, so the last one outside the edge is 27 nm from it.
An M3 wire there is legal (its edge is 18 nm from the macro's M3
obstruction, the minimum spacing). A via on it is not:

.. list-table::
   :header-rows: 1

   * - Shape on the track at 92.313 um
     - Half width across the track
     - Gap to the macro's obstruction
     - Rule
   * - M3 wire
     - 9 nm
     - 18 nm
     - M3 spacing 18 nm, legal
   * - M2 pad of VIA23
     - 14 nm
     - 13 nm
     - M2 spacing 18 nm
   * - M4 pad of VIA34
     - 20 nm
     - 7 nm
     - M4 spacing 24 nm

So this track takes through wires but no turn. The channel is where all the
macro's pins escape: at y = 121 um, 85 of the 96 M3 tracks between
x = 88.9 um and the macro were taken. Other nets keep off the trap track,
so it was free, and the router took it for a net that then had to turn on
it. Rerouting the
net alone (58 / 25 / 25 / 1 in four rounds) turned it on the same track
again, 1 um further north (92.327, 128.016 um). No standard cell, rail or
strap is involved: the rows stop 3.24 um from the macro, and the nearest M5
straps are at 90.48 and 90.67 um.

Every macro of the root has such a track on both vertical edges, since all
its macros' edges lie at the same phase to the M3 grid (queried in R3's
routed database):

.. list-table::
   :header-rows: 1

   * - Edge
     - Pin edge of
     - Back edge of
     - Gap to the last M3 track
   * - West
     - ``g_macro[3,4,7,8,9]`` (R0)
     - ``g_macro[0,1,2,5,6]`` (MY)
     - 27 nm
   * - East
     - ``g_macro[0,1,2,5,6]`` (MY)
     - ``g_macro[3,4,7,8,9]`` (R0)
     - 29 nm

At 29 nm a V2's M2 pad is 15 nm from the macro. That spacing appeared at
MY pin edges in earlier runs, at ``g_macro[1]``'s east edge (17.800 to
17.815 um, S2's fifth round) and at ``g_macro[5]``'s (75.040 to 75.055 um,
S1's third round). In R3's final routing no other net runs on these tracks
beside a macro. The group's macros (``fakeram7_64x256``) have no such M3
track (9 and 23 nm, where no wire fits), but the M2 track 27 nm above each
macro's north edge is one. No wire used it in D1's routed group.

Fix
---

``route_layers.tcl`` (the partitions' ``PRE_GLOBAL_ROUTE_TCL``) now puts a
routing obstruction on every M3 track within 44 nm of a macro's vertical
edge and every M2 track within 32 nm of a horizontal edge, over the
macro's length and 44 or 32 nm past its corners. 44 nm is a V3's M4 pad
(20 nm) and M4 spacing (24 nm), 32 nm a V2's M3 pad (14 nm) and M3 spacing
(18 nm). Each strip runs from the blocked track's far wire edge to the
macro, so the next track keeps its 18 nm. The root gets 20 strips on M3
and 10 on M2 (the M2 ones on tracks 15 nm above the macros, where no wire
fits anyway); global routing then has 744,264 M3 resources in place of
745,007.

Runs
----

Both runs on 4 threads. The first takes R3's repaired and routed root
(``5_3_fillcell.odb``, fillers removed), adds the obstructions by sourcing
the new ``route_layers.tcl``, destroys the wires of the one net that
crossed them (``macro_data[196]``) and runs the detailed router for up to
eight rounds, as the net was rerouted before::

    [INFO FLW-0330] Tracks beside the macros: 20 strips blocked on M3.
    [INFO FLW-0330] Tracks beside the macros: 10 strips blocked on M2.
    [INFO DRT-0199]   Number of violations = 60.
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:24:32, elapsed time = 00:22:25, memory = 12467.16 (MB), peak = 13949.90 (MB)

The second runs the flow's global and detailed routing
(``do-5_1_grt do-5_2_route``) on S3's ``4_cts.odb`` with the fix in the
hook. Global routing had no overflow (469,692 um against S3's 470,260 um),
and its repairs left 25,000 cells (S3 25,001). The router took 99 minutes
and peaked at 17.3 GB::

    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0267] cpu time = 05:37:56, elapsed time = 01:39:06, memory = 12259.04 (MB), peak = 17332.95 (MB)

None of its markers after rounds 5, 10, 15 and 20 lies at a macro. The
last five are M3 against the grid's M2 to M5 via stacks at the foot of
``g_macro[5]`` and ``g_macro[8]`` in the east logic column::

    violation type: Metal Spacing
        srcs: net:VSS net:u_array/net7337
        bbox = (79.7250, 116.0830) - (79.7400, 116.1170) on Layer M3
    violation type: Short
        srcs: net:VDD net:u_array/g_macro\[6\].g_node.u_sram/_001_
        bbox = (79.8270, 116.3530) - (79.8300, 116.3870) on Layer M3

S2's root ended on two markers of this kind in the same place (79.725,
117.163 um and 78.747, 113.113 um), and S3's routing still had one at
round 15 (82.617, 119.053 um) and cleared it later. They
lie 3.7 um and more from the nearest obstruction.

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations by round
     - Last marker
   * - S3, flow's routing (7 threads)
     - 16,356 / 5,717 / 5,898 / 745 / 280 / 90 ... / 1 over 21 rounds
     - M2 spacing at (92.327, 127.008)
   * - R3, repair stage
     - 545 / 85 / 68 / 17 / 17 / 1 ... / 1 over 16 rounds
     - the same
   * - R3's database, net rerouted, no obstruction
     - 58 / 25 / 25 / 1
     - M2 spacing at (92.327, 128.016)
   * - R3's database, net rerouted with the obstructions (R4)
     - 60 / 25 / 25 / 0
     - none
   * - S3's tree database, global and detailed routing with the fix (R4)
     - 16,854 / 5,750 / 5,832 / 878 / 412 / 184 ... / 90 / 28 / 19 / 16 /
       14 / 14 / 14 / 6 / 6 / 6 / 5 / 5 over 21 rounds
     - M3 to VDD and VSS at (78.8 to 82.5, 116.1 to 117.2), none at a macro

The obstructions remove the macro-edge spacing: neither run put a marker
at a macro. The full routing did not end clean, though, and the root
still has router violations to close.

Not checked
-----------

- The full routing's five markers were not worked on. Whether the fix
  made that region's convergence slower, or the run's other global
  routing repairs did, was not separated (one run each).
- The full routing peaked at 17.3 GB, over the 16 GB we allowed it.
- The repair stage, fill, GDS and sign-off were not run on either result.
- The group was not routed with the fix. It gets 10 M2 strips above its
  macros and none on M3 that takes a wire away.
- Timing was not read after either run.
