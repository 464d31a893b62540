C4 and C5: the group's clock branches and leaves on the routed wires
====================================================================

Release run S6 built the group with the current flow, and its sign-off
failed only on clocks: port skew 47.0 ps at SS against 41.65 ps (2 of 587
port registers over, worst ``g_copy[8].u_command/q[1]$_DFFE_PP_/CLK``),
and register clock slew 90.5 ps at TT against 60 ps (6 of 2,378 pins
over). Runs C4 and C5 started from a copy of S6's placed group and built
the tree again with the changes below. C4 stopped at the tree stage. C5
went on to sign-off.

Cause
-----

The tree builder's H-tree ends about 85 um above the south edge. The
registers above it, at 110 to 175 um (``rdb_data`` and the command
copies among them), hang as leaves on two branch nets:

.. list-table::
   :header-rows: 1

   * - Branch (S6)
     - Leaf buffers
     - Farthest leaf
     - Routed wire
     - Slowest leaf input, routed
   * - ``clknet_3_3__leaf_clk_regs``
     - 6 and a dummy load
     - 100 um (leaf 10)
     - 200.5 um, M4 to M6
     - 162.2 ps at TT, ``clkbuf_leaf_10_clk_regs/A``
   * - ``clknet_3_7__leaf_clk_regs``
     - 9 and a dummy load
     - 85 um (leaf 14)
     - 141.3 um, M4 to M6
     - 107.9 ps at TT, ``clkbuf_leaf_14_clk_regs/A``

A long wire shared by several leaves is slow on its far part, and the
placement estimate of it was half the extracted slew (84.6 ps against
164.6 ps at SS at leaf 10). So the far leaves' registers came 30 to
44 ps late on the routed wires although the tree stage had put every port
register within 18.9 ps of the mean. The route repair then moved 16 of
them, timing each move on the destination leaf's arrival before the move.
Leaf 13 took five and went from 9 to 14 sinks and 94.5 um of wire, and its
far sinks became the misses that sign-off reported.

Clock layers
------------

The clock layers are set. The floorplan sources the platform's
``fastroute.tcl`` (clock nets M4 to M6, signals M2 to M6), the database
keeps both ranges (S6's ``4_cts.odb``: clock layers 4 to 6), and the
global-route hook only sets adjustments and blocks the tracks beside the
macros. The global router gives the clock range to non-leaf clock nets
only: a net that drives register clock pins is routed as a signal, and
the detailed router follows its guides. In S6 every branch net lay on M4
to M6 and every leaf mostly on M2 and M3 (leaf 30: 7.7 um of M2 and
17.8 um of M3). Holding the leaves to M4 and up has no setting in the
router and would put a V1 to V3 stack on each of 2,378 clock pins, so we
did not try it.

Changes
-------

- ``flow/scripts/clock_branch_split.tcl``, sourced first in the post-tree
  hook when ``CLOCK_BRANCH_REACH`` is set (the group only, 40 um). A branch
  whose leaf buffers lie farther than that from its driver hands the far
  ones, two or more, to a driver of the same cell at their centre, fed
  from the first driver's input. The far leaves keep their depth in the
  tree, and the long wire ends on one buffer input.
- In C4 the far leaves got a repeater on the branch instead. They then
  came 36 to 41 ps late on the estimates already, and the port-leaf step
  moved 23 port registers onto leaf 13, so we stopped that run.
- ``PORT_CLOCK_ROUTED_TAKES`` = 2 in the group: on the routed wires a leaf
  takes at most two port registers from the route repair's port-leaf step
  (``flow/scripts/port_clock_leaves.tcl``).
- ``ROUTE_CLOCK_LEAF_SLEW`` = 45 in the group, so that the route repair
  splits a leaf whose sinks see more than 45 ps at SS on the extracted
  wires (``flow/scripts/clock_leaf_split.tcl``, as at the top).

Results
-------

We read the clocks with an OpenSTA script of our own at TT and SS (the
group's SDC in functional mode, the flow's layer settings, the global
route run again on the stage's database). On S6's final database with its
SPEF it gave sign-off's TT figures to the picosecond (44.4 ps port skew,
90.5 ps slew). C5's tree stage is from its log (FLW-0133).

.. list-table::
   :header-rows: 1

   * - Stage, figure
     - S6
     - C5
   * - Tree, port registers off the mean (estimates)
     - 24.7 ps, then 18.9 ps after 2 moves and 1 feed
     - 16.8 ps, no move, no feed
   * - Tree, hold buffers
     - 1,180
     - 1,187
   * - Global route, worst port register off the mean, TT / SS
     - 30.9 / 32.2 ps
     - 25.9 / 27.1 ps
   * - Global route, port registers over 30 ps at SS
     - 11 (leaf 12, ``rdb_data``)
     - 0
   * - Global route, ``clkbuf_leaf_10_clk_regs/A`` slew, TT
     - 126.6 ps
     - 29.7 ps
   * - Global route, ``clkbuf_leaf_14_clk_regs/A`` slew, TT
     - 91.9 ps
     - 16.7 ps
   * - Global route, worst register clock slew, TT
     - 37.2 ps, ``g_copy[8].u_command/q[1]``
     - 47.2 ps, the same pin
   * - Global route, flow's setup / hold
     - +0.6 / +10.0 ps
     - +0.2 / +10.1 ps
   * - Sign-off, port skew SS / slew TT
     - 47.0 / 90.5 ps (fail)
     - not reached

Four branches were split in C5, two of ``clk_regs`` and two of
``u_array/hold_clk``::

    [INFO FLW-0145] Clock branches: clknet_3_3__leaf_clk_regs hands 4 leaf buffers over 40 um away to clknet_3_3__leaf_clk_regs_far at (48.8, 144.0)
    [INFO FLW-0145] Clock branches: clknet_3_7__leaf_clk_regs hands 2 leaf buffers over 40 um away to clknet_3_7__leaf_clk_regs_far at (78.3, 140.5)
    [INFO FLW-0133] Port clock leaves: 0 of 0 registers moved, 0 fed anew, 0 delayed, 0 clock gates fed anew, port registers at most 16.8 ps off the mean before, 16.8 after (command_data[37]$_DFF_P_/CLK)

The far leaves' inputs now see a fifth of their old slew, and the late
group of ``rdb_data`` registers is gone. The worst register clock slew
did not improve: ``g_copy[8].u_command/q[1]`` sits 33 um from the leaf 13
buffer, the tree builder's own choice, and its single M2 and M3 branch
read 47.2 ps at TT on the global route. S6 routed that pin at about twice
its global-route figure, so it would fail again unless the route repair's
leaf split (45 ps at SS) takes it.

What was not checked
--------------------

- C5's detailed route did not finish. The kernel's out-of-memory killer
  ended it in the fourth round (6,190 violations at half the round, 60
  minutes in, 18.0 GB peak). So
  nothing of C5 was extracted, and the route repair's two settings, the
  fill, the touch-up and sign-off (clocks, timing) did not run. Setup and
  hold at sign-off are unknown.
- The split leaves the tree builder's dummy loads where they were, and we
  did not check the ``hold_clk`` branches beyond the flow's hold repair.
- Still open: the far sink of leaf 13. Moving registers farther than about
  25 um from their leaf at the tree stage (the port-leaf step's bound is
  60 um) would settle it by construction, but we have not tried it.
