Release 1.1
===========

Release 1.1 is commit ``1f3a2af``. It was cloned into an empty folder, with
no build folder, and run as ``make signoff SIGNOFF_FLAGS=--release JOBS=8
THREADS=8``. That rebuilt the base, the final revision and the final revision
with ECO 1 from the sources to GDS and views, in that order, ran the
project's own checks on each and the whole sign-off of each with the release
bars. It took 128 minutes (``real 127m33s``). No row stands in
``signoff/pending``.

.. code-block:: text

   SIGNOFF PASS galium_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS galium_acq_final: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS galium_acq_final_eco1: 31 passed; not applicable: rebuilt, levels, faults

Each level's ``record`` check compared its figures with ``runs/signoff.csv``
and passed (17 of 17 items each). Each run notes that the kit's extra DRC
rules were not run, as a release of over 10,000 cells leaves them out, and
that density was not checked.

The ECO level's ``frozen`` check held ports, pins, pin order and outline
against the base's routed DEF and passed, with cells_added 20,972,
cells_removed 15,724, cells_resized 36,226, cells_moved 53,986 and
nets_rerouted 83,388: the same figures as the recorded run in the ECO 1
run record, since the ECO level is laid out in full on the base's floorplan.

The project's own checks in the same run:

.. code-block:: text

   floorplan check: passed                 (all three levels)
   check_clocks: pass                      (all three levels)
     insertion core_clk   2.860 / 2.922 / 2.953 ns   (base / final / final with ECO 1, limit 3.0)
     smallest macro lead  1.003 / 0.977 / 0.934 ns   (limit 0.7)
   check_views: pass                       (all three levels, both modes)
   compare_pins: 309 pins in build/galium_acq/views/galium_acq.lef, 309 in build/galium_acq_final/views/galium_acq.lef, 0 differences
   compare_pins: 309 pins in build/galium_acq/views/galium_acq.lef, 309 in build/galium_acq_final_eco1/views/galium_acq.lef, 0 differences
   XCHECK PASS                             (all three levels)
   SCAN PASS                               (all three levels)
   LATENCY handoff 1 lanes 21 peak 4 interpolation 1 correction 26 seed_wait 17 record 1 total 70    (base)
   LATENCY handoff 1 lanes 21 peak 4 interpolation 23 correction 26 seed_wait 19 record 1 total 94   (final, and final with ECO 1)
   synthesized utilization 51.0 % / 53.6 % / 53.8 %, routed utilization 56.4 % / 59.6 % / 59.9 %

The rebuilt DEF of each level (``6_final.def``) is byte for byte the one
that the working build holds and that the layout records describe.

Differences from the README
---------------------------

Every figure of the README's table was read again in this run: setup and
hold slack, IR drop, power, coverage, mutants, latency, utilization, clock
insertion and macro lead, pins and outline, at each level. All are the same.

Mutant survivors in this run: the base 20 and 31 (all) and
90, 91 and 103 (control); the final 22 (all) and 90, 91 and 104 (control);
the final with ECO 1 23 (all) and 90, 91 and 104 (control). The base's
mutant 108 (``rtl/acq_peak.sv:39``, the peak's ``valid`` never reset) was
set aside by sign-off's rule, without proof, and redrawn, so the base's
control figure reads 17 of 20 here, as in the recorded run. As the ECO 1
run record says, 108 changes no output at the pins and the bench cannot
catch it; in a run where sign-off does not set it aside, the base's control
figure would read 16 of 20, which still meets the 70% bar.

The whole run took 128 minutes, against 75 minutes for release 1.0's two
levels.
