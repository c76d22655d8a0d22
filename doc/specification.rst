Galium-ACQ specification
========================

Galium-ACQ keeps the carrier and frame timing of a Ka-band terminal modem
predicted while the signal is blocked, and finds the signal again on the
first frame header after the blockage. While the demodulator is locked, a
fixed-point Kalman predictor of phase, frequency, Doppler rate and frame
timing takes one measurement record per frame. When the records report loss
of lock, the predictor goes back to a snapshot taken before the fade and
coasts. At each predicted header a narrow search of 256 timing offsets and
eight frequency bins looks for the known 64-symbol header. A detection above
the threshold corrects the prediction, reseeds the derotator and sends a
handoff record, after which the demodulator replays the captured samples and
locks again.

The block is one flat design, ``galium_acq``, in IHP SG13G2. Its core clock
runs at 137 MHz (7.30 ns) at the slow corner (1.08 V, 125 C) and its register
ring at 25 MHz. The ports, records, registers and reset behaviour are given
in the interface document. This document gives the operation, the arithmetic,
the units, the memories, the clocking and the floorplan.

The base revision is described throughout. The final revision adds the peak
interpolation and a later handoff seed, and it was released in release 1.0.
ECO 1 then changed the final revision's coast entry so that no window is
armed late, and the final revision with ECO 1 is signed off as
``galium_acq_final_eco1``. The base revision with ECO 1 carries the same
function to the base, and it is signed off as ``galium_acq_eco1``. Both
revisions with ECO 1 are laid out in full on the base's floorplan. Where the final revision is named without
qualification, the text holds for release 1.0 and for ECO 1 alike. The base
revision without qualification is the base as released, without ECO 1, and
ECO 1 without a revision holds for both revisions that carry it. ECO 2 adds a
memory test and spare cells to the base revision with ECO 1, which is signed
off with both as ``galium_acq_eco2`` (Memory test and spare cells). ECO 3
refuses a memory test start while a replay is active. It is made in metal
only on the layout of the base revision with ECOs 1 and 2, from its spare
cells, and the result is signed off as ``galium_acq_eco3`` (Memory test start
during a replay).

Operation
---------

The engine has three states: idle, track and coast. Searches and the handoff
take place inside coast.

Idle
   The state after a core reset and after a lost coast. Records are
   accepted, and unlocked ones are dropped. The first locked record
   initializes the predictor from its measurement and starts tracking. There
   is no timeout in idle, so the engine waits for the demodulator's own first
   lock.

Track
   Every locked record runs one Kalman update and one prediction, and the
   updated state is written as a snapshot. An unlocked record, or no record
   for the configured number of frames, starts a coast. With ECO 4 a frame
   that passes without a record runs one prediction, so the next record is
   compared with the frame that it describes (Frames without a record).

Coast
   The predictor restores the snapshot taken the configured number of frames
   before the fade, predicts forward to the next header that it can still
   reach, and searches. Each search sums the energies of one to four
   consecutive headers. After its last header the best bin and offset are
   compared with the threshold. Above it the engine hands off, and below it
   the next search starts at the next header. After the configured number of
   searches without a detection the engine sets the lost status bit and
   returns to idle. With ECO 1 a coast also ends as lost at its entry when
   the restored state lies too far ahead (see Coast entry).

Handoff
   The detected peak is a measurement of frequency and timing. The predictor
   corrects its state with gains that it computed during the coast,
   extrapolates phase and frequency to a fixed sample 64 samples after the
   window's last sample, and hands that seed to the NCO. When the first sample
   derotated from the seed leaves the derotator, ``handoff_valid`` is raised,
   the replay starts and the engine tracks again.

After a handoff the engine tracks, but it ignores unlocked records until the
first locked record arrives, because a record that the demodulator sent
before it saw the handoff would otherwise start a second coast. The
missing-record timeout keeps counting from the handoff, so a demodulator that
fails to lock still starts a coast. That coast restores the same pre-fade
snapshot as the previous one, since a false detection must not become the
starting point.

Records that arrive outside track are accepted and dropped. The header count,
threshold and window shift are latched when a search starts (at the coast
entry and at the decision of the search before it), and the search
limit and look-back when a coast starts. With ECO 1 every predictor command
also latches the frame length at its start, so a ring write of ``FRAME_LEN``
applies to whole commands. A coast entry restores and predicts with the
length at the entry, and each later prediction uses the length at its own
start. The base revision and release 1.0 read the length at every
micro-operation that uses it.

Frames and scheduling
~~~~~~~~~~~~~~~~~~~~~

Everything is scheduled by the 24-bit sample index of the interface document.
The predictor state always describes one frame *F*, the frame whose header
starts at the timing state *x*\ :sub:`t` (24 integer and 8 fraction bits). The
integer header start is

   *T* = (*x*\ :sub:`t` + 128) >> 8, modulo 2\ :sup:`24`

and the window centre is *c* = *T* + ``WINDOW_SHIFT``. A search uses the
shift latched at its start. With ECO 4 track keeps the shift of the record
that started it or of the search that handed off, so a write in track
applies from the next search. Without ECO 4 each command in track reads the
register as it seeds. The seed point of the frame is *c* - 256. Whenever the
predictor reaches a new frame it
extrapolates its phase and frequency to the seed point and hands that seed to
the NCO, which loads it when that sample arrives. In coast the frame's window
is armed at the same point: the clock gate of the delay line opens, so that
the line holds 128 samples derotated from the new seed when the first offset
is scored.

.. list-table::
   :header-rows: 1

   * - Point
     - Sample index
   * - seed and arm
     - *c* - 256
   * - first hypothesis, offset 0
     - header start *c* - 128, scored when sample *c* - 1 has entered
   * - last hypothesis, offset 255
     - header start *c* + 127, scored when sample *c* + 254 has entered
   * - handoff seed
     - *c* + 254 + 64

Coast entry
~~~~~~~~~~~

At the coast entry the engine takes the sample count *E*, the index of the
next sample, and the predictor restores its snapshot. It then predicts frame
by frame until the seed point of the frame passes the coast target test, and
that frame gets the first window. Its first term, in every revision, asks
for a seed point at least 2,048 samples after *E*. Distances are signed
24-bit differences, modulo 2\ :sup:`24` over half the index range, and the
window shift in the test is the one latched at the entry, which the first
search uses.

A coast by the missing-record timeout is entered in the cycle after the
count of valid samples taken in track reaches *T* x *L* (*T* the timeout in
frames, *L* the frame length), so *E* also passes the sample taken at that
edge. The count restarts with every record that the engine takes and at the
handoff, in the cycle in which the first sample derotated from the seed
leaves the derotator. The first sample counted after a handoff is the one
taken at the edge that raises ``handoff_valid``, which is 5 samples after the
handoff seed point *s* when a sample comes in every cycle. A coast by timeout
after a handoff then has *E* = *s* + 6 + *T* x *L* in every revision.

ECO 1 adds a second term. The seed point must also lie at least *K* = 256
samples (``COAST_MARGIN``) ahead of the live sample count, a count of the valid
samples taken since the entry. The ALU step of each test forms the distance
from *E* and sets the flag from the first term. The loop's jump reads the flag
three cycles after that step issues, two after it executes, and by then the
flag holds both terms. The jump after the first test reads the first term
alone, because there the second follows from the first. At most 28 samples
have arrived by then, and a seed point 2,048 samples after *E* therefore lies
at least 2,020 samples ahead of the live count. The second term is built from
registers of its own beside the sequencer and stays off the multiplier's
operand path, which holds the final revision's smallest setup slack. The two
revisions with ECO 1 form it in different cycles.

