ECO 1 in the base
=================

ECO 1's function (second term of the coast target test with *K* = 256, lost
exit, frame length held per command) is brought to the base revision as the
level ``galium_acq_eco1`` (``make REVISION=base_eco1``). Its sources are the
base's with ``eco/base-eco1-rtl.patch``, ``eco/base-eco1-model.patch`` and
``eco/base-eco1-bench.patch`` applied; the base's own RTL, scripts and
database are unchanged, and the base rebuilds as released.

RTL
---

The patch is ECO 1's, shaped for a change on a routed layout, so every path
that it adds starts at a register:

- The second term's bit ``predictor.coast_ahead`` is taken while the flag
  step (word 77) executes, from the old distance plus the latched frame
  length less the live count, and the flag takes it in the next cycle, before
  the loop's jump (word 80) reads it. The microcode is unchanged.
- ``control.pred_coast_start`` and ``nco.sample_strobe`` register the coast
  entry and the sample strobe beside their drivers. They reach the live count
  together one cycle late, so in every cycle from the second after the entry
  the sample index is *E* + *n* + *v* (specification, Coast entry).

Synthesized again, the level has 56,370 cells and 11,694 registers, 426 cells
and 41 registers more than the base (55,944 and 11,653 from the same script).

Bench and model
---------------

The model is ECO 1's, with the base's second term reading the live count two
cycles behind the sample count of the test. The bench checks every window
arm at the pins against the model's arm point, ends the records run with the
E3 second-coast case, and adds a twelfth run, ``test=late_window,seed=12``:
records 2,048, 226, 246 and 251 frames behind the sample count, two coasts
226 frames behind whose last test has exactly 256 and 255 samples of lead, a
record one frame ahead, a record 2\ :sup:`23` - 4,000 samples ahead from track
and from idle, and a frame-length write landing in each of the eight cycles
of the fourth prediction pass. The model's new case ``engine_behind.txt``
holds the 256 and 255 boundary with samples flowing.

On the base as released the late-window run fails. The simulator stops at the
RTL's ``seed_on_time`` assertion first, since a late window's seed is applied
after its sample. With that assertion held off in a scratch copy of the
bench, its own lines are:

.. code-block:: text

   [203903.6 ns] check failed: window armed at sample 27884, model arm point 29872
   [224299.8 ns] check failed: 2048 frames behind: window still open at sample 30682, 300 after the model's window
   [224299.8 ns] check failed: 2048 frames behind: no handoff by sample 30682
   [532235.7 ns] check failed: window armed at sample 42155, model arm point 44203
   +part=ahead
   [178324.4 ns] check failed: far ahead from track: status 0010 one frame after the coast entry, not lost in idle
   [210940.8 ns] check failed: far ahead from idle: status 0010 one frame after the coast entry, not lost in idle
   +part=length
   [83745.6 ns] check failed: window armed at sample 11424, model arm point 11440
   [504758.5 ns] check failed: window armed at sample 9372, model arm point 11435

With the ECO every part passes: the far-ahead coasts reach the lost status,
idle, 147 samples after the entry, and all 15 arms of the run are on the
model's arm point. The twelve runs take 21.9 s of simulation in sign-off
(``build/signoff/bench_beco1``), within its 40 s.

The eleven runs of the base's bench choose the same frames on the base as
released and with the ECO: printed with ``+frames``, the 324 window-arm
samples and 92 handoff records of both, with their times, are identical. The
E3 second coast (L = 2,660, look-back 63, timeout 15, four headers, search
limit 15, a detection that the demodulator does not lock) takes 153
predictions and chooses frame N+91 on both RTLs:

.. code-block:: text

   [3897506.5 ns] second coast: 153 predictions, first window at frame N+91, 32 samples past the entry rule

Each new check was seen to fail on a scratch copy:

.. list-table::
   :header-rows: 1

   * - Copy
     - First failing line
   * - RTL, *K* = 0
     - ``window armed at sample 72880, model arm point 74928`` (226 frames behind, lead 255)
   * - RTL, *K* = 850
     - ``226 frames behind: no window end by sample 45018, 300 after the model's window``, and in the records run ``window armed at sample 429097, model arm point 426437`` (N+92)
   * - RTL, lost test removed
     - ``far ahead from track: status 0010 one frame after the coast entry, not lost in idle``
   * - RTL, operand mux reading the live frame length
     - ``window armed at sample 142496, model arm point 142512`` (write in cycle 0)
   * - RTL, plain register stage after the comparison (P1)
     - the ``seed_on_time`` assertion; with it held off, ``2048 frames behind: window still open at sample 30682, 300 after the model's window``
   * - model without the second term
     - ``2048 frames behind: model window centre 13744, expected frame 14 at 30128``
   * - model with the live count a cycle early
     - ``226 frames behind, 255 ahead: model window centre 73136, expected frame 36 at 75184``
   * - model with *K* = 850
     - ``second coast window centre 421373, expected frame 157 at 418713``

