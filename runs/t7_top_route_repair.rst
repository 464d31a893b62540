T7: the route repair stage at the top
=====================================

Run R3 added a repair stage on the extracted routing of the partitions
(``flow/scripts/route_repair.tcl``, ``PRE_FILLCELL_TCL``). The top did not
have it, and T6's routed top missed setup by 31.0 ps and hold by 29.6 ps at
sign-off. T7 runs the stage on a copy of T6's routed database
(``do-5_3_fillcell``, 4 threads), with the top's settings of this commit.

A first try stopped in the stage's first timing update after the SDC was
read again::

    Signal 11 received
     3# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

The same happened with the input and output delays unset before the read.
The flow's constraints that the database carries already have the port
budgets on the propagated clocks (``-reference_pin``), so the top keeps them
(``ROUTE_REPAIR_KEEP_SDC = 1``) and sets ``scan_en`` and ``test_mode`` to 0
for the setup repair, and frees them for the hold repair. Its worst slack
then read -31.0 ps of setup and -29.6 ps of hold in the functional case,
which are sign-off's figures for T6.

Results
-------

::

    worst slack max -31.0
    [INFO RSZ-0051] Resized 17 instances: 2 up, 0 up match, 0 down, 15 VT
    worst slack min -48.2
    [INFO RSZ-0032] Inserted 4 hold buffers.
    [INFO FLW-0320] Route repair: 84 cells new, resized or moved.
    [INFO FLW-0321] Route repair: 172 nets routed again.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - T6 routed top, flow's extraction
     - Before the stage
     - After
   * - Setup, functional case, SS
     - -31.0 ps (20 endpoints)
     - +5.2 ps
   * - Hold, test controls free, FF
     - -48.2 ps (479 endpoints under the 10 ps margin)
     - +10.4 ps
   * - Detailed router on the changed nets, by round
     -
     - 672 / 182 / 169 / 0
   * - Stage time
     -
     - 40 min

The figures after the stage are the repair's own, on the stage's
extraction. The database was not finished or signed off, because a copied
build folder is older than the checkout's sources and ORFS rebuilt it from
synthesis when the finish was started (stopped at the tree stage). T6's
views are early ones (the group's from global routing), so T7 shows the
stage at the top and not the top's closure.
