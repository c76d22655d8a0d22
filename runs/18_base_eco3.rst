Base with ECOs 1 to 3: metal-only ECO
=====================================

ECO 3 refuses a memory test start while a replay is active (specification,
Memory test start during a replay). The RTL change is one term of
``mbist_start`` in the control unit and two assertions
(``eco/base-eco3-rtl.patch``). The layout change is made in metal only on
the routed and filled DEF of the base with ECOs 1 and 2, by
``make REVISION=base_eco3 metal-eco`` (``flow/base_eco3/6_1_metal_eco.tcl``).

The bench case
--------------

The new case is the replay rule part of ``test=replay,seed=3``, written from
the specification. A handoff starts a replay that the demodulator holds
(``replay_tready`` low), a locked record far ahead of the sample count and
an unlocked one follow, and the coast ends as lost at its first test, with
control back in idle while the replay still owes its last beats. Then bit 0
of ``MBIST_CTRL`` is written. The same bench applied to the sources of the
base with ECOs 1 and 2 fails there:

.. code-block:: text

   [1506481.2 ns] check failed: start during a replay: MBIST_STATUS 00000001, expected 00000004
   [1511241.2 ns] check failed: refused start, after a ring reset: MBIST_STATUS 00000001, expected 00000004
   [1514761.2 ns] check failed: after the replay, after a ring reset: MBIST_STATUS 00000001, expected 00000000
   [1519481.2 ns] check failed: start after the replay's last beat: MBIST_STATUS 00000005, expected 00000001
   ... BENCH FAIL: 10 checks failed in replay

The start is accepted (busy) where the rule refuses it. None of the effects
that the plan expected showed in that run: no assertion of the datasheet's
rule at the capture macros fired, the held beats were correct, and
capture's restart at the run's end met no replay read. Every coast entry
truncates a replay, and a truncated replay reads no more memory, so in idle
it owes only the one or two beats held in its registers. No path from a
handoff back to idle that skips the coast entry was found. The fix still
makes the rule hold, and the hazard is smaller than the plan described.

With ECO 3 the case passes: the start during the held replay is refused and
the refused flag holds, and after the replay's last beat a new start runs to
done. The part also has a ring reset and a core reset in each of its four
parts (replay held before the write, after the refused start, after the last
beat, during the accepted run), and a sweep that takes the last beat at four
offsets from the write's launch. The outcome changes once, from started to
refused, with the last beat at offset 61, the latency that the record sweep
of ``test=mbist,seed=10`` finds for the idle exit.

The model refuses a start while its replay queue still holds a packet, which
the bench empties when it takes the beat with ``replay_tlast``. The model
cannot place that beat itself, so this rests on the bench.

Mutant 28 of the base with ECOs 1 and 2 (one bit of lane 1's odd compare
stuck at 1) now has a test: ``test=mbist,seed=10`` ends with 64 memory test
runs, each with one stuck-at fault in every macro on the same bit, stuck at
0 for bits 0 to 31 and at 1 for bits 32 to 63. Every bit position of every
32-bit macro is walked with both values, and every bit of the two 64-bit
snapshot macros with one. The mutant, applied by hand to every 32-bit
station, failed the walk's run 23 with 12 faults missed.

Bad copies that the new checks were seen to fail on:

.. list-table::
   :header-rows: 1

   * - Bad copy
     - Failed check
   * - sources of the base with ECOs 1 and 2, bench patch only
     - the refusal and ring reset checks above
   * - ECO 3 RTL refusing one cycle after the last beat
     - sweep: switched at offset 60, expected once at 61
   * - ECO 3 RTL whose ``replay_active`` survives a core reset
     - the core reset part: the new start is refused
   * - mutant 28 by hand on every 32-bit station
     - walking run 23, 12 faults missed
   * - model of the base with ECOs 1 and 2 beside the ECO 3 RTL
     - start during a replay: MBIST_STATUS 00000004, model 00000001

Five smaller checks of the part were not seen to fail: "replay no longer
held", "held replay not ended as truncated", "last beat offered and taken",
"start write at ring cycle" and "replay beats after the reset". A later bad
copy whose control never raises ``replay_truncate`` at a coast entry passed
``test=replay,seed=3``, so the truncation check was still not seen to fail
there; why the replay still ended as the check expects was not looked into.