In the final revision with ECO 1 the live count is *E* plus the valid samples
taken since the entry. In the cycle after the ALU step executes, with the new
distance in its register, the flag stays set only if the distance less the
live count is at least *K*.

The base revision with ECO 1 was shaped for a change in place on the base's
routed layout, so every path that the change adds starts at a register. Its second-term bit
is taken into a register of its own while the ALU step executes, from the old
distance plus the latched frame length less the live count, and the flag
takes that bit in the next cycle. A bit formed from the new distance would
reach the flag one cycle after the jump has read it. At the first test the
register still holds the entry count, so the bit there has no meaning, and
the flag takes it only after the jump, which leaves the test unchanged. The
coast entry strobe and the sample strobe are each registered beside their drivers and reach the
live count one cycle late, together. From the second cycle after the entry
the sample index *i* of each cycle then satisfies

   *i* = *E* + *n* + *v*

with *n* the live count and *v* the registered sample strobe, which is 1 when
a sample was taken in the previous cycle. The second term thus compares the
seed point with the sample index of the cycle before its bit is formed.

.. list-table::
   :header-rows: 1

   * - Register (base revision with ECO 1)
     - Unit
     - Function
   * - ``sample_strobe``
     - NCO
     - ``raw_valid`` one cycle late
   * - ``pred_coast_start``
     - control
     - coast entry one cycle late
   * - ``coast_count`` (24 bits)
     - predictor
     - live count, cleared by ``pred_coast_start`` and counting ``sample_strobe``
   * - ``coast_ahead``
     - predictor
     - second-term bit, taken while the ALU step executes
   * - ``flag_check``
     - predictor
     - high in the cycle in which the flag takes ``coast_ahead``
   * - ``first_test``
     - predictor
     - set by a coast command until its first test
   * - ``coast_lost``
     - predictor
     - lost exit, read by the control when the command completes
   * - ``command_frame_length`` (11 bits)
     - predictor
     - frame length latched at each command (bit 11 is always set)

A test is counted at the cycle in which the live count is compared. In the
final revision with ECO 1 the first test comes 29 cycles after the entry when
a snapshot is restored and 14 when none is. The first loop test follows 7
cycles later and each further one 8 cycles after the one before, one per
prediction. With a restore the test after *n* predictions thus comes 28 +
8\ *n* cycles after the entry. The base revision with ECO 1 compares every
test one cycle earlier. With ECO 4 a coast command that meets a prediction for a
frame without a record starts when that prediction ends, up to about 100
cycles later, and its tests move by as much. The live count still counts
from the entry. After the final revision's test that ends the loop the
command needs the following steps before the window can be armed:

.. list-table::
   :header-rows: 1

   * - Step after the last test
     - Cycles
   * - jump, covariance and frame count of all passes
     - 10
   * - first gain division, beside the seed extrapolation (seed sent to the NCO in cycle 33)
     - 27
   * - second gain division
     - 27
   * - third gain division and end of the command
     - 29
   * - hand-over to the control and arm point loaded
     - 3
   * - total (95 after the first test)
     - 96

The first window is therefore ready 124 + 8\ *n* cycles after the entry in
every revision, and it is armed on time when the sample count has not passed
its arm point by then. Each gain division takes 26 cycles from its start to
its quotient.

In the base revision and release 1.0 the test has the first term alone. At one
sample per cycle the window is then on time for up to 240 predictions, since
124 + 8 x 240 = 2,044 cycles fit within the 2,048 samples. The longest restore
in normal use needs about 155, an estimate that adds up to 63 frames of
look-back, 15 frames of missing-record timeout before the first coast, 60
frames of searching (15 searches of four headers), 15 frames of timeout after
a handoff whose demodulator does not lock, and the frame or two that bring the
seed point 2,048 samples ahead. The coast after that timeout restores the
snapshot taken before the previous fade, the furthest restore point in normal
use.

A measurement record whose timing is far from the sample count is a fault of
the demodulator, but it reaches the block through its ports. In the base
revision and release 1.0 it misplaces the first window as follows:

- A record far enough behind the sample count needs more than 240 predictions,
  and the first window is armed late. A window armed late by less than about
  510 samples scores its first offsets on a delay line that is not yet full,
  or, later still, leaves them with the sums of the previous search. A window
  armed more than about 510 samples late has no offset in range. Its lanes
  stay busy until the 24-bit sample index comes round, 2\ :sup:`24` samples
  (about 122 ms) later, and the search then scores samples that have nothing
  to do with the prediction.
- A record far ahead, by up to 2\ :sup:`23` samples (61 ms), passes the first
  test at once. The engine then waits for the arm point in the coast state
  with no search and no timeout, and drops every record meanwhile.
- A ring write of ``FRAME_LEN`` inside a prediction pass can split it,
  because the timing state and the test's distance read the length two
  cycles apart. The test can then pass a frame whose seed point lies behind
  the live count, and the window is armed late in the same way.

With ECO 1 no window is armed late. Each prediction moves the seed point by
*L* >= 2,048 samples while the live count moves by at most 8, so the loop
always ends, and the test that ends it leaves at least *K* samples before the
arm point. A pass can no longer be split, because the frame length is latched
for the whole command.

*K* is bounded on both sides. It must cover every sample that can arrive
after the last one in the live count and before the window is ready. It must
also leave the first term binding in every normal coast, so that each chooses
the same frame as the same revision without ECO 1. A seed point that passes
the first term lies at least 2,048 samples less the live count ahead of the
live count. At one sample per cycle and for the longest normal restore of
about 155 predictions:

.. list-table::
   :header-rows: 1

   * - Revision
     - Test after *n* predictions (cycles after the entry)
     - Live count at the test, at most
     - Lower bound of *K*
     - Upper bound of *K*
     - Margin of *K* = 256 at the arm
     - Margin on the entry term
   * - final with ECO 1
     - 28 + 8\ *n*
     - 27 + 8\ *n*
     - 96
     - 781
     - 160
     - 525
   * - base with ECO 1
     - 27 + 8\ *n*
     - 25 + 8\ *n*
     - 98
     - 783
     - 158
     - 527

The base revision with ECO 1 compares one cycle earlier and sees the samples
through a register, so its count trails the final revision's by up to two
samples. The margin of *K* covers both.

In normal use the seed point at the first test lies less than *L* + 256
samples after *E*, because the restored frame is at most one frame after a
header that came before the entry. A first seed point more than 2,048 + *L*
samples after *E* therefore comes only from a record far ahead of the sample
count. With ECO 1 the predictor then finishes the command, the engine sets
the lost status bit and returns to idle without arming a window, about 125
cycles after the entry. The lost test reads the first test's distance and the
latched frame length in the cycle after the first test.

The first arm point of a coast with ECO 1 lies at most 2,048 + *L* samples
after *E*, unless a record far behind keeps the predictor stepping for more
than about 220 predictions. It then lies less than *K* + *L* samples ahead of
the live count at the last test.

The frame length is at least 2,048 samples, so every later frame's seed point
is ahead of the predictor.

Snapshots
~~~~~~~~~

