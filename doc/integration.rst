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

No level has passed sign-off, and the history of each level is in the
closure note (Dalmatian-LPM closure). Every figure below names the run that
gave it.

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

Three kinds of figure give the insertion delay:

* The clock report (``make clock-report-LEVEL``) measures register latency
  from the clock port. It includes the BUFx4 that the constraints put on the
  port as its driver.
* The mean register latency file, which ``write_abstract.tcl`` writes
  beside each partition view (``LEVEL_CORNER.latency``), counts from the
  clock pin without a driving cell. The partition's port budgets count from
  this arrival, and the top's trunk balances to it. In the partitions the
  clock report reads 85 to 100 ps more at FF than this file (run C3).
* Run T5 measured the mean register latency of S1's routed partitions with
  their parasitics, in a session like the one that writes the views.

.. list-table:: ``clk`` insertion delay
   :header-rows: 1

   * - Level
     - Figure
     - FF
     - TT
     - SS
     - Run
   * - ``lpm_root``
     - Latency file, tree stage
     - 111.4 ps
     - 137.1 ps
     - 182.9 ps
     - C3
   * - ``lpm_root``
     - Clock report, tree stage, min / mean / max
     - 195.1 / 208.4 / 238.4 ps
     - not recorded
     - 311.1 / 329.3 / 363.2 ps
     - C3
   * - ``lpm_root``
     - Mean latency, routed, with parasitics
     - 242.0 ps
     - not recorded
     - 362.0 ps
     - T5, on S1's root
   * - ``lpm_root``
     - Clock report, routed, mean (skew)
     - 250.3 ps (72.0 ps)
     - not recorded
     - not recorded
     - S1
   * - ``lpm_group``
     - Latency file, tree stage
     - 121.0 ps
     - 149.2 ps
     - 199.6 ps
     - C3
   * - ``lpm_group``
     - Clock report, tree stage, min / mean / max
     - 184.8 / 206.0 / 251.4 ps
     - not recorded
     - 310.1 / 327.4 / 377.0 ps
     - C3
   * - ``lpm_group``
     - Mean latency, routed, with parasitics
     - 271.5 ps
     - not recorded
     - 400.7 ps
     - T5, on S1's group
   * - ``lpm_group``
     - Clock report, routed, mean (skew)
     - 287.1 ps (73.9 ps)
     - not recorded
     - not recorded
     - S1
   * - ``dalmatian_lpm``
     - Partition clock pins, tree stage with the trunk, placement
       parasitics
     - 151.7 to 191.2 ps
     - not recorded
     - not recorded
     - T5, on S1's views
   * - ``dalmatian_lpm``
     - Clock report, routed, registers
     - 430 to 633 ps, mean 516 ps (skew 202 ps)
     - not recorded
     - not recorded
     - T3
   * - ``dalmatian_lpm``
     - Clock report, routed, registers
     - not recorded
     - not recorded
     - 677 to 870 ps (skew 192.7 ps)
     - T4

``hclk`` reads a mean of 98 ps and a skew of 14 ps at FF on the routed top
(run T3). No other corner is recorded for it.

The top's routed figures (runs T3 and T4) come from the tree builder's tree
over the partition pins, before the trunk. The trunk has been built only as
far as the global route, on S1's placement and views (run T5), so the top
has no routed insertion delay with the current flow. Run S2 recorded no
insertion delay for the root, and the group of S2 did not reach its views.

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
until both resets have ended and the clear is done. Software then writes
``CMD_ADDR`` and ``CMD_DATA0`` to ``CMD_DATA3`` again.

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
from its bump configuration. A rebuilt top will give two more VDD feed
points in each column of the top row, since the VDD M9 straps now reach the
top M8 strap. The committed points were kept for every figure of run G1.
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
     - 0.27%
     - 1.0%
     - 106.211 mW
     - S2
   * - ``lpm_group``
     - VDD 0.49%, VSS 0.37%
     - 1.0%
     - 81.4067 mW
     - S1
   * - ``dalmatian_lpm``, sign-off
     - VDD 2.88% at ``u_group3``, VSS 2.91% at ``u_root``
     - 2.0%
     - 452.834 mW
     - T4 (drop), T3 (power)
   * - ``dalmatian_lpm``, current grid, our estimate
     - VDD 1.64%, VSS 1.27%
     - 2.0%
     - partitions at S1's figures
     - G1

The G1 figures are OpenROAD's ``analyze_power_grid`` on the floorplan, not
sign-off's IR check, which needs the routed top. The margin on VDD holds
while the partitions draw less than 22% more than their S1 power (run G1).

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

The views were built on copies of the routed root of run S2 and the routed
group of run S1, and not on the top, which has no routed database of the
current flow. Every database that they can be taken from today has failed
sign-off. Run E2 left no routed ECO database, so the ECO views have no
layout to come from yet.

