ECO 1: late first window
========================

ECO 1 adds the live-count term of the coast target test (*K* = 256), the lost
exit for a restored state far ahead and the frame length held per predictor
command to the final revision (specification, Coast entry). The RTL, model
and bench changes are ``eco/eco1-rtl.patch``, ``eco/eco1-model.patch`` and
``eco/eco1-bench.patch``. Synthesized again, the ECO 1 RTL has 59,849 cells,
12,187 of them registers: 38 registers more than the final revision
(``predictor.coast_count``, ``flag_check``, ``first_test``, ``coast_lost`` and
``frame_len_q``).

Bench
-----

The twelve runs of the ECO bench pass on the ECO RTL. The eleven runs that the
ECO does not touch choose the same frames as on release 1.0: every handoff
record and every window arm sample was compared. In the twelfth run the
stale-word part moves as expected and the other parts choose the same frames.
The same bench on release 1.0's final RTL fails its twelfth run. The
late-window part, run alone there (``+test=late_window +seed=13``), fails so:

.. code-block:: text

   [203903.6 ns] check failed: window armed at sample 27884, model arm point 29872
   [224299.8 ns] check failed: 2048 frames behind: window still open at sample 30682, 300 after the model's window
   [224299.8 ns] check failed: 2048 frames behind: no handoff by sample 30682
   [532235.7 ns] check failed: window armed at sample 42155, model arm point 44203

The released stale-word stimulus of ``test=interpolation,seed=12`` gives,
before and after the ECO:

.. list-table::
   :header-rows: 1

   * - Search
     - Release 1.0
     - ECO 1
   * - first
     - frame 11, armed at sample 23,984, 228 samples after its arm point; lowest offset 100, peak at offset 100, fractions 0 and 0
     - frame 12, armed at its arm point 25,804; lowest offset 0, peak at offset 100, fractions 0 and 293
   * - second
     - frame 18, armed 188 samples late; lowest offset 60, peak at offset 61, fractions 0 and 288
     - frame 20, on time; lowest offset 0, peak at offset 61, fractions 0 and 292

The second-coast case added to ``test=records,seed=7`` (L = 2,660, look-back
63, timeout 15, four headers, search limit 15) chooses frame N+91 after 153
predictions on both RTLs, N being the frame of the last locked record.

Each new check was seen to fail on a bad copy: *K* = 0, a loop jump that
reads the first term only, the operand mux reading the live frame length,
the lost test removed, the assertion inverted, and model copies without the
second term, with the first test a cycle late, or without the lost rule. The
failing lines are kept with the bench's working copy history and are not
repeated here.

Weaknesses found on the way:

- The bench lands the frame-length writes in the cycles of a pass by a
  measured ring-to-core latency (61 core cycles at the bench's clock phase). It
  cannot see the landing at the pins; the outcome is checked against the
  model instead.
- A failing RTL assertion makes the simulator exit with an error while the
  bench still prints BENCH PASS. Sign-off reads both.
- The model starts a timeout coast after a handoff about five samples before
  the RTL does; it matters only within five samples of the 256-sample margin.
- E3's second coast lies only 8 samples beyond the 2,048-sample rule, so a
  change of 9 samples in the timeout or handoff pipeline would move both RTLs
  to N+92.
- The 12 runs take about 60 s of simulation together on this machine (release
  1.0: 52 s), over the 40 s that sign-off asks of a bench.
- Mutant 108 of the base (``rtl/acq_peak.sv:39``, the peak's ``valid`` never
  reset) shows at no pin: control, its only reader, is reset with it and has
  left idle long before a stale ``valid`` could matter. A new step of the
  resets run resets the core while the peak's result is valid and checks
  outputs, status and the peak registers; it catches a copy whose peak result
  registers lose their reset, but not mutant 108. Whether sign-off counts 108
  as set aside or survived depends on whether its proof ends within its time
  limit (a run here: set aside, control 17 of 20).

In place on the routed database
-------------------------------

The plan was a functional ECO on the final revision's routed and filled
database: ``flow/eco1/5_5_eco.tcl`` adds the patch logic
(``flow/eco1/patch_logic.sv``, synthesized on its own), takes fill out only
under the new cells, joins the new registers to the nearest core clock
leaves, resets and scan enables with room and to one scan chain, and routes
only the touched nets. It finds the coast entry as the enable of the entry
count register and the frame length nets of the operand mux by the registers
that their gates reach. The attempts, each on the previous one's findings:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - cells at the mean of all pins on their nets; fill taken out in windows
     - legalization failed: 21 registers of 16.8 um found no gap, since fill lies in narrow gaps
   * - 2
     - each cell takes the nearest run of adjacent fill wide enough for it
     - 90 router markers after 64 iterations, in the band's most crowded part near (1,400, 790) um
   * - 3
     - cells drawn to the drivers they read and the pins they drive, not to every load
     - 43 markers
   * - 4
     - that pull eight times stronger; a second detailed route for the last markers
     - routed clean, but setup -42 ns: the stage had not set the signal layers, and patch nets detoured 20 times their length
   * - 5
     - layers set; the patch reads start nets through buffers; timing repair of the patch alone before routing
     - 167 markers, 900 nets in the incremental route
   * - 6
     - cells kept in three groups (frame length beside the operand mux, lost exit beside the control state, the rest beside the predictor's distance and flag registers)
     - routed clean, setup -3.98 ns
   * - 7
     - repair on extracted wires with every start cell and net held, and the patch synthesized for under 2 ns of logic
     - routed clean, setup -3.36 ns by the flow, -3.313 ns by sign-off

A sign-off run of attempt 7's layout (``--only frozen,timing``, from a
configuration kept out of the repository) read:

.. code-block:: text

   FAIL  slack   setup/func/slow_1p08V_125C: -3.3132 ns (at least 0), predictor.coast_count[14]$_DFFE_PP0P_/Q
                 to predictor.flag$_DFFE_PP0P_/D; 20 of 25078 endpoints miss, by 13.37 ns in all
   FAIL  clocks  slew/func/typ_1p20V_25C: 207.16 ps (at most 150), predictor.coast_count[8]$_DFFE_PP0P_/CLK; 5 of 12187 pins over
   ERROR frozen  ... Cannot add cell `\eco1_read_0' because a signal with the same name was already created
   FAIL  parasitics  39 of 76156 loaded nets have no or partial parasitics: eco1_read_0, eco1_read_1, ...

The setup misses are the patch's own paths: the distance register and the
live count meet in a 24-bit comparison beside the snapshot pair, where the
wires across the band's busiest rows cannot be shortened without moving
start cells, and repair with every start cell held gained 0.6 ns. The clock
pins over the limit are new registers hung on leaves far from them. The
frozen and parasitics errors come from a naming fault of the stage (its read
buffers take the same name as their nets), which a next attempt would
correct, but it would not change the timing. Worst paths of the flow's own
timing, before (the final revision as released) and after (attempt 7). The
flow's extraction has no corner scale on the capacitance, so its slacks are
not sign-off's: on the final revision it reads setup about 0.2 ns better
(final revision layout record), and on attempt 7 it reads -3.358 ns where
sign-off reads -3.313 ns.

.. code-block:: text

   final revision, setup at the slow corner
     lane[1].unit.lower_im[1]$_DFF_P_/Q       lane[1].unit.energy[27]$_DFF_P_/D       0.271 ns
     lane[6].unit.lower_re[0]$_DFF_P_/Q       lane[6].unit.energy[26]$_DFF_P_/D       0.288 ns
     lane[6].unit.lower_re[0]$_DFF_P_/Q       lane[6].unit.energy[25]$_DFF_P_/D       0.332 ns
     predictor.operand_b[17]$_DFFE_PP0P_/Q    predictor.multiplier.sum_q[43]$_DFF_P_/D 0.334 ns
     lane[1].unit.lower_re[1]$_DFF_P_/Q       lane[1].unit.energy[25]$_DFF_P_/D       0.351 ns
   in place, attempt 7, setup at the slow corner
     predictor.registers[24][12]$_DFFE_PP0P_/Q predictor.flag$_DFFE_PP0P_/D            -3.358 ns
     predictor.registers[24][1]$_DFFE_PP0P_/Q  predictor.coast_lost$_DFFE_PP0P_/D      -2.267 ns
     control.timeout_count[1]$_DFFE_PP0P_/Q    predictor.coast_count[17]$_DFFE_PP0P_/D -0.746 ns
     control.timeout_count[1]$_DFFE_PP0P_/Q    predictor.coast_count[22]$_DFFE_PP0P_/D -0.722 ns
     control.timeout_count[1]$_DFFE_PP0P_/Q    predictor.coast_count[23]$_DFFE_PP0P_/D -0.659 ns
   hold at the fast corner, both: 0.005 ns (dft.bin_re[24] to lane[1].unit.sample_re[9]) and the same four next

.. image:: ../doc/images/galium_acq_final_eco1_in_place_region.png
   :width: 45%
.. image:: ../doc/images/galium_acq_final_routed.png
   :width: 45%

The first picture is attempt 7's layout from (1,850, 380) to (2,250, 780) um,
where the predictor group of the patch stands above the snapshot pair; the
second is the whole final revision.

The in-place change did not close after these attempts, so the ECO level is
laid out in full on the base's floorplan, as the final revision is, with the
base's pins and outline held by the sign-off's frozen table. The in-place
stage stays as ``make REVISION=eco1 eco1-in-place`` for this record; it is
not signed off.

Laid out on the base's floorplan
--------------------------------

The ECO level is built as the final revision is (``make REVISION=eco1
gds``): the ECO 1 netlist in the base's outline, rows, macros, pins and grid,
taken over from the base's grid database and compared with it before
placement. Two settings differ from the final revision's, each for a cause
seen in this run:

- Placement density 0.72. At the final's 0.70, and again at 0.68, global
  routing left two gcell edges over at both mouths of the snapshot channel
  (capacity 22, usage 30, at about (1,415, 725) and (2,100 to 2,180, 725) um).
  At 0.72 none was over.
- Setup margin of the repair on routed wires 0.55 ns instead of 0.2 ns. With
  0.2 the flow read +0.254 ns and sign-off -0.202 ns on six endpoints of the
  predictor's operand path (``predictor.uop[21]`` to ``operand_b[11]``), the
  path that carries the final revision's smallest slack. With 0.55 the flow
  reads +0.375 ns.

Sign-off of ``galium_acq_final_eco1`` (``build/signoff/eco1_full``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  antenna      1 of 1 items passed, 124 s
   PASS  placement    3 of 3 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  bench        16 of 16 items passed, 205 s
   PASS  grid         7 of 7 items passed, 215 s
   PASS  crossings    7 of 7 items passed, 237 s
   PASS  frozen       4 of 4 items passed, 303 s
   PASS  parasitics   3 of 3 items passed, 318 s
   PASS  electrical   19 of 19 items passed, 319 s
   PASS  corners      12 of 12 items passed, 320 s
   PASS  slack        39 of 39 items passed, 321 s
   PASS  coverage     3 of 3 items passed, 466 s
   PASS  constrained  19 of 19 items passed, 499 s
   PASS  clocks       16 of 16 items passed, 499 s
   PASS  exceptions   3 of 3 items passed, 499 s
   PASS  sdc          21 of 21 items passed, 499 s
   PASS  power        4 of 4 items passed, 708 s
   PASS  lvs          12 of 12 items passed, 821 s
   PASS  routing      6 of 6 items passed, 911 s
   PASS  macros       15 of 15 items passed, 924 s
   PASS  rtl          7 of 7 items passed, 995 s
   PASS  drc          3 of 3 items passed, 1167 s
   PASS  ir           2 of 2 items passed, 1358 s
   PASS  mutants      2 of 2 items passed, 1986 s
   PASS  gatesim      24 of 24 items passed, 2300 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL galium_acq_final_eco1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Figures: setup +0.197 ns, hold +0.012 ns, power 45.7 mW, IR drop 0.111%,
coverage 99.27% and 99.03%, mutants 29 of 30 and 17 of 20, 59,835 synthesized
cells by sign-off's count. The frozen check holds ports, pins, pin order and
outline against the base's routed DEF and passed; against that start it
counts cells_added 20,972, cells_removed 15,724, cells_resized 36,226,
cells_moved 53,986 and nets_rerouted 83,388, since the whole layout is new.
The only failure is ``record``: ``runs/signoff.csv`` has no row for this level
yet, which a run with ``--record`` writes.

Worst paths of the flow's own timing on the ECO level (``make REVISION=eco1
worst-paths``), against the final revision's above. They are read on the
flow's extraction, without sign-off's corner scale on the capacitance, and
sign-off's worst setup slack of the level is +0.197 ns:

.. code-block:: text

   setup paths at the slow corner
     lane[2].unit.window_base[0]$_DFFE_PP_/Q          lane[2].unit.magnitude_valid$_DFF_PP0_/D           0.375 ns
     lane[4].unit.sample_index[1]$_DFF_P_/Q           lane[4].unit.magnitude_valid$_DFF_PP0_/D           0.547 ns
     interpolator.step[4]$_DFFE_PP0P_/Q               interpolator.timing_class[1]$_DFFE_PP0P_/D         0.555 ns
     predictor.uop[17]$_DFFE_PP0P_/Q                  predictor.operand_b[11]$_DFFE_PP0P_/D              0.565 ns
     interpolator.step[4]$_DFFE_PP0P_/Q               interpolator.freq_class[0]$_DFFE_PP0P_/D           0.572 ns
   hold paths at the fast corner
     lane[0].unit.max_energy[28]$_DFFE_PP0P_/Q        peak.lane_energy[0][28]$_DFF_P_/D                  0.012 ns
     lane[0].unit.sample_index[14]$_DFF_P_/Q          lane[4].unit.sample_index[14]$_DFF_P_/SCD          0.025 ns
     lane[0].unit.sample_index[23]$_DFF_P_/Q          lane[7].unit.upper_old[7]$_DFF_P_/SCD              0.026 ns
     lane[6].unit.pin_data[26]$_DFF_P_/Q              lane[7].unit.pin_data[2]$_DFF_P_/SCD               0.030 ns
     lane[6].unit.new_sum[31]$_DFF_P_/Q               lane[7].unit.max_offset[4]$_DFFE_PP0P_/SCD         0.037 ns

The project's own checks on the ECO level:

.. code-block:: text

   check_clocks: pass   insertion core_clk 2.953 ns (limit 3.0), smallest macro lead 0.934 ns
   XCHECK PASS
   SCAN PASS            8 chains, the 38 new registers among them
   LATENCY handoff 1 ... total 94 (all 8 handoffs of the workload run)
   utilization          synthesized 53.8 %, routed 59.9 %
   floorplan check: passed, band 67.3 %
   check_views: pass    func slow: setup 0.197 ns, hold 0.144 ns
   compare_pins: 309 pins in build/galium_acq/views/galium_acq.lef, 309 in build/galium_acq_final_eco1/views/galium_acq.lef, 0 differences

Recorded sign-off run
---------------------

The whole sign-off was run again on the same layout with ``--record``
(``signoff run signoff/galium_acq_final_eco1.toml -j 8 --record``, 44 minutes).
Every check passed with the same figures as above, and the run wrote its 15
main figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 398 s
   PASS  slack        39 of 39 items passed, 540 s
   PASS  mutants      2 of 2 items passed, 2378 s
   PASS  gatesim      24 of 24 items passed, 2641 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS galium_acq_final_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Its ``frozen`` figures, against the base's routed DEF: cells_added 20,972,
cells_removed 15,724, cells_resized 36,226, cells_moved 53,986,
nets_rerouted 83,388. The release run compares its own figures with this
row (``record``).