The snapshot memory holds 64 slots. Each slot holds the state, the four
variances and the frame number of one frame after its update. The predictor
counts the snapshots written since tracking last started from a locked
record, saturating at 63. The first locked record after a handoff starts the
count again. At a coast entry from tracking it restores the slot
written *k* = min(look-back, count) updates ago, or keeps its current state
when *k* is zero, so it never reads a slot that was not written. A coast
entry from the interval after a handoff restores the same point as the coast
before it. With ECO 4 a coast that keeps its state marks the last snapshot,
and the coast after the next handoff restores that snapshot and predicts
forward from it. Without ECO 4 that coast keeps the state that the handoff
corrected, so with a look-back of 0 a false detection becomes its starting
point. A frame without a record writes no slot, so with ECO 4 the slot *k*
updates back can lie more than *k* frames back.

Signal path
-----------

Input and NCO
~~~~~~~~~~~~~

The NCO is second order. Its phase accumulator has 32 bits (lsb
2\ :sup:`-32` turn), its frequency accumulator 48 bits (lsb 2\ :sup:`-48` turn
per sample) and its rate register 32 bits (lsb 2\ :sup:`-48` turn per sample
squared). For each sample, in order:

#. A pending seed whose sample has been reached is loaded: phase, frequency
   (in the upper 32 bits of the accumulator) and rate.
#. The table index is the top eight phase bits, *k*. The table holds
   cos\ :sub:`k` = round(127 cos(2\ |pi|\ *k*/256)) and
   sin\ :sub:`k` = round(127 sin(2\ |pi|\ *k*/256)).
#. The sample *x* is derotated by e\ :sup:`-j theta`:

   *y*\ :sub:`i` = clamp((*x*\ :sub:`i` cos + *x*\ :sub:`q` sin + 64) >>> 7, -127, 127)

   *y*\ :sub:`q` = clamp((*x*\ :sub:`q` cos - *x*\ :sub:`i` sin + 64) >>> 7, -127, 127)
#. The phase accumulator adds the upper 32 bits of the frequency
   accumulator, and the frequency accumulator adds the sign-extended rate.

Here >>> is an arithmetic shift, which rounds towards minus infinity, and
every product is exact before it is shifted. The same holds everywhere in
this document.

Correlator
~~~~~~~~~~

The header has 64 symbols from the set {1, j, -1, -j}, sent at two samples
per symbol. Symbol *m* is bits 2\ *m*\ +1:2\ *m* of
0x3d9c2ee15afbd02461e44c4313c12036, with the codes 0, 1, 2 and 3 in that
order. For a header that starts at sample *s*, tap *m* takes the derotated
sample *y*\ :sub:`s+2m` and multiplies it by the conjugate of its symbol,
which is a change of sign and a swap of I and Q. The eight segment sums

   *S*\ :sub:`k` = sum of taps 8\ *k* to 8\ *k*\ +7, for *k* = 0 to 7

have 11-bit signed components. The delay line holds 128 derotated samples in
flip-flops, and the segment sums of one hypothesis are complete one cycle
after each new sample.

DFT
~~~

An 8-point DFT across the segment sums turns a residual carrier frequency
into one of eight bins. It is computed from two 4-point DFTs, *E* of the even
and *O* of the odd segment sums, whose coefficients are only plus or minus
one and j. The odd twiddles use the constant 181/256 for 1/sqrt(2):

   *u*\ :sub:`q` = ((*O*\ :sub:`q,re` + *O*\ :sub:`q,im`) 181) >>> 8,
   *v*\ :sub:`q` = ((*O*\ :sub:`q,im` - *O*\ :sub:`q,re`) 181) >>> 8

.. list-table::
   :header-rows: 1

   * - Bin
     - Value
     - Bin
     - Value
   * - 0
     - *E*\ :sub:`0` + *O*\ :sub:`0`
     - 4
     - *E*\ :sub:`0` - *O*\ :sub:`0`
   * - 1
     - *E*\ :sub:`1` + (*u*\ :sub:`1`, *v*\ :sub:`1`)
     - 5
     - *E*\ :sub:`1` - (*u*\ :sub:`1`, *v*\ :sub:`1`)
   * - 2
     - *E*\ :sub:`2` + (*O*\ :sub:`2,im`, -*O*\ :sub:`2,re`)
     - 6
     - *E*\ :sub:`2` - (*O*\ :sub:`2,im`, -*O*\ :sub:`2,re`)
   * - 3
     - *E*\ :sub:`3` + (*v*\ :sub:`3`, -*u*\ :sub:`3`)
     - 7
     - *E*\ :sub:`3` - (*v*\ :sub:`3`, -*u*\ :sub:`3`)

with *E*\ :sub:`0` = *S*\ :sub:`0` + *S*\ :sub:`2` + *S*\ :sub:`4` + *S*\ :sub:`6`,
*E*\ :sub:`2` = *S*\ :sub:`0` - *S*\ :sub:`2` + *S*\ :sub:`4` - *S*\ :sub:`6`,
*E*\ :sub:`1` = (*S*\ :sub:`0` - *S*\ :sub:`4`) - j(*S*\ :sub:`2` - *S*\ :sub:`6`),
*E*\ :sub:`3` = (*S*\ :sub:`0` - *S*\ :sub:`4`) + j(*S*\ :sub:`2` - *S*\ :sub:`6`),
and *O* likewise from the odd sums. Bin values have 15-bit signed
components. Bin *b* stands for a residual frequency of *b*/128 turn per
sample, so bins 5 to 7 are the negative frequencies -3 to -1.

Bin 4 stands for both +4 and -4. The peak logic decides it from the bins
beside it: +4 when the largest energy of bin 3 in the window is larger than
that of bin 5, and -4 otherwise.

Energy lanes and peak
~~~~~~~~~~~~~~~~~~~~~

Each bin has its own lane beside its energy memory. The lane squares the bin
value (28-bit energy), adds the sum of the earlier headers at the same
offset, read one offset ahead from port B of the memory, and writes the new
sum through port A. The first header of a search writes without reading. Four
headers sum to at most 30 bits, so the 32-bit words never overflow. At the
last header the lane keeps the largest sum and its offset, and the lowest
offset wins a tie. The peak logic then takes the largest of the eight lane
maxima, with the lowest bin winning a tie, and compares it with
``THRESHOLD``. A detection needs a sum strictly above the threshold.

Word widths
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Reason
   * - raw and derotated sample
     - 2 x 8 bits
     - derotated values are clamped to plus or minus 127
   * - segment sum
     - 2 x 11 bits
     - eight terms of at most 127
   * - 4-point DFT
     - 2 x 13 bits
     - four segment sums
   * - bin value
     - 2 x 15 bits
     - at most 4,064 + 5,747 per component
   * - energy
     - 28 bits
     - 2 x 9,811\ :sup:`2` is below 2\ :sup:`28`
   * - summed energy
     - 32 bits
     - four headers need 30 bits

Predictor
---------

State and noise
~~~~~~~~~~~~~~~

The predictor keeps phase *x*\ :sub:`p` (lsb 2\ :sup:`-32` turn), frequency
*x*\ :sub:`f` (lsb 2\ :sup:`-32` turn per sample), Doppler rate *x*\ :sub:`r`
(lsb 2\ :sup:`-48` turn per sample squared) and timing *x*\ :sub:`t` (24.8
samples), each in 32 bits, and one 24-bit variance per state. The covariance
is kept diagonal: the four states are filtered as independent channels, and
the rate channel takes its innovation from the frequency measurement. The
cross terms are dropped because they would need a matrix inverse in every
update, and the demodulator's measurements are nearly independent in
practice. Every variance grows by its process noise *Q* at each prediction
and saturates at 2\ :sup:`24` - 1.

