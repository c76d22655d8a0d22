Base with ECOs 1 and 2
======================

ECO 2 adds the memory test and the spare cells to the base with ECO 1
(specification, Memory test and spare cells). The level is
``galium_acq_eco2``, built with ``REVISION=base_eco2`` and laid out in full on
the base's floorplan database, like the other later levels, because a
station sits at every macro's pins and the spare cells are placed before
global placement.

Bench and model
---------------

``eco/base-eco2-model.patch`` and ``eco/base-eco2-bench.patch`` were written
from the specification and the interface document. The bench's own models of
the three macros take the kit's module names and ports, inject faults from a
package that the bench sets, and fail any read or write in the cycle before,
of or after a change of ``*_BIST_EN``. The memory test run,
``test=mbist,seed=10``, replaces the third random seed, because twelve runs
is the most that sign-off takes and the other two random seeds remain.

Its fault campaign has 14 test runs, each with one fault in each of seven
macros and none in the other seven, so that every macro takes every kind of
fault once: stuck-at 0 and 1, rising and falling transition faults,
inversion and idempotent coupling to the word above or below, and an
address that reaches another word. The fail bits must match the faulty
macros exactly.

.. code-block:: text

   FIGURE mbist_detected_pct 100.0     (98 of 98 injected faults found)

Each check was seen to fail once on bad input: the memory test run fails on
the base with ECO 1's RTL, which has no memory test registers; a stuck-at
fault that the bench is not told of fails the fault-free run; and eleven
copies of the ECO 2 RTL, each with one fault of its own (a start accepted in
the cycle in which control leaves idle, a start accepted in any state,
records taken during a run, ``ENERGY`` answered during a run, done not
cleared, a write in the cycle after the enable rises, 64-bit stations that
never fail, a wrong odd-bit checkerboard, a march one element short, a core
reset that leaves ``MBIST_CTRL`` set, no refusal while busy) each fail the
memory test run. The first four were also run with the RTL's assertions
switched off, and the bench's own checks caught them. The copies and their
logs were scratch work and are not kept.

The start rule of review item M3 is swept: 91 attempts offer a locked record
20 to 110 cycles after the start write. On the ECO 2 RTL the first 41 were
refused with the engine tracking and the other 50 started a run with the
engine idle, switching once, at an offset of 61 cycles.

Weaknesses, all open: one seed and one fault per macro per test run, so no
two faults share a macro; the solid and checkerboard passes are not measured
apart; the ring-reset and core-reset checks of a run, and the refusals while
tracking and while a window is open, were not seen to fail on their own; the
sweep relies on the fixed phase of the two clocks at 7.30 ns; the snapshot
count and the empty capture after a run cannot be seen at the pins and are
checked only in the model.

RTL
---

``eco/base-eco2-rtl.patch`` adds ``acq_mbist`` and its station, the BIST
ports of the wrappers with the assertions of the datasheet's rule, the
registers and the start decision in control. Synthesis gives 57,371 cells and
12,013 flip-flops, 1,001 cells and 319 flip-flops more than the base with
ECO 1 (56,370 and 11,694). By module the controller takes 151 cells and a
station 48 to 69, under the plan's 400 and 80. A run takes 5,128 cycles from
the start's decision to done.

Layout
------

The spare cells went first onto the base with ECO 1's netlist, where
placement and global routing were clean. With the ECO 2 netlist at the
base's density of 0.65 the lane channels placed at 80.0% and 79.9%, over the
level's limit of 78% (``make check-floorplan``):

.. code-block:: text

   FAIL channel N density 80.0 % is over 78 %
   FAIL channel S density 79.9 % is over 78 %

At 0.70, the final revision's density, they placed at 68.6% and 67.4%, but
global routing did not converge. Its overflow sat at both mouths of the
snapshot channel and in the 100 um strip between the snapshot pair and the
east edge, about twice the base with ECO 1's there. The placer had put the
NCO's accumulators, in another run the predictor's multiplier, into that
strip, and with eight spare clusters in the channel about 170 of the
predictor's registers had left it. Three changes were made, one at a time:

.. list-table::
   :header-rows: 1

   * - Change
     - Global route, tracks over the adjusted capacity
     - Edges with more wires than tracks
   * - none, density 0.70
     - 9,099
     - not converged
   * - spare clusters moved out of the snapshot channel and its west mouth, with the NCO region below
     - 8,164
     - 29
   * - spare clusters moved, and a soft blockage over the east strip, without the region
     - 4,199
     - 7
   * - base with ECO 1, for comparison
     - 4,132
     - 0

A region that held the NCO's accumulators where the base with ECO 1 had them
moved the overflow next to the region (45 edges), a density of 0.72 gave 33
edges, 0.65 put the lane channels at 81.7%, a placement without timing
weights failed the routability check, and fewer timing-weighted nets gave
119 edges, so none of these was kept. Lowering the router's Metal3
adjustment to 0.30, more congestion passes and a global route without timing
weights each left 6 or 7 edges.

