S7: the partitions rebuilt on a new machine
===========================================

The build folder did not survive a change of machine, so every database
of the earlier runs (R8, G8, T16, E7, S6) is gone. Release run S7 started
``make signoff`` from a clean clone at commit 63bf0aa with 7 threads for
each partition. The clone moved forward by fast-forward to b5aaa4d before
the stages that the new commits change were run again. The root's global
route ran before 46eea1b; that change acts only after a ``GRT-0116``
stop, which the root's route did not give.

The first session's processes ended during the partitions' sign-off. The
run went on from the saved databases in a new clone at 3715450, whose
files were given a date before the first build, so that make judged the
stages by the content of their inputs: the flow inputs at 3715450 are
those of b5aaa4d, and both touch-ups found their stamps of hashes equal
and were not run again. ``make signoff`` then ran the root's finish, the
partitions' sign-off, the group's ECO, the views and the top's flow.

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

Sign-off of the partitions
--------------------------

Both partitions give SIGNOFF PASS with 28 checks (``signoff run
signoff/LEVEL.toml -j 2 --record``, beside the ECO's layout and the top's
flow). The two port-skew rows of S6's group were taken off the pending
list before the group's sign-off (1dfe736), since a row under which
nothing fails fails sign-off::

    SIGNOFF PASS lpm_root: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lpm_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Root
     - Group
   * - Setup at SS
     - +4.5 ps (``in_bank[1]`` to the address of ``g_macro[8]``)
     - +9.3 ps (output ``rdb_data[55]``)
   * - Hold at FF
     - +7.6 ps
     - +9.8 ps
   * - Port skew at SS
     - 39.3 ps (``g_copy[4].u_clear/q``), 0 of 674 over 41.65 ps
     - 29.3 ps (``rdb_data[58]``), 0 of 587 over
   * - Register clock slew at TT
     - 42.4 ps
     - 32.6 ps
   * - Signal slew at SS
     - 241.6 ps (at most 320)
     - 250.1 ps
   * - Static IR drop
     - 0.25%
     - 0.41%
   * - Router violations, DRC (sampled windows)
     - 0, 0 (70 of 348 windows)
     - 0, 0 (76 of 377 windows)
   * - Mutants, all and control
     - 86.7%, 80.0%
     - 93.3%, 95.0%
   * - Placed cells
     - 25,163
     - 28,422
   * - Time at 2 jobs
     - 64 min
     - 104 min

.. image:: img/lpm_root_s7_final.png
   :alt: S7's finished root, routed, with its ten SRAMs at the sides

.. image:: img/lpm_group_s7_final.png
   :alt: S7's finished group, routed, with its ten SRAMs at the sides

The pictures are ``make images-LEVEL IMAGE_STAGE=6_final IMAGE_WIDTH=300``
of the finished databases.

The own checks on the finished partitions (``make targets-LEVEL`` and
``make clock-report-LEVEL``): targets pass on both (SLVT 2.0% of the
root's cells, 1.3% of the group's). The root's clock report passes (SRAM
leads 16.4 to 32.5 ps at FF, earliest register +0.2 ps). The group's
fails on one SRAM: ``g_macro[9]``'s earliest driving register is clocked
7.8 ps after it at FF (mean lead -0.7 ps; leads -0.7 to 31.8 ps, where
the tree stage read 22.3 to 32.5 ps on placement estimates). Sign-off
hold passes on its inputs, and the miss is on the pending list.

Scan shift on S7's finished root (``make scan-shift-lpm_root``) passes
too::

    sum of delays 2275, scan flops in the netlists 2275
    scan_shift lpm_root: PASS

The ECO's layout on S7's group
------------------------------

``make eco-layout ECO_THREADS=4`` on S7's frozen group: 31,858
instances at the start, 0 moved, 107 added, 0 removed (100.00% in
place); the patch equals the patched synthesis on 5,231 endpoints, and
its detailed route ends at 0 violations (1 h 35 min, peak 17.8 GB).

``signoff run signoff/lpm_group_eco.toml -j 2 --record`` on the finished
ECO'd group (2 h 0 min)::

    SIGNOFF PASS lpm_group_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +10.0 ps at SS, hold +9.8 ps at FF, port skew 29.2 ps, register
clock slew 32.6 ps, IR 0.37%, router 0, DRC 0 in the sampled windows,
mutants 93.3% and 95.0%, 28,529 placed cells; the frozen check finds no
change to ports, clock tree, placement, pins, pin order or outline.

The group's SRAM clock lead miss is the subject of run L2 ("SRAM feed
buffers to SLVT in the group's route touch-up"), which ran on a copy of
this group beside the run.

What was not run
----------------

At the time of this record the ECO's finish and sign-off, the top's
layout and sign-off, the ECO'd top, their own checks and flat timing
were still to come.
