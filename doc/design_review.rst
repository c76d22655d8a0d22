Design review
=============

The plan was reviewed against the requirements before design work started,
again after a second reading of the plan raised five more cases, a third
time for the final revision's peak interpolation, once each for ECO 1 in
the final revision and in the base, once each for ECO 2, ECO 3 and ECO 4. Each
row gives the failing case, its severity, the fix, and the testbench run or
layout run that covers it. Bench runs are named by their plusargs.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - About 8,000 scan flip-flops at 63.5 um2 take 0.51 mm2, so a cell area of 0.65 mm2 left less than a NAND2 for every other cell, and sizing to 30,500 cells would have cut the design to five bins and eleven macros.
     - serious
     - Unit estimates restated in IHP cells (about 36,000, 0.8 mm2). The bin count is chosen by the sum of the relative errors in cells and macros, which keeps eight bins. The outline follows the synthesized area.
     - first synthesis record, cells and area per module
   * - B2
     - With four lanes in the channels, the central band held about 0.61 mm2 of cells in 0.89 mm2, 68% at synthesis and about 80% placed.
     - serious
     - Squarers moved into the lanes beside their macros, channels of about 60 um, band below about 70% placed with the final revision's logic counted.
     - floorplan check (band 62.9% placed); first placement record
   * - B3
     - Two 40 um gaps per row gave about 200 usable vertical tracks against about 250 nets.
     - serious
     - Gaps of at least 90 um between the macros of a row.
     - floorplan check (gaps of 214.93 um); global route congestion at the N2 and S2 gaps in the first routing record
   * - O1, L4
     - Capture frozen after a failed window replayed samples from hundreds of milliseconds earlier, and a replay held across a second fade stopped capture for good.
     - serious
     - Freeze only at the last sample of a search's final header, restart at once after a failed search, truncate a replay and restart capture at a coast entry.
     - ``test=replay,seed=3``: two failed searches before a detection, a four-header search, ``replay_tready`` held low across a second fade
   * - L1
     - The ring-to-core handshake lost read data in a core reset, waited forever on a core held in reset, and let a stale core access answer a new request after a ring reset.
     - serious
     - Crossing data registers without reset, a synchronized core-in-reset flag that fails an access at once, and the core drops a pending access when its request falls.
     - ``test=ring,seed=5``: each reset in each core cycle of a register read, an energy read and a write, core held in reset under ring traffic; ``test=resets,seed=6`` and ``seed=11``: ring reset during a search
   * - L2
     - A fade five frames after reset with a look-back of eight restored an unwritten slot.
     - serious
     - Restore min(look-back, count) frames back, and coast from the current state when the count is zero.
     - ``test=fades,seed=2``: fades 0, 1, 5, 62 and 63 frames after reset and after a handoff with look-back 63; the four-state reset check with a fade at frame 2
   * - O3, L3
     - A ring read of the energy memory in track returned the last prefetched word with an OK status, and a read during a window had no stated outcome.
     - serious
     - A pending ring read opens the lane's clock gate, port B serves its users in a stated order, and a read during a window fails.
     - ``test=energy,seed=4``: all 2,048 energy words read after a search, and reads during a window
   * - L5
     - The first ring frame after the reset release was partly lost and a data byte could be taken as a command.
     - serious
     - From the third edge after the release the node takes a frame only when its first byte follows an edge with ``ring_in_valid`` low, so a frame under way at the release is dropped whole.
     - ``test=ring,seed=5``: frames at the first to fourth edges after the release and a release in mid-frame
   * - O2
     - A window ending on the first sample of a word pair dropped that sample from the replay.
     - minor
     - The partial word is written at the freeze.
     - ``test=replay,seed=3``: handoffs with the window's last sample on both positions of a pair
   * - O4
     - In the final revision a peak at offset 0 or 255, or at an edge bin with fewer than eight bins, reads a neighbour from the window's other end.
     - minor
     - Bins wrap at eight; offsets 0 and 255 give a zero timing fraction.
     - final bench ``test=interpolation,seed=12``: peaks in every bin, bin 4 signed both ways, peaks at offsets 0 and 255, each record compared with the model; ``fraction.txt`` for the wrap of bins 7 and 0
   * - L6
     - A header count lowered during a search was never matched.
     - minor
     - Search settings are latched when a search starts.
     - ``test=energy,seed=4``: header count rewritten during a four-header search
   * - L7
     - A core reset during a replay ended the packet without ``replay_tlast``.
     - minor
     - Stated as the behaviour in the interface document.
     - ``test=replay,seed=3``: core reset in the middle of a replay
   * - L8
     - A loss-of-lock record held back during a coast started a second coast after the handoff.
     - minor
     - Records outside track are accepted and dropped.
     - ``test=records,seed=7``: loss-of-lock records during a coast and inside windows
   * - B4
     - Macros clocked with their registers failed the input hold of ``A_DIN`` by about 0.66 ns at the slow corner on 754 inputs.
     - minor
     - Every macro clock pin at least 0.7 ns ahead of the registers around it.
     - first routing record: macro lead of 0.80 to 0.98 ns, hold slack at both corners and the number of hold cells
   * - B5
     - The handoff count stopped at the NCO rather than at the reseeded derotator.
     - minor
     - The count ends at the first sample derotated from the new seed, held no later than ``handoff_valid`` by an RTL assertion.
     - ``test=workload,seed=1`` (70 cycles) and the RTL assertion

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a lost search the engine dropped every record outside track, so it never tracked again without a core reset, and a timeout before the first lock led to the same end.
     - serious
     - A lost search returns to idle, where the timeout is off and the first locked record starts tracking.
     - ``test=records,seed=7``: a lost search, then a locked record starts tracking
   * - R2
     - A false detection became the state that the next coast started from, and the true header then lay outside every later window.
     - serious
     - The restore point is kept until the first locked record after a handoff; a coast from that interval restores it again.
     - ``test=records,seed=7``: a failed lock after a handoff restores the pre-fade snapshot, read back over the ring
   * - R3
     - A peak in bin 4 was always read as -4, which is wrong by about eight bins for a positive offset.
     - serious
     - Bin 4 is +4 when bin 3's largest energy exceeds bin 5's, and -4 otherwise.
     - ``test=energy,seed=4``: peaks read as +4 with bin 3 stronger and as -4 with bin 5 stronger
   * - R4
     - A loss-of-lock record sent as the handoff happened started a new coast and cancelled the reacquisition.
     - serious
     - Unlocked records are ignored between a handoff and the first locked record, while the timeout keeps counting.
     - ``test=records,seed=7``: a loss-of-lock record offered in the cycle of ``handoff_valid`` is ignored
   * - R5
     - A fade during a replay left samples of the earlier outage in the next replay, behind a stale two-beat packet.
     - serious
     - A coast entry truncates the replay and restarts capture, and a replay holds only samples taken since the last restart.
     - ``test=replay,seed=3``: a fade during a slow replay, and the next replay compared sample by sample

