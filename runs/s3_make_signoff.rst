S3: make signoff with the scan reorder fix
==========================================

``make signoff`` started at 05:14 UTC on a fresh clone of commit 00165fa,
with an empty build folder and an empty HOME. Trials of one to four
threads ran beside it (runs D2, E3, T6 and R3). It is run S2's flow with the scan
reorder's tail walk corrected (8473c00): both partitions were built from
synthesis with it.

The script signs the partitions off only once both layouts are done, and
the group's detailed router is the long step, so the root's sign-off was
also run by hand in a folder of its own as soon as its layout was done
(``signoff run signoff/lpm_root.toml -j 4 --out ...``, same checkout, not
recorded), followed by ``make scan-shift-lpm_root targets-lpm_root
clock-report-lpm_root``.

Root
----

The root reached GDS in 110 minutes (7 threads). Its detailed router went
16,356 / 5,717 / 5,898 / 745 / 280 / 90 ... / 1 over 21 rounds, one fewer
than S2. The scan reorder fix holds: equivalence and the RTL check pass,
and LVS finds no short. The verdict is FAIL only because the checkout's
pending list still carried S2's rows for those three checks, which the
command reports as rows to remove::

    FAIL  lvs    fail pending/shorts: nothing fails under the pending row lpm_root:lvs:shorts: remove the row
    FAIL  equiv  fail pending/*: nothing fails under the pending row lpm_root:equiv:*: remove the row
    FAIL  rtl    fail pending/*: nothing fails under the pending row lpm_root:rtl:*: remove the row
    SIGNOFF FAIL lpm_root (not signed off): 24 passed; failed: equiv, rtl, lvs; open: routing, slack

The rows are removed from ``signoff/pending``, so that on the same database
the verdict is OPEN, with setup, hold and one router violation left.

.. list-table::
   :header-rows: 1

   * - ``lpm_root``
     - S2
     - S3
   * - Setup at SS
     - -24.5 ps, 12 endpoints
     - -22.7 ps, 5 endpoints, ``g_copy[2].u_command`` into ``rdb_data[55]``
   * - Hold
     - -9.1 ps at SS on 20, -2.4 ps at FF on 2
     - -10.1 ps at SS on 12, -1.7 ps at TT, -0.5 ps at FF on 1, the
       ``upd_data`` ports into the command registers
   * - Port skew (41.65 ps)
     - 28.4 ps
     - 24.8 ps at SS
   * - Register clock slew at TT (60 ps)
     - 54.3 ps
     - 58.8 ps
   * - SRAM clock lead at FF (plan 20 to 35 ps)
     - +12.5 to +38.4 ps, 4 outside
     - +12.9 to +35.2 ps, 2 outside (``g_macro[6]``, ``g_macro[0]``)
   * - Hold buffers
     - 1,205
     - 1,200
   * - Router violations, DRC markers (sampled), LVS shorts
     - 2, 0, 1
     - 1 (M2 spacing at ``g_macro[8]``'s pin), 0 in 70 windows, 0
   * - Equivalence, RTL check
     - FAIL, FAIL
     - PASS, PASS
   * - Static drop (1.0%)
     - 0.27%
     - VDD 0.26%, VSS 0.28%
   * - Standard cells, SLVT share, starting utilization
     - 25,009, 3.7%, 54.2%
     - 25,001, 3.3%, 54.2%
   * - Scan shift simulation
     - PASS
     - PASS
   * - Checks passed
     - 20
     - 24, and 3 more that fail only on stale pending rows

The mean register latency that the root's views state, from the routed
database with its SPEF, is 183.8 ps at FF, 212.0 ps at TT and 261.0 ps at SS
(``make abstracts`` in run T6's work tree). At the tree stage of run C3 it
was 111.4, 137.1 and 182.9 ps.

Group
-----

Up to global routing the group is S2's again, stage for stage: the tree
stage gives the same SRAM lead (+24.4 to +32.1 ps at FF) and the same 1,391
hold buffers, and the first round of detailed routing the same 34,668
violations. The router then went::

    34,668 / 18,451 / 18,309 / 7,304 / 5,240 / 4,205 / 3,503 / 3,329 / 2,886 /
    2,370 / 1,395 / 1,149 / 680 / 536 / 489 / 432 / 398 / 1,195 / 523 / 448

over its first 20 rounds. From round 10 on, a round took 13 to 17 minutes
on about 1.2 of its 7 threads, since the violations lie in one corner of
the logic column (run D2). The group was still in detailed routing when
this record was written, so it has no sign-off, no views and no cell count
of its final layout in S3, and the top was not reached. At global routing
the group had 33,910 cells: 20,687 logic, 8,580 in the SRAM wrappers, 3,426
taps and other physical cells, 2,634 flops, 1,432 hold buffers, 291 clock
cells and 286 spares. The wrappers' share is 2,574 AND2 and 2,560 AO21 of
the test bypass (two gates a bit) and about 3,100 buffers that placement
repair put on the macros' write-data nets.

Not run in S3: the group's sign-off, the partitions' views, the top, flat
timing, the four-state check and the own checks of the group and the top.
The top was built and routed on S3's partitions by hand in run T6.
