M1: top mutants and a coded-read sweep
======================================

The top's mutant check read 25 of 30 in T16, with survivors 6, 11, 18, 22
and 28. We looked at each survivor in the mutated netlist and on the
scheduler RTL, and added the bench run ``test=coded_reads,seed=13``. Both
sign-off runs below are ``signoff run signoff/dalmatian_lpm.toml --only
bench,mutants -j 4``, on commit 39b3002 and then with the new run.

Survivors
---------

None of the five changes an output that the interface allows:

* Mutant 6 raises the bound of the root scheduler's index check from 32 to
  48. The index is 18 plus a sum number from -1 to 2, so it stays between
  17 and 20.
* Mutant 18 marks S01 busy for pipe 3 when pipe 1 takes the pair with D3,
  and mutant 22 makes pipe 3 test S23 in place of S02 for the pair with
  D2. Pipe 1 only passes over a bank that pipe 0 holds, so it takes D0 or
  D1, never D3. A busy S02 or S23 always comes with a busy D2, so pipe 3
  is refused the pair either way.
* Mutant 28 holds bit 82 of S12 at 0 in pipe 1's rebuild in group 0. Pipe 1
  never reads S12: over all 4,096 valid and bank inputs of the scheduler
  (a scratch harness on the RTL, not committed) pipe 1 reads S01, S02 and
  S03 only. This is the proof that ends within its time in some runs.
* Mutant 11 removes pipe 0's valid mask from bit 2 of the next hop. A group
  holds its fields at 0 while valid is low, except at the edge where the
  partition enters reset, and the top's own reset reaches the output
  register earlier. A scratch copy of the bench with a 3-cycle ``rst_n``
  fails on it (``rsp_valid low with ... nexthop 00004``), and with 4
  cycles it passes. The interface asks for at least 8.

The bench already fails when a result port is nonzero while its valid is
low, so the earlier note that it did not check this was wrong.

The new run
-----------

Rows 0 to 5 of every bank at the root and in every group hold one value in
two banks and its complement in the other two, with a different split of
the banks in each row and each split once with its sides swapped. Every
sum bank is then all ones in some rows and all zeros in others. Each of
the 256 bank patterns is run with random rows, and each key aims at one
entry's suffix (group) or at the node's highest child or a child without
a bucket (root). The bench inverts each used stored bit in the row that a
pipe rebuilds, asks the reference model whether the result changes, and
marks the bit shown for each macro the pipe reads, with that macro's value.
Passes repeat until every bit has shown both values in every macro that
each pipe can read. The run fails on any bit left, so a weaker table
cannot pass unnoticed. With seed 13 it took 6 passes at the root and 3 to
5 in the groups; seeds 1 to 8 took at most 11, against a limit of 32::

    coded reads: root, 6 passes over the 256 bank patterns
    coded reads: group 0, 5 passes over the 256 bank patterns
    BENCH PASS
    - Verilator: $finish at 73us; walltime 3.010 s; speed 24.961 us/s

To see what it adds, we planted stuck-at-0 faults on a sum bank's bit in
one pipe's rebuild, in a scratch copy of the RTL (not committed), at 48
random places that the scheduler reaches. The other twelve runs missed 5
of them (group 1 pipe 1 S03 bit 0, group 2 pipe 2 S12 bit 128, group 1
pipe 3 S23 bit 86, group 2 pipe 1 S01 bit 69, root pipe 1 S02 bit 39).
``test=coded_reads`` alone fails on all 48 and passes with no fault.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (39b3002)
     - After (``test=coded_reads``)
   * - All modules
     - 25 of 30 (83.3%), 26 needed
     - 25 of 30 (83.3%), 26 needed
   * - Control logic
     - 18 of 20, 14 needed
     - 18 of 20, 14 needed
   * - Survivors
     - 6, 11, 18, 22, 28 and 90, 97
     - the same
   * - Bench runs, sum of walltimes
     - 21.3 s (12 runs)
     - 25.3 s (13 runs)
   * - Mutant check time, 4 jobs
     - 576 s
     - 703 s
   * - Planted rebuild faults caught
     - 43 of 48
     - 48 of 48

