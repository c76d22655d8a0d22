ECO 4: window shift held in track
=================================

The prediction that ECO 4 runs for a frame without a record took its due
point from the seed of the last command, but seeded the next frame with the
window shift in the register, which control passed on to the predictor in
idle and in track. A ring write that lowered the shift between the last
update and that due point put the new seed behind the sample count, and
``seed_on_time`` failed. Both levels with ECO 4 had it: the base with ECOs 1
to 4 (``galium_acq_eco4``) and the final revision with ECOs 1 and 4
(``galium_acq_final_eco4``).

Control's copy of the shift now follows the register in idle and at a
search's start only (``eco/base-eco4-shift-*.patch``,
``eco/eco4-shift-*.patch``). Every seed in track, the due point and the
record deadline then use one shift, and a write in track applies from the
next search (interface, Registers). The model seeds track with the shift
read at the record that starts it or at the search's start.

The cases
---------

Three cases were added to ``test=records,seed=7`` in both benches, each
with a frame length of 2,048, a timeout of 3 frames, a look-back of 4, a
sample in every cycle and locked records 200 samples after their headers.

.. list-table::
   :header-rows: 1

   * - Case
     - Before the mend, base with ECOs 1 to 4
     - Before the mend, final with ECOs 1 and 4
     - With the mend, both
   * - the filed input: shift 439, four locked records, a write of -382 (0x282) about 400 cycles after the last update, no record for the next frame and a locked record 200 samples into the frame after
     - ``seed_on_time`` failed at 4,333,488 ns
     - ``seed_on_time`` failed at 4,350,570 ns
     - next header 0 samples from the true one
   * - shift 511, a write of -512 at the same point
     - ``seed_on_time`` failed at 4,334,013.7 ns
     - ``seed_on_time`` failed at 4,351,095.7 ns
     - next header 0 samples from the true one
   * - shift 100 through a search and a handoff, a write of -512 1,000 samples after the handoff, an unlocked record for the frame after the detected one and a locked record for the next
     - ``seed_on_time`` failed at 4,360,914.2 ns
     - ``seed_on_time`` failed at 4,377,996.2 ns
     - next header 0 samples from the true one

The runs before the mend used the new bench and model on the ECO 4 RTL as
it stood (``eco/base-eco4-rtl.patch``, ``eco/eco4-rtl.patch`` alone), in the
make targets' simulator. The bench stops at the first failed assertion, so
the second and third cases were each run in a scratch copy of the bench that
held that case alone. For the handoff case the search's shift must keep the
header inside the window. The first version of the case searched with 439,
which puts the true header outside it, and failed on the bench's own coast
entry rule and then with ``X_T`` 104 samples from the true header.
With the mend, the sign-off bench passes all 12 runs of both levels, and so
does ``make bench-assertions``.

Layout
------

Both levels were first laid out in full with the mend, on their ECO 4 flows.

- The final revision with ECOs 1 and 4 left 41 gcell edges with more wires
  than tracks at global routing, against none allowed, beside the
  predictor's register file (tightest at (2160.0, 676.8) um, 140% of what
  detailed routing can fill). Its netlist without the mend had routed with
  none. The netlist had changed by 4 cells, and global placement moved with
  it.
- The base with ECOs 1 to 4 routed with 0 router markers, but its views'
  timing missed setup by 0.200 ns at the slow corner on
  ``predictor.w2_valid`` to ``predictor.registers[3][14]``, through a
  ``sg13g2_nor3_1`` of 1.338 ns and two ``sg13g2_inv_1`` of 0.953 and
  1.341 ns. The flow's own timing read +0.206 ns on the same layout.
  Insertion was 2.834 ns and the port register skew +0.285 ns.

The mend changes the enable of the sixteen shift registers alone, so both
levels are laid out from their netlists without it, which the flow now
synthesizes from their sources before the shift patches (``base_eco4_start``
and ``final_eco4_start``). Each start netlist is equal byte for byte to that
of the recorded ECO 4 layout, and so are the start layouts' databases. A
stage on the routed database (``flow/eco4/shift_eco.tcl``) then replaces the
one gate through which the enable reaches the registers. It checks that the
gate reaches those sixteen D pins alone and that the new gate reads
``state[2:0]``.

.. code-block:: text

   base, 5_7_shift_eco after the hold ECO
   gate _075198_ (sg13g2_and2_1) reaches control.pred_window_shift[15:0]/D alone
     A1 _003592_, from control.state[1], control.state[2]
     A2 _003497_, from control.state[0]
     B1 _029677_, from
     Y _029688_
   shift_eco_hold (sg13g2_a21oi_1) in its place
   placed at (1417.44, 551.88) um, the old gate at (1417.44, 551.88) um
   nets routed again: _003592_, _003497_, _029677_, _029688_
   router markers after the window shift ECO: 0

   final, 5_5_shift_eco after fill
   gate _090832_ (sg13g2_nand2_1) reaches control.pred_window_shift[15:0]/D alone
     A1 _003016_, from control.state[1], control.state[2]
     A2 control.state\[0\], from control.state[0]
     B1 net7620, from
     Y _042886_
   shift_eco_hold (sg13g2_o21ai_1) in its place
   placed at (1358.88, 756.00) um, the old gate at (1361.28, 756.00) um
   nets routed again: _003016_, control.state\[0\], net7620, _042886_
   router markers after the window shift ECO: 0

