Design review
=============

The plan was reviewed against the requirements before design work started,
and again after a second reading of the plan raised five more cases. Each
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
     - first synthesis, cells and area per module (runs: synthesis record)
   * - B2
     - With four lanes in the channels, the central band held about 0.61 mm2 of cells in 0.89 mm2, 68% at synthesis and about 80% placed.
     - serious
     - Squarers moved into the lanes beside their macros, channels of about 60 um, band below about 70% placed with the final revision's logic counted.
     - per-region density in the floorplan check; global route overflow
   * - B3
     - Two 40 um gaps per row gave about 200 usable vertical tracks against about 250 nets.
     - serious
     - Gaps of at least 90 um between the macros of a row.
     - floorplan check (gap width); global route congestion at the N2 and S2 gaps
   * - O1, L4
     - Capture frozen after a failed window replayed samples from hundreds of milliseconds earlier, and a replay held across a second fade stopped capture for good.
     - serious
     - Freeze only at the last sample of a search's final header, restart at once after a failed search, truncate a replay and restart capture at a coast entry.
     - bench runs with two failed searches before a detection, a four-header search, and ``replay_tready`` held low across a second fade
   * - L1
     - The ring-to-core handshake lost read data in a core reset, waited forever on a core held in reset, and let a stale core access answer a new request after a ring reset.
     - serious
     - Crossing data registers without reset, a synchronized core-in-reset flag that fails an access at once, and the core drops a pending access when its request falls.
     - bench reset runs: each reset in each cycle of a read and a write, core held in reset under ring traffic, ring reset during an energy read
   * - L2
     - A fade five frames after reset with a look-back of eight restored an unwritten slot.
     - serious
     - Restore min(look-back, count) frames back, and coast from the current state when the count is zero.
     - bench run with fades 0, 1, 5, 62 and 63 frames after reset and after a handoff; four-state simulation with a fade at frame 2
   * - O3, L3
     - A ring read of the energy memory in track returned the last prefetched word with an OK status, and a read during a window had no stated outcome.
     - serious
     - A pending ring read opens the lane's clock gate, port B serves its users in a stated order, and a read during a window fails.
     - bench run reading all 256 words of every energy memory after a search, and a read during a window
   * - L5
     - The first ring frame after the reset release was partly lost and a data byte could be taken as a command.
     - serious
     - The node takes bytes from the third edge after the release and ignores its input until it sees ``ring_in_valid`` low.
     - bench run with frames at the first, second and third edges after the release and a release in mid-frame
   * - O2
     - A window ending on the first sample of a word pair dropped that sample from the replay.
     - minor
     - The partial word is written at the freeze.
     - bench runs with windows ending on both positions of a pair
   * - O4
     - In the final revision a peak at offset 0 or 255, or at an edge bin with fewer than eight bins, reads a neighbour from the window's other end.
     - minor
     - Bins wrap at eight; offsets 0 and 255 give a zero timing fraction.
     - final revision bench cases with the peak at offsets 0 and 255
   * - L6
     - A header count lowered during a search was never matched.
     - minor
     - Search settings are latched when a search starts.
     - bench run writing the header count during a search
   * - L7
     - A core reset during a replay ended the packet without ``replay_tlast``.
     - minor
     - Stated as the behaviour in the interface document.
     - bench run with a core reset during a replay
   * - L8
     - A loss-of-lock record held back during a coast started a second coast after the handoff.
     - minor
     - Records outside track are accepted and dropped.
     - bench run offering a loss-of-lock record during a coast and during a search
   * - B4
     - Macros clocked with their registers failed the input hold of ``A_DIN`` by about 0.66 ns at the slow corner on 754 inputs.
     - minor
     - Every macro clock pin at least 0.7 ns ahead of the registers around it.
     - clock tree run: slack at both corners before hold repair, and the number of hold cells
   * - B5
     - The handoff count stopped at the NCO rather than at the reseeded derotator.
     - minor
     - The count ends at the first sample derotated from the new seed, held no later than ``handoff_valid`` by an RTL assertion.
     - workload run (``handoff_cycles``) and the RTL assertion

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
     - bench run with a lost search followed by a locked record
   * - R2
     - A false detection became the state that the next coast started from, and the true header then lay outside every later window.
     - serious
     - The restore point is kept until the first locked record after a handoff; a coast from that interval restores it again.
     - bench run with a failed lock after a handoff
   * - R3
     - A peak in bin 4 was always read as -4, which is wrong by about eight bins for a positive offset.
     - serious
     - Bin 4 is +4 when bin 3's largest energy exceeds bin 5's, and -4 otherwise.
     - bench run with a peak in bin 4 and each of its neighbours stronger
   * - R4
     - A loss-of-lock record sent as the handoff happened started a new coast and cancelled the reacquisition.
     - serious
     - Unlocked records are ignored between a handoff and the first locked record, while the timeout keeps counting.
     - bench run with a loss-of-lock record in the cycle of ``handoff_valid``
   * - R5
     - A fade during a replay left samples of the earlier outage in the next replay, behind a stale two-beat packet.
     - serious
     - A coast entry truncates the replay and restarts capture, and a replay holds only samples taken since the last restart.
     - bench run with a fade during a replay