Every other run gives the lines of the base with ECOs 1 and 2 apart from the
line number of ``$finish``; ``test=replay,seed=3`` and ``test=mbist,seed=10``
differ only by the new parts' lines and the summary counts that they add to.
The ``mbist_power`` test gives the same window (``mbist_run_start_ns 1081``,
``mbist_run_end_ns 40241``). The 12 runs took 38.8 s together in the
last sign-off run of the bench, against sign-off's guideline of 40 s, and
40.1 s and 44.4 s in two earlier runs, all with other work on the machine.

Finding the change
------------------

Synthesis put the start decision into four cells. The rise register of
``MBIST_CTRL`` feeds a NAND3 with control's idle term and the busy flag, a
NOR2 adds the stay-in-idle term, and its output net is the start alone, read
by one inverter that fans out to the controller, the refused flag and the
kept flag. The stage traces that chain from the register names and fails if
any step differs:

.. code-block:: text

   start decision: _066633_ -> remap24962 -> net24372 -> remap24963 -> _035682_
   refused flag term: _085214_
   replay idle: _000959_ from _046283_
   gate: spare_38_mux2_2_1 at 1132800 1084860, 1080.1 um to the start driver, the start inverter and the replay idle inverter
   buffer: spare_35_buf_4_0 at 533760 1088640, 127.7 um from the replay idle inverter

A spare MUX2 between ``net24372`` and the inverter gives the new start,
``replay idle ? start : 0``, with ``A0`` left on its own tie low. The refused
flag reads the inverted start with the rise, so a rise during a replay now
sets it. The only replay signal is capture's ``replay_active`` register and
its inverter, about 600 um west of the gate, so a spare buffer beside the
inverter drives the long wire. Gating at other points was looked at first and
left aside because the nets that would have been routed again (the inverter's
output, the rise register's net, the busy inverter's net) have wires on
Metal4 and Metal5, which would have added masks.

Routing in metal only
---------------------

The router moves other nets when it may, so in a scratch session every net
but the six changed ones becomes special, its wires, vias and the router's
patches (74,959 taken from the DEF text) becoming fixed shapes. The six nets
are then routed on Metal2 and Metal3 alone:

.. code-block:: text

   nets routed again: _000959_, net24372, spare_35_low_4, spare_38_low_1, eco3_mbist_start, eco3_replay_idle
   held: 72847 nets, 1353593 shapes
   router markers: 0
   antenna violations on the changed nets: 0

``flow/base_eco3/eco_def.py splice`` then replaces the six nets' entries in
the start DEF and adds the two new ones, so every other net keeps its text.
The picture shows the two cells in red and the six nets in cyan
(``doc/images/galium_acq_eco3_metal_eco.png``).

Sign-off's frozen check against the start's routed DEF, with the layers from
Via3 up held:

.. code-block:: text

   PASS  frozen       14 of 14 items passed
           pass base_layers: 0 changes
           pass clock_tree: 0 changes
           pass layer/Via3 ... layer/TopMetal2: 0 changes (8 layers)
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

A copy of the table that held Metal1 to Metal3 instead failed on all five, as
expected: 4 changes on Metal1 and Via1 (only the pads of new and removed Via1
cuts) and 6 on Metal2, Via2 and Metal3. The masks that change are therefore
Metal1, Via1, Metal2, Via2 and Metal3.

Timing
------

``flow/base_eco3/eco_timing.tcl`` times the functional mode at the slow,
typical and fast corners on the views' extraction, scaled by corner as
sign-off scales it. Before routing it reads the start's own parasitics with
the six nets left out and estimated from placement at the same scales; after
routing it reads the extraction of the spliced DEF. On the start's layout it
gave exactly sign-off's figures (setup +0.0567 ns, hold +0.0101, +0.0493 and
+0.0183 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base with ECOs 1 and 2
     - ECO 3, estimated
     - ECO 3, routed
   * - setup through the start inverter, slow
     - +1.211 ns
     - +1.105 ns
     - +0.551 ns
   * - hold through the start inverter, slow and fast
     - +1.129, +0.405 ns
     - +1.078, +0.353 ns
     - +1.587, +0.527 ns
   * - setup through the replay idle buffer, slow
     -
     - +4.046 ns
     - +3.409 ns
   * - worst setup, slow
     - +0.057 ns
     - +0.057 ns
     - +0.057 ns
   * - worst hold, slow, typical, fast
     - +0.010, +0.049, +0.018 ns
     - the same
     - the same

