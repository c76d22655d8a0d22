Galium-ACQ interface
====================

Galium-ACQ is seen from outside through a sample input, a measurement record
input, an AXI4-Stream replay output, a handoff record output, four status
bits and a register ring. This document gives everything that can be observed
at those ports and in the registers, so that the block can be verified from
it. The arithmetic that produces the handoff record is given in the
specification (Signal path and Predictor sections).

The ports, records and registers are the same in the base revision, the
final revision as released in release 1.0, the final revision with ECO 1
and the base revision with ECO 1 (signed off as ``galium_acq_eco1``). Where
their behaviour differs the revision is named. The final revision without
qualification means release 1.0 and ECO 1 alike, the base revision without
qualification means the base as released, and ECO 1 without a revision
holds for both revisions that carry it. The base revision with ECOs 1 and 2
(``galium_acq_eco2``) and the base revision with ECOs 1 to 3
(``galium_acq_eco3``) add a memory test with two registers, and their ports
are those of the other revisions (Registers).

Ports
-----

Every input is registered in the first flip-flop stage after its pin, with
one exception: ``replay_tready`` drives the replay's handshake logic directly,
as AXI4-Stream expects, within its input budget. Every output is driven
straight from a flip-flop. The block has 307 signal
pins in every revision.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 137 MHz
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 25 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, low active
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, low active
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan test, static
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs (chains 0 to 6 in ``core_clk``, chain 7 in ``ring_clk``)
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs
   * - ``sample_i``, ``sample_q``
     - in
     - 8 each
     - ``core_clk``
     - raw complex sample, two's complement
   * - ``sample_valid``
     - in
     - 1
     - ``core_clk``
     - a sample is present; there is no back-pressure
   * - ``meas_data``
     - in
     - 96
     - ``core_clk``
     - measurement record
   * - ``meas_valid``
     - in
     - 1
     - ``core_clk``
     - record handshake
   * - ``meas_ready``
     - out
     - 1
     - ``core_clk``
     - record handshake
   * - ``replay_tdata``
     - out
     - 16
     - ``core_clk``
     - replayed raw sample, I in bits 15:8, Q in bits 7:0
   * - ``replay_tvalid``, ``replay_tlast``
     - out
     - 1 each
     - ``core_clk``
     - AXI4-Stream
   * - ``replay_tready``
     - in
     - 1
     - ``core_clk``
     - AXI4-Stream
   * - ``handoff_data``
     - out
     - 128
     - ``core_clk``
     - handoff record
   * - ``handoff_valid``
     - out
     - 1
     - ``core_clk``
     - one-cycle pulse per handoff
   * - ``status``
     - out
     - 4
     - ``core_clk``
     - engine state
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ``ring_clk``
     - register ring input
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ``ring_clk``
     - register ring output

Samples
-------

A sample is taken at every rising edge of ``core_clk`` at which
``sample_valid`` is high. Samples are numbered by a 24-bit sample index that
starts at 0 with the first sample taken from the third rising edge of
``core_clk`` after the core reset ends (Resets) and wraps
at 2\ :sup:`24`. All scheduling inside the engine is by sample index, never by
cycle count. Where this document says that sample *n* has reached point *P*,
it means that (*n* - *P*) mod 2\ :sup:`24` is below 2\ :sup:`23`.

Measurement record
------------------

The demodulator sends one record per frame. A record is transferred at a
rising edge of ``core_clk`` at which both ``meas_valid`` and ``meas_ready`` are
high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 95:64
     - ``timing``
     - header start time of the frame as a sample index, 24 integer and 8 fraction bits
   * - 63:32
     - ``freq``
     - carrier frequency in turns per sample, signed, lsb 2\ :sup:`-32`
   * - 31:8
     - ``phase``
     - carrier phase at the header start sample in turns, lsb 2\ :sup:`-24`
   * - 7:1
     -
     - ignored
   * - 0
     - ``locked``
     - the demodulator is locked on this frame

``meas_ready`` is low during a core reset and until the fourth rising edge of
``core_clk`` after it ends, so the first record can be taken at the fifth
(Resets). In the tracking state it is low while the predictor is busy with the
previous record, and with ECO 4 also while it predicts over a frame that had
no record. In every other state it is high, and records are accepted
and dropped, apart from the first locked record in the idle state, which
starts tracking. It is also low in the cycle in which ``handoff_valid`` is
high, and for one cycle after each record taken in idle or tracking. A record
taken at the clock edge that raises ``handoff_valid`` belongs to tracking: it
is held until the predictor has finished the handoff and then runs an update
like any other record.

