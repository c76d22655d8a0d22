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

The base with ECOs 1 and 2 was signed off from the main checkout's build of
commit ``dcf356d``'s layout inputs, not from a clean clone, with
``signoff run signoff/galium_acq_eco2.toml -j 4 --record`` and without the
release bars, because the level has an open item of the project's own
(``signoff/pending``, the BIST clock pins' lead). It ended in ``SIGNOFF
FAIL``: hold at the slow corner misses on 9 endpoints by up to 0.011 ns, and
every other check passed (the run record of the base with ECOs 1 and 2).
Release 1.3 is therefore not signed off at this level, and its two slack
rows stand in ``signoff/pending``.

CI passed from a clean clone of commit ``3469984`` with an empty HOME in
1,647 s. Later commits change only documents, run records and
``runs/signoff.csv``.
