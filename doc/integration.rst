Dalmatian-LPM chip integration
==============================

Dalmatian-LPM is placed in the chip as one hard block, ``dalmatian_lpm``,
677.376 x 329.130 um (222,945 um2, run T3). It contains the root stage
partition ``u_root`` and four copies of the bucket group partition
(``u_group0`` to ``u_group3``) in one row, west to east, over a 34.56 um
strip along the south edge that holds the top level's logic. Requests enter
at the west edge and results leave at the east edge. Clocks, resets, the
AHB-Lite port and the test ports are on the south edge. The behaviour at
the ports is given in the interface note (Dalmatian-LPM interface).

Both partitions pass sign-off (runs R8 and G8), and so does the group
with the disable-bit ECO (run E7). The top does not, and the block as a
whole is not signed off. The history of each level is in the closure note
(Dalmatian-LPM closure). Every figure below names the run that gave it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Position
   * - ``req{p}_valid``, ``req{p}_key[31:0]``, ``req{p}_tag[7:0]``,
       ``req_skip_next``
     - west
     - Within the strip's height, pipe 0 to 3 in order, ``req_skip_next``
       last.
   * - ``rsp{p}_valid``, ``rsp{p}_tag[7:0]``, ``rsp{p}_hit``,
       ``rsp{p}_nexthop[19:0]``, ``rsp{p}_length[5:0]``
     - east
     - Within the strip's height, pipe 0 to 3 in order.
   * - ``clk``
     - south
     - At the middle of the edge, on M5.
   * - ``hclk``, ``rst_n``, ``hresetn``, ``scan_en``, ``test_mode``,
       ``scan_in[11:10]``, ``scan_out[11:10]``
     - south
     - 2 to 30 um east of the middle.
   * - ``ahb_*``
     - south
     - 2 to 130 um west of the middle, in order.
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - south
     - Two chains at the foot of each partition, 5 um inside its edges.
       Chains 0 and 1 are under ``u_root``, then two chains under each
       group from ``u_group0`` to ``u_group3``.

Every input is timed with a BUFx4_ASAP7_75t_R as its driver. Outputs are
loaded with 5 fF, and the results with 10 fF. The port delays count from the
clock at the register nearest the mean register arrival
(``at_mean_arrival`` in the constraints), not from the clock port. The
insertion delay inside the block is therefore on both sides of a port
budget (Design review, row K3), and the chip must time its side against the
same arrival (Clocks, below). Minimum delays are 0 on every port. In
functional mode ``scan_en`` and ``test_mode`` are held at 0.

.. list-table:: Port delays in functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``req{p}_*``
     - ``clk``
     - 350 ps
     -
   * - ``req_skip_next``, ``rsp{p}_*``
     - ``clk``
     -
     - 420 ps
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[10:0]``
     - ``clk``
     - 30% of the period
     -
   * - ``scan_out[10:0]``
     - ``clk``
     -
     - 30% of the period
   * - ``hresetn``, ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,
       ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - ``hclk``
     - 900 ps
     -
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - ``hclk``
     -
     - 900 ps
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``hclk``
     - 30% of the period
     - 30% of the period

Shift mode holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at
10 ns. Every port then has 30% of the shift period each way.

Both clocks carry 25 ps of setup and 8 ps of hold uncertainty, with 5%
early and late derates on cells and nets. Inside the block each partition
port has a budget against ``clk`` (Dalmatian-LPM specification, Partition
budgets), and the hand-off views carry those budgets for each level.

Clocks
------

``clk`` has a period of 833 ps and ``hclk`` of 2.0 ns, and the two are
asynchronous. There is no separate scan clock. Chains 0 to 10 shift on
``clk`` and chain 11 on ``hclk``, at up to 100 MHz, so the chip's test
clocks reach the block through the same two ports.

``clk`` enters at the middle of the south edge. In the current flow the
partitions' clock pins are taken off the clock net before the tree is built.
A trunk of BUFx16f every 70 um along the middle of the strip then feeds a
driver beside each partition pin, and the strip's own tree starts behind a
chain of buffers that brings the strip registers facing the partitions to
the arrival of the partitions' port registers at FF (Dalmatian-LPM
specification, Clocks and scan, and run T5). ``hclk`` has the tree
builder's tree alone (Design review, row K7).