In tracking, the record of a frame must arrive at least 512 samples before
the seed point of the next frame (the next header start plus the window
shift, less 256 samples, with the window shift that the seeds use in
tracking; Registers),
because the update and prediction must be done before the NCO reaches that
point. The demodulator normally sends a record shortly after the header it
describes, which leaves most of a frame.

In the revisions with ECO 4 a frame may pass without a record. When its
record is not taken by that point, the engine predicts one frame ahead, and
``meas_ready`` is low for about 100 cycles while it does. A locked record in
tracking therefore describes the frame after the last updated one, or the
frame after each that passed without a record. After a handoff the engine
tracks the frame after the detected one, so the first locked record after a
handoff describes that frame, or a later one once that frame has passed
without a locked record. An unlocked record ignored after a handoff counts
as no record. In the revisions without ECO 4 every locked record in tracking
must describe the frame after the last updated one, and after a handoff the
frame after the detected one: a record of a later frame leaves the timing
state a frame off.

The engine keeps no timestamp of a record's arrival. The state machine
reacts to where the record falls in the sample stream only at the coast
entry, and a record should therefore reach the block at least 64 samples away
from the points named in the specification's Coast entry section.

A record whose timing lies far from the sample count is a fault of the
demodulator, and it shows at the next coast entry. With ECO 1 the first
window of every coast is armed at its arm point and never after it. That
point lies at most 2,048 + *L* samples after the sample count at the entry,
with *L* the frame length. Only a record far behind the sample count can move
it later. The predictor then steps forward one frame every 8 cycles, and the
arm point lies less than 256 + *L* samples ahead of the sample count when the
stepping ends. A coast whose restored seed point lies more than 2,048 + *L*
samples after the count at the entry ends as lost without a window. About
125 cycles after the entry ``status`` bit 3 rises and the engine is back in
idle, where the next locked record starts tracking. In normal use each
revision with ECO 1 chooses the same frames as the same revision without it.
The two revisions with ECO 1 differ in the cycle at which the coast target
test reads the sample count, which the specification's Coast entry section
gives for each.

In the base revision and release 1.0 a record far behind can leave the first
window armed late. Armed more than about 510 samples late, its lanes stay
busy and ``status`` bit 2 stays high until the sample index comes round,
2\ :sup:`24` samples (about 122 ms) later. A record far ahead leaves the
engine coasting with no window, no search and no timeout until the sample
index reaches the arm point, up to 2\ :sup:`23` samples (61 ms) later, and
every record is dropped meanwhile.

Handoff record
--------------

``handoff_valid`` is high for one cycle when the engine has reacquired the
signal. ``handoff_data`` changes only in that cycle and holds its value until
the next handoff. A core reset clears it to zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:96
     - ``seed_phase``
     - NCO phase loaded at ``seed_sample``, lsb 2\ :sup:`-32` turn
   * - 95:64
     - ``seed_freq``
     - NCO frequency loaded at ``seed_sample``, lsb 2\ :sup:`-32` turn per sample
   * - 63:40
     - ``seed_sample``
     - sample index at which the seed applies
   * - 39:32
     - ``peak_offset``
     - offset of the detected peak in the window, 0 to 255
   * - 31:28
     - ``peak_bin``
     - signed DFT bin of the peak, -4 to +4 (two's complement, +4 is 4'b0100)
   * - 27:16
     - ``freq_fraction``
     - fraction of a bin added to ``peak_bin``, two's complement, lsb 2\ :sup:`-12` bin; zero in the base revision
   * - 15:4
     - ``timing_fraction``
     - fraction of a sample added to the header start, two's complement, lsb 2\ :sup:`-12` sample; zero in the base revision
   * - 3:2
     - ``headers``
     - number of headers summed in the detecting search, minus one
   * - 1:0
     -
     - zero

The seed applies a fixed number of samples *d* after the last sample of the
detecting window, 64 in the base revision and 88 in the final revision, which
needs the extra time for its neighbour reads and quotients. The detected
header starts at sample index

   ``seed_sample`` - *d* - 382 + ``peak_offset`` + ``timing_fraction`` / 4096

