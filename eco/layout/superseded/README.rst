Superseded metal-only patches
=============================

These patches are kept as they were and take no part in the build or in
CI. Each runs at the commit named below, where ``make eco-layout-metal``
lays it on that release's ``eco_b`` database with that commit's
``eco/layout/metal.tcl``.

.. list-table::
   :header-rows: 1

   * - File
     - Runs at
     - Revision it built
   * - ``metal_patch_a_inclusive_1_3.tcl``
     - commit 77040a3 (release 1.3, run 30; the same at 5f0f168)
     - ``eco_ab_metal`` on release 1.3's ``eco_b`` masks
   * - ``metal_patch_a_inclusive.tcl``
     - commit 1ebbc0e (release 1.4, run 31)
     - ``eco_ab_metal`` on release 1.4's ``eco_b`` masks

Both keep a tap whose power equals its threshold (the inclusive compare
that release 1.5 corrected in ECO (a)); the integration notes, section
"Revisions", say what that means for a chip that has those masks. The
strict patch that the build lays now is ``eco/layout/metal_patch_a.tcl``.
