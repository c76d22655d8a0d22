Release 1.2
===========

Release 1.2 is commit ``4234a4f``: the base, the final revision, the final
revision with ECO 1 and the base with ECO 1. It was cloned into an empty
folder with the locked limits beside it and a build folder of its own, and
run as ``make signoff SIGNOFF_FLAGS=--release JOBS=7 THREADS=8``. That
rebuilt the base's layout and views, then prepared each level in turn
(model cases, layout, views and the project's own checks) and ran the whole
sign-off of each level with the release bars, one level at a time. It took
162 minutes (``Elapsed (wall clock) time: 2:41:50``), most of it in the
four sign-offs, run one after another. No row stands in
``signoff/pending``.

.. code-block:: text

   SIGNOFF PASS galium_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS galium_acq_final: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS galium_acq_final_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS galium_acq_eco1: 31 passed; not applicable: rebuilt, levels, faults

Each level's ``lock`` check compared the locked limits and passed, and its
``record`` check compared its figures with ``runs/signoff.csv`` and passed
(17 of 17 items each). Each run notes that the kit's extra DRC rules were not
run, as a release of over 10,000 cells leaves them out, that density was not
checked, and that the SRAM macros are black boxes in DRC.

The ``frozen`` check of each later level held ports, pins, pin order and
outline against the base's routed DEF and passed. Its figures are those of a
new layout on the base's floorplan:

.. list-table::
   :header-rows: 1

   * - Level
     - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - final
     - 21,083
     - 15,699
     - 35,947
     - 54,010
     - 83,897
   * - final with ECO 1
     - 20,972
     - 15,724
     - 36,226
     - 53,986
     - 83,388
   * - base with ECO 1
     - 13,692
     - 12,926
     - 37,595
     - 56,780
     - 78,465

The final with ECO 1's and the base with ECO 1's are the figures of their
recorded runs (``runs/09_eco1.rst``, ``runs/11_base_eco1.rst``).

Attempts before the release run
-------------------------------

Two runs came first and were stopped:

- Commit ``4dc5b4d``, with the four levels' preparation and sign-off side by
  side after the base (``-j 4`` each). About 20 minutes in, the machine ran
  out of its 48 GB and the kernel ended a 8.6 GB process of the base with
  ECO 1's sign-off; make stopped with ``make[2]: *** [Makefile:130:
  signoff-revision] Killed``. Commit ``4234a4f`` therefore runs one sign-off
  at a time, each beside the next level's preparation. The release run's
  memory in use, sampled every 20 s, peaked at 30.6 GB, at a time when a second sign-off of the base with ECO 1 (``runs/13_base_eco1_second_draw.rst``, ``-j 4``) ran beside it.
- Commit ``4234a4f`` in a folder with no locked limits beside it. The base
  passed with the lock check not applicable (``SIGNOFF PASS galium_acq: 29
  passed; not applicable: lock, frozen, rebuilt, levels, faults``), and the
  run was stopped so that the release compares the lock at every level.

The project's own checks
------------------------

From the same run, in the order base, final, final with ECO 1, base with
ECO 1:

.. code-block:: text

   check_views: pass                       (every level, both modes)
   compare_pins: 309 pins in build/galium_acq/views/galium_acq.lef, 309 in build/galium_acq_final/views/galium_acq.lef, 0 differences
   compare_pins: 309 pins in build/galium_acq/views/galium_acq.lef, 309 in build/galium_acq_final_eco1/views/galium_acq.lef, 0 differences
   compare_pins: 309 pins in build/galium_acq/views/galium_acq.lef, 309 in build/galium_acq_eco1/views/galium_acq.lef, 0 differences
   placed database: 14 macros legal, every supply pin connected, grids whole   (every level)
   floorplan check: passed                 density band 62.6 / 66.4 / 67.3 / 62.7 %
   check_clocks: pass                      (every level)
     insertion core_clk   2.860 / 2.922 / 2.953 / 2.891 ns   (limit 3.0)
     insertion ring_clk   0.543 / 0.534 / 0.713 / 0.647 ns
   XCHECK PASS                             (every level)
   SCAN PASS                               (every level)
   LATENCY ... total 70 / 94 / 94 / 70     (all 8 handoffs of the workload run)
   synthesized utilization 51.0 / 53.6 / 53.8 / 51.3 %, routed utilization 56.4 / 59.6 / 59.9 / 56.9 %

The base with ECO 1's rebuilt ``6_final.def`` is byte for byte the one that
a build of the working tree made in the same session. The other levels'
DEFs were not compared with an earlier build, because none was kept; their
figures below are the check.

Differences from the README
---------------------------

Every figure of the README's table was read again in this run: setup and
hold slack, IR drop, power, coverage, mutants, latency, utilization, clock
insertion and macro lead, pins and outline, band density, at each level.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - Final with ECO 1
     - Base with ECO 1
   * - setup slack, slow corner
     - +0.149 ns
     - +0.056 ns
     - +0.197 ns
     - +0.122 ns
   * - hold slack, fast corner
     - +0.031 ns
     - +0.016 ns
     - +0.012 ns
     - +0.049 ns
   * - power at the workload
     - 41.3 mW
     - 45.1 mW
     - 45.7 mW
     - 41.3 mW
   * - IR drop
     - 0.149%
     - 0.111%
     - 0.111%
     - 0.160%
   * - coverage, lines and branches
     - 99.09%, 98.84%
     - 99.26%, 99.02%
     - 99.27%, 99.03%
     - 99.11%, 98.86%
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 28 of 30, 16 of 20

All equal the README, with one exception: the base's band density after
placement reads 62.6% in this run, where the README gave 62.9%, the figure
of the first placement record. The base's placement is the one that this
run rebuilt, so the README now gives 62.6%.

Mutant survivors in this run: the base 20 and 31 (all) and 90, 91 and 103
(control), with 108 set aside by sign-off's rule and redrawn, as in
release 1.1; the final 22 (all) and 90, 91 and 104 (control); the final with
ECO 1 23 (all) and 90, 91 and 104 (control); the base with ECO 1 20 and 30
(all) and 90, 91, 103 and 108 (control), 108 not set aside there, as in its
recorded run. Mutant 30 of the base with ECO 1 is the base's 31, a lane's
clock gate enable held open.

CI
--

``.ci/run`` ran from a clean clone of ``4234a4f`` with an empty HOME and
passed in 751 s (12.5 minutes), beside the second attempt's sign-off of the
base.