and the frequency of the detection is ``peak_bin`` + ``freq_fraction`` / 4096
bins of 1/128 turn per sample. The specification gives the fractions and
their edge cases. The handoff latency is counted from the cycle in which the
last sample of the detecting window is presented at the pins to the cycle in
which ``handoff_valid`` is high. It is at most 112 cycles when samples arrive
in every cycle. The replay starts in the cycle after ``handoff_valid``, and its first beat is
presented five cycles after ``handoff_valid``.

Status
------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - High when
   * - 0
     - ``track``
     - the engine tracks, including the interval between a handoff and the first locked record
   * - 1
     - ``coast``
     - the engine coasts, restores a snapshot or searches, up to the handoff
   * - 2
     - ``window``
     - a search window is open, from its arm sample until its energies are written
   * - 3
     - ``lost``
     - the last coast ended after the search limit without detection, or (with ECO 1) at its entry because its restored seed point lay more than 2,048 + *L* samples ahead; cleared when a locked record starts tracking

All four bits are low during a core reset and in the idle state after reset.

Replay stream
-------------

After a handoff the block sends the raw samples it captured, oldest first,
one sample per beat, ending with the last sample of the detecting window,
which carries ``replay_tlast``. The packet holds the samples taken since
capture last restarted, at most 2,048. Capture restarts at the coast entry,
also during a replay, after a search without detection, and after the last
beat of a replay that no coast entry truncated has been accepted. After a search without detection the restart comes when the
decision is made, about 30 cycles after the window's last sample. Samples
taken between the freeze and that restart are not captured, so the next
packet can hold fewer than 2,048 samples when the frame is shorter than about
2,080 samples. The usual AXI4-Stream rules hold: ``replay_tdata`` and
``replay_tlast`` stay stable while ``replay_tvalid`` is high and
``replay_tready`` is low.

A coast entry during a replay truncates it. The beat that is presented
completes, and the beat after it carries ``replay_tlast`` and the next sample
of the packet. If the presented beat was already the last one, the packet
ends with it. The demodulator must drain a truncated replay through
``replay_tlast`` before the next handoff. A core reset ends a replay at once, without
``replay_tlast``.

Register ring
-------------

The ring carries frames of bytes in ``ring_clk``. A frame is a run of
consecutive cycles with ``ring_in_valid`` high, and frames are separated by at
least one cycle with ``ring_in_valid`` low. Byte 0 is the address of the node.
The block's node address is 0x41.

A frame whose byte 0 is not 0x41 is forwarded unchanged to ``ring_out`` with
a latency of one ``ring_clk`` cycle. A frame addressed to the block is a
request and is replaced by a response frame of eight bytes.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - 0x41
     - 0x00 (the ring controller)
   * - 1
     - command: 0x01 read, 0x02 write
     - status
   * - 2
     - address bits 15:8
     - address bits 15:8
   * - 3
     - address bits 7:0
     - address bits 7:0
   * - 4 to 7
     - write data, bits 31:24 first (writes only)
     - read data, bits 31:24 first (zero for writes)

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0x00
     - done
   * - 0x01
     - failed: the core is in reset, or an energy word was read while a search window was open or a memory test was busy
   * - 0x02
     - refused: unknown command, wrong frame length, unmapped address, or a write to a read-only register

The node serves one request at a time. The controller must wait for the
response before it sends the next request to any node. A frame that starts
while the block has a response pending or in transmission is dropped.

From the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises, the
node takes a frame whose first byte follows an edge with ``ring_in_valid``
low, the second edge included. A frame that was under way at the release is
dropped whole.

Registers
---------

Registers are 32 bits wide and sit in the core clock domain. The window shift is
limited to 10 bits so that a change between two searches can never move the
next window's arm point behind the sample stream (with a frame of 2,048
samples the next frame's seed point stays at least 515 samples after the last
sample of the window before it). The rate
shift divides the frequency innovation by the frame length when it updates
the Doppler rate, so its reset value of 12 suits frames near 4,096 samples. Settings are
read by the engine at defined points: the header count, threshold and window
shift when a search starts (at the coast entry and at the decision of the
search before it), and the search limit and look-back at the coast entry. A
write during a search therefore applies to the next one, and a write between
a failed search's decision and the next window applies only to the search
after that. With ECO 4 the window shift is also read at the record that
starts tracking from idle, and every seed in tracking uses the shift read
last, so a write in tracking applies from the next search and moves no seed
or record deadline. Without ECO 4 each command in tracking reads the shift
as it seeds, so a write that lowers it can put the next seed behind the
sample count. Writes are
idempotent and no register clears on read.

