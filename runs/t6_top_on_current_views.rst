T6: the top on S3's partitions, routed
======================================

The top had not been routed since run T4, and T5 judged its new clock
trunk only to global routing, on S1's views. T6 builds the top of commit
d70efad from synthesis on the views of run S3's partitions, beside S3
(4 threads): the root's from its routed database and SPEF, the group's from
its global-route database, because S3's group was still in detailed
routing. The group's view is therefore early, and its mean latency (121.6 ps
at FF) will grow once the group is routed, as the root's did (111.4 ps at
the tree stage of run C3, 183.8 ps routed). Every figure at the partitions'
boundaries is an estimate for that reason.

Clock trunk
-----------

::

    [INFO FLW-0133] Clock trunk: u_group1 behind 16 equalizing buffers, port registers at 366.8 ps (fast)
    [INFO FLW-0133] Clock trunk: u_root behind 1 equalizing buffers, port registers at 371.3 ps (fast)
    [INFO FLW-0132] Clock trunk: strip tree behind 6 buffers, partitions' port registers -6.8 ps after the strip's (fast)

The groups' pins now stand 6 to 16 buffers behind the trunk, because their
early view states 62 ps less latency than the routed root's. The strip tree
starts behind 6 buffers (12 in T5).

Results
-------

.. list-table::
   :header-rows: 1

   * - ``dalmatian_lpm``
     - T4 (R1's views)
     - T5 (S1's views, global route)
     - T6
   * - Global-route stage
     - more than 2 h 15 min in S1
     - 19 min
     - 24 min
   * - Hold buffers
     - 2,423
     - 3,098
     - 3,718
   * - Setup after the global-route stage (flow)
     - not recorded
     - -72.6 ps
     - +8.9 ps
   * - Hold after the global-route stage (flow)
     - not recorded
     - -24.5 ps
     - -32.2 ps (a scan link between the strip's two fan-out stations,
       whose clocks are 122 ps apart)
   * - Detailed router, by round
     - 2,877 after three rounds
     - not run
     - 7,236 / 716 / 351 / 13 / 1 / 0
   * - Standard cells
     - 22,723 at the end of layout
     - 24,355 at global route
     - 25,165 at global route, 10,518 of them taps and other physical
       cells (7,428 logic, 3,124 flops, 377 clock, 3,718 hold)

The strip that held most of T4's violations (x 360 to 510 um) now routes:
the detailed router reached no violation in six rounds and 35 minutes.

.. figure:: img/dalmatian_lpm_t6_final.png

   T6 routed: the five partitions over the strip, whose wires carry the
   request, result and update buses.

Sign-off, in part
-----------------

``signoff run signoff/dalmatian_lpm.toml --only placement,grid,routing,
power,ir,corners,parasitics,slack,clocks,electrical -j 4`` on T6's final
database (the GDS merge stopped, since the group had no GDS yet):

.. list-table::
   :header-rows: 1

   * - Check
     - T6
   * - Setup, SS
     - -31.0 ps on 14 of 7,767 endpoints, ``u_group1``'s merge station into
       the result merge
   * - Hold, FF
     - -29.6 ps on 39 endpoints, the update engine into ``u_group1``'s
       update station
   * - Port skew (41.65 ps)
     - 48.5 ps at FF on 2 of 315 port registers (``u_update_engine.upd_row[2]``)
   * - Register clock slew at TT (60 ps)
     - 77.7 ps on 15 of 3,124 pins (``u_root_update_station``)
   * - Slew over 320 ps
     - 146 pins at SS, worst 405 ps at ``u_group3``'s fan-out station
   * - Parasitics
     - FAIL: 162 nets without or with partial parasitics, among them the
       leaves of the ``scan_en`` and ``test_mode`` trees
   * - Placement, grid, corners
     - pass

The parasitics, power and IR-drop failures have one cause. The top's
``scan_en`` and ``test_mode`` trees (``top_scan_tree.tcl``, run E1) gave
each buffer and its output net the same name, and T6's final database has
162 such pairs, exactly the nets that sign-off found without parasitics.
The power and IR-drop checks stopped on the netlist::

    ERROR: Cannot add cell `\scan_en_leaf_0' because a signal with the same name was already created

The nets now end in ``_net``, as the clock scripts' nets do. The placement
step run again with the change (``do-3_4_place_resized`` on T6's global
placement) leaves no net named like an instance. In a copy of T6's final
database with the 162 nets renamed so, the parasitics check passes (3 of 3
corners), and power and IR drop get past the netlist and stop on the
group's missing GDS. The top has not been routed with the change.

The own target check (``make targets-dalmatian_lpm``) passes on T6's final
database: 6,750 of 10,584 M7 tracks free (63.8%), none of its M7 shapes in
the 56 reserved stripes, channels of 10.098 to 10.368 um, no pin on a wrong
edge, no SLVT cell.

Not run: DRC, LVS, the function and logic checks, scan shift and the clock
report.
