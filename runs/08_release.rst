Release 1.0
===========

Release 1.0 is commit ``6e1ad92``. It was cloned into an empty folder with an
empty build folder and run as ``make signoff SIGNOFF_FLAGS=--release JOBS=8
THREADS=8``, which rebuilt the base and then the final revision from the
sources to GDS and views, ran the project's own checks on each and the whole
sign-off of each with the release bars. It took 75 minutes. No row stands in
``signoff/pending``.

.. code-block:: text

   SIGNOFF PASS galium_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS galium_acq_final: 31 passed; not applicable: rebuilt, levels, faults

The final's ``record`` check compared its figures with ``runs/signoff.csv``
and passed. Both runs note that the kit's extra DRC rules were not run, as a
release of over 10,000 cells leaves them out; density was not checked.

The project's own checks in the same run:

.. code-block:: text

   floorplan check: passed, build/galium_acq/3_3_detail_place.def
   floorplan check: passed, build/galium_acq_final/3_3_detail_place.def
   check_clocks: pass                                   (both revisions)
   check_views: pass                                    (both revisions, both modes)
   compare_pins: 309 pins in build/galium_acq/views/galium_acq.lef, 309 in build/galium_acq_final/views/galium_acq.lef, 0 differences
   XCHECK PASS                                          (both revisions)
   SCAN PASS                                            (both revisions)
   LATENCY handoff 1 lanes 21 peak 4 interpolation 1 correction 26 seed_wait 17 record 1 total 70
   LATENCY handoff 1 lanes 21 peak 4 interpolation 23 correction 26 seed_wait 19 record 1 total 94
   synthesized utilization 51.0 % / 53.6 %, routed utilization 56.4 % / 59.6 %

The rebuilt final's DEF is byte for byte the one that the final revision's
layout record describes, and its clock ECO upsized the same leaf buffer.

Differences from the README
---------------------------

Every figure of the README's table was read again in this run and is the
same, with one exception. The final's control mutants read 17 of 20 (85%)
here against 16 of 20 in the recorded run, because mutant 106 is now caught
by the read after each core reset (the final sign-off record). The
final's survivors are 22, 90, 91 and 104, the base's 20, 90, 91 and 103 drawn
again.
