E3: the rebuilt disable bit kept for the ECO
============================================

Run E2 found that the frozen group has no rebuilt bit 63: nothing reads the
reserved bits, so the patch had to rebuild the bit beside all ten macros
(168 cells, 175.7 ps short of setup on placement estimates), while the fold
that the design review plans (row R4) cost 17.5 ps.

Cause
-----

The RTL's ``(* keep *)`` alone does not carry the bit to the layout. Yosys
keeps the net, but the floorplan's dead logic removal, in
``floorplan_size.tcl`` and again in the stock floorplan step, takes out
every gate without a load. On the synthesized group of this change::

    kept nets driven before: 12, insts 30739
    kept nets driven after (none): 0, insts 26541
    kept nets driven after (dont_touch): 12, insts 26668

Fix
---

* ``lpm_group.sv`` names the rebuilt bit of every tested entry
  (``entry_disable_rebuilt``, 12 nets, four pipes of three entries) with a
  keep.
* ``group_floorplan.tcl`` (the group's ``PRE_FLOORPLAN_TCL``) marks those
  nets dont_touch before ``floorplan_size.tcl`` runs, and stops if it does
  not find exactly 12 (``ECO_KEPT_NET_COUNT``). Dead logic removal then
  keeps 127 more cells than before (3,985 removed against 4,112).
* ``check_floorplan.tcl`` counts the driven nets on the placed group, and
  its self-test cuts one net's driver and expects the failure::

      ECO hook: 12 driven nets match entry_disable_rebuilt*, expected 12
      check_floorplan: PASS
      ECO hook: 11 driven nets match entry_disable_rebuilt*, expected 12
        FAIL 11 rebuilt disable-bit nets are driven, expected 12

* ``eco.tcl`` frees those nets before it repairs the patch, since they have
  loads then.
* The ECO's bench patch no longer applied, because the bench had gained the
  ``bypass`` run after it was written. It is regenerated, and ``make
  eco-bench`` passes all 13 runs on the patched copy. ``make bench`` passes
  all 14 runs on the frozen RTL with the keep.

The group was synthesized, floorplanned and placed with the change in a
work tree of its own (1 and 2 threads). No group with the change has been
routed, and the ECO has not been run on one, so the patch size and its
slack with the bit kept are not measured. Runs S3 and earlier were built
without it.