These bench figures are from runs on the patches before the model's timeout
entry after a handoff was moved to the RTL's cycle, except the E3 line and
the simulation time, which are from ``build/signoff/bench_beco1`` on the
committed patches. The move shifts E3's margin from 36 to 32 samples and
changes no chosen frame.

In place on the routed database
-------------------------------

``flow/base_eco1/5_5_eco.tcl`` (``make REVISION=base_eco1
base-eco1-in-place``) starts from the base's routed and filled database.
``flow/base_eco1/patch_cells.py`` finds the changed registers by simulating
the resynthesized netlist and the base's on the same random states, and
copies their cones down to nets that the layout already holds; the operand
mux's frame-length inputs are rewired to ``command_frame_length`` in place.
The stage then places the cells by query, one tap buffer beside each driver
that the patch reads (``eco1_tap_N`` on ``eco1_tap_net_N``), joins each new
register to the nearest core-clock leaf with room and to its nearest scan
chain, removes fill only under the new cells, legalizes them with every start
cell locked, sets the signal layers, routes only the nets whose pins changed,
repairs antennas, puts fill back and connects supplies. After each route it
extracts the whole layout, times it at both corners and compares every clock
pin's arrival with the base's.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - groups at the registers that they read, local density capped at 70%
     - setup -3.0 ns before routing (28 gate levels from ``registers[24][2]`` to ``coast_ahead``); 25 router markers after one pass and 64 after a second, all in the coast group under snapshot macro S0
   * - 2
     - cells placed by least wire length with the start cells fixed, then legalized
     - routed clean (909 nets); setup -2.69 ns before routing; its extracted timing was not read, because the run stopped on a moved input file
   * - 3
     - cones taken from a second synthesis with the paths into ``coast_ahead``, ``coast_lost`` and ``coast_count`` held to 2.5 ns
     - routed clean (1,158 nets, no antenna fault); extracted setup -2.757 ns, hold +0.023 ns; clock insertion 3.030 ns, over the 3.0 ns limit

Four placement trials came before attempt 1: dropping the groups at their
mean (cells moved up to 942 um), a mean that fell inside S0 (5,329 router
markers), the median (the group in the snapshot channel again) and the least
wire length without a density cap (about 500 markers, stopped).

The cause is the same in all three attempts. The new logic reads the distance
register, whose bits lie south of, inside and north of the snapshot pair,
beside the predictor's busiest rows. A compact group there overflows the
router, and a spread group leaves each gate of the 24-bit sum driving a long
wire. Repair with every start cell held found nothing to size.

Extracted timing of attempt 3 (setup at the slow corner, hold at the fast
one), on the flow's extraction, which has no corner scale on the
capacitance, so these are not sign-off's slacks. The attempt was not signed
off:

.. code-block:: text

   predictor.coast_count[17]$_DFFE_PP0P_/D    -2.76    predictor.coast_count[19]$_DFFE_PP0P_/SCD   0.03
   predictor.coast_count[16]$_DFFE_PP0P_/D    -2.50    predictor.operand_a[2]$_DFFE_PP0P_/SCD      0.05
   predictor.coast_ahead$_DFFE_PP0P_/D        -2.36    predictor.operand_a[18]$_DFFE_PP0P_/SCD     0.05
   predictor.coast_count[23]$_DFFE_PP0P_/D    -2.30    lane[1].unit.sample_im[11]$_DFF_P_/D        0.05
   predictor.coast_count[22]$_DFFE_PP0P_/D    -1.84    lane[1].unit.sample_im[14]$_DFF_P_/D        0.05

Clock arrival of attempt 3 against the base, both extracted, at 11,675 pins:

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest difference
     - Mean difference
     - Worst pins
   * - slow
     - +0.282 ns
     - +0.0063 ns
     - ``predictor.operand_a[18]``, ``[9]`` and ``[2]`` (3.030 ns), ``operand_a[11]``, ``[12]``, ``operand_b[8]``
   * - fast
     - +0.108 ns
     - +0.0029 ns
     - the same pins