Two kinds of figure give the insertion delay:

* The clock report (``make clock-report-LEVEL``) measures register latency
  from the clock port, on the routed database with its extraction. It
  includes the BUFx4 that the constraints put on the port as its driver.
* The mean register latency file, which ``write_abstract.tcl`` writes
  beside each partition view (``LEVEL_CORNER.latency``), counts from the
  clock pin without a driving cell. The partition's port budgets count from
  this arrival, and the top's trunk balances to it.

.. list-table:: ``clk`` insertion delay, routed
   :header-rows: 1

   * - Level
     - Figure
     - FF
     - TT
     - SS
     - Run
   * - ``lpm_root``
     - Latency file, mean
     - 177.3 ps
     - 205.1 ps
     - 254.3 ps
     - R8
   * - ``lpm_root``
     - Clock report, min / mean / max (skew)
     - 165.2 / 189.4 / 242.9 ps (77.7 ps)
     - not measured
     - 256.4 / 288.5 / 349.8 ps (93.4 ps)
     - R8
   * - ``lpm_group``
     - Latency file, mean
     - 178.9 ps
     - 211.2 ps
     - 267.8 ps
     - G8
   * - ``lpm_group``
     - Clock report, min / mean / max (skew)
     - 173.2 / 191.0 / 226.8 ps (53.6 ps)
     - not measured
     - 286.9 / 303.8 / 343.4 ps (56.5 ps)
     - G8
   * - ``dalmatian_lpm``
     - Latency file, mean (hand-off view)
     - 325.0 ps
     - 378.4 ps
     - 470.4 ps
     - T10
   * - ``dalmatian_lpm``
     - Clock report, registers, min / mean / max (skew)
     - 285.9 / 334.1 / 374.7 ps (88.8 ps)
     - not measured
     - 446.9 / 491.9 / 532.3 ps (85.4 ps)
     - T10, on S5's partitions
   * - ``dalmatian_lpm``
     - Partition clock pins, from the top's clock port
     - 161.7 ps (``u_group1``) to 178.7 ps (``u_group2``)
     - not measured
     - 219.9 ps (``u_root``)
     - T10

The clock report runs at FF and SS only, so the typical corner has only the
latency files. A group's registers see its pin's arrival plus its own
latency, 340.6 to 357.6 ps at FF in T10, against the strip registers' mean
of 334.1 ps.

``hclk`` reads a mean of 96.8 ps (83.7 to 101.2 ps, skew 17.4 ps) at FF and
168.0 ps (skew 37.6 ps) at SS on the routed top (run T10).

Resets
------

``rst_n`` and ``hresetn`` are active low and synchronous to their own
clocks. Each is asserted and released on a rising edge of its clock and
used directly as the synchronous reset of its domain, with no
re-synchronizing stage in the block. The chip's reset controller must
therefore release each reset on its own clock, and each clock must run
while its reset is low. No register in the block has an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Reaches
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - The top's core registers one cycle after the port, the partitions
       two cycles after it, through a pipelined reset tree.
   * - ``hresetn``
     - ``hclk``
     - 8 ``hclk`` cycles
     - The AHB-Lite side and the command request.

In functional operation the two resets need no order. Neither domain's
logic uses the other's reset, and either may be asserted alone
(Dalmatian-LPM interface, Where requests meet). After ``rst_n`` the block
clears its tables. ``req_skip_next`` stays high until the clear ends, at
most 300 cycles after ``rst_n`` is released, and ``STATUS.READY`` and
``EVENTS.CLEARED`` report the end.

After scan test the order matters. ``scan_en`` must be low whenever a reset
is expected to act, because a reset taken while it is high has no defined
effect. ``test_mode`` must stay high from the last cycle of ``scan_en``
until both resets have ended and the clear is done. The clear with
``test_mode`` high writes nothing, so the table keeps the rows that it held
before the scan test. Software then writes ``CMD_ADDR`` and ``CMD_DATA0``
to ``CMD_DATA3`` again. After a scan test from power-up, ``rst_n`` is
asserted once more with ``test_mode`` low, and its clear makes the coded
banks consistent.