With ECO 1 the predictor latches the frame length at the start of each
command, so a write of ``FRAME_LEN`` applies to whole commands. A coast entry
restores and predicts with the length at the entry, and each later
prediction uses the length at its own start. The base revision and release
1.0 read the register at every step that uses it, so a write in the middle
of a prediction can split one frame between two lengths, and at a coast
entry it can arm the first window late. The missing-record
timeout follows the register at once in every revision.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x6A1C0100
     -
   * - 0x0001
     - ``FRAME_LEN``
     - RW
     - 4000
     - 11:0 frame length *L* in samples; values below 2048 read back as written and act as 2048
   * - 0x0002
     - ``SEARCH``
     - RW
     - 0x00C30410
     - 1:0 headers per search minus one, 7:4 search limit (0 acts as 1), 13:8 look-back in frames, 19:16 missing-record timeout in frames (0 acts as 1), 23:20 rate shift
   * - 0x0003
     - ``THRESHOLD``
     - RW
     - 0x00100000
     - detection threshold on the summed energy
   * - 0x0004
     - ``WINDOW_SHIFT``
     - RW
     - 0
     - 9:0 signed offset of the window centre from the predicted header start, -512 to 511 samples; reads back sign-extended to bits 15:0
   * - 0x0005
     - ``P_INIT``
     - RW
     - 0x100000
     - 23:0 initial variance of every state
   * - 0x0006 to 0x0009
     - ``Q_P``, ``Q_F``, ``Q_R``, ``Q_T``
     - RW
     - 0x001000
     - 23:0 process noise of phase, frequency, rate and timing
   * - 0x000A to 0x000D
     - ``R_P``, ``R_F``, ``R_R``, ``R_T``
     - RW
     - 0x100000
     - 23:0 measurement noise of phase, frequency, rate and timing
   * - 0x0010
     - ``STATUS``
     - RO
     -
     - 1:0 state (0 idle, 1 track, 2 coast), 2 window open, 3 lost, 15:8 searches completed since the last coast entry; with ECO 4 every field is read at the stage of the status pins, without it bits 2, 3 and 15:8 lead bits 1:0 by a cycle, so one read in the cycle after a lost coast ends shows 0x0000000A
   * - 0x0011
     - ``PEAK``
     - RO
     -
     - of the last completed search: 7:0 offset, 11:8 signed bin, 16 detected
   * - 0x0012
     - ``PEAK_ENERGY``
     - RO
     -
     - summed energy of that peak
   * - 0x0013 to 0x0016
     - ``X_P``, ``X_F``, ``X_R``, ``X_T``
     - RO
     -
     - predictor state: phase, frequency, rate, timing
   * - 0x0020
     - ``MBIST_CTRL``
     - RW
     - 0
     - 0 run: a rise while the engine is idle, and with ECO 3 no replay is active, starts the memory test (ECO 2); bits 31:1 read zero
   * - 0x0021
     - ``MBIST_STATUS``
     - RO
     -
     - 0 busy, 1 done, 2 refused, 3 failed (done with any fail bit set), 29:16 fail bits of the macros in the order below; other bits zero (ECO 2)
   * - 0x1000 to 0x17FF
     - ``ENERGY``
     - RO
     -
     - summed energy of bin = address bits 10:8 at offset = address bits 7:0, as left by the last search

The memory test registers exist only in the base revisions with ECOs 1 and 2
and with ECOs 1 to 3. The other revisions refuse both addresses as unmapped.
The fail bits of ``MBIST_STATUS`` follow the macros in this order:

.. list-table::
   :header-rows: 1

   * - Bits
     - Macro
   * - 16 to 23
     - energy memory of bin lane 0 to 7 (E0 to E7)
   * - 24 to 27
     - capture bank 0 to 3 (C0 to C3)
   * - 28
     - snapshot, low half
   * - 29
     - snapshot, high half

