Late-window runs: assertions kept on
====================================

The late-window runs send a record far behind the sample count, whose
update seeds a sample already past, so the RTL's ``seed_on_time`` assertion
fails there by design. Until this change the three bench patches that carry
those runs (``eco/base-eco1-bench.patch``, carried into the base with ECOs 1
and 2 and later, ``eco/final-bench.patch`` and ``eco/eco1-bench.patch``)
suspended it with ``$assertoff`` and no argument, which switches off every
assertion in the simulation. In the base with ECOs 1 to 3 that covered the
400 samples before each of the eight ``behind_search`` coasts and each of
the eight ``length_search`` parts of ``test=late_window,seed=12``, and in
the final revision the part ``stale`` of ``test=interpolation,seed=12``
from the far-behind record to 12,000 cycles after the late window.

Naming the assertion
--------------------

The first change named it, ``$assertcontrol(4, 1, 7, 0,
dut.seed_on_time)``. Sign-off's design check refused that bench:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/inside: 3 places where the bench reaches inside the design: .../galium_acq_tb.sv:2289 dut.seed_on_time, ...

A small case also showed that sign-off's simulator reads no list in
``$assertoff`` or ``$assertcontrol``: with ``$assertoff(0, tb.dut.a1)``
neither of two concurrent assertions fired, while the make targets'
simulator stopped on the second one only. Both simulators honour the
assertion type of ``$assertcontrol``.

What the bench does now
-----------------------

The bench's ``seed_check`` task switches the concurrent assertions only
(``$assertcontrol(4, 1)`` and ``$assertcontrol(3, 1)``). In sign-off's runs
the immediate assertions stay on through the late windows: the predictor's
issue hazards, control's record and memory test rules, ECO 3's among them,
capture's bank collision and the memory wrappers' BIST enable rules. The
design's concurrent assertions are off in those spans there:
``seed_on_time``, ``arm_lanes_idle``, ``replay_from_frozen``,
``handoff_after_reseed``, ``no_record_in_reset``, ``peak_bin_agrees`` and,
in the final revisions, ``lowest_offset_zero``.

``make bench-assertions`` runs every bench run of a level in the make
targets' simulator with ``tests/assertions/acq_seed_check_probe.sv`` bound
into the bench. The probe turns the design's assertions on again in the
step that ``seed_check`` switches them off and keeps ``seed_on_time`` alone
off. A copy of the probe without its ``seed_on_time`` line stopped the
late-window run of the base with ECOs 1 to 3 on that assertion, so the
probe's switch takes effect and the others check those spans.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make REVISION=... bench-assertions``, base, final, ``eco1``, ``base_eco1``, ``base_eco2``
     - 12 of 12 runs ``BENCH PASS`` in each
   * - late-window run of the base with ECOs 1 to 3 with the probe
     - ``BENCH PASS``
   * - late-window run of the base with ECOs 1 to 3, probe without its ``seed_on_time`` line
     - stopped: ``galium_acq_tb.dut.seed_on_time`` concurrent assertion failed at 81,697,950 ps
   * - ``signoff run ... --only lock,design,bench`` on ``galium_acq_eco1``, ``galium_acq_final``, ``galium_acq_final_eco1``, ``galium_acq_eco2``
     - 3 passed in each (bench 16 of 16 items)

No assertion failed with the others kept on, so no cause needed mending.
Sign-off's runs are still blind to the design's concurrent assertions in
those spans, as listed above.
