C1: partition clock trees and the SRAM clock lead
=================================================

The plan has the SRAM clock pins lead the registers that drive them by 20
to 35 ps at the fast corner, so that the macros' 50 ps input hold needs no
delay chains (design review, R8). We tried to build that lead on the root
after its clock tree, on the placed database of run R1
(``3_place.odb``), with the flow's placement parasitics, clock wires
estimated on M5, and timing read at the fast corner for hold and the slow
corner for setup, before any repair. Every trial was a scratch session; the
scripts were not kept in the flow.

What the tree builder does by itself: it puts the ten macros and the three
clock gates on a tree of its own, pads that tree with delay buffers until
it matches the register tree, and drives four or five macros from one leaf
buffer over up to 90 ps of wire. The macros then come 0 to 59 ps after the
mean arrival at their registers.

.. list-table::
   :header-rows: 1

   * - Trial
     - SRAM clock pins
     - Lead at FF (ps)
     - Setup (ps)
     - Hold (ps)
   * - stock
     - tree builder's macro tree
     - -59 to 0
     - -45.6
     - -79.6
   * - 1
     - on the net two buffers above the nearest leaf, any branch
     - not read
     - -290 (during repair)
     - not read
   * - 2
     - as 1, ungated branches only, no buffer of their own
     - not read
     - -580.1
     - not read
   * - 3
     - own BUFx12f at each macro, fed three buffers above the nearest leaf
     - down to -100
     - -30.9
     - -66.2
   * - 4
     - own buffer at a tap chosen by arrival, corrected in six rounds
     - -43 to +27
     - -181.8
     - -108.9
   * - 5
     - stock tree less its delay buffers, aiming at +27 ps
     - -4 to +25
     - -135.0
     - -73.5
   * - 6
     - stock tree less its delay buffers, aiming at 0 ps
     - -31 to +1
     - -90.5
     - -72.9

Causes, from the paths of each trial:

* Trial 1 hung six macros on the gated branch of the hold registers, so
  their clocks would stop with that gate. The nets are now chosen only from
  ungated branches.
* Trial 2 put five macros on one net of 186 fF: 1,699 ps of slew at the
  macro pins.
* Trials 3 and 4: the ungated leaves are 60 to 105 um from six of the
  macros, because the registers beside the macros are the hold registers on
  the gated branch. A buffer at the macro fed over that distance took 157 ps
  at FF; a buffer at the tap loaded the trunk, whose first buffer went from
  28 to 93 ps.
* Trials 5 and 6 reached the lead, but the lead is taken from the address
  path, which is the partition's critical path (schedule logic into the
  macro's address pins): setup fell by 45 to 90 ps more.

The flow keeps the stock tree (trial "stock") and lets hold repair cover the
macros. With a hold margin of 20 ps that took 5,082 hold buffers in the root
and 7,352 in the group, where repair first stopped at the tool's default
buffer count (RSZ-0060). With a 10 ps margin the root took 3,198.

Still open: a clock distribution of the SRAMs' own, fed early from the
ungated trunk and placed beside the macro columns, so that the lead does not
load the register tree; and an address path with room for the lead. The
clock report (``make clock-report-LEVEL``) gives each macro's lead on the
final layout.