A test starts when bit 0 of ``MBIST_CTRL`` rises while the engine is idle,
and a rise that starts no test sets refused. In the base revision with ECOs
1 to 3 a rise while a replay is active is refused in the same way. The
replay is active from the cycle after ``handoff_valid`` until its beat with
``replay_tlast`` is accepted. Software waits for that beat and then writes
bit 0 low and high again. In the base revision with ECOs 1 and 2 a rise
during a replay starts a test when the engine is back in idle, so there
software must not start a test until the replay's last beat.

While a memory test is busy, a read of ``ENERGY`` answers failed. After a
test that ends as timed it reads the test's last pattern (0xAAAAAAAA at even
offsets, 0x55555555 at odd ones) until a search writes the words. Done,
refused and the fail bits hold until bit 0 of ``MBIST_CTRL`` is written low,
and read zero while it is low. The fail bits read zero until done is set. A
core reset ends a test at once, possibly in the middle of an access, and
clears ``MBIST_CTRL`` and the results. After a core reset in the middle of a
test the ``ENERGY`` words are undefined until a search writes them, in both
revisions with the memory test. A ring reset leaves a test going.

Shared resources
----------------

Where two requests can meet on one resource, the outcome is fixed as
follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - read port of an energy memory
     - lane prefetch during a window, neighbour reads of the final revision after it, ring read
     - served in that order; a ring read while a window is open fails at once, and a ring read during the neighbour reads waits for them and is then answered with the word
   * - energy memory word
     - lane read and lane write within a window
     - never meet, because offsets advance by one per scored sample and the read is one offset ahead
   * - capture memory bank
     - capture write and replay read
     - never meet, because capture is stopped from the freeze until the replay's last beat or the coast entry that truncates it, and a truncated replay needs no further read; in the base revision with ECOs 1 and 2 a memory test started during a truncated replay restarts capture at its end before the replay's last beat, and ECO 3 refuses that start
   * - predictor
     - a record in tracking and a coast entry by timeout in the same cycle
     - the record is taken first and the timeout count restarts with it
   * - register
     - a ring write and the engine's latching at a search start in the same cycle
     - the search latches the old value; the write applies from the next search
   * - ``FRAME_LEN``
     - a ring write and a predictor command in progress
     - with ECO 1 the command keeps the length latched at its start and the write applies from the next command; in the base revision and release 1.0 the command can use both values
   * - measurement input
     - records outside tracking
     - accepted and dropped, so a loss-of-lock record held back during a coast cannot start a second coast

Resets
------

Each reset clears only its own clock domain. Both are asserted
asynchronously and released through a two-stage synchronizer. Each must be
held low for at least four ``ring_clk`` cycles (160 ns), which lets the other
domain's synchronizer see the core-in-reset flag and lets a pending
handshake fall in both domains.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - core reset
     - engine to idle, predictor state, snapshot count and settings to their reset values, status low, ``meas_ready``, ``replay_tvalid`` and ``handoff_valid`` low, samples ignored; a replay ends without ``replay_tlast``; a ring access in flight or arriving answers failed; in the final revision an interpolation in progress stops and no handoff follows
   * - ring reset
     - ring node to its reset state, ``ring_out_valid`` low, frames ignored; a core access pending for the ring is dropped when the core sees the request fall, with no second effect
   * - end of core reset
     - Samples at the first two rising edges of ``core_clk`` after ``core_rst_n`` rises are ignored, and the first sample taken from the third edge on has index 0. ``meas_ready`` rises at the fourth edge, so the first record can be taken at the fifth. The edges count from the first one at which the reset synchronizer samples ``core_rst_n`` high, which for a release close to an edge can be the edge after it.
   * - end of ring reset
     - From the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises, the node takes a frame whose first byte follows an edge with ``ring_in_valid`` low, the second edge included. A frame that was under way at the release is dropped whole. The edges count from the first one at which the ring's reset synchronizer samples ``ring_rst_n`` high.

A write answered with the failed status because of a core reset may still
have been done, since the core can see the request after its reset ends and
before the ring withdraws it. Writes are idempotent, so the controller simply
repeats it.

The read data and status registers of the crossing have no reset. A read
that was answered when the core reset arrived therefore still returns its
data to the ring, and a write is never repeated with a second effect.