The timing script fails on any endpoint under 0 and on a named pin that no
path crosses. Given a copy of the constraints with a 7.00 ns period and the
unused spare ``spare_38_mux2_2_0/X`` among the pins, it failed on both
(setup -0.2433 ns at the slow corner, and no path through the unused pin at
each corner and check). The stage's trace failed as it should when given the
changed DEF as its start (``net24372: expected one load of kind
sg13g2_inv_*``).

The estimate missed the routed start path by 0.55 ns, because the start now
runs about 120 um west to the gate and back and the placement estimate does
not see the detour's layer changes. The level's worst paths are those of the
base with ECOs 1 and 2 and do not pass the change.

Checks of the level
-------------------

The level's own checks, on the routed DEF (no placement of its own):
``check-views`` (func and shift, the same slacks as above), ``check-pins``
(0 differences from the base's LEF), ``check-floorplan`` and
``check-clocks`` (the same arrivals as the base with ECOs 1 and 2, insertion
2.842 ns), the four-state check, the scan shift through all 8 chains (12,101
flip-flops), latency (70 cycles) and ``utilization`` (58.8% routed).

The routed netlist was proved equal to the RTL with ECOs 1 to 3 synthesized
again (``make REVISION=base_eco3 equiv EQUIV_NETLIST=build/galium_acq_eco3/6_final.v``,
equivalent, exit 0). Given the netlist of the base with ECOs 1 and 2 against
the same RTL, and the new netlist against the RTL of the base with ECOs 1 and
2, the check ended inconclusive with exit 2 both times, so make failed; it
found no trace of the difference in either case.

A sign-off run of the layout checks alone passed all 21 of them (structure,
equiv, rtl, crossings, placement, macros, grid, routing, antenna, ir, drc,
lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, frozen).

Sign-off
--------

The whole sign-off with ``--record`` ran in a clean clone of the repository
at ``02cbebf``, whose layouts of the base, the base with ECOs 1 and 2 and
this level were built from an empty build folder (27 minutes) and
fast-forwarded to ``3e754c7`` before ``make REVISION=base_eco3
prepare-revision`` and the sign-off ran. The commits between change the
bench, the model, documents and the preparation's steps, and no input of
the layout. The clone's ``6_final.def`` and ``6_final.v`` equal those of the
working build byte for byte (its GDS differs in the header's date only), and
so does the rebuilt ``6_final.def`` of the base with ECOs 1 and 2.

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 559 s
   PASS  slack        39 of 39 items passed, 630 s
   PASS  bench        16 of 16 items passed, 694 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 859 s
   PASS  drc          3 of 3 items passed, 1945 s
   PASS  mutants      2 of 2 items passed, 3065 s
   figures: bench_sample_rate_msps=136.99 bench_handoff_cycles=70 bench_mbist_detected_pct=100 synth_cells=57384
     power_mw=44.474 setup_slack_ns=0.056666 hold_slack_ns=0.010056
   SIGNOFF PASS galium_acq_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

A first attempt stopped in the preparation, because the equivalence check
needs the level's synthesis, which its layout does not run; the preparation
now runs it (``3e754c7``). The sign-off then took 57 minutes at ``-j 7``. Coverage is 99.23% of lines and 99.03% of
branches, mutants 29 of 30 and 17 of 20 control (survivors 22, 90, 91 and
105, those of the base with ECOs 1 and 2 without 28), power 44.5 mW and the
static IR drop 0.111%. The memory test's fault run found 98 of 98 faults.
The 16 figures are in ``runs/signoff.csv``.

Not run: the power and IR drop of a memory test run for this level (the
cells and their activity are those of the base with ECOs 1 and 2, whose run
gave 124.4 mW), and the release run (release 1.4).
