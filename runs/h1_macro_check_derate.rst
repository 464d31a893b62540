H1: derating the SRAM setup and hold checks
===========================================

The constraints derate the typical-only SRAM views' delay arcs by 10%
(``set_timing_derate -cell_delay``, 0.90 early and 1.10 late), and not
their setup and hold checks. The design review of the lead change (row M1)
asked what the checks cost when they are derated as well. We timed S5's
routed group and root in OpenROAD, with the sign-off extraction of each
corner, the project's constraints in ``func`` and the platform's Liberty,
first as the constraints stand and then with one line more::

    set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]   (FF, hold)
    set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]    (SS, setup)

The macros' library hold time then reads 55.0 ps on the address path that
was reported. The worst slack at any macro input, and over the whole level:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Macro inputs, as now
     - Macro inputs, checks derated
     - Level, as now
     - Level, checks derated
   * - ``lpm_group``, FF hold
     - +11.8 ps (``g_macro[7]`` ``wd_in[43]``)
     - +6.8 ps
     - +9.5 ps
     - +6.8 ps
   * - ``lpm_group``, SS setup
     - +4.1 ps (``g_macro[6]`` ``wd_in[116]``)
     - -0.9 ps
     - +4.1 ps
     - -0.9 ps
   * - ``lpm_root``, FF hold
     - +24.7 ps (``g_macro[5]`` ``wd_in[100]``)
     - +19.7 ps
     - +5.7 ps
     - +5.7 ps
   * - ``lpm_root``, SS setup
     - +9.0 ps (``g_macro[6]`` ``ce_in``)
     - +4.0 ps
     - -28.4 ps
     - -28.4 ps

The level figures without the extra line equal S5's sign-off (group +4.15
and +9.5 ps, root -28.4 and +5.7 ps). With the checks derated the group
misses setup by 0.9 ps at a macro's write data, so the change needs a
setup repair and goes in at the partitions' next rebuild. It is not in the
constraints of the frozen layouts. Only the slow and fast corners in
``func`` were timed, and no layout was changed.