Final revision review
---------------------

The bench runs below are those of the final revision's bench, the base's
with ``eco/final-bench.patch`` applied, and the case files are those of its
model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Two neighbour reads and the quotients push the seed about 21 cycles later, while the base's seed arrives only 14 cycles early, so with a seed delay of 64 a header at offset 100 would be placed about 21 samples late and the interface gave no value to check.
     - serious
     - The final's seed delay is 88 samples and the interface gives the header start from ``seed_sample``, the delay of each revision and the timing fraction. The handoff takes 94 cycles.
     - every handoff record, seed fields included, compared with the model in all 12 runs of the final bench; ``test=workload,seed=1`` prints ``handoff_cycles`` 94; the RTL's ``seed_on_time`` assertion; the latency probe (seed ready 17 cycles early in the base, see the specification)
   * - F2
     - The base's routed utilization was given as 71.1%, which counts the macros; over the area outside the macros it is 56.4%.
     - minor
     - Utilization of both revisions comes from one script, with the measure defined in the specification.
     - ``make utilization``: base 51.0% synthesized and 56.4% routed, final 53.6% and 59.6%
   * - F3
     - A window armed late keeps the previous search's sums below its first scored offset; a peak there with a larger stale word below gave a negative denominator and a timing fraction of +1.5 offsets.
     - minor
     - The lowest offset written in the last header is kept; the timing fraction is zero at or below it, and a fraction is saturated at one half when the denominator is not positive or the numerator reaches it.
     - ``test=interpolation,seed=12`` (part ``stale``): a peak at the first scored offset over a larger stale word gives 0, one higher gives the model's fraction; ``engine_stale.txt``; ``fraction.txt`` for the clamps
   * - F4
     - A zero frequency denominator (bins 7, 0 and 1 equal) and a tie with the upper neighbour (exactly +1/2) had no stated result.
     - minor
     - A zero denominator gives zero, and +1/2 saturates at 2,047.
     - ``test=interpolation,seed=12`` (part ``edges``): a burst in one segment gives 0, ties with the upper bin, the lower bin across the 7 and 0 wrap and the later offset give 2,047, -2,048 and 2,047; ``fraction.txt``


ECO 1 review
------------

