R1: partitions routed and signed off for the first time
=======================================================

Both partitions went from the RTL of the freeze through synthesis,
floorplan, placement, clock tree, routing and stream-out in one pass of
their flows (``make flow-LEVEL-finish``), with the clock tree of run C1. The
views of each were then written from the routed database and its
parasitics, one session for each corner, and ``signoff run`` judged each
level whole. Slack from the flow is read from its final report at the slow
corner on the flow's own constraints.

Global routing first overflowed on the vertical layers of the logic columns.
With the platform's 25% reserve on every layer, the placed group reached
8,722 overflows after five rounds (M3 3,402, M5 5,307) while M2, M4 and M6
stayed under a third used; the root's run did not converge in 30 rounds.
Keeping 95% of M3 and M5 gave both partitions a global route with no
overflow:

.. list-table::
   :header-rows: 1

   * - Layer use after global routing
     - ``lpm_group``
     - ``lpm_root``
   * - M2 / M3
     - 31.7% / 51.8%
     - 20.9% / 43.5%
   * - M4 / M5 / M6
     - 21.3% / 38.7% / 4.6%
     - 15.6% / 25.1% / 8.9%

The detailed router did not close that demand. Its first round took 28
minutes on the group and left 24,042 violations, so this pass stops after
three rounds to reach a database and a stream:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lpm_group``
     - ``lpm_root``
   * - Starting utilization (target)
     - 51.9% (52%)
     - 53.8% (54%)
   * - Standard cells at the end, no taps or fill
     - 33,722
     - 25,231
   * - Hold buffers after the tree (10 ps margin)
     - 4,685
     - 3,198
   * - Setup after the tree / after global routing
     - +0.3 / +0.3 ps
     - +0.2 / +0.0 ps
   * - Router violations after rounds 1, 2, 3
     - 24,042 / 11,043 / 10,999
     - 14,455 / 4,639 / 4,299
   * - Worst setup, final report (flow constraints)
     - -137.0 ps, TNS -47.7 ns
     - -87.8 ps, TNS -15.5 ns
   * - SLVT share
     - 6.8%
     - 3.8%
   * - Scan shift simulation, final netlist
     - PASS, chains of 1,293 and 1,293
     - PASS, chains of 1,124 and 1,123

Of the root's router markers, 2,258 are LEF rule checks, 1,269 metal
spacing and 702 shorts, 2,152 of them on M3 and 1,511 on M2; the group's
are alike (6,374 LEF rules, 2,316 shorts, 5,629 on M3). They sit in the
logic columns, where the pictures below show them.

.. image:: img/lpm_root_final.png
   :width: 30%
.. image:: img/lpm_group_final.png
   :width: 30%

The sign-off runs and their items are in the table of runs and in
``signoff/pending``. What we read in them:

* Root setup at SS: -67.7 ps, 74 endpoints, all from the schedule
  registers into the macros' address pins; hold -8.7 ps on one scan input.
* Root static drop: VSS 4.98% at the junction of the logic columns, VDD
  within its 1.0%. The difference between the rails points at missing VSS
  connections there, not yet traced.
* Root LVS finds 220 shorts, the router's unfinished shorts.
* Slew: 179 pins over 320 ps at SS, all on nets driven by macro outputs.
* ``scan_out[0]`` leaves the root straight from its last flop, with no
  buffer, because the stitcher moves the port from a tie cell that had none.

* Group: 19 checks pass, bench, coverage, mutants and equivalence among
  them. Setup at SS is -137 ps on 414 endpoints (read-back and SRAM address
  paths), hold -2.5 ps on one scan input, static drop VSS 1.75% and VDD
  1.15% at the clock tree's first buffers, 463 LVS shorts.
* Group gate simulation of the final netlist fails the bench's scan run:
  the run pulses ``scan_en`` in mid-traffic and checks later results
  without the core reset that the specification requires after test. On
  the RTL and the synthesized netlist the flops do not shift, so the run
  passes there; on the final netlist the chains shift and a result comes
  out after one cycle instead of 14. The bench needs the reset, not the
  design.
* SRAM clock lead at FF on the final layouts (``make clock-report-LEVEL``):
  root -28.9 to +3.9 ps, group -31.6 to +16.0 ps. Insertion delay at FF,
  mean (skew): root 251.8 ps (72.6 ps), group 272.1 ps (74.0 ps).

Next: a floorplan that gives the logic columns more vertical tracks or moves
part of the traffic onto M4 and M6, then the router run to the end; the
address path with room for a clock lead; a buffer at every scan output.