Metal layers and the chip's M7 stripes
--------------------------------------

The top routes signals on M2 to M7 and its supply up to M9. The partitions
route on M2 to M6 and have their supply pins on M6. M8 carries no signals
and is filled with 2 um supply straps of alternate nets, 1 um apart. M9
carries pairs of 2 um straps 6.2 um apart for each net, every 24.576 um.
Over the block, the chip can count only on the reserved M7 stripes.

The middle third of every 192 M7 tracks is kept for the chip. Each stripe
is 64 tracks wide, the first starting at track 64 of the M7 grid (counted
from 0 at the west end), and runs over the full height of the die as an
obstruction that covers the wires of those tracks. Where the last period is
short, the reservation is widened at the east end so that at least a third
of the tracks are reserved. The top's M7 straps and wires stay in the two
free thirds, with one VDD and VSS pair in each free third over the strip and
channels and three pairs over each partition (run G1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - M7 tracks free of any shape of the block, routed top
     - 9,124 of 10,584 (86.2%), no wire in the 56 reserved stripes
     - T4
   * - M7 tracks blocked by supply shapes, current grid, floorplan
     - 3,768 of 10,584 (35.6%), against 1,005 (9.5%) before, all outside the
       reserved stripes
     - G1
   * - Nearest M7 shape to a reserved stripe, current grid
     - 0.096 um
     - G1

On the top routed with the current grid (run T6), the free-track check
(``make targets-dalmatian_lpm``) finds 6,750 of 10,584 M7 tracks free
(63.8%), 3,768 blocked by supply shapes and 134 by signal wires, and no M7
shape inside the 56 reserved stripes.

Supplies and IR drop
--------------------

The block has one supply domain with the nets VDD and VSS. The clock target
is set at SS, 0.63 V and 100 C (Dalmatian-LPM specification, Targets). The
top level has no supply pins of its own (run G1). The chip reaches it
through bumps on its M9 straps, and the partitions' M6 pins are fed from
the top's grid through its M7 straps and V6 stacks.

We assume flip-chip bumps on a 50 um grid for each rail, with VSS offset
from VDD by half a pitch in both directions. Each bump sits on the M9 strap
of its net nearest its grid point and feeds it at four points 4 um apart
under a 16 um pad. ``make bumps`` writes these feed points from the routed
top (``6_final.odb``, ``BUMP_PITCH`` 50), and the top's sign-off reads them
from its bump configuration. The committed points were written before the grid change of run G1 and
kept since, for the figures of G1, S4 and T10. On the current grid
``make bumps`` would give two more VDD feed points in each column of the
top row, since the VDD M9 straps now reach the top M8 strap.
The drop figures hold only for these feed points. A chip bump plan that
differs from them needs the top's IR check run again with its points.

Static IR drop is shared out as 3% per rail: 2.0% for the top's mesh and
1.0% inside each partition. Sign-off takes each partition's power from its
own sign-off run.

.. list-table::
   :header-rows: 1

   * - Level
     - Static drop
     - Limit
     - Power at sign-off
     - Run
   * - ``lpm_root``
     - 0.33%
     - 1.0%
     - 106.4 mW
     - S5
   * - ``lpm_group``
     - 0.54%
     - 1.0%
     - 81.2 mW
     - S5
   * - ``dalmatian_lpm``
     - VDD 1.59%, VSS 1.21%
     - 2.0%
     - 450.1 mW, the partitions at their S5 figures
     - T10

The drop of each partition comes on top of the top's, so the worst rail
reads at most 1.59% + 0.54% = 2.13% against the 3% of the specification.

SRAM views
----------

The macros (``fakeram_256x128`` in the root, ``fakeram7_64x256`` in the
groups) have a typical view only. The partitions' constraints derate their
cell delays by 10% at every corner (0.90 early, 1.10 late), and sign-off
counts 6.0 mW for each root macro and 4.0 mW for each group macro. Every
figure on a path through an SRAM is therefore an estimate. This includes
the partitions' setup into the macro address and write data, the SRAM
clock lead, and the arcs of the partition views that pass through a macro.

Hand-off views
--------------

``make handoff`` collects the views of each level under
``build/handoff/frozen/LEVEL/`` (``lpm_root``, ``lpm_group``,
``dalmatian_lpm``), and those of the group with the disable-bit ECO under
``build/handoff/eco/lpm_group/``:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS
     - one a level
   * - LEF
     - one a level
   * - Liberty
     - one a corner (slow, typical, fast)
   * - Netlist
     - one a level
   * - SPEF
     - one a corner
   * - SDC
     - one a mode (``func``, ``shift``)
   * - Pin order
     - CSV, one a level
   * - Port budgets
     - CSV, one a level

In the flow the GDS is the final stream of each level, and the top's
stream has the partitions' streams merged into it. The partitions' LEF and
Liberty views are written by ``make abstracts`` (``write_abstract.tcl``).
Each corner has an OpenROAD session of its own, on the final database with
its parasitics, because ``write_timing_model`` with several corners loaded
gives every view the slow corner's clock-to-output. The port driving cells
are left out of the constraints, since the model would count the clock
port's driver into every arc. The typical view uses the platform's typical
cells and the macro views. The LEF is written in the slow session, with
the occupied layers bloated. The same session writes the mean register
latency file for its corner (Clocks, above).

The SPEF comes from OpenROAD's extraction with the platform's rules, which
hold one process corner, so the three corner files are the same extraction.
The SDC of each mode is the level's constraints as OpenSTA reads them with
that mode selected, written out with the reference pins resolved. The pin
order gives each port's edge, layer, position and index along the edge, and
the port budgets give each port's delay by mode with the window that the
level's sign-off configuration sets for it. ``make handoff-selftest``
checks that the budget generator stops on an unparsed constraint, on a
budget name that matches no port and on a missing file.

``make handoff-eco`` built all 16 views of the ECO'd group from run E6's
database, and ``make handoff-lpm_group`` and ``make handoff-dalmatian_lpm``
all 16 of each level from S5's group and T10's top. The ECO'd group's
latency files read 179.3, 211.6 and 268.3 ps at FF, TT and SS, within
0.6 ps of the frozen group's, and the top's ``hclk`` files 85.4, 104.9 and
140.2 ps. ``make handoff-lpm_root`` and ``make handoff-lpm_group`` built all 16
views of each partition from run R8's root and run G8's group, the two
partitions that pass sign-off now. Their latency files read 177.3, 205.1
and 254.3 ps (root) and 178.9, 211.2 and 267.8 ps (group) at FF, TT and
SS. The ECO'd group's and the top's views have not been rebuilt from E7
and T15.

Open misses
-----------

Every miss below is also a row of the sign-off pending list.

.. list-table::
   :header-rows: 1

   * - Level
     - Miss
     - Figure
     - Run
   * - ``lpm_group``
     - SRAM clock lead
     - 3 of 10 macros lag a register that drives them by up to 2.4 ps at
       FF. Sign-off, hold included, passes.
     - S5, G8
   * - ``dalmatian_lpm``
     - Mutant check
     - 25 of 30 caught against 26, twice; the verdict has changed between
       runs of one commit (26 or 27 in T13 to T15)
     - T16
   * - ``dalmatian_lpm_eco``
     - Signal slew
     - 14 pins over 320 ps at SS, worst 385 ps, none at TT and FF, on T15's
       top; not signed off on T16's top, where the frozen top passes slew
     - T15 with E7
   * - ``lpm_root`` (release run S6)
     - Routing, LVS
     - 3 router violations, one a short, after the route fix left 8 shorts
       to supply pads; R8 passes
     - S6
   * - Flat
     - Timing across levels
     - func setup -54 ps at SS on 2 endpoints (a request input against the
       whole design's mean register arrival), hold met (+4 ps at FF), 16
       partition port budgets over, worst the root's ``fwd_*`` outputs at
       0.468 ns against 0.300 ns; with the ECO'd group (T10 with E6),
       setup -46 ps
     - T16, T10 with E6