Arithmetic
~~~~~~~~~~

The extrapolation of the carrier by *D* samples (signed) is

   *D*\ :sub:`2` = (*D*\ (*D* - 1)) >>> 1

   *p'* = *x*\ :sub:`p` + *x*\ :sub:`f` *D* + ((*x*\ :sub:`r` *D*\ :sub:`2`) >>> 16)

   *f'* = *x*\ :sub:`f` + ((*x*\ :sub:`r` *D*) >>> 16)

with the low 32 bits kept. A prediction by one frame of *L* samples
extrapolates by *D* = *L*, adds *L* << 8 to the timing, adds *Q* to every
variance and increments the frame number. A seed is an extrapolation by
*D* = seed point - *T*, from the header start *T*, that leaves the state
unchanged.

The gain of a channel is

   *k* = min(floor(*P* 2\ :sup:`24` / (*P* + *R*)), 2\ :sup:`24` - 1)

and 0 when *P* + *R* is zero. An update with a locked record forms the
innovations *e*\ :sub:`p` = (phase << 8) - *x*\ :sub:`p`,
*e*\ :sub:`f` = freq - *x*\ :sub:`f` and *e*\ :sub:`t` = timing - *x*\ :sub:`t`
as signed 32-bit differences, and then

   *x*\ :sub:`p` += (*k*\ :sub:`p` *e*\ :sub:`p`) >>> 24,
   *x*\ :sub:`f` += (*k*\ :sub:`f` *e*\ :sub:`f`) >>> 24,
   *x*\ :sub:`t` += (*k*\ :sub:`t` *e*\ :sub:`t`) >>> 24,
   *x*\ :sub:`r` += (*k*\ :sub:`r` *e*\ :sub:`f`) >>> (8 + rate shift)

   *P* -= (*k P*) >> 24 for each of the four channels.

The first locked record in idle sets the phase, frequency and timing to its
measurement, the rate to zero, every variance to ``P_INIT`` and the frame
number to zero. Each locked record is followed by its snapshot and a
prediction to the next frame.

The reacquisition measures frequency and timing only. For a detection in
signed bin *b* at offset *o* of the last window, with centre *c*,

   *e*\ :sub:`f` = *b* << 25,
   *e*\ :sub:`t` = ((*c* - 128 + *o*) << 8) - *x*\ :sub:`t`

and the frequency, rate and timing are corrected as in an update, with the
gains computed during the coast from the same frame's variances. Phase is not
corrected, because the search gives no phase that the demodulator could use.
The handoff seed extrapolates the corrected state to ``seed_sample``, with *T*
from the corrected *x*\ :sub:`t`. The three variances are updated after the handoff record has left.

Sequencer
~~~~~~~~~

The predictor is a micro-coded sequencer around one signed 32 x 24
multiplier of three pipeline stages, which takes one product per cycle, and
a serial divider for the gains. A register file holds the state, the
variances, the gains and the intermediate results. Each command (initialize,
update, coast entry, predict, handoff and finish) is a sequence of
micro-operations. The handoff sequence only multiplies and adds, because the
gains are ready, and it issues the seed well before the seed sample arrives.

Peak interpolation (final revision)
-----------------------------------

The final revision refines the detected peak to a fraction of a bin and of
an offset before the handoff, and the base revision leaves both fractions at
zero. After a detection in physical bin *b* at offset *o*, with the peak's
summed energy *E*\ :sub:`0`, the block reads four neighbour words from the
energy memories:

.. list-table::
   :header-rows: 1

   * - Read
     - Memory
     - Address
     - Use
   * - 1
     - bin (*b* - 1) mod 8
     - *o*
     - lower frequency neighbour
   * - 2
     - bin (*b* + 1) mod 8
     - *o*
     - upper frequency neighbour
   * - 3
     - bin *b*
     - *o* - 1
     - earlier timing neighbour
   * - 4
     - bin *b*
     - *o* + 1
     - later timing neighbour

The reads go through port B of each memory in consecutive cycles, after the
window has closed, and the words are those left by the search. The bins wrap
at eight, so bin 7 lies beside bin 0, and bin 4 has the physical neighbours 3
and 5 whichever sign the peak logic gives it. With fewer than eight bins an
edge bin would get a zero frequency fraction, which does not arise at eight.

For a peak *E*\ :sub:`0` with neighbours *E*\ :sub:`-` and *E*\ :sub:`+`,

   *D* = 2 *E*\ :sub:`0` - *E*\ :sub:`-` - *E*\ :sub:`+`,
   *N* = *E*\ :sub:`+` - *E*\ :sub:`-`

and the fraction is the vertex of the parabola through the three points,
*N* / (2 *D*), as a 12-bit two's complement value with an lsb of 2\ :sup:`-12`
bin or offset. Positive values move the peak towards the higher bin or the
later offset.

.. list-table::
   :header-rows: 1

   * - Case
     - Fraction
   * - *D* = 0, or *N* = 0
     - 0
   * - *D* < 0, or \|\ *N*\ \| >= *D*
     - 2,047 if *N* > 0, -2,048 if *N* < 0
   * - otherwise
     - floor(\|\ *N*\ \| 2\ :sup:`11` / *D*) with the sign of *N*

At a true peak *E*\ :sub:`0` is at least as large as both neighbours, so
\|\ *N*\ \| <= *D* and the fraction lies within plus or minus one half. A tie
with the upper neighbour gives exactly +1/2, which saturates at 2,047. A burst
confined to one segment gives equal energies in bins 7, 0 and 1, and so a zero
denominator and a zero fraction.

The timing fraction is zero when *o* is 0 or 255, and when *o* is at or below
the lowest offset written in the last header. Every lane writes the same
offsets, so the lane of bin 2, which stands in the band, records that lowest
offset at the first write of the last header. In release 1.0 a window armed
late can leave its first offsets unscored, with the sums of the previous
search, so a neighbour there must not be used. With ECO 1 no window is armed
late, the lowest written offset is always 0 when the interpolation starts,
and the rule reduces to the offset-0 rule. The rule's logic is kept
unchanged, and the RTL assertion ``lowest_offset_zero`` holds that the
lowest written offset is 0 at the interpolation's start.

The two quotients are formed side by side in two serial dividers of one bit
per cycle. The fractions correct the measurement of the handoff:

   *e*\ :sub:`f` = (*b*\ :sub:`s` << 25) + (*f*\ :sub:`f` << 13),
   *e*\ :sub:`t` = ((*c* - 128 + *o*) << 8) + (*f*\ :sub:`t` >>> 4) - *x*\ :sub:`t`

with the signed bin *b*\ :sub:`s`, the frequency fraction *f*\ :sub:`f` and
the timing fraction *f*\ :sub:`t`, each sign-extended to 32 bits. The rest of
the correction is the base revision's.

The neighbour words reach the interpolation over the lanes' readout bus,
which also carries the energy words of ring reads, so the interpolation adds
no wide bus between the lane channels and the band.

Port B of an energy memory serves the lane's prefetch while a window is open,
then the neighbour reads, then a register read over the ring. A ring read
that arrives during the neighbour reads waits for them and is then answered
normally. One that was accepted in the cycle before the interpolation starts
finishes first, because the reads begin one cycle after the port is held.

Capture and replay
------------------