Open misses
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Miss
     - Figure
     - Run
   * - ``lpm_root``
     - Setup at SS
     - -24.5 ps on 12 of 5,923 endpoints, a command copy
       (``g_copy[2].u_command``) into ``rdb_data[47]``
     - S2
   * - ``lpm_root``
     - Hold
     - -9.1 ps at SS on 20 endpoints, -2.9 ps at TT, -2.4 ps at FF on 2,
       the ``upd_data`` and ``upd_word`` input ports into the command
       registers
     - S2
   * - ``lpm_root``
     - Equivalence
     - 1 register (``u_array.hold_sum[0][109]``) and 1 macro input
       (``g_macro[5]`` ``wd_in[109]``) differ from the synthesized netlist,
       from the scan reorder after the tree. The flow is corrected
       (8473c00), and the root has not been rebuilt with it.
     - S2
   * - ``lpm_root``
     - RTL check
     - 43 of 2,240 registers and the same macro input differ from the RTL,
       and 40 registers on each side have no partner (``node_bit_below``,
       ``count_child``). The rest of the fault was not traced.
     - S2
   * - ``lpm_root``
     - Routing and LVS
     - 2 router violations after 21 rounds, 1 short (VDD to
       ``u_array/_00689_`` on M3)
     - S2
   * - ``lpm_root``
     - SRAM clock lead
     - +12.5 to +38.4 ps at FF, 4 of 10 macros outside the planned 20 to
       35 ps
     - S2
   * - ``lpm_group``
     - Sign-off of the current database
     - Detailed routing at 2,886 violations after nine rounds, still
       running when recorded. Sign-off and views not reached.
     - S2
   * - ``lpm_group``
     - Setup at SS
     - -72.7 ps on 180 of 7,804 endpoints, the clear register into the SRAM
       write data of ``g_macro[7]``, before the command copies
     - S1
   * - ``lpm_group``
     - Output setup
     - -57.9 ps at SS on ``rdb_data[51]``, 6 ports (one at TT, -11.9 ps)
     - S1
   * - ``lpm_group``
     - Port skew
     - 62.6 ps at SS against 41.65 ps on 9 of 539 port registers, worst
       ``rdb_data[62]``
     - S1
   * - ``lpm_group``
     - Register clock slew
     - 124 ps at TT against 60 ps on 2 of 2,586 pins, the scan observation
       registers of ``g_macro[9]``'s wrapper
     - S1
   * - ``lpm_group``
     - Signal slew
     - 109 pins over 320 ps at SS, worst 509 ps, on the clear fan-out, the
       ``test_mode`` select of the read multiplexers and two long read-back
       port nets
     - S1, traced in E1
   * - ``lpm_group``
     - Routing, DRC, LVS
     - 8,820 router violations after three rounds, 264 DRC markers, 502
       shorts. Routed to fifteen rounds on the same global route: 1
       violation, no marker, no short.
     - S1, D1
   * - ``lpm_group``
     - SRAM clock lead
     - -71.5 to -10.4 ps at FF against 20 to 35 ps. At the tree stage of
       S2, +24.4 to +32.1 ps.
     - S1, S2
   * - ``lpm_group``
     - Disable-bit ECO
     - 168 cells, -175.7 ps of setup on placement estimates, detailed
       routing did not finish
     - E2
   * - ``dalmatian_lpm``
     - Sign-off on the current partitions
     - None. The last sign-off stands on R1's partition views.
     - T4
   * - ``dalmatian_lpm``
     - Setup at SS
     - -50.6 ps on 34 endpoints, the update bus into ``u_group3``'s update
       station
     - T4
   * - ``dalmatian_lpm``
     - Hold
     - -33.3 ps at SS on ``u_group3``'s result inputs to its merge
       station, 58 endpoints at FF (worst -24.3 ps). With the trunk on S1's
       views, -24.5 ps on 6 endpoints after the global route's repair
       (estimate).
     - T4, T5
   * - ``dalmatian_lpm``
     - Clock tree
     - 25 register clock pins over 60 ps at TT (worst 101 ps), port skew of
       109 ps on 2 registers (``upd_data[50]``, the head of chain 10). With
       the trunk, 3,098 hold buffers and a chain of 12 buffers ahead of the
       strip's tree.
     - T4, T5
   * - ``dalmatian_lpm``
     - Signal slew
     - 244 pins over 320 ps at SS, worst 783 ps on the scan enable pins of
       ``u_group3``'s fan-out station
     - T4
   * - ``dalmatian_lpm``
     - Routing and LVS
     - 3,049 router violations after three rounds (2,877 in the pending
       list of sign-off), 203 shorts
     - T4
   * - ``dalmatian_lpm``
     - DRC
     - 1,153 markers in 13 rules in the 449 sampled windows of 2,244
     - T3
   * - ``dalmatian_lpm``
     - Static IR drop
     - VDD 2.88%, VSS 2.91% against 2.0%. The current grid reads 1.64%
       and 1.27% on our estimate, not signed off.
     - T4, G1
   * - ``dalmatian_lpm``
     - Mutants
     - 25 of 30 caught, 26 needed. The five left change no output under
       any input that the interface allows.
     - V2
   * - ``dalmatian_lpm``
     - Levels
     - The partitions' own sign-off runs fail, so the top cannot take them
       as signed off.
     - R1
   * - Flat
     - Timing across levels
     - Func SS setup -180 ps on 1,838 endpoints, hold -28 ps at SS and
       -55 ps at FF on 196 endpoints, 31 partition port budgets over
     - T3
   * - All
     - Cells
     - 196,082 standard cells against about 125,000, most of the excess
       hold and clock buffers
     - S1, T4
