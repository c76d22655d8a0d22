Live count checks, a simulator fault and the in-place stage again
=================================================================

This record covers the base with ECO 1 after release 1.2: two holes in its
bench around the live count and the checks that close them, a fault of the
make targets' simulator that the level's model ran into, the reading of
mutant 13 of the second draw, and the in-place stage run again.

The make targets' simulator and the model
-----------------------------------------

The base with ECO 1's bench was run under the make targets' simulator as
well as under sign-off's Verilator, to have its twelve runs on a second
simulator and for quick scratch copies. Under it the late-window run failed
in its first coast:

.. code-block:: text

   [203180.9 ns] check failed: 2048 frames behind: model window centre 13744, expected frame 14 at 30128

The RTL had chosen the right frame; the model had not. The model keeps the
sample count of the last four cycles in a four-word history indexed by a
two-bit cast of its 64-bit cycle count, and that simulator takes such an
index to the wrong word: printed inside the model, the history held values
in words 0 and 1 only, and the live count read 0 at every later test.
``tools/README.rst`` (Faults seen) gives the minimal case. The model now
takes the slot into a two-bit variable first (commits ``9d7e7dd``,
``7c2611d``; the first form, a masked 64-bit index, stopped Verilator's
build of the model's cases on a width warning and was replaced). With it
all twelve runs pass under both simulators, and ``make REVISION=base_eco1
model`` passes its six case files.

Two holes around the live count
-------------------------------

The README listed as a weakness that the late-window run's boundary coasts
(exactly 256 and 255 samples of lead at the last test) have a sample in
every cycle. Two scratch copies of the RTL show what that let through. Both
passed all twelve runs of the bench as it stood (the bench of commit
``4c4b2f7`` with the model's history fix, under the make targets'
simulator):

- a live count that counts every cycle instead of each sample strobe;
- a sample strobe that skips its register beside the NCO and reaches the
  count in the same cycle, against finding P2 of the design review.

With a sample in every cycle, a cycle count equals a sample count, and a
strobe one cycle early moves the count's start and its end alike.

The late-window run now has two more coasts, 226 frames behind like the
boundary pair, each with two cycles in which the bench drives no sample:

- two samples held just before the live count's last sample at the last
  test, with a lead of 40, which leaves exactly 256 there (the first-term
  frame is chosen);
- two samples held just after it, with a lead of 41, which still leaves 255
  (the next frame is chosen).

The cycles are placed from the coast entry by two measured constants of the
bench, ``TEST_IN_PASS`` (the target test 6 cycles into its pass) and
``LIVE_BEFORE_TEST`` (the count holds the samples driven up to 3 cycles
before the test). They were measured on a scratch copy of the RTL that
printed each test's count: with 226 passes the last test came 1,836 cycles
after the entry, samples held in cycles 1,833 and 1,834 lowered its count by
one, and samples held in 1,834 and 1,835 left it as it was. The model
follows every cycle, so a wrong constant shows as a chosen frame other than
the one that the case expects, not as a pass.

Each new coast was seen to fail on one of the copies, and both pass on the
sources as committed:

.. list-table::
   :header-rows: 1

   * - Copy
     - First failing lines in ``test=late_window,seed=12``
   * - live count counts cycles
     - ``status stayed 0010, model changed to 0110 at sample 89265`` and ``226 frames behind, 256 ahead over two held samples: no window end by sample 90074, 300 after the model's window``
   * - sample strobe not registered
     - ``window armed at sample 103600, model arm point 105648`` (the coast with two samples held after the count)

Sign-off's bench on commit ``0de36f8`` with the model fix before it
(``signoff run signoff/galium_acq_eco1.toml --only design,bench -j 4 --out
build/signoff/bench_beco1_holds``): ``PASS bench 16 of 16 items passed``,
twelve runs in 21.6 s of simulation together. The new coasts print:

.. code-block:: text

   [657876.0 ns] 226 frames behind, 256 ahead over two held samples: frame 43 searched
   [777493.8 ns] 226 frames behind, 255 ahead with two samples held after the count: frame 51 searched

The final revision with ECO 1 has no such hole for the first copy: its live
count has no registered strobes, and a copy of it that counts every cycle
fails ``test=interpolation,seed=12`` (``status stayed 0010, model changed to
0110 at sample 25805``), whose far-behind case pauses the samples.

Whole sign-off with the new checks
----------------------------------

On commit ``1667cac``, whose level sources hold the model fix and the two
new coasts, the level's layout was rebuilt from the committed files and its
whole sign-off run (``make REVISION=base_eco1 THREADS=8 JOBS=4
signoff-revision``, 86 minutes with the layout, beside the in-place
attempts):

.. code-block:: text

   PASS  lock         (0 of 4 locked files are missing or changed)
   PASS  bench        16 of 16 items passed, 1912 s
   PASS  coverage     3 of 3 items passed, 2383 s
   PASS  gatesim      24 of 24 items passed, 4347 s
   PASS  mutants      2 of 2 items passed, 4845 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_sample_rate_msps=136.99 bench_handoff_cycles=70 synth_cells=56356 ... power_mw=41.294 period_ns=7.3 setup_slack_ns=0.1225 hold_slack_ns=0.048824 ...
   SIGNOFF PASS galium_acq_eco1: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal the recorded run's: coverage 99.11% of lines and 98.86% of
branches, mutants 28 of 30 (survivors 20 and 30) and 16 of 20 in control (90, 91, 103 and 108),
IR drop 0.160%, clock slew 67.7 ps. It ran without the release bars.

Mutant 13 of the second draw
----------------------------

Mutant 13 (``registers.lane_bin[2]`` inverted) had been left as not
understood. Sign-off's mutated netlist shows that the inversion sits on the
register's output and that the register's hold path takes that output, so
the stored bit turns over in every cycle after a read loads it. The lane
select then reads bin *b* xor 4 and *b* in turn, and a lane answers two or
four cycles after the request, both on a *b* cycle. The reasoning is in
``runs/13_base_eco1_second_draw.rst`` (Survivors left); it is not proved.

The in-place stage again
------------------------

Run as committed
~~~~~~~~~~~~~~~~

The in-place stage (``make REVISION=base_eco1 base-eco1-in-place``) had not
been run again after its last change. Run on commit ``1e4e78c`` at 8
threads, from a base rebuilt in the same session, its first round equalled
attempt 3 of the run record of the base with ECO 1: 1,158 nets routed with
no marker and no antenna fault, extracted setup -2.757 ns and hold
+0.023 ns, clock arrivals up to +0.282 ns late against the base. Its
second-round setup repair changed no cell but dropped the detailed wires of
the 223 nets that it had looked at ("This repair removed the detailed wires
of 223 net(s) that it changed"), the stage took the unchanged repair as the
end of its rounds, and the final extraction stopped on those nets (223
faults, "no parasitics are kept"). The stage as committed before this record
therefore ends without a usable database.

The worst path after routing, read on the stage's database and parasitics:

.. code-block:: text

   Startpoint: predictor.coast_count[4]$_DFFE_PP0P_
   Endpoint: predictor.coast_count[17]$_DFFE_PP0P_
   Fanout      Cap     Slew    Delay     Time   Description
        6    0.147    0.926    1.039    3.813 ^ predictor.coast_count[4]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
        1    0.023    0.602    0.743    4.610 v eco1_cell__046267_/Y (sg13g2_nand4_1)
        ...
        3    0.149    1.915    1.759    9.415 ^ eco1_cell__046596_/Y (sg13g2_nor2_1)
        ...
                                     -2.757   slack (VIOLATED)

The 24-bit count and its incrementer are not deep logic; their cells lie up
to 240 um apart (x from 1,694 to 1,937 um, y from 416 to 548 um), so
single-drive gates drive 0.09 to 0.15 pF and switch in 1 to 1.8 ns. The
repair before routing had downsized 214 of the patch's cells on the
placement estimate, and the setup repair after routing sized nothing. On the
same database and parasitics, a scratch step that gave each new cell whose
output was on a failing path the next drive of its function (228 cells)
took the worst slack from -2.548 to -0.865 ns; a second and third step on
the same wires lost again (-0.944, -1.015 ns).

Attempt 4
~~~~~~~~~

Commit ``1667cac`` changes the stage on that reading: before routing only
slew, capacitance and fanout are repaired; after each route the patch's
cells on failing paths take one drive step, then are placed, routed and
extracted again, for up to three rounds; and every round routes again, so
no net is left without wires.

Run at 8 threads, it placed 715 new cells and took fill from under 1,077
sites, but its first route left 12 router markers and the second router
pass 11 (one cut short and ten shorts, all between (1,735, 478) and (1,763,
493) um, in the coast group), so the stage stopped before any timing. With
the patch's cells at their synthesized sizes the group was too crowded to
route.

Attempt 5
~~~~~~~~~

Commit ``e9ced64`` keeps the setup repair before routing, as attempts 1 to 3
had it, and the sizing rounds after routing.

Run at 8 threads (``make REVISION=base_eco1 THREADS=8 base-eco1-in-place``,
41 minutes), every round routed with no router marker and no antenna fault:

.. list-table::
   :header-rows: 1

   * - Round
     - Cells sized or added
     - Setup, slow corner
     - Hold, fast corner
     - Latest clock arrival against the base
   * - 1
     - 704 placed (the patch and its repair)
     - -2.757 ns
     - +0.023 ns
     - +0.282 ns
   * - 2
     - 252 sized
     - -0.462 ns
     - -0.045 ns
     - not kept
   * - 3
     - 17 sized, hold repair
     - -0.487 ns
     - +0.021 ns
     - +0.323 ns
   * - 4
     - 13 sized
     - -0.126 ns
     - +0.022 ns
     - +0.329 ns

The rounds are timed on the flow's extraction, which has no corner scale on
the capacitance, so their slacks are not sign-off's. No round was signed
off.

After round 4 three endpoints miss setup: ``predictor.coast_ahead``
(-0.126 ns), ``predictor.operand_b[4]`` (-0.086 ns) and
``predictor.coast_count[22]`` (-0.065 ns). The stage ends there, after its
third sizing round, and its ``6_final`` was written and extracted without a
fault. It still misses the level on three counts, so the level stays laid
out in full:

- Setup. The paths left run through gates that have no stronger drive in
  the kit (``sg13g2_o21ai_1`` driving 0.12 pF in 1.15 ns, ``nand4_1``,
  ``a221oi_1``), which the sizing step cannot change and would need a
  buffer. The path into ``operand_b[4]`` starts in the base's own logic: the
  start cell ``_071606_`` (``sg13g2_inv_1``) drives 0.19 pF in 1.22 ns into
  the tap buffer, which the sizing rounds had taken to ``sg13g2_buf_16`` and
  whose larger input loads that start net; sizing taps makes the start paths
  worse.
- Clock insertion. The new ``coast_count`` registers arrive at 3.087 ns and
  the base's ``operand_a[9]`` at 3.077 ns (+0.329 ns against the base),
  over the 3.0 ns limit: the new registers hang on the leaves of the
  operand registers, with the longer leaf wires that the groups' places
  need.
- It was not signed off, and its layout is not the level's.

A further attempt would leave the taps at their size and resize the start
drivers where the stronger cell fits, buffer the single-size gates, and give
the new registers a leaf buffer of their own at each group in place of the
operand registers' leaves. That was not tried.

.. image:: ../doc/images/galium_acq_eco1_in_place_attempt5.png
   :width: 60%

The picture is attempt 5 from (1,150, 300) to (1,950, 1,000) um, written by
``make REVISION=base_eco1 base-eco1-in-place``
(``flow/base_eco1/picture_eco.py``): the 704 new cells in red, the nets
routed again in cyan, the snapshot pair grey. The coast count's group, where
attempt 4's shorts lay, is the dense one to the east below the snapshot
pair.

CI
--

``.ci/run`` passed from a clean clone of commit ``95b62ea`` with an empty
HOME, at the default 8 jobs on an otherwise idle machine, in 1,426 s.