The operand registers share leaves with new registers or lie under trunks
that the router moved, which is the hazard of finding P3.

.. image:: ../doc/images/galium_acq_eco1_in_place_region.png
   :width: 45%
.. image:: ../doc/images/galium_acq_eco1_routed.png
   :width: 45%

The first picture is attempt 3 from (1,150, 300) to (1,950, 1,000) um, drawn
from its DEF by ``flow/base_eco1/picture_eco.py``, with the 676 new cells in
red and the 1,002 nets whose pins changed in cyan; the snapshot pair is the
grey block. The second is the whole level as laid out in full (below), drawn
by ``make REVISION=base_eco1 final-picture`` and reduced to 800 pixels and
256 colours. Attempt 3's own ``6_final`` has shorts from pin swaps of its last
repair round, which the stage as committed no longer makes but which was not
run again.

Laid out on the base's floorplan
--------------------------------

Three attempts did not close in place, so the level is laid out in full on the
base's floorplan database, as the final revision with ECO 1 is: the base
with ECO 1's netlist in the base's outline, rows, macros, pins and grid, with
the base's placement density 0.65 and setup margin 0.2 ns, since it is the
base's netlist and 426 cells. Its ``[frozen]`` table holds ports, pins, pin
order and outline against the base's routed DEF. The flow routed it with no
marker and no antenna fault, and its DEF was the same at 3 and at 8 threads.

The project's own checks:

.. code-block:: text

   check_views: pass
   compare_pins: 309 pins in build/galium_acq/views/galium_acq.lef, 309 in build/galium_acq_eco1/views/galium_acq.lef, 0 differences
   placed database: 14 macros legal, every supply pin connected, grids whole
   floorplan check: passed, density band 62.7 %
   check_clocks: pass   insertion core_clk 2.891 ns, ring_clk 0.647 ns, smallest macro lead 0.990 ns
   XCHECK PASS
   SCAN PASS            8 chains, registers 11694 on chains 11694
   LATENCY handoff 1 ... total 70 (all 8 handoffs of the workload run)
   utilization          synthesized 51.3 %, routed 56.9 %

Worst paths of the flow's own timing (``make worst-paths``), the base as
released and the base with ECO 1. The flow's extraction has no corner scale
on the capacitance, so these read setup better than sign-off, whose worst
slacks are +0.149 ns and +0.122 ns:

.. code-block:: text

   base, setup at the slow corner
     lane[0].unit.window_base[0]$_DFFE_PP_/Q      lane[0].unit.magnitude_valid$_DFF_PP0_/D         0.302 ns
     lane[4].unit.window_base[0]$_DFFE_PP_/Q      lane[4].unit.magnitude_valid$_DFF_PP0_/D         0.379 ns
     predictor.w2_forward$_DFF_P_/Q               predictor.registers[4][20]$_DFFE_PP0P_/D         0.528 ns
     lane[6].unit.lower_re[1]$_DFF_P_/Q           lane[6].unit.energy[27]$_DFF_P_/D                0.538 ns
     lane[3].unit.sample_index[0]$_DFF_P_/Q       lane[3].unit.magnitude_valid$_DFF_PP0_/D         0.548 ns
   base, hold at the fast corner
     dft.bin_im[26]$_DFF_P_/Q                     lane[1].unit.sample_im[11]$_DFF_P_/D             0.028 ns
     lane[2].unit.sample_index[17]$_DFF_P_/Q      lane[1].unit.window_base[14]$_DFFE_PP_/SCD       0.028 ns
     dft.bin_im[29]$_DFF_P_/Q                     lane[1].unit.sample_im[14]$_DFF_P_/D             0.029 ns
     peak.lane_position[0][6]$_DFF_P_/Q           lane[1].unit.read_address[2]$_DFFE_PP_/SCD       0.029 ns
     dft.bin_im[25]$_DFF_P_/Q                     lane[1].unit.sample_im[10]$_DFF_P_/D             0.030 ns
   base with ECO 1, setup at the slow corner
     predictor.w2_subtract$_DFF_P_/Q              predictor.registers[3][18]$_DFFE_PP0P_/D         0.303 ns
     lane[0].unit.lower_im[1]$_DFF_P_/Q           lane[0].unit.energy[25]$_DFF_P_/D                0.527 ns
     predictor.multiplier.sum_high_q[0]$_DFF_P_/Q predictor.multiplier.product[55]$_DFF_P_/D       0.534 ns
     lane[1].unit.lower_im[1]$_DFF_P_/Q           lane[1].unit.energy[27]$_DFF_P_/D                0.536 ns
     predictor.multiplier.sum_high_q[0]$_DFF_P_/Q predictor.multiplier.product[53]$_DFF_P_/D       0.568 ns
   base with ECO 1, hold at the fast corner
     correlator.line_i[2][6]$_DFF_P_/Q            capture.merge_bank[0]$_DFFE_PP0P_/SCD            0.047 ns
     lane[2].unit.write_offset[0]$_DFF_P_/Q       peak.pair_energy[0][11]$_DFF_P_/SCD              0.053 ns
     correlator.line_i[0][5]$_DFF_P_/Q            nco.derot_i[7]$_DFF_PP0_/SCD                     0.053 ns
     lane[0].unit.window_base[18]$_DFFE_PP_/Q     lane[5].unit.window_base[15]$_DFFE_PP_/SCD       0.055 ns
     lane[0].unit.window_base[11]$_DFFE_PP_/Q     lane[5].unit.window_base[11]$_DFFE_PP_/SCD       0.057 ns

