Whole sign-off of both revisions
================================

The base was run again whole after the lock added the frozen outline as a
goal on ``die_area_um2`` (``signoff run signoff/galium_acq.toml``), and the
final revision was run whole with ``--record`` on the layout of the final
revision's layout record, with its bench, model and RTL from ``eco/``.
Sign-off 1.6d, 8 jobs, on the committed sources of this record's commit.

.. code-block:: text

   SIGNOFF PASS galium_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS galium_acq_final: 30 passed; not applicable: rebuilt, levels, faults, record

The final's first ``--record`` run wrote its rows to ``runs/signoff.csv``, so
its ``record`` check had nothing to compare with; later runs compare.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - setup slack, slow corner
     - +0.149 ns
     - +0.056 ns
   * - hold slack, fast corner
     - +0.031 ns
     - +0.016 ns
   * - mean clock arrival, slow corner
     - 2.501 ns
     - 2.557 ns
   * - clock pin slew at typical
     - 73.1 ps
     - 101.8 ps
   * - power at the workload
     - 41.3 mW
     - 45.1 mW
   * - static IR drop, worst rail
     - 0.149% (1.79 mV)
     - 0.111% (1.33 mV)
   * - coverage, lines and branches
     - 99.09%, 98.84%
     - 99.26%, 99.02%
   * - mutants, all and control (bars 85% and 70%)
     - 28 of 30, 17 of 20
     - 29 of 30, 16 of 20
   * - synthesized cells (logic cells without buffers and ties)
     - 55,930 (53,723)
     - 59,499 (57,249)
   * - cell area routed
     - 1,284,312 um2
     - 1,356,966 um2
   * - die area (goal 3,512,000 to 3,514,000 um2)
     - 3,513,067 um2
     - 3,513,067 um2
   * - ``handoff_cycles`` (bound 112)
     - 70
     - 94
   * - ``sample_rate_msps`` (at least 136.9)
     - 136.99
     - 136.99

The final's ``frozen`` check held ports, pins, pin order and outline to the
base's routed DEF and passed 4 of 4. DRC ran with the kit's main rules; the
extra rules are left out above 10,000 cells, as at a release. Density was not
checked.

Mutant survivors
----------------

The final's draw left five survivors. Four are the base's survivors 20, 90,
91 and 103 drawn again (final numbers 22, 90, 91 and 104), with the same
reasoning as in the bench record. The base's survivor 31 was not drawn in the
final, so no run has caught it. The fifth is new:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Answer
   * - 106
     - ``interpolator.near_hold`` loses its reset
     - A core reset during the neighbour reads then leaves the energy port held, so a ring read of an energy word before the next search would never be answered. The final's bench now reads an energy word right after each core reset that it applies across the interpolation.

In a copy of the final sources with that reset removed, the interrupts part
(``+test=interrupts +seed=12``) failed with ``no response to a read of
00001123`` after the first such reset, and the unchanged copy passed. The
bench run of all 12 runs passed again with the added read
(``--only lock,design,bench``).

Final bench checks seen to fail
-------------------------------

Each new check of the final's bench and model failed once on a bad copy
(scratch builds of the final sources, ``+test=<part> +seed=12``, or the
model on its case files):

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - First failure
   * - timing zero rule without the lowest-offset test
     - stale
     - ``handoff record ...00008000, model ...00000000`` (the stale word gives -2048)
   * - a ring read during the neighbour reads answered failed
     - neighbours
     - ``energy read of 0000117f failed after the window closed``
   * - lower bin not wrapping below bin 0
     - bins
     - ``handoff record e17c8766...08000000, model c0d03352...002a0000``
   * - lower saturation gives +2047
     - edges
     - ``tie with the lower bin: frequency fraction 2047, expected -2048``
   * - a loss-of-lock record during the interpolation starts a coast
     - interrupts
     - ``meas_ready high 1 cycles after a record taken in idle or track``
   * - the bench pulls the ring reset instead of the core reset
     - interrupts
     - ``handoff after a core reset 16 cycles after the window``
   * - the bench arms the model one sample late
     - stale
     - ``lowest offset 101, expected 100``
   * - a first header too weak to leave a larger stale word
     - stale
     - ``no larger stale word below the peak``
   * - the read sweep started 25 cycles late
     - neighbours
     - ``no energy read met the open window, so the sweep starts too late``
   * - model clamp test ``>`` for ``>=``
     - ``fraction.txt``
     - ``line 14: fraction ... got ...800 expected ...7ff``
   * - model lowest-offset rule ``<`` for ``<=``
     - ``engine_stale.txt``
     - ``line 311: timing fraction got ...800 expected ...000``
   * - model upper bin not wrapping past 7
     - ``fraction.txt``
     - ``line 469: frequency fraction got ...7ff expected ...eec``

A zero denominator changed to saturate in the RTL was caught by no bench
run, and is listed as a weakness: in the block a neighbour never exceeds the
peak, so a zero denominator comes only with a zero numerator and the change
shows at no pin. The model's rule, with chosen words, is checked by
``fraction.txt``.

