D2: the group's logic column at detailed routing
================================================

In run S2 the group's detailed router converged far more slowly than S1's
global route had in run D1 (round 9: 2,886 violations against 124). After
five rounds its 4,205 violations all lay in one part of the logic column,
x 60 to 90 um and y 60 to 140 um, half of them on M3::

    [INFO DRT-0199]   Number of violations = 4205.
    Lef58EolKeepOut 1738, Short 1200, Metal Spacing 526, Lef58SpacingEndOfLine 380
    M3 2006, M2 863, M4 567, M5 400, V3 218

Cause
-----

We counted the global route guides of S1 and S2 in tiles of 10 x 20 um.
In the rows y 60 to 140 the vertical layers are nearly full: up to 6,500 um
of M3 guide in a tile that holds 5,556 um of M3 track (the count takes a
via's gcell as wire, so it reads high), and about 3,500 to 3,750 um of M5
against 4,167. S2 carries 3% more wire than S1 (829,313 against 805,610 um)
and its densest tile of cells rose from 0.29 to 0.49 of its area.

The cells in the window x 65 to 85, y 90 to 130 um of S2 (2,567 cells,
381 um2 in 800 um2) are the update hold registers of the coded array and
the gates that gather into them: 216 ``hold_sum`` scan flops, 424 AO22,
218 AO222 and 182 OA22. Each held sum ORs the read data of three sum
macros, the hold row that of four data macros, and the write data of all
ten macros come back from these registers. The placer puts the 1,024 hold
registers where their macros' wires meet, in the middle of the column, so
the column carries the macros' read data twice, once to the rebuild of the
four lookups and once to the hold registers, and the write data back.

Trial
-----

From S3's placement after I/O placement (the same database as S2's), we
ran global placement again at a density of 0.48 against 0.60, and global
routing with the vertical layers held back more (M3 0.15 against 0.05, M5
0.10 against 0.05), 4 threads beside S3.

* The lower density cost setup after the tree: the repair there started
  from -91.6 ps on 513 endpoints (SRAM write data and addresses of the far
  macros) against S3's +0.0, and ended at +0.4 ps with 379 cells resized.
  Hold repair took 1,679 buffers against 1,391.
* Global routing could not remove its overflow. After 30 extra rounds 3,424
  gcells still overflowed, all in two bands across the column, y 80 to
  110 um and y 140 to 160 um, around the joints between macro rows. We
  stopped the trial there.

So the routing settings only move the problem: the vertical tracks in the
middle rows are used almost to their number, and S3's global route fits
them only by holding back 5% of M3 and M5. The fix has to take wire out of
the column. What we see is the hold registers' own gather from the macros:
in a reserved slot no lookup runs, so the rebuild of the lookups could
carry the command's rows into the hold registers, and the column would lose
the second copy of the read data. That changes the registers' behaviour in
test mode, which the specification states (Read data in test mode), so it
needs a change of the specification, the bench and a design review, and
has not been made.

Not run: detailed routing of the trial.
