T3: top routed on the routed partitions' views
==============================================

The top was built on the views of run R1's routed partitions, written from
their final databases and parasitics one session a corner, with the
partitions as hardened blocks and their streams merged into the top's.

Two trials came first, on views taken from the partitions' clock-tree
stage. With the 23.76 um strip, global routing overflowed east-west under
``u_group1``, where the update bus and the AHB-Lite side meet: 8,312
overflows after 25 rounds, with routes pushed over the partition, where no
track is free.

.. image:: img/dalmatian_lpm_trial_congestion.png
   :width: 90%

The strip is now 34.56 um tall (die 677.376 x 329.130 um, aspect 2.06).
With it, routability-driven global placement did not converge (52 rounds,
overflow swinging between 0.47 and 0.65), so the top now places without
that inflation and judges its routing at global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Own scan flops, chains
     - 3,110 swapped, 14 synchronizer flops left plain; chain 10 (clk)
       2,882 flops, chain 11 (hclk) 228 flops
   * - After the tree: setup, hold, hold buffers
     - +2.8 ps, +18.6 ps, 2,423
   * - Global routing
     - no overflow after three rounds; M2 20.5%, M4 21.0%, M6 19.2%, M7 0.7%
   * - After global-route repair: setup, hold
     - -13.6 ps (one endpoint), -43.0 ps on one scan input of the update
       station at the foot of ``u_group1``, which repair did not move
   * - Detailed routing, violations after rounds 1, 2, 3
     - 12,974 / about 3,200 / 3,434
   * - Scan shift simulation, top with both partitions' netlists
     - PASS, 12 chains, 15,701 flops
   * - Targets (``make targets-dalmatian_lpm``)
     - PASS: channels 10.1 to 10.4 um, aspect 2.06, ports on their edges,
       9,038 of 10,584 M7 tracks free, SLVT 0%
   * - Clock at FF (``make clock-report-dalmatian_lpm``)
     - clk insertion 430 to 633 ps, mean 516 ps, skew 202 ps; hclk mean
       98 ps, skew 14 ps; worst clock pin slew 411 ps

.. image:: img/dalmatian_lpm_final.png
   :width: 90%

The top's whole sign-off run had not ended when this pass stopped: its DRC
(167 windows started, 159 read) and its mutant check had not reported, so
the run gave no verdict and wrote no figures. What it had reported, in the
order we read it:

* Setup at SS -51.5 ps on 50 endpoints, the update bus into the update
  stations; hold at FF -47.6 ps on 21 scan inputs of the update station at
  the foot of ``u_group1``, which repair did not move. These are timed on
  the partitions' views, not flat.
* One branch of the top's clock tree drives a result register through 408
  ps of slew, which fails the clock slew limit, pulse width and port skew.
* Static drop at the assumed bumps: VSS 28.2% at the west end of the strip,
  VDD 4.55%. The VSS figure is too large for resistance alone and points at
  a break between the strip's grid and the mesh there.
* The bench's scan run fails on the final netlist, as in the group, because
  it checks the slot counter after scan shift without the reset that the
  specification requires after test.
* LVS traced 244 shorts, the router's open shorts in the strip.
* Passed: lock, size, placement, design, grid, equivalence, parasitics,
  corners, constrained, sdc, rtl, macros, coverage, power.
* The whole run failed structure (``ahb_htrans[0]`` unread) and crossings
  (a shift-mode entry that sign-off no longer searches). Both were settled
  in the configuration after the run, and a run of those two checks alone
  then passed.

The flat timing script ran on every level's sign-off netlist and
parasitics, but 140,389 drivers stayed unannotated (names with '/' and '.'
were not found), so its figures are not valid yet. The steps of
``make signoff`` were run one by one in this pass with the same commands,
not as one target from a clean checkout.
