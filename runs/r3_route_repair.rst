R3: timing repair on the routed root
====================================

S3's root misses setup by 22.7 ps on 5 endpoints and hold by 10.1 ps on 12
input ports, both small enough for a repair on the routed database. We tried
one on a copy of S3's ``5_2_route.odb`` (before fill), as a script run in
the flow's environment (4 threads): extraction with the platform's rules,
read for both corners; setup repair in functional mode; hold repair with
the test controls free; legalization of the new and resized cells with
every other cell locked; the wires of the touched nets destroyed; routing
again.

Our extraction reads the same worst setup as sign-off's, and the repair
itself worked:

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - Setup, functional mode, SS
     - -22.7 ps (``rdb_data[55]``), 6 endpoints
     - +7.4 ps, 6 cells resized (5 of them to a faster threshold voltage)
   * - Hold, worst corner, test controls free
     - -7.7 ps on 73 endpoints under the 10 ps margin (``command_high[18]``)
     - +7.2 ps, 17 hold buffers
   * - Cells new, resized or moved by legalization
     -
     - 65, on 132 nets

The first two attempts failed in routing. With the touched nets given to
an incremental global route and then to the detailed router, the router's
first round reached 1,570,961 violations and thousands of broken nets, and
then crashed (exit 139). With a full global route in place of the
incremental one, it reached 611,678 violations at 30% of its first round,
and we stopped it. Two runs on the unchanged database found the cause:

.. list-table::
   :header-rows: 1

   * - Session on S3's loaded ``5_2_route.odb``
     - Detailed router, first round
   * - ``detailed_route`` alone
     - 25 violations at 50%
   * - ``extract_parasitics``, then ``detailed_route``
     - 614,760 violations at 30%

After the extraction in the same session the router takes every existing
wire for a violation. Run E2's ECO attempt, which reported 1,277,374
violations, may have met something else: it did not extract.

Third attempt
-------------

The extraction ran in a session of its own and wrote a SPEF, which the
repair session read for both corners. The repair was the same (65 cells,
132 nets), and the router then went 548 / 81 / 63 / 10 / 10 / 1 ... / 1
over 16 rounds. Timing on a new extraction of the result, functional mode:

.. list-table::
   :header-rows: 1

   * - ``lpm_root``
     - S3 (sign-off)
     - After the repair (own extraction)
   * - Setup, SS
     - -22.7 ps
     - +2.6 ps
   * - Hold, worst corner
     - -10.1 ps
     - +1.7 ps
   * - Router violations
     - 1
     - 1

Fix
---

The flow now runs the repair before fill (``route_repair.tcl`` as
``PRE_FILLCELL_TCL`` of both partitions, with ``route_extract.tcl`` as the
extraction session it starts). Its margins are 5 ps for setup and 10 ps for
hold, and its detailed routing stops after eight rounds.

The stage was then run as the flow runs it (``do-5_3_fillcell`` on a copy
of S3's ``5_2_route.odb``, 4 threads, 33 minutes), followed by the flow's
finish and stream, and the whole sign-off (``signoff run
signoff/lpm_root.toml -j 4``, not recorded):

.. list-table::
   :header-rows: 1

   * - ``lpm_root``
     - S3
     - S3 repaired by the flow's stage
   * - Setup at SS, TT, FF
     - -22.7, +113.8, +165.8 ps
     - +3.5, +113.8, +165.7 ps
   * - Hold at SS, TT, FF
     - -10.1, -1.7, -0.5 ps
     - +4.6, +10.6, +2.7 ps
   * - Port skew, register clock slew at TT
     - 24.8 ps, 58.8 ps
     - 24.6 ps, 58.9 ps
   * - Router violations
     - 1
     - 1, the same M2 spacing at ``g_macro[8]``'s pin (router 545 / 85 /
       68 / 17 / 17 / 1 ... over 16 rounds)
   * - Placed cells
     - 25,001
     - 25,061
   * - Verdict
     - FAIL, 24 passed
     - FAIL, 26 passed: slack only on its pending rows, which no longer
       fail and are removed; record, since runs/signoff.csv holds S2's
       figures; routing open

Setup and hold now pass at every corner in both modes, and equivalence,
the RTL check, LVS, DRC in the sampled windows, the gate-level bench and
the mutants pass on the repaired database. The last miss is the router
violation. With that net's wires destroyed in the repaired database and
four more rounds of detailed routing (58 / 25 / 25 / 1), the violation came
back as the same M2 spacing between the net and its macro, 1 um further
north (92.33, 128.02 um), so it lies in the access to that macro pin and
not in the route chosen. ``make handoff-lpm_root`` built all 16 views from this
database.

.. figure:: img/lpm_root_r3_final.png

   The repaired root, routed.