Capture writes every sample into a ring of 2,048 samples in four single-port
memories, two samples to a 32-bit word and consecutive words in consecutive
banks. Each bank is therefore written once in eight samples. Capture freezes
after the last sample of a search's last window, writing a partial word if
that sample is the first of a pair, so the replay ends exactly with that
sample. It restarts at once at the coast entry, after a search without
detection and after the last beat of a replay that no coast entry truncated. Capture is frozen during a
replay until its last beat or the coast entry that truncates it, and a
truncated replay reads no more memory, so a capture write and a replay read
never meet on one bank. The replay holds two beats in registers for this. In the base revision
with ECOs 1 and 2 a memory test started during a replay breaks this rule,
which ECO 3 removes (Memory test start during a replay).

Register ring
-------------

The ring node runs in ``ring_clk`` and the register file in ``core_clk``. An
access crosses with a four-phase handshake: the node raises a request level
with the address, data and direction held in registers, the core answers
with an acknowledge level and the read data and status held in registers,
and both levels pass through two-stage synchronizers. The held registers have
no reset, so data that was valid when the acknowledge rose stays valid
through a reset of the other side. A core-in-reset flag, synchronized into
``ring_clk``, makes the node answer at once with a failed status. The core
drops a pending access when its synchronized request falls, and because writes
are idempotent and no register clears on read, a repeated access has no
second effect.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Use
   * - energy
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 8, one per bin
     - summed energy per offset; port B reads one offset ahead, port A writes
   * - capture
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 4
     - 2,048 samples, two per word, banks interleaved by word address
   * - snapshot
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2, side by side
     - 64 slots of four 128-bit words, of which three are used

Every memory read is registered at the macro's pins with no logic before the
register, because the access takes 5.2 to 5.4 ns at the slow corner. The
bit masks are tied to ones, and ``A_DLY`` and ``B_DLY`` are tied to 1 as the
datasheet requires. The BIST inputs are tied off, except with ECO 2, whose
memory test drives them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
   * - ``core_clk``
     - 7.30 ns
     - 40 ns
   * - ``ring_clk``
     - 40 ns, asynchronous to ``core_clk``
     - 40 ns

In ``func`` both ``test_mode`` and ``scan_en`` are low, and in ``shift`` both
are high. There are no generated or divided clocks. Clock gates (the kit's
``sg13g2_slgcp_1``, whose scan enable is ``scan_en``) stop the delay line,
the DFT, the bin lanes and the predictor's register file when they are idle.
Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. In ``test_mode`` the synchronizers are
bypassed from their pins and the clock gates are opened by ``scan_en``.

Scan uses eight chains: chains 0 to 6 in ``core_clk`` and chain 7 in
``ring_clk``. No chain mixes clocks, and none ends on the first stage of a
synchronizer.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - register to register
     - 7.30 ns less 0.22 ns uncertainty and 5% derate, about 6.1 ns of logic
   * - memory read
     - 5.2 to 5.4 ns access plus derate, straight into a register at the pins
   * - NCO accumulators
     - one adder and the reseed mux per cycle; the seed waits in a register and a registered strobe selects it
   * - bin bundle
     - registered at both ends, one repeater stage between the DFT and the lanes
   * - inputs and outputs
     - registered at the pins; 4.0 ns less uncertainty for samples, 4.4 ns for records
   * - clock insertion
     - at most 3.0 ns to every sink, macros included
   * - macro clocks
     - every macro clock pin at least 0.7 ns ahead of the registers around it, to cover the macros' input hold of up to 0.98 ns

Handoff latency
---------------

The handoff latency is counted in ``core_clk`` cycles from the cycle in which
the window's last sample is at the pins to the cycle in which
``handoff_valid`` is high, with a sample in every cycle. The handoff is
complete when the first sample derotated from the new seed has left the
derotator and the record is out. An assertion in the RTL holds that this
sample is never later than ``handoff_valid``.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget (cycles)
   * - input register, derotator, delay line, segment sums
     - 12
   * - DFT and bundle
     - 8
   * - lane energy, accumulation, running maximum, best of the bins
     - 9
   * - correction with the precomputed gains, extrapolation, seed, record
     - 24
   * - reserved for the final revision's interpolation
     - 35
   * - margin
     - 24
   * - bound
     - 112

The seed applies to the sample *d* samples after the window's last sample,
with *d* = 64 in the base revision and 88 in the final one, so the latency is
that delay plus the derotator's pipeline. The final revision moves the seed
point later by the time its neighbour reads and quotients take, and ECO 1
leaves the handoff sequence unchanged. The probe of
``make latency`` measures each step in the workload run of each revision's
bench (``test=workload,seed=1``, the same on every handoff):

.. list-table::
   :header-rows: 1

   * - Step (cycles)
     - From
     - Base
     - Final
   * - input register to every lane's last write
     - last sample at the pins
     - 21
     - 21
   * - best of the bins and threshold
     - last lane write
     - 4
     - 4
   * - neighbour reads and quotients
     - peak found
     - 1
     - 23
   * - correction, extrapolation and seed
     - handoff command
     - 26
     - 26
   * - wait for the seed sample and derotation
     - seed loaded
     - 17
     - 19
   * - record
     - first seeded sample derotated
     - 1
     - 1
   * - total, against the bound of 112
     -
     - 70
     - 94

The wait for the seed sample is the margin of the schedule: the seed is
loaded 17 (base) or 19 (final) cycles before its sample leaves the
derotator, and the RTL's ``seed_on_time`` assertion holds that it is never
late.

Memory test and spare cells (ECO 2)
-----------------------------------

ECO 2 adds an at-speed memory test of all 14 macros and a field of spare
cells to the base revision with ECO 1. The level is signed off as
``galium_acq_eco2``. It adds no pin. In ``func`` with the memory test idle
its function is the base revision with ECO 1's, cycle for cycle. The test is
started and read through the register ring (``MBIST_CTRL`` and
``MBIST_STATUS`` in the interface document).

Algorithm
~~~~~~~~~

The controller, ``acq_mbist``, runs March C- over all 14 macros at once, at
``core_clk`` in ``func``. Every macro has 256 words, so one address sequence
serves all of them. March C- has six elements, with *a* the word address and
*D* the background's data:

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations on each word
   * - M0
     - up
     - write 0
   * - M1
     - up
     - read 0, write 1
   * - M2
     - up
     - read 1, write 0
   * - M3
     - down
     - read 0, write 1
   * - M4
     - down
     - read 1, write 0
   * - M5
     - up
     - read 0

That is 10 operations a word, each in one cycle, the operations on one word
back to back. The march runs twice, first with the solid background and then
with the checkerboard. A pattern is driven as two nets, one for the even and
one for the odd data bits of every macro:

.. list-table::
   :header-rows: 1

   * - Background
     - Even bits for data *d*
     - Odd bits for data *d*
   * - solid
     - *d*
     - *d*
   * - checkerboard
     - *d* xor *a*\ [0]
     - not *d* xor *a*\ [0]

Bit *i* of word *a* in the checkerboard's 0 is therefore (*i* + *a*) mod 2.
A run makes 2 x 10 x 256 = 5,120 accesses in 5,120 consecutive cycles, and
the test ends with every word of every macro holding the checkerboard's 0.

Ports
~~~~~