The old gate held the registers while the state was neither idle nor track
and no search started. The base's AOI21 gives "not (state[2] nor state[1]
and not state[0], or a search starts)", and the final's OAI21 "not ((state
is neither idle nor track, or state[0]) and no search starts)", inverted as
the old gate's output was. Both hold the registers while the state is not
idle and no search starts. ``B1`` reads the search start through the enable's
own gates, whose inputs lie more than three gates from any register. Each
of the stage's three checks was seen to fail on a bad input, in scratch runs
beside the flow:

- the routed database of the base's full layout with the mend, given the
  final's settings: ``the start
  database has no sg13g2_nand2_1 _090832_``
- the state decode's NAND2 named as the gate: ``_050962_ reaches 171 ends,
  not the window shift registers' sixteen D pins``
- the final's gate with ``A2`` wired to the old gate's ``A``: ``the new gate
  does not read control.state[0]``

``make REVISION=base_eco4 eco-picture`` and ``make REVISION=final_eco4
eco-picture`` draw the new gate in red and the nets routed again in cyan
(``doc/images/galium_acq_eco4_shift_eco.png``,
``doc/images/galium_acq_final_eco4_shift_eco.png``).

Recorded sign-off
-----------------

Both levels were built and signed off from one clean clone of ``6b98799``
beside the locked limits, with an empty build folder: ``make REVISION=base
gds views``, then ``make REVISION=base_eco4 signoff-revision JOBS=7
SIGNOFF_FLAGS=--record`` beside ``make REVISION=final_eco4 prepare-revision``
and ``make REVISION=final_eco4 signoff-only JOBS=4 SIGNOFF_FLAGS=--record``.
The final's sign-off waited for an earlier record run of the same layout
from a clone of ``305bb27``, which was stopped with 26 checks passed and
none failed once the base had moved to the in-place route. The final's
layout, netlist and parasitics from that clone, from this one and from the
working tree at four threads are equal byte for byte, and so are the base's
from this clone and the working tree.

.. code-block:: text

   SIGNOFF PASS galium_acq_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS galium_acq_final_eco4: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base with ECOs 1 to 4
     - Final with ECOs 1 and 4
   * - setup, slow corner
     - +0.090 ns, ``peak.lane_energy[0][1]`` to ``peak.pair_energy[0][19]``
     - +0.041 ns, ``predictor.e_alu`` to ``predictor.registers[14][8]``
   * - hold, fast, typical and slow corners
     - +0.022, +0.065 and +0.126 ns
     - +0.029, +0.094 and +0.199 ns
   * - clock insertion, least macro lead, port register skew (``make check-clocks``)
     - 2.639 ns, 0.872 ns (a BIST clock pin), +0.180 ns
     - 2.769 ns, 0.829 ns, -0.186 ns
   * - power at the workload, static IR drop
     - 44.4 mW, 0.114%
     - 44.1 mW, 0.129%
   * - coverage, lines and branches
     - 99.24%, 99.03%
     - 99.28%, 99.04%
   * - mutants, all and control
     - 29 of 30, 17 of 20 (survivors 22, 90, 91, 105)
     - 29 of 30, 17 of 20 (survivors 23, 90, 91, 104)
   * - memory test faults found
     - 98 of 98
     -
   * - handoff latency, throughput
     - 70 cycles, 136.99 samples per us
     - 94 cycles, 136.99 samples per us
   * - cells synthesized from the changed RTL, and in the layout's start netlist
     - 57,637 and 57,576
     - 60,190 and 60,186
   * - equivalence of the layout with the netlist synthesized from the changed RTL
     - 6 of 6 items
     - 6 of 6 items

Every figure but the synthesized count equals that of the ECO 4 record to
the digits shown, since the layouts differ by one gate and its four nets.
The preparation's own checks passed in both: ``check-views``,
``check-pins``, ``check-placed``, ``check-floorplan``, ``check-clocks``, the
four-state check, the scan shift through every chain, the latency probe and
``make utilization``. The figures are written to ``runs/signoff.csv``.

``.ci/run`` passed in 524 s from a clean clone of ``6b98799`` with an empty
HOME, beside the final level's sign-off.

Not run or not checked
----------------------

- No release run was made, and the released levels are unchanged.
- The levels without ECO 4, the released ones among them, read the shift in
  track at each command. By reasoning, a write that lowers it can put the
  next update's seed behind the sample count when the record comes late in
  its interval. No case was run for it.
- The handoff case writes over a search shift of 100, not the filed 439,
  because the search must find the header.
- The ECO stage finds its gate by its name in the start netlist, so any
  change to a start netlist stops it, and such a change needs a new layout.
- The flow's own timing read the base's full layout with the mend 0.406 ns
  better than the views' parasitics, and the flow has no setup repair on
  sign-off's parasitics.
- The open items of the ECO 4 record stand: the model's missed frame has no
  busy time, no case checks snapshots after a missed frame, the base's
  ``STATUS`` case rests on two measured constants, the final meets setup by
  0.041 ns, and the base with ECOs 1 to 4 has no memory-test power or IR run.
