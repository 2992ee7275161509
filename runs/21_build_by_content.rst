Build by content: stages follow what their inputs hold
======================================================

Until now every stage was judged by make on file dates. Touching the
checkout, switching a branch back and forth, or editing ``doc/`` while a
build ran redid stages whose inputs had not changed. The ECO copy of the
sources took in all of ``doc/``, pictures included, so a new picture made
the ECO revisions synthesize and lay out again. The layout, spare and
placement pictures were also written straight into ``doc/images``.

How it works now
----------------

The layout flow reads its settings, hook scripts and constraints from
copies in ``build/inputs``. A copy is written only when its content
differs from the checkout file (``scripts/keep_copy.sh``), so its date
moves only with its content. The stock flow's own prerequisites, such as
the macro placement and grid scripts, name these copies, because
``DESIGN_CONFIG`` points at the copy of ``flow/config.mk`` and every
script path in it follows. Synthesis, the ECO copy of the sources and ECO
synthesis are keyed by checksum files (``build/synth/inputs.sha256``,
``build/eco/REV/sources.sha256``, ``build/eco_REV/synth/inputs.sha256``),
which are rewritten only when the checksums differ. The netlist, the flow
constraints and the outline enter the flow only when their content
changes. The ECO copy leaves ``doc/images`` out, and ECO synthesis is keyed
by the patched RTL alone, so a change to the documents makes a new copy and
nothing more. Every ECO stage reaches its scripts, and the flow scripts
that they source, through the kept copies. The stock flow's GDS merge also
depended on a phony check of the layout viewer, which merged the GDS again
on every ``make final``. That check is now marked up to date.

No build or sign-off run writes into the checkout. The pictures are drawn
into ``build/pictures``, and only ``make doc-images`` copies them into
``doc/images``. ``make signoff`` calls no picture target.

Base and ECO (b) build
----------------------

The base was built with ``make final NUM_CORES=4`` in an empty build folder
(515 s), and then ECO (b) with ``make eco-layout-b NUM_CORES=4`` (88 s).
The sources are those of run 30 (no change to ``rtl``, ``flow``, ``tools``,
``constraints`` or ``eco`` since 77040a3), so the results were compared
with run 30's build.

.. list-table::
   :header-rows: 1

   * - Result
     - Run 30
     - This build
   * - ``flow/results/6_final.odb``
     - ``a6d0cc82ca16c5e1``
     - ``a6d0cc82ca16c5e1``
   * - ``flow/results/6_final.def``
     - ``c836f728faeb3bc8``
     - ``c836f728faeb3bc8``
   * - ``flow/results/6_final.v``
     - ``185ba67e87fcff04``
     - ``185ba67e87fcff04``
   * - ``eco_b/flow/results/6_final.odb``
     - ``5d5a43e62e5b4afc``
     - ``5d5a43e62e5b4afc``
   * - ``eco_b/flow/results/6_final.def``
     - ``e3d1bce5329c6dc4``
     - ``e3d1bce5329c6dc4``

Every stage database from ``1_synth.odb`` to ``6_final.odb`` has the same
SHA-256 as run 30's (first 16 digits shown). The GDS files differ only in
the dates that the merge writes into each library and structure header. With
those 328 date fields left out, the records of both GDS files have the same
checksum (``099cbc2b65ca0499`` for the base, ``6be64f7e77eb6e67`` for ECO
(b)).

Touched checkout
----------------

``git ls-files | xargs touch``, then ``make final NUM_CORES=4`` (2.7 s) and
``make eco-layout-b NUM_CORES=4`` (19 s, the scan chain and equivalence
checks of the revision, which always run). No stage ran: neither log holds a
stage step, and none of the 38 stage results (the netlists, every base
database, the GDS files, the ECO copy's marker and every ECO result) changed
its date or checksum. ``make check-content`` does the same with ``make
-n``::

    PASS touched: make -n NUM_CORES=4 final eco-layout-b redoes no stage
    PASS picture: make -n NUM_CORES=4 eco-layout-b redoes no stage
    PASS picture_back: make -n NUM_CORES=4 eco-layout-b redoes no stage

Changed picture
---------------

One byte was appended to ``doc/images/balkhash_ce.png``, then ``make
eco-layout-b NUM_CORES=4`` ran (19 s), and the picture was copied back. The
ECO checksum file ``build/eco/b/sources.sha256`` kept its date and the copy
was not made again, so no ECO step ran. The same was done with
``doc/images/balkhash_ce_spares.png``, with the same outcome. A blank line
added to ``doc/integration.rst`` instead did make a new ECO copy
(``inputs changed: build/eco/b/sources.sha256`` and the four patches
applied), but ECO synthesis and every ECO stage stayed as they were,
because the patched RTL was unchanged.

Changed flow script
-------------------

A comment line was added to ``flow/post_detail_route.tcl``. ``make -n final
eco-layout-b NUM_CORES=4`` then listed the stages from detailed routing on::

    input changed: flow/post_detail_route.tcl
     do-5_2_route
     do-5_3_fillcell
     do-5_route
     do-6_1_fill
     do-6_report

With the change in, ``make check-content`` failed as it must (exit 2,
``FAIL touched: make -n NUM_CORES=4 final eco-layout-b would redo
stages``). The line was taken out again, which is again a change of
content, and ``make final`` and ``make eco-layout-b`` (487 s together)
redid ``5_2_route``, ``5_3_fillcell``, ``6_1_fill`` and ``6_report`` with
the GDS merge, then every ECO (b) step (scan order, scan netlist, both
leaf arrival files, the ECO stage, its report and merge, and the timing
report), because the base's database had a new date. Synthesis, the ECO
copy and ECO synthesis were not redone, and every database up to
``5_1_grt.odb`` kept its date. Every rebuilt result came out with the same
checksum as before (the GDS files again apart from their dates).

What was not covered
--------------------

``make -n`` cannot say whether a new synthesis gives the same netlist, so
after an RTL change it lists synthesis and no layout stage, and the layout
stages are decided when the netlist is there. Likewise ``make -n
eco-layout-b`` lists the ECO stages after a base change only where the base
database itself is out of date. A stage in the stock flow is still redone
when its own database is older than a stage before it, as before. The
first build of an existing build folder with these rules redoes every stage
once, because its kept copies and checksum files are new. ``make signoff``
was not run here, so ``eco-layout-ab``, ``eco-layout-metal``, the hand-off
views and the sign-off runs were read and left as they were, and were not
run with the new rules. No file appeared in the checkout in the runs that
were made (``git status --ignored`` shows only the ``build`` link).