Sign-off's design check admits at most 12 bench runs, and T16's sign-off
on this bench (run E8's folder, 4 jobs) failed it with 13. The sweep now
runs at the end of ``test=banks,seed=2``, which then takes 6.4 s and
needs 4 to 11 passes a level (the bench's 12 top runs 22 s together under
a load of about 14). The figures above were taken with the sweep as a run
of its own and seed 13.

The mutant check stays at 25 of 30 and its pending row stays. The count
moves only when a survivor's proof ends in time and the mutant is drawn
again, as happened in T13 to T15. No test within the interface reaches
any of the five.

Own checks for the survivors
----------------------------

The proofs of the five survivors stop at the mutant check's CPU limit, so
the item stands on the pending list, and we added two checks of our own
that test the facts behind the survivors on the design. Neither uses the
mutated netlist or its proofs. The bench and both targets below were run
on commit e849cdd.

``make mutant-reach`` walks the bank scheduler alone over all 4,096 values
of ``valid`` and ``bank`` and tests these facts on its ports, each derived
from the greedy order (specification, Coded banks):

.. list-table::
   :header-rows: 1

   * - Survivor
     - Fact
   * - 6
     - The sum bank that a pipe takes is the one of its own bank and the
       data bank it reads, so the index written is at most 23, below both
       the bound of 32 and the mutant's 48.
   * - 18
     - Pipe 1 takes a pair only with D0 or D1.
   * - 22
     - Before each pipe, a busy S02 or S23 comes with a busy D2.
   * - 28
     - Pipe 1 never takes S12.

It also checks that a valid pipe reads one data bank and at most one sum
bank and an idle pipe none. All facts hold::

    scheduler reach: 4096 patterns, pipe 1 takes a pair in 256, S02 or S23 busy before a pipe in 256
    scheduler reach: pipe 1 sum banks used 000111 (S23 to S01)
    fact holds: survivor 6: the sum bank is the pair of own and data bank, index below 32
    fact holds: survivor 18: pipe 1 takes a pair only with D0 or D1
    fact holds: survivor 22: a busy S02 or S23 comes with a busy D2
    fact holds: survivor 28: pipe 1 never selects S12
    BENCH PASS

For survivor 11 the bench target now binds a check into the result merge.
At every clock edge at which the output register is out of reset, after
its first reset, it fails when a pipe's merged next hop is nonzero while
its merged valid is low. The sign-off bench does not include it, since
that bench may not reach inside the top. All 13 top runs pass with it. On
a machine loaded to about 16, one thread, the 13 runs took 19.5 and
19.7 s with it and 18.6 and 21.8 s without it (Verilator's walltimes,
two passes each).

``make mutant-reach-selftest`` applies three bad inputs to scratch copies
and passes only when each fails with the expected messages:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Messages
   * - Sum banks of the pairs with D0 moved one up (``high - 1`` made ``high``)
     - schedule, survivors 6, 22 and 28
   * - Pair search from D3 down
     - survivor 18
   * - Group result register holding its next hop while no lookup is valid
     - ``result merge: pipe 0 merged next hop 3a49c with merged valid low``

The bench's own result checks also fail on the third input, with 21 wrong
next hops on valid results before the check's message, since the merge
ORs the four groups. It shows that the check is live, not that it sees
more than the bench.

These checks do not show the following.

* Each fact is tied to its survivor by the reading of the mutated cells
  in "Survivors" above. The walk does not show that a mutated cell acts
  only where that reading says, for instance that survivor 18's stuck bit
  belongs to pipe 1's pair with D3.
* For survivor 6 the walk sees only the indices written. The index formed
  for a bank paired with itself, which is not written, is not on the
  ports, and the bound below 32 alone follows from the port width.
* The merge check is simulation evidence over the bench's 13 runs, not a
  proof. It does not cover an ``rst_n`` shorter than the interface's 8
  cycles, under which survivor 11 shows at the ports.
* The mutant check still reads 25 of 30. These checks do not change its
  verdict.

Not checked
-----------

* The new run is not in the ECO'd top's or the partitions' lists of runs.
  In the ECO'd copy (``make eco-bench``, commit e849cdd) all 14 runs pass,
  with the new run and the result merge check.
* Gate-level simulation and coverage were not run with the new run.
* The planted faults were stuck at 0 on sum banks only. Faults on the data
  banks and stuck-at-1 faults are in the run's own bookkeeping but were not
  planted.