Every macro is tested through its BIST inputs, so no logic is added on a
functional memory input. ``*_BIST_CLK`` takes the same clock net as the
port's ``*_CLK`` inside the memory wrapper, and in the layout both pins hang
on the same leaf of the clock tree, so the BIST clock pin keeps the macro
lead of at least 0.7 ns. ``*_BIST_BM`` is tied to ones,
``*_BIST_DIN`` takes the even and odd pattern nets, and ``*_BIST_EN`` is high
from the run's enable rise to its fall. An energy macro is written through
port A (``A_BIST_MEN``, ``A_BIST_WEN``) and read through port B
(``B_BIST_MEN``, ``B_BIST_REN``), the ports that the function uses, and both
ports take their BIST address from one register set, since only one of them
is active in a cycle. ``A_BIST_REN`` and ``B_BIST_WEN`` of an energy macro
are tied low. A capture or snapshot macro uses its one port for both, and
its ``A_BIST_MEN`` is the OR of the station's write and read registers.

Stations and compare
~~~~~~~~~~~~~~~~~~~~

Each macro has a station beside its pins: the registers that drive its BIST
inputs, a compare and a sticky fail bit. The controller's enable, address,
operation and pattern reach every station through a register at the
controller and a register at the station, so the macro pins follow the
controller by two cycles. The compare reads the register that already takes
the macro's read data (a lane's ``pin_data``, capture's ``bank_read_held``,
the predictor's ``capture_high`` and ``capture_low``), which also loads on
every read of the test. The expected pattern travels with the read through
the station, and a mismatch in any bit sets the macro's fail bit in the
cycle after the read register loads. The clock gates of the lanes and of the
predictor's register file are open while a run is busy, so that those read
registers load.

Sequence
~~~~~~~~

The datasheets allow no read or write, on either set of inputs, in the cycle
before and the cycle after ``*_BIST_EN`` changes, and neither the timing
views nor the models check it. A run is therefore a fixed sequence, timed at
the macro pins:

#. capture stops, ``ENERGY`` reads fail and the engine holds idle;
#. one cycle with no access;
#. ``*_BIST_EN`` rises, with no access;
#. one cycle with no access;
#. the march, 5,120 cycles;
#. one cycle with no access;
#. ``*_BIST_EN`` falls, with no access;
#. one cycle with no access;
#. busy falls, done rises and capture restarts.

With *D* the cycle in which the start is decided, the sequence runs as
follows at the pins of every macro:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - *D* + 1
     - busy reads high, capture stops, ``ENERGY`` reads fail; the last functional access can fall here
   * - *D* + 2
     - no access
   * - *D* + 3
     - ``*_BIST_EN`` rises
   * - *D* + 4
     - no access
   * - *D* + 5 to *D* + 5,124
     - the march, 5,120 accesses
   * - *D* + 5,125
     - no access
   * - *D* + 5,126
     - ``*_BIST_EN`` falls
   * - *D* + 5,127
     - no access, last cycle of busy
   * - *D* + 5,128
     - done reads high, capture restarts, the snapshot count is cleared

A run therefore takes 5,128 cycles (37.4 us) from the start's decision to
done. The first functional access after it can fall in cycle *D* + 5,130.
An assertion at each memory wrapper holds the rule in every simulation: in
the cycle in which ``*_BIST_EN`` changes at the macro, and in the cycles
before and after it, neither ``*_MEN`` nor ``*_BIST_MEN`` is high. A second
one holds every functional enable low while ``*_BIST_EN`` is high.

A core reset clears the stations' registers at once, which can drop
``*_BIST_EN`` next to an access and break the rule. No function therefore
reads memory contents written before a core reset: after a core reset the
energy memories read through ``ENERGY`` are undefined until the first
search, capture starts empty and the snapshot count is zero.

Start rules and the engine during a run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bit 0 of ``MBIST_CTRL`` is a level. A run starts when the bit rises while
the engine is idle: control in idle, leaving idle in no cycle, and no run
busy. With ECO 3 no replay may be active either. The start and control's
exit from idle are decided in one place, the control unit. A locked
measurement record taken in idle issues the predictor's initialisation and
leaves idle in one cycle, so a rise in that cycle is refused. A rise while
the engine is not idle, or while a run is busy, starts no run and sets the
refused flag. With ECO 3 a rise while a replay is active is refused in the
same way. In the base revision with ECOs 1 and 2 such a rise starts a run
when control is idle (Memory test start during a replay). A repeated write
of the same value has no second effect, as for every register.

While a run is busy the engine stays idle. Control stays in idle and issues
no predictor command, measurement records are accepted and dropped, samples
are counted but not captured, no window is armed and no handoff is sent. A
ring read of ``ENERGY`` answers failed, and every other register reads and
writes as usual. Assertions hold that no start is accepted in a cycle in
which control leaves idle, and that control stays in idle with no predictor
command for the whole run.

A run ends with the snapshot count at zero, so no restore reads a test
pattern, and capture starts again empty, so no replay reads one. A replay
after the run covers only samples captured after the restart. ``ENERGY``
then reads the test's last pattern: 0xAAAAAAAA at even offsets and
0x55555555 at odd offsets, in every bin, until a search writes the words.

Done, refused and the fail bits hold until bit 0 is written low or a core
reset. While bit 0 is low they read zero, and the fail bits read zero until
done is set. Writing bit 0 low during a run
does not stop it: the run ends as timed, busy reads high until then, and
its results read zero. A rise of bit 0 during that run is refused. A core reset ends a run at once and clears its
results. A ring reset alone leaves a run going and its results readable.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - march accesses
     - 5,120 cycles
   * - run length, start decision to done
     - 5,128 cycles (37.4 us at 7.30 ns)
   * - fail bits
     - 14, in the order of ``MBIST_STATUS``
   * - cells
     - about 1,500 planned: the controller about 400, each station about 80

Faults covered
~~~~~~~~~~~~~~

March C- finds every stuck-at and transition fault of a cell, every
unlinked inversion, idempotent and state coupling fault between two cells,
and every address decoder fault that maps an address to no word, to another
word, or to two words. The bench's fault run injects such faults into the
macros' arrays (stuck-at and transition faults on cells, coupling between
neighbouring words, an address fault) in every macro, and gives
``FIGURE mbist_detected_pct``: every injected fault must be found in the
right macro's fail bit, and a fault-free run must pass. Faults that March C-
does not cover (linked coupling faults, data retention, faults between the
two ports of an energy macro) are not injected and not claimed.

Power
~~~~~

A run loads every macro in every cycle and holds the lanes' clock gates
open, so it draws far more than the workload. Its power and static IR drop
are taken by sign-off from a simulation of one fault-free run (bench test
``mbist_power``), against the same limit of 3%. At the typical corner the
run draws 124.4 mW, 46.4 mW of it in the macros, against the workload's
44.5 mW, and the static drop is 0.134% on VDD and 0.116% on VSS (run record
of the ECOs on the routed base with ECOs 1 and 2).

Spare cells
~~~~~~~~~~~

The level carries 44 clusters of spare cells for later changes in metal
only, named ``spare_<cluster>_<cell>_<n>`` and numbered row by row from the
south-west. They are placed and fixed before global placement. Each cluster
holds 18 spare cells and the six tie cells that hold their inputs, in four
rows of 27.84 x 15.12 um:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - Connections
   * - ``sg13g2_sdfrbp_1``
     - 2
     - ``CLK`` on ``core_clk``, ``SCE`` on ``scan_en``, ``D`` low, ``RESET_B`` high, ``SCD`` and ``Q`` on a scan chain
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_2``, ``sg13g2_xor2_1``, ``sg13g2_inv_4``, ``sg13g2_buf_4``
     - 2 each
     - inputs low, outputs open
   * - ``sg13g2_tielo``
     - 5
     - the 36 low inputs, at most 8 on each because of the library's fanout limit
   * - ``sg13g2_tiehi``
     - 1
     - the two flip-flop resets

