G4: the group without entry 3
=============================

Run D2 found the group's logic column nearly out of vertical tracks, and
S3's detailed router ended at 448 violations after 21 rounds. Lookups test
entries 0 to 2 only, but every macro row still stored entry 3, so the hold
registers, their gathers from the macros, the write data and the test
bypass all carried 256 bits a macro. The group now stores bits 191:0
(specification, Coded banks). The macros' bits 255:192 are written as zero
through tie cells, and their read data have no load.

G4 builds the group of this change from synthesis (8 threads, beside other
runs), with the flow of S3 plus the route repair stage of R3.

Tie cells
---------

The first try stopped at the grid check of the floorplan::

    [WARNING PSM-0039] Unconnected instance u_array/g_macro\[0\].g_bucket.u_sram/u_macro_128/VDD at location (1.161um, 31.962um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The floorplan step gives each tie-cell load its own tie (716 TIELO and 20
TIEHI) and places it at the load, here on a macro that is not yet placed.
Macro placement now leaves the tie cells unplaced for the global placer::

    Macro placement: 736 tie cells left to the placer

Results
-------

.. list-table::
   :header-rows: 1

   * - ``lpm_group``
     - S3 (entry 3 stored)
     - G4
   * - Synthesis
     - 19,925 cells, 2,600 um2
     - 15,362 cells, 1,980 um2
   * - Starting utilization (target 52% within 1 point)
     - 51.9% (S1)
     - 51.1%
   * - Instances at global route, with 10 macros and 3,426 taps
     - 37,346 (1,432 hold buffers)
     - 31,943 (1,318 hold buffers, 756 tie cells)
   * - Global route wire
     - 829,313 um
     - 627,066 um
   * - Global route usage, M3 / M5
     - 54.4% / 42.8%
     - 47.4% / 28.8%
   * - Global-route stage
     - 33.5 min
     - 9.6 min, setup +0.6 ps, hold +10.0 ps (flow's estimate)
   * - Detailed router, by round
     - 34,668 / 18,451 / 18,309 / 7,304 / ... / 448 after 21
     - 20,225 / 7,739 / 7,459 / 942 / 365 / 125 / 54 / 14 / 14 / 3, then 3
       for eight rounds
   * - Detailed routing time
     - more than 4 h
     - 60 min

The route repair stage then found -41.3 ps of setup on the extraction (29
endpoints, SRAM address pins) and left +6.0 ps after 33 cells were resized.
Hold with the test controls free went from +3.2 to +10.3 ps with 14
buffers. Its detailed routing of the 86 changed nets went 569 / 52 / 7 / 7.
We stopped it there, because the machine's memory was nearly used up by
three detailed routers at once, so G4 has no finished database, sign-off or
picture.

The three violations that the first routing left are M3 spacings between
one macro read-data net and the supply::

    violation type: Metal Spacing
    	srcs: net:u_array/macro_data\[410\] net:VSS
    	bbox = (77.0250, 101.5030) - (77.0400, 101.5370) on Layer M3

They lie beside the VDD strap on M5 at x 77.112 to 77.232 um, where the via
stacks down to the rails put M3 pads on every row.

Run S4 routes the group again from G4's tree stage, with the flow's
obstructions on the tracks beside each macro edge (run R4).
