S7: the partitions rebuilt on a new machine
===========================================

The build folder did not survive a change of machine, so every database
of the earlier runs (R8, G8, T16, E7, S6) is gone. Release run S7 started
``make signoff`` from a clean clone at commit 63bf0aa with 7 threads for
each partition. The clone moved forward by fast-forward to b5aaa4d before
the stages that the new commits change were run again. This record stops
where the partitions' sign-off was still to run.

Group: global route stopped on overflow
---------------------------------------

The group's global route stage stopped twice on ``GRT-0116``, in the
incremental route after the stage's timing repair. The first route had no
overflow (27.17% usage, 0 overflow on every layer), and the repair then
put in 50 hold buffers (setup from -149.9 ps to +0.009 ps on the flow's
estimates, 705 endpoints repaired). The flow's incremental routes carry no
``-allow_congestion``, so overflow there ends the stage.

The global route stage now catches that stop and routes every net again
with the stage's own arguments (``route_layers.tcl``, FLW-0381). A first
version read the overflow from the congestion report, which the router
does not write for an incremental route, so it let the route end with
overflow unseen. That run was stopped before detailed routing. With the
second version the group's route again reads 0 overflow (27.19% usage)::

    [ERROR GRT-0116] Global routing finished with congestion.
    [WARNING FLW-0381] Global route: overflow after an incremental route, so every net is routed again.
    Total          3597430        978067           27.19%             0 /  0 /  0

Group: port registers in the touch-up
-------------------------------------

S6's rebuilt group failed its clock check on one port register,
``g_copy[8].u_command/q[1]``, 47.5 ps after the mean at SS, after the route
repair split its leaf. The route touch-up of the group now runs the routed
port-leaf step again on the final extraction (``TOUCHUP_PORT_CLOCK``), and
routes both leaves of a moved register again.

In S7 the route repair found port registers at most 29.2 ps off the mean
(``rdb_data[58]``) and split no leaf, so the case of S6 did not arise. The
touch-up's step ran on the final extraction and read 29.4 ps, so it moved
none.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Root
     - Group
   * - Detailed route, violations by round
     - 19,031 … 28, 28, 28, 6, 6, 6, 4, 4 (2 h 32 min, 16.9 GB)
     - 20,038, 7,422, 7,258, 893, 320, 130, 80, 5, 2, 2, 0 (1 h 51 min, 18.0 GB)
   * - Route repair
     - 52 cells, 129 nets; port registers at most 39.0 ps off the mean
       (``g_copy[4].u_clear/q``, no better leaf within reach)
     - 106 cells, 216 nets; port registers at most 29.2 ps off the mean; no
       leaf split
   * - Route fix
     - 432, 99, 86, 20, 17, 17, 2, 2, 1 … 1; violating nets again 15, 3, 2,
       2, 1 … 1 (one M3 spacing to VDD at x 31.317 um)
     - 773, 82, 64, 8, 8, 0
   * - Touch-up
     - setup +2.5 ps on the extraction before its Vt swaps and +5.1 ps
       after, hold +9.7 ps, 16 nets routed again (58, 33, 29, 5, 5, 0)
     - port registers at most 29.4 ps off the mean on the final extraction,
       none moved; setup -5.6 ps before its Vt swaps and +8.8 ps after,
       hold +9.7 ps, 14 nets routed again (266, 34, 20, 1, 1, 0)

Scan shift on S7's finished group (``make scan-shift-lpm_group``) passes
through both chains::

    sum of delays 2378, scan flops in the netlists 2378
    scan_shift lpm_group: PASS

The machine also ran the CI steps on a clean clone of b5aaa4d beside these
builds (nice 10, empty ``HOME``): 13 passed, 0 failed, in 30 min 38 s.

Other runs of this record
-------------------------

- Top mutants, once more (``--only mutants``, 2 jobs, at 63bf0aa): 25 of
  30, with the same survivors 6, 11, 18, 22 and 28, and the proofs at
  their CPU limits of 20 s (``prlimit --cpu=20`` in
  ``proofs/*.log.cmd``). The tool item stays.
- ECO'd top bench. The updates run now ends with the disable-bit run,
  since the design check admits 12 runs. On the patched RTL it passes,
  with 48 of 48 disabled longest entries seen and the withdrawal seen on
  both sides of the write slot. On the frozen RTL the same run gives BENCH
  FAIL with 4,336 errors. ``signoff run signoff/dalmatian_lpm_eco.toml
  --only lock,design,bench`` passes (16 of 16 bench items).
- ECO'd group with the group's clear-in-reset bench: ``--only
  lock,design,bench`` passes, and ``--only mutants`` passes (93.3% of all,
  85.0% of control).

What was not run
----------------

The partitions' sign-off, the root's scan shift, the targets and clock
reports, the ECO
and its sign-off, the views, the top, the ECO'd top and flat timing were
not reached before this record. The group's port skew rows on the pending
list still give S6's figures, because S7's group has no sign-off yet.