The flip-flops are wired like every other scan flip-flop before stitching,
so they are stitched into the nearest chain and counted in its length, and a
later change in metal alters neither the clock tree nor a chain. The gates
and ties are kept from repair.

The clusters stand on a grid over the band, which spans the core's width of
2,268.96 um between rows S2 and N2 (y = 345.28 to 1,189.40 um, 844.12 um).
A pitch of about 200 um gives 11 columns at 206.27 um and 4 rows at
211.03 um, so 44 points at the centres of the grid's fields. The eight points
that fall on the snapshot pair move to the band 20 um beyond the pair's outer
edges (y = 578.56 and 956.12 um), and the two within 60 um of the pair's
west end move 60 um further west. The snapshot channel and its mouths carry
the predictor's wires to the pair: with clusters in them, about 170 of the
predictor's registers were pushed out of the channel and global routing
overflowed at both mouths. The lane channels and the gaps of the macro rows
get none, because they already place near 76% and the stations add to them.
Each cluster goes to the nearest legal place on four whole rows, clear of the
grid's via stacks and the macros' keep-outs (the largest move is 14.88 um).

For global placement alone, this level also keeps cells out of the strip
between the snapshot pair and the east edge (x = 2,179 to 2,279 um, y = 598
to 936 um) with a soft blockage. Every net between the band's halves east
of the pair passes there on 100 um of upright tracks, and cells placed in it
(the predictor's multiplier, the NCO's accumulators) doubled the overflow of
global routing beside the pair.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - clusters
     - 44, all in the band
   * - cells
     - 1,056: 88 flip-flops, 704 gates, 264 ties
   * - area
     - 17,244 um2 (391.91 um2 a cluster), 0.76% of the core outside the macros

The floorplan check holds each lane channel at or below 78% placed for this
level.

Memory test start during a replay (ECO 3)
-----------------------------------------

ECO 3 changes one start condition of the memory test in the base revision
with ECOs 1 and 2, and the result is signed off as ``galium_acq_eco3``. A rise
of bit 0 of ``MBIST_CTRL`` while a replay is active is refused like any other
start outside idle: no run starts and the refused flag of ``MBIST_STATUS`` is
set. A replay is active from its start, in the cycle after
``handoff_valid``, until its beat with ``replay_tlast`` is accepted, and a
core reset ends it at once. The condition is one more term of the start
decision in the control unit, beside control's idle and the busy run, so the
start and every refusal are still decided in one place. Assertions hold that
no start is accepted while a replay is active and that no run is busy
during a replay. Software that was refused during a replay writes bit 0 low
and then high again after the replay's last beat. The level adds no pin and
no register, and in ``func`` its function is that of the base revision with
ECOs 1 and 2, cycle for cycle, except for a start written during a replay.

.. list-table::
   :header-rows: 1

   * - State at the rise of bit 0
     - Base with ECOs 1 and 2
     - Base with ECOs 1 to 3
   * - engine idle, no replay active
     - run starts
     - run starts
   * - control idle, a replay active
     - run starts
     - refused
   * - control not idle or leaving idle, or a run busy
     - refused
     - refused

Reasons
~~~~~~~

After a handoff the demodulator may read the replay slowly, as
AXI4-Stream allows. A measurement record far ahead of the sample count then
starts a coast that ECO 1's lost exit ends in idle at its first test, with
no search, so control is idle while the replay is still active. The start
rule of ECO 2 looks only at control's idle, so in the base revision with
ECOs 1 and 2 a write of bit 0 then starts a run while the replay still owes
its last beats, and the run restarts capture at its end before the replay's
last beat is taken. The plan expected the run's ``*_BIST_EN`` to rise beside
replay reads, test data to go out as replay beats and capture's restart to
meet replay reads on one bank. The bench case for this sequence shows none
of these, because the coast entry truncates the replay and a truncated
replay reads no more memory (it sends only the beats held in its
registers). It fails on the base revision with ECOs 1 and 2 because the
start is accepted where the rule refuses it.

Truncating the replay at the start was not chosen, because it changes the
rule by which ``replay_tlast`` is sent and needs more logic than one term of
the start decision.

Change in metal only
~~~~~~~~~~~~~~~~~~~~

ECO 3 is made in metal only on the routed and filled layout of the base
revision with ECOs 1 and 2, from its spare cells. Every cell, fill included,
stays where it is, and so do the clock tree, ports, pins and outline.
Sign-off's frozen check compares the layout with the routed layout of the
base revision with ECOs 1 and 2 and holds its base layers, ports, pins, pin
order, outline and clock tree.

The new logic takes spare gates of the clusters nearest to the nets that it
joins, found by a query of the layout. The inputs of each gate taken are
cut from the cluster's tie nets in metal before the gate is wired in. The
equivalence check compares the netlist of the changed layout with the base
RTL with ECOs 1 to 3, synthesized again.

Timing is read at every corner on parasitics extracted from the changed
layout and scaled by corner as sign-off scales them: the capacitance by 1.12
at the slow corner and by 0.88 at the fast one, the resistance nominal. It is
read once before the changed nets are routed, with those nets on the
placement estimate at the same scales, and once after. The flow's own
extraction has no corner scale on the capacitance and reads setup better
than sign-off, so it is not used for the change.

The query follows the start decision from the rise register of
``MBIST_CTRL`` through its NAND3 and NOR2 to the one net that carries the
start, which a single inverter fans out to the controller, the refused flag
and the kept flag. A spare MUX2 is put between that net and the inverter, so
every reader of the start, the refused flag among them, sees the new rule.
Replay idle is the output of the inverter beside capture's ``replay_active``
register, about 600 um west of the gate, so a spare buffer beside that
inverter drives the long wire. Two spare cells are used and no flip-flop.

.. list-table::
   :header-rows: 1

   * - Spare cell used
     - Kind
     - Function taken
   * - ``spare_38_mux2_2_1``
     - ``sg13g2_mux2_2``
     - start gate: ``S`` replay idle, ``A1`` the start decision, ``A0`` left
       on its tie low; ``X`` drives the start inverter
   * - ``spare_35_buf_4_0``
     - ``sg13g2_buf_4``
     - replay idle buffer: from the inverter after ``replay_active`` to the
       gate's select

The six nets routed again are the start decision, replay idle, the two new
nets (``eco3_mbist_start`` and ``eco3_replay_idle``) and the two tie nets
that the used inputs leave. They are routed on Metal2 and Metal3 only, with
every other net held as fixed shapes, so the change alters Metal1 (only the
landing pads of the new and removed Via1 cuts), Via1, Metal2, Via2 and
Metal3. Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2
are unchanged, and the frozen check holds each of them.

The start path had 1.211 ns of setup slack at the slow corner before the
change. The placement estimate of the changed nets gave 1.105 ns and the
routed wires 0.551 ns, because the start now runs to the gate about 120 um
away and back. Hold through the gate is 1.587 ns at the slow corner and
0.527 ns at the fast one. The level's worst slacks at every corner are those
of the base revision with ECOs 1 and 2 (setup 0.057 ns and hold 0.010 ns at
the slow corner, hold 0.049 ns typical and 0.018 ns fast), on paths that the
change does not touch.

Predictor restart, frames without a record and STATUS (ECO 4)
-------------------------------------------------------------

