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