None of the new registers is among the worst paths of the full layout.

Recorded sign-off run
---------------------

The whole sign-off of the level ran with ``--record`` (``signoff run
signoff/galium_acq_eco1.toml -j 8 --record``, 32 minutes, beside a CI run)
on the layout above, and wrote its 15 main figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  slack        39 of 39 items passed, 241 s
   PASS  frozen       4 of 4 items passed, 330 s
   PASS  coverage     3 of 3 items passed, 494 s
   PASS  clocks       16 of 16 items passed, 580 s
   PASS  power        4 of 4 items passed, 796 s
   PASS  lvs          12 of 12 items passed, 842 s
   PASS  drc          3 of 3 items passed, 1020 s
   PASS  routing      6 of 6 items passed, 1223 s
   PASS  ir           2 of 2 items passed, 1386 s
   PASS  rtl          7 of 7 items passed, 1446 s
   PASS  gatesim      24 of 24 items passed, 1827 s
   PASS  mutants      2 of 2 items passed, 1916 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_sample_rate_msps=136.99 bench_handoff_cycles=70 synth_cells=56356 power_mw=41.294 setup_slack_ns=0.1225 hold_slack_ns=0.048824
   SIGNOFF PASS galium_acq_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check passed as well (lock, design, size, structure, placement,
crossings, antenna, parasitics, electrical, corners, grid, macros,
exceptions, constrained, sdc, goals). Its figures beside the report: IR drop
0.160% (1.92 mV), coverage 99.11% of lines and 98.86% of branches, mutants
28 of 30 and 16 of 20 in control, clock slew 67.7 ps. The survivors are the
base's known ones in logic that the ECO does not touch: 20 and 30 (all) and
90, 91, 103 and 108 (control). Mutant 108 (the peak's ``valid`` never reset)
was not set aside in this run, so control reads 16 of 20, above the 70% bar.
No mutant of this run's draw lies in the ECO's own logic, so the ECO's
checks rest on the scratch copies above, each of which they failed.

The ``frozen`` check held ports, pins, pin order and outline against the
base's routed DEF. Its figures are those of a new layout: cells_added
13,692, cells_removed 12,926, cells_resized 37,595, cells_moved 56,780,
nets_rerouted 78,465.

Weaknesses
----------

- On the base as released and on the P1 copy the simulator stops at the RTL's
  seed assertion before the bench's own checks print; the bench's lines above
  come from a scratch copy with that assertion held off.
- The frame-length writes are placed by a measured ring-to-core latency (61
  core cycles at the bench's clock phase). The cycle that first reads the new
  length is not seen at the pins, and the outcome is checked against the
  model.
- E3's second coast lies 32 samples past the entry rule; a shift of more than
  that in the timeout or handoff pipeline would move both RTLs to N+92.
- The 256 and 255 boundary coasts run with one sample per cycle, so gaps in
  the samples around the test do not exercise the two-cycle lag.
- The in-place stage stays for this record only. Its attempt 2 was not timed
  after routing, and the stage was not run again after its last change.