The bench runs below are those of the final revision with ECO 1: the final
bench with ``eco/eco1-bench.patch`` applied. Its twelfth run,
``test=interpolation,seed=12``, now ends with the late-window part, because
the bench may hold twelve runs at most.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Each loop pass read the frame length for the timing state and, two cycles later, for the test's distance, so a write of 4,095 between them moved the seed point by 2,048 and the distance by 4,095, and the window was armed about 650 samples late.
     - serious
     - Every predictor command holds the frame length from its start.
     - late-window part of ``test=interpolation,seed=12``: a frame-length write landing in each of the eight cycles of the fourth pass, each window's arm sample on the ``status`` port compared with the model's arm point; on release 1.0 the windows are 16 samples off, a frame early or never end
   * - E2
     - A locked record 2\ :sup:`23` - 4,000 samples ahead, then an unlocked one, left the engine waiting 61 ms in the arm state with no search and no timeout.
     - serious
     - A first seed point more than 2,048 + L samples after the entry count ends the coast as lost.
     - late-window part: the far-ahead record from track and from idle reaches the lost status, idle, within one frame time (about 127 samples after the entry); ``predictor.txt`` has a coast that ends lost
   * - E3
     - The plan's bounds on *K* left out the three gain divisions and took the longest normal restore as 1,100 cycles; with *K* = 850 a second coast after a detection that does not lock chose frame N+92 where release 1.0 chooses N+91.
     - serious
     - *K* = 256, inside the derived range (specification, Coast entry).
     - all twelve runs choose the same frames as release 1.0; ``test=records,seed=7`` ends with the second-coast case (L = 2,660, look-back 63, timeout 15, four headers, search limit 15) and checks frame N+91 after 153 predictions
   * - E4
     - Feeding the live count in as a multiplier operand puts a mux input on the final revision's worst setup path, and the routed database has no free sites.
     - serious
     - The second term is built from registers of its own beside the predictor; the ECO stage takes fill out under the new cells and puts it back, and the sign-off's frozen table names fill by class and the new registers as clock sinks.
     - sign-off of ``galium_acq_final_eco1`` (frozen, slack) and ``make check-clocks`` on the ECO layout
   * - E5
     - With every first window on time, lane 2's lowest written offset is always 0 and the lowest-offset rule reduces to the offset-0 rule, so its mutants change no output.
     - minor
     - The cells stay; the RTL assertion ``lowest_offset_zero`` holds the offset at 0 whenever the interpolation starts, and the rule's mutants are equivalent for that reason.
     - the assertion in every run of the ECO bench; the stale-word part of ``test=interpolation,seed=12`` now gets a window one frame later, on time, with every offset scored (the old and new outcomes are in the ECO 1 run record)


Review of ECO 1 in the base
---------------------------

The bench runs below are those of the base with ECO 1: the base's bench with
``eco/base-eco1-bench.patch`` applied, whose twelfth run is
``test=late_window,seed=12``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A second-term bit registered after its comparison reaches the flag one cycle after the loop's jump (word 80) has read it, so the jump reads the first term alone. With a record about 2,000,000 samples behind, the loop ends on the first term and the window is about 2,000 samples late, which keeps the lanes busy for 2\ :sup:`24` samples.
     - serious
     - The bit is taken into ``coast_ahead`` while the flag step (word 77) executes, from the old distance plus the latched frame length less the live count, and the flag takes it in the next cycle, before the jump. The live count is compared one cycle earlier than in the final revision with ECO 1, which *K*'s margin covers (specification, Coast entry).
     - ``test=late_window,seed=12``, part ``behind``: the record 2,048 frames behind arms on the model's arm point; a copy with a plain register stage after the comparison fails it with the window still open 300 samples after the model's window, as the base as released does
   * - P2
     - The coast entry strobe reached the 24 live-count registers from control's timeout compare through the entry decision, and the sample strobe from the NCO at the west edge, in one cycle. In the final revision's in-place attempt that path missed setup by 0.75 ns.
     - serious
     - ``control.pred_coast_start`` and ``nco.sample_strobe`` register both strobes beside their drivers, and they reach the live count together a cycle late. The sample index is then *E* + *n* + *v* (specification, Coast entry).
     - the level's sign-off (slack) and ``test=late_window,seed=12``, whose boundary coasts at 256 and 255 samples of lead choose the model's frames, two of them with two samples held just before and just after the count's last sample at the last test; a copy whose sample strobe skips its register, and one whose count takes every cycle, passed all twelve runs before those two coasts and fail them (the record of the live count checks); ``engine_behind.txt`` of the model fails on a copy with the count one cycle early or late
   * - P3
     - An incremental route also moves neighbouring wires and clock trunks, while the plan timed unchanged nets on the base's extraction, with 31 ps of hold slack in the base.
     - moderate
     - After each route the in-place stage extracts the whole layout, times it at both corners and compares each clock pin's arrival with the base's. In the third in-place attempt the operand registers arrived up to 0.282 ns late and insertion reached 3.030 ns, so the level is laid out in full on the base's floorplan, where the tree is built anew.
     - the in-place attempts' clock-arrival comparison in the run record of the base with ECO 1, and the level's sign-off (slack, clocks) on the full layout


