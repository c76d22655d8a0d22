Release 1.3
===========

Release 1.3 adds the base with ECOs 1 and 2 (``galium_acq_eco2``) to the four
levels of release 1.2. It is tagged ``v1.3``.

The four earlier levels were run from a clean clone of commit ``d6d7b7a``
with the locked limits beside it and a build folder of its own, as
``make REVISION=base gds final-picture views`` followed by
``make -j 2 signoff-level-base_eco1 SIGNOFF_FLAGS=--release JOBS=7 THREADS=8``,
which rebuilt every layout and ran each level's whole sign-off with the
release bars. It took 221 minutes (``Elapsed (wall clock) time: 3:40:51``),
longer than release 1.2's 162 because the new level's layout and sign-off
ran on the same machine.

.. code-block:: text

   SIGNOFF PASS galium_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS galium_acq_final: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS galium_acq_final_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS galium_acq_eco1: 31 passed; not applicable: rebuilt, levels, faults

Their figures equal release 1.2's (setup +0.149, +0.056, +0.197 and
+0.122 ns; hold +0.031, +0.016, +0.012 and +0.049 ns). The commits after
``d6d7b7a`` touch files that these levels also read, and change nothing
that they build or check: ``flow/global_route.tcl`` reads an edge allowance
that is 0 for them, ``flow/3_1_global_place.tcl`` sources a blockage file
that only the new level names, ``flow/flow.mk`` and the Makefile add the new
level's settings and leave theirs as they were, ``scripts/check_clocks.tcl``
times BIST clock pins, which are tied off in these levels, and
``scripts/check_floorplan.tcl`` also traces scan chains through hold delay
cells, which their placed layouts do not hold. They were not run again at
the tag.

The commits after ``d6d7b7a`` that the four levels also read changed
further with the ECO stages of the new level: ``flow/6_final.tcl`` reads
``FINAL_START`` and ``flow/views_spef.tcl`` reads ``SPEF_DEF``, both unset
for them, and ``flow/flow.mk`` adds rules that only the new level names. The
base rebuilt with these scripts in a clean clone of ``add5179`` gave the same
``6_final.def``, netlist, SPEF and abstract byte for byte, and the same
views' SPEF and GDS geometry, which differ only in their date stamps. The
final revision, the final revision with ECO 1 and the base with ECO 1, rebuilt
to GDS in the same clone, gave ``6_final.def``, ``6_final.v``,
``6_final.spef`` and ``6_final.sdc`` equal byte for byte to those of the
release run at ``d6d7b7a``, as did the base.

The first sign-off of the base with ECOs 1 and 2 ended in ``SIGNOFF FAIL``
on 9 hold endpoints at the slow corner (``runs/15_base_eco2.rst``). After the
ECO stages on its routed database (``runs/17_base_eco2_eco.rst``) a whole
sign-off with ``--record`` from a clean clone of ``add5179`` ended in
``SIGNOFF PASS`` and wrote the level's rows of ``runs/signoff.csv``. Sign-off
takes ``--record`` and ``--release`` only in separate runs, so the release
run came after it.

The release run of the level used a clean clone of ``30046d9`` with the
locked limits beside it and a build folder of its own, in which
``make REVISION=base gds final-picture views`` and ``make REVISION=base_eco2
prepare-revision`` rebuilt both layouts (28 minutes). The clone was then
brought to ``2bd6578``, which adds only run records, documents and the
recorded figures, and
``make REVISION=base_eco2 signoff-only SIGNOFF_FLAGS=--release JOBS=7`` ran
the whole sign-off with the release bars:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 863 s
   PASS  gatesim      24 of 24 items passed, 2676 s
   PASS  mutants      2 of 2 items passed, 2913 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS galium_acq_eco2: 31 passed; not applicable: rebuilt, levels, faults

It took 49 minutes (``Elapsed (wall clock) time: 48:54``). Every figure
equals the recorded run's, as the ``record`` check compares them.

Release 1.3 is commit ``2bd6578``, tagged ``v1.3``. Its five levels passed
with the release bars, signed off at two commits: the four earlier ones in
the run above at ``d6d7b7a``, and the base with ECOs 1 and 2 on a clone whose
layouts were built at ``30046d9`` and which was fast-forwarded to
``2bd6578`` before its sign-off ran. ``signoff/pending`` is gone.

The tag ``v1.3`` was first set on ``5171e1c``, where the new level still
failed its sign-off on 9 hold endpoints at the slow corner. It was moved to
``2bd6578`` after that level's release run passed. A release tag is set
once, after its release run passes, and is not moved, and release 1.4
follows that rule.

CI passed from a clean clone of commit ``2bd6578`` with an empty HOME in
1,573 s, beside the level's release run, and from one of ``2f84301`` in
1,383 s. Later commits add the spare cells'
picture and its make target, a row of the tools' table, run records and
documents.