ECO 4 mends three faults of the RTL and is made to the base revision with
ECOs 1 to 3 (sign-off level ``galium_acq_eco4``) and to the final revision
with ECO 1 (``galium_acq_final_eco4``). Each level is laid out in full on the
base's floorplan and signed off on the limits of the level that it replaces.
In both levels the window shift held in track (Frames without a record) is
made on the routed database of the layout without it, by replacing one gate
of the shift registers' enable: an AND2 by an AOI21 in the base, a NAND2 by
an OAI21 in the final revision.
The releases up to 1.3 and the base with ECOs 1 to 3 keep the three faults.

Coast after a handoff with a look-back of 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A coast from track with min(look-back, count) = 0 keeps its current state,
which is the last snapshot advanced by one prediction, and marks that
snapshot as its restore point. A coast from the interval after a handoff
restores the point of the coast before it, so after a look-back of 0 it
loads that snapshot and predicts forward to its target, as every restore
does. The count is never 0 at a coast from track, because the first locked
record writes a snapshot and the memory test runs only in idle, and an
assertion holds this.

Frames without a record
~~~~~~~~~~~~~~~~~~~~~~~

In track the state describes the frame whose record is awaited, and its seed
point *S* is the one that the last command handed to the NCO, with the window
shift that track keeps (Frames and scheduling). A record for
that frame is due by *S* + *L* - 512, 512 samples before the next frame's
seed point. When a sample whose index lies 0 to 255 samples past
*S* + *L* - 511 arrives in track while no record is held and no predictor
command is pending, the control unit starts one prediction. It advances the
state to the next frame and seeds it at *S* + *L*, at least 256 samples
ahead, with the same shift, so the next due point follows by itself and a
write of ``WINDOW_SHIFT`` in track moves neither. The prediction writes no
snapshot, leaves the missing-record timeout counting and takes about 100
cycles, during which ``meas_ready`` is low. A timeout that falls due first
starts the coast, and a coast command waits for a prediction in flight.

A record taken after the due point therefore describes a later frame, and a
locked one is updated against the frame that the state then describes. The
interval after a handoff is track too. The handoff steps the state to the
frame after the detected one (its phase becomes *x*\ :sub:`p` + *x*\ :sub:`f`
*L*), so the first locked record after a handoff describes that frame, or a
later one when that frame passed without a locked record.

A state whose due point lies more than 255 samples behind the sample count
is not stepped in track. It comes from a record far behind the count, a
fault of the demodulator that shows at the next coast entry as ECO 1
describes. Without ECO 4 no frame is stepped in track, so a record after a
frame without one is compared with the earlier frame, which leaves the
timing state a frame off, and the next seed can lie behind the sample count.

STATUS of one stage
~~~~~~~~~~~~~~~~~~~

Every field of ``STATUS`` is taken from the stage of the status pins: the
state from ``state_code``, the window and lost bits from the status outputs,
and the search count from a copy registered beside them. A read therefore
shows one state of the engine. Without ECO 4 bits 2 and 3 and the search
count are a cycle ahead of the state field, so a read in the cycle after a
lost coast ends returns 0x0000000A, coast together with lost.

Size
----

The first synthesis at eight bins gave 55,825 cells and 11,221 flip-flops,
against the requirements' estimate of 30,500 cells. Cells per module and the
choice of the bin count are recorded with that run. One bin costs about 2,670
cells, above the 2,179 at which the plan's rule (the smallest sum of the
relative errors in cells and macros) would still keep eight bins. ``BINS``
stays 8 because the requirements give the block 14 SRAM macros and the
floorplan of four macro rows in both revisions. The excess over the estimate
is an open item. Its largest part is the predictor (about 14,000 cells
against 6,500 planned), whose register file has three read ports.

The base's synthesized count therefore replaces the estimate as the planned
size, and the final's planned size is the base's plus the interpolation,
about 60,000 cells. The final synthesizes to 59,513 cells and 12,149
flip-flops. The base revision with ECO 1 synthesizes to 56,370 cells and
11,694 flip-flops, 426 cells and 41 flip-flops more than the frozen base
(55,944 and 11,653).

Utilization is the standard-cell area over the core area outside the macros
(2,276,219 um2). At synthesis every flip-flop is counted at its scan size,
and after routing fill cells are left out. ``make utilization`` gives both
for each revision: the base reads 51.0% and 56.4%, the final 53.6% and
59.6%.

Floorplan
---------

The outline follows from the synthesized area of the frozen RTL. Its
standard cells take 1,161,497 um2 with every flip-flop (11,653) at its scan
size, and the 14 macros take 1,154,448 um2. At 51% utilization outside the
macros the core needs

   1,154,448 + 1,161,497 / 0.51 = 3.43 mm2

which at a ratio of 3:2 gives a core of 2,268.96 x 1,512.00 um (400 rows of
3.78 um) and a die of 2,289.12 x 1,534.68 um, with margins of 10.08 and
11.34 um that keep the rows and tracks on their pitches. A macro row needs at
least 416.64 + 2 x 702.83 + 2 x 90 = 2,002 um, so the width is set by the
area and not by the rows.

The macros stand in four rows along the north and south edges. Each row holds
a capture memory at the west end and two energy memories, with gaps of
223.33 um between them. Rows N1 and S1 lie on the core edges in orientations
R0 and MX, with their pins facing channels of 60 um that hold the lanes of
their bins. Rows N2 and S2 face the central band. The snapshot pair stands at
the east end of the band, 100 um from the east edge, R0 above MX, facing a
channel of 100 um that opens at both ends. Orientations R0 and MX keep every
macro's Metal4 supply straps upright.

.. code-block:: text

    +-------+-------+----------------+-------+----------------+
    | C0    |  gap  |  E0            |  gap  |  E1            |  N1, R0
    | channel N: lanes of E0 and E1, capture port              |
    | C1    |  gap  |  E2            |  gap  |  E3            |  N2, R0
    |                                                          |
    | west pins     band: NCO, correlator, DFT,   S0 (R0)      |  east pins
    |               lanes of E2 to E5, peak,      channel      |
    |               predictor, control            S1 (MX)      |
    |                                                          |
    | C2    |  gap  |  E4            |  gap  |  E5            |  S2, MX
    | channel S: lanes of E6 and E7, capture port              |
    | C3    |  gap  |  E6            |  gap  |  E7            |  S1, MX
    +-------+-------+----------------+-------+----------------+

The macros block Metal1 to Metal4, so every wire between a channel and the
band crosses a gap. The band holds most of the logic and is kept below about
70% after placement. The first placement put 62.9% in the band, 75.9% and
75.7% in the lane channels and 40.1% in the snapshot channel.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - ``sample_*``, ``meas_*``
     - west, along the band
     - Metal3
   * - ``replay_*``, ``handoff_*``, ``status``
     - east, along the band above and below the snapshot pair
     - Metal3
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - north, over the west gap of row N1
     - Metal2
   * - clocks, resets, ``ring_*``
     - north, over the east gap of row N1
     - Metal2

Power grid
----------

The grid has Metal1 followpins, joined by via stacks to vertical TopMetal1
stripes of 2.2 um at a pitch of 75.6 um, which are the block's supply pins.
Metal5 stripes of 1.6 um at a pitch of 25.2 um cross every macro's Metal4
supply pins. Over the standard cells Metal5 is sparse (1.6 um every 98.28 um,
between two rails), because it is the only layer that crosses the macro rows.
Signals use Metal1 to Metal5. TopMetal2 is left to the chip, whose straps are
assumed to cross the block every 100 um, alternating VDD and VSS, and the
static IR drop analysis feeds the grid only at those crossings.

.. |pi| unicode:: U+03C0