Review of ECO 2
---------------

The bench runs below are those of the base with ECOs 1 and 2: the base with
ECO 1's bench with ``eco/base-eco2-bench.patch`` applied, whose tenth run is
``test=mbist,seed=10``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - With the BIST enable registered at both ends it lags busy by two cycles. Capture restarts while a macro is still in BIST mode and loses a write, and the march's first write and last read sit beside the enable change, so a good die can fail.
     - serious
     - A run is a fixed sequence timed at the macro pins, with a cycle without access on each side of each enable change (specification, Memory test and spare cells). An assertion at each wrapper holds the rule, and a second one holds the functional enables low while the BIST enable is high. The specification says that no function reads contents written before a core reset.
     - the wrapper assertions in every run; the bench's own macro models also fail any access in the cycle before, of or after an enable change, and check the march at each macro's pins; a copy of the RTL with a write in the cycle after the rise fails ``test=mbist,seed=10``; the fault-free run passes on the RTL and on the synthesized netlist
   * - M2
     - The stations of E0, E1 and C0 and spare clusters in the lane channels would place them near 84%, where the final's layout runs did not route.
     - serious
     - No spare cells in the lane channels; an energy macro's two BIST address inputs share one register set; ``make check-floorplan`` holds each lane channel at or below 78% placed for this level.
     - ``make REVISION=base_eco2 check-floorplan`` on the placed and routed layout (the level's run record); with the lowered limit of 65% the check fails on channel N
   * - M3
     - A start in the cycle in which a locked record takes control out of idle would let the predictor's initialisation set the snapshot count to 1, and a coast could then restore a test pattern during the run.
     - moderate
     - Control decides the start and its own exit from idle in one place and refuses a start in that cycle; control stays idle with no predictor command for the whole run. Both are held by assertions.
     - ``test=mbist,seed=10``: 91 attempts offer a locked record 20 to 110 cycles after the start write, and each must show either a run with the engine idle and the records dropped or a refused start with the engine tracking; both outcomes occur, switching once. Copies of the RTL that accept the start in that cycle, or in any state, fail it with the assertions switched off.
   * - M4
     - A spare flip-flop with its clock open stops scan stitching, and one with scan enable and reset tied low loads 0 in every shift cycle and breaks its chain.
     - moderate
     - Spare flip-flops are wired like any other scan flip-flop before stitching (clock to ``core_clk``, scan enable to ``scan_en``, reset inactive, data low), stitched into the nearest chain and counted in its length.
     - ``make REVISION=base_eco2 scan-check`` through every chain of the level (12,101 flip-flops, 88 of them spare) and ``make check-floorplan``, which finds every scan flip-flop on a chain


Review of ECO 3
---------------

These findings were raised on the base with ECOs 1 and 2, the chip's
revision in release 1.3. S1 is fixed in the RTL as ECO 3 and signed off as
``galium_acq_eco3``. S2 and S4 change only the documents of the chip's
revision.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a handoff the demodulator reads the replay slowly, as AXI4-Stream allows, and a record far ahead of the sample count starts a coast that ECO 1's lost exit ends in idle at its first test, with no search, before the replay has ended. The start rule looks only at control's idle, so a write of ``MBIST_CTRL`` bit 0 starts a run: ``*_BIST_EN`` rises on the capture macros beside replay reads, which the datasheet forbids, test data goes out as replay beats, and capture's restart at the run's end meets the replay's reads on one bank.
     - serious
     - ECO 3: a rise of bit 0 while a replay is active is refused like any other start outside idle and sets the refused flag, decided in control's start decision with the other conditions. Software starts again after the replay's last beat. Truncating the replay instead was not chosen, because it changes the replay's ``replay_tlast`` rule and needs more logic. The change is made in metal only from the spare cells.
     - the replay rule part of ``test=replay,seed=3``, which writes a start during a held replay after such a coast: on the base with ECOs 1 and 2 the start is accepted and the run fails (10 checks, the first "start during a replay: MBIST_STATUS 00000001, expected 00000004"), and with ECO 3 it passes. The bench shows no read beside the enable change and no test data in the beats, because the coast entry truncates the replay (specification, Memory test start during a replay). The level's sign-off with ``base_layers`` and the layers from Via3 up frozen (``runs/18_base_eco3.rst``)
   * - S2
     - In scan shift the stations' registers shift like every other scan flip-flop, so ``*_BIST_EN`` toggles beside memory accesses in every shift cycle, against the datasheet's rule, and the macros' contents are undefined after scan.
     - moderate
     - No change to the block. The integration notes state it for both revisions with the memory test, and a memory test after scan begins with a core reset.
     - the integration notes (Test, Memory test); documents only, no run
   * - S4
     - A core reset ends a run at once, possibly in the middle of an access, but the interface document said that ``ENERGY`` reads the test's last pattern after a test until a search writes the words.
     - minor
     - The interface document gives the ``ENERGY`` words as undefined after a core reset in the middle of a run until a search writes them, in both revisions with the memory test.
     - the interface document (Registers); documents only, no run

Review of ECO 4
---------------

These findings were raised on every revision up to the base with ECOs 1 to
3. T1 to T3 are fixed in the RTL as ECO 4, signed off as ``galium_acq_eco4``
and ``galium_acq_final_eco4``. T4 changes the project's clock check and the
clock tree of the two new levels, and T5 the bench. T6 was raised on those
two levels and is fixed in their ECO 4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - R2 for a look-back of 0: a coast from track with no look-back kept no restore point, so the coast after the next handoff kept the state that the handoff had corrected. After a two-bin carrier step and a timeout, its search found bin +1 at offset 128 instead of bin +2.
     - serious
     - The coast that keeps its state marks the last snapshot, and the coast after a handoff restores it and predicts forward, as every restore does.
     - ``test=fades,seed=2``: look-back 0, a two-bin step, a handoff and a timeout; on the earlier RTL the second coast finds bin 1 and its handoff record differs from the model's, with ECO 4 it finds bin +2 in both revisions
   * - T2
     - A frame that passed without a record, or with an unlocked record ignored after a handoff, ran no prediction, so the next locked record was compared with the frame before. The timing state ended 1,357 samples off, and with the record 10 samples after its header, or after a frame without one, the next seed came after its sample.
     - serious
     - A sample up to 255 samples past 511 before the next frame's seed point, with no record taken, starts one prediction in track. A state further behind, from a record far behind the count, waits for the coast entry as before.
     - ``test=records,seed=7``: the filed inputs A and B; on the earlier RTL ``X_T`` reads 1,357 samples early and ``seed_on_time`` fails, with ECO 4 the next header is 0 samples from the true one and the assertion stays on, in both revisions
   * - T3
     - ``STATUS`` took its state from the registered ``state_code`` and bits 2, 3 and the search count from the stage before, so a read in the cycle after a lost coast ends returned 0x0000000A.
     - moderate
     - Every field is read at the stage of the status pins, the search count from a copy registered beside them.
     - ``test=ring,seed=5``: ``STATUS`` reads placed around the lost exit; on the earlier RTL a read returns 0x0000010A, with ECO 4 none shows coast with lost
   * - T4
     - The clock insertion limit was judged on the flow's own extraction, which reads lighter than sign-off's. On sign-off's parasitics three released levels read 3.017 to 3.097 ns.
     - serious
     - ``make check-clocks`` reads the views' extraction of each corner, as sign-off scales it. The ECO 4 levels ask each macro for less lead, and the final revision with ECOs 1 and 4 puts a wide rule on the tree above its leaves.
     - ``make check-clocks`` on every level (``runs/20_eco4.rst``)
   * - T5
     - The late-window runs switched off every assertion of the design while they forced a late seed, so none checked those spans.
     - moderate
     - The bench switches off the concurrent assertions only, which is as narrow as sign-off's bench and simulator allow, and ``make bench-assertions`` keeps ``seed_on_time`` alone off.
     - ``make bench-assertions`` on every level (``runs/19_late_window_assertions.rst``)
   * - T6
     - The prediction over a frame without a record seeded with the window shift in the register, while its due point came from the seed of the last command. After a write of -382 over 439 in track the seed lay 821 samples before *S* + *L*, so 310 samples before the due point at which the prediction starts, and behind the sample count.
     - serious
     - The predictor's window shift is held through track, so the due point, every seed in track and the record deadline use one shift, and a write applies from the next search.
     - ``test=records,seed=7``: the filed input, a write of -512 over 511, and a write of -512 over 100 after a handoff; on the earlier ECO 4 RTL ``seed_on_time`` fails in each, with the mend the next header is 0 samples from the true one in both revisions