The residual edges lie at the west mouth of the snapshot channel and beside
the capture macros at the west edge, where the base with ECO 1 has its own
tightest area (134%, against 133% here). The detailed router ended a trial of
that placement with no violation in 2.5 minutes, so this level's global
routing may leave up to 20 such edges (``GRT_EDGE_ALLOWANCE`` in the flow's
settings), and the detailed routing stage still fails on any violation. The
committed layout's three global routes left 11, 11 and 13 edges. A placement
of the same netlist with the blockage drawn 1 um differently left 59 edges,
and the detailed router did not converge on it (44 to 128 violations after
seven minutes), so the result depends on the placement more than the
allowance suggests.

The macro clock lead: ``scripts/check_clocks.tcl`` now times each BIST clock
pin against the registers of its BIST inputs. The clock tree takes its lead
from latencies set on the functional clock pins only, so the 22 BIST clock
pins lead their station registers by -0.062 to 0.174 ns against the 0.7 ns
budget. A tree that took the lead on all 44 pins moved a leaf buffer of the
predictor's register file 420 um from its clock gate, and with a buffer
inserted for the gate's clock slew, insertion reached 3.657 ns and hold
-0.055 ns. That attempt was dropped, the miss stands in ``signoff/pending``,
and hold at the BIST inputs is met by repair and signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - band, channel N, channel S, snapshot channel, placed
     - 65.2%, 73.9%, 73.1%, 43.3%
     - ``make check-floorplan``
   * - the same, routed
     - 68.0%, 77.4%, 77.8%, 47.0%
     - ``make check-floorplan CHECK_DEF=build/galium_acq_eco2/6_final.def``
   * - setup, hold in the flow's last report
     - +0.334 ns, +0.012 ns
     - ``reports/6_final_timing.rpt``
   * - detailed routing
     - 0 violations
     - ``logs/5_3_route.log``
   * - clock insertion, slow corner
     - 2.850 ns
     - ``make check-clocks``
   * - least macro lead, functional clock pins
     - 1.004 ns
     - ``make check-clocks``
   * - scan
     - 12,101 flip-flops on 8 chains, 88 of them spare
     - ``make scan-check``
   * - utilization
     - 52.4% synthesized, 58.8% routed
     - ``make utilization``
   * - pins against the base
     - 309 pins, 0 differences
     - ``make check-pins``

The flow's last report reads the flow's own extraction, which has no corner
scale on the capacitance, so its setup slack is about 0.2 ns better than
sign-off's +0.118 ns below.

``make check-views`` fails: timed from the hand-off views, the functional
mode at the slow corner has hold -0.011 ns (setup +0.118 ns). The typical and
fast corners pass (hold +0.032 and +0.017 ns).

.. image:: ../doc/images/galium_acq_eco2_routed.png

The picture is drawn from the routed DEF by ``flow/picture.tcl`` at a width
of 800 pixels.

Sign-off
--------

The level's whole sign-off, ``signoff run signoff/galium_acq_eco2.toml -j 4
--record`` on the layout above, took 94 minutes beside the release run of the
earlier levels and CI. It fails on hold at the slow corner alone:

.. code-block:: text

   FAIL  slack        37 of 39 items passed, 3409 s
           fail hold/func/slow_1p08V_125C: -0.01094 ns (at least 0), nco.rate_acc[7]$_DFFE_PP0P_/Q to lane[1].unit.sample_index[4]$_DFF_P_/SCD; 9 of 25551 endpoints miss, by 0.05993 ns in all
           fail hold/shift/slow_1p08V_125C: -0.010898 ns (at least 0), nco.rate_acc[7]$_DFFE_PP0P_/Q to lane[1].unit.sample_index[4]$_DFF_P_/SCD; 9 of 25551 endpoints miss, by 0.05947 ns in all
   PASS  mutants      2 of 2 items passed, 5547 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL galium_acq_eco2 (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

The nine endpoints are registers of lane 1 (scan data pins and sample
registers), whose gated clock arrives late at the slow corner; the flow
repairs hold at the fast corner and did not reach them. Both rows stand in
``signoff/pending``. The fix is a hold ECO on the routed database, which has
not been run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - +0.118 ns
   * - hold slack, fast and typical corners
     - +0.017 ns, +0.032 ns
   * - hold slack, slow corner
     - -0.011 ns (9 endpoints)
   * - power at the workload
     - 44.5 mW
   * - static IR drop
     - 0.111%
   * - synthesized cells
     - 57,357
   * - coverage, lines and branches
     - 99.23%, 99.03%
   * - mutants, all and control
     - 28 of 30, 17 of 20
   * - ``bench_mbist_detected_pct``
     - 100
   * - pins, outline (frozen)
     - unchanged; cells_moved 55,249

Mutant survivors: 22 (``lane[0].unit.read_issue`` never reset), 28 (one odd
bit of lane 1's station compare stuck at 1, which no injected fault reaches,
since the campaign puts one fault on one bit of each macro), 90
(``nco.derot_valid`` never reset), 91 and 105 (lane gate and window logic).
None has a better test yet.

The run's power and IR drop are those of the workload. The memory test run's
own power and static IR drop, which the plan asks for, were not computed.
