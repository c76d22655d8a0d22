Galium-ACQ integration
======================

Galium-ACQ is delivered as a hard block with its own supply grid and its pins
on the die edge. It comes in eight revisions that share the outline, the pins
and the supply stripes, so the chip and the neighbouring blocks are built
once against the base and take any of them without change. This manual gives
what the chip needs to place, supply, clock, constrain and test the block.
Figures are of the base revision unless a table has a column for another one,
and each names the run that gave it.

Which revision to take
----------------------

Both revisions with ECO 1 remove the late first window of a coast, the wait
for a window after a record far ahead of the sample count, and the split
prediction on a frame-length write (specification, Coast entry). The base
and the final revision as released keep these faults, which a demodulator
fault can reach through the ports, so the chip should take a revision with
ECO 1.

The base with ECOs 1 and 2 adds to the base with ECO 1 a memory test of all
14 SRAM macros, run through the register ring, and 44 clusters of spare cells
for a later change in metal only (specification, Memory test and spare
cells). It has the same outline, pins and grid, and no new pin. With
the memory test idle it behaves as the base with ECO 1, cycle for cycle.

The base with ECOs 1 to 3 (``galium_acq_eco3``) refuses a memory test start
while a replay is active, where the base with ECOs 1 and 2 starts a run
before the replay's last beat (specification, Memory test start during a
replay). It is the routed layout of the base with ECOs 1 and
2 changed in metal only, with its spare cells. Every cell stays in place,
fill included, and the clock tree, outline, pins and grid are unchanged. The
masks that change from the base with ECOs 1 and 2 are Metal1, Via1, Metal2,
Via2 and Metal3, and on Metal1 only the landing pads of Via1 cuts. Via3,
Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are
unchanged, so a new run of wafers from the base with ECOs 1 and 2 needs five
new masks.

ECO 4 mends three faults that every earlier revision keeps (specification,
Predictor restart, frames without a record and STATUS). A coast after a
handoff with a look-back of 0 starts from the state that the handoff
corrected. A frame that passes without a record leaves the predictor a frame
off, and its next seed can come after its sample. A ``STATUS`` read in the
cycle after a lost coast ends shows coast together with lost. The base with
ECOs 1 to 4 (``galium_acq_eco4``) takes ECO 4 into the base with ECOs 1 to 3,
and the final revision with ECOs 1 and 4 (``galium_acq_final_eco4``) into the
final revision with ECO 1. Both are laid out in full on the base's floorplan
with the base's outline, pins and grid, so they need a full mask set. Until
the interpolation is qualified the chip takes the base with ECOs 1 to 4, in
place of every earlier base revision. With ECO 4 the demodulator may leave a
frame without a record in track (interface, Measurement record), and a write
of ``WINDOW_SHIFT`` in track applies from the next search (interface,
Registers). The final
revision with ECOs 1 and 4 has neither the memory test nor the spare cells,
so ECOs 2 and 3 must first be carried to it as a sign-off level of its own
before the chip can take it. That level has not been made.

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off level
     - Interpolation
     - Memory test and spare cells
     - ``core_clk`` insertion, slow corner, registers mean (max)
     - Handoff latency
   * - base with ECOs 1 to 4
     - ``galium_acq_eco4``
     - no
     - yes
     - 2.179 ns (2.429 ns)
     - 70 cycles
   * - final revision with ECOs 1 and 4
     - ``galium_acq_final_eco4``
     - yes
     - no
     - 2.334 ns (2.556 ns)
     - 94 cycles
   * - base with ECOs 1 to 3
     - ``galium_acq_eco3``
     - no
     - yes
     - 2.254 ns (2.768 ns)
     - 70 cycles
   * - base with ECOs 1 and 2
     - ``galium_acq_eco2``
     - no
     - yes
     - 2.254 ns (2.768 ns)
     - 70 cycles
   * - base with ECO 1
     - ``galium_acq_eco1``
     - no
     - no
     - 2.453 ns (2.789 ns)
     - 70 cycles
   * - final revision with ECO 1
     - ``galium_acq_final_eco1``
     - yes
     - no
     - 2.531 ns (2.881 ns)
     - 94 cycles

The insertion delays come from each level's views (Clocks). The base with
ECOs 1 to 3 keeps the clock tree of the base with ECOs 1 and 2, and
``make check-clocks`` reads the same arrivals on both. The two levels with
ECO 4 ask less lead of the macros, so their registers come 75 ps (base) and
197 ps (final) earlier at the mean than the levels that they replace. The base with
ECOs 1 and 2 reaches its registers 199 ps earlier at the mean than the base
with ECO 1, and the final revision with ECO 1 78 ps later, so the chip's
clock tree must be balanced to the revision that it takes. No revision from
the final revision to the base with ECOs 1 and 2 was made in place on its
predecessor's routed layout. Each is laid out in full on the base's
floorplan, with the base's outline, pins and grid. The base with ECOs 1 to 3
was made in place, in metal only on the routed layout of the base with ECOs
1 and 2. Each level with ECO 4 takes its window shift hold as one gate
replaced on its own routed layout.

Outline and pins
----------------

The die is 2,289.12 x 1,534.68 um and the core 2,268.96 x 1,512.00 um,
offset by 10.08 um in x and 11.34 um in y. The 307 signal pins sit on the
west, north and east edges, and none on the south edge. Pins on Metal3 are
0.72 um deep and 0.20 um wide, and pins on Metal2 are 0.20 um wide and
0.72 um deep.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Span
   * - ``sample_i``, ``sample_q``, ``sample_valid``, ``meas_data``, ``meas_valid``, ``meas_ready``
     - west
     - Metal3
     - 358.7 to 1,176.0 um, along the central band between the macro rows N2 and S2
   * - ``handoff_data``, ``handoff_valid``, ``status``, ``replay_*``
     - east
     - Metal3
     - 357.0 to 1,177.7 um, above and below the snapshot memories
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - Metal2
     - 442.6 to 634.1 um, over the west gap of the north macro row
   * - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - north
     - Metal2
     - 1,367.5 to 1,561.4 um, over the east gap of the north macro row

Pin placement
~~~~~~~~~~~~~

The table below gives the centre of every signal pin. It is generated from
the routed DEF of the base revision by ``make pin-table`` and holds for every
revision, because every later revision is laid out in the base's floorplan
with every pin where the base put it. ``make REVISION=final check-pins`` (and
likewise ``eco1``, ``base_eco1`` and ``base_eco2``) compares that revision's
abstract with the base's, pin by pin (name, direction, use, layer and every
shape) and the outline, and fails on any difference.

.. include:: pins.rst

Spare cells
~~~~~~~~~~~

The base with ECOs 1 and 2 carries 1,056 spare cells in 44 clusters for
later changes in metal only, and the base with ECOs 1 to 3 carries the same
cells. The other revisions have none. ECO 3 takes some of the spare gates
(specification, Memory test start during a replay) and no spare flip-flop,
so the chains of the base with ECOs 1 to 3 are those of the base with ECOs 1
and 2. Each cluster holds 18 spare cells and the six tie cells that hold
their inputs, in four rows of 27.84 x 15.12 um (391.91 um2).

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
     - the 36 low inputs, at most 8 on each
   * - ``sg13g2_tiehi``
     - 1
     - the two flip-flop resets

The flip-flops were wired like every other scan flip-flop before scan
stitching, so all 88 are stitched into the nearest ``core_clk`` chain and
counted in its length (Test), and the clock tree drives them as it drives the
other registers. A change in metal therefore alters neither the clock tree
nor a chain. The gates and ties were kept from repair and keep the masters
above.

Every cell is named ``spare_<cluster>_<cell>_<n>``, with the clusters
numbered 0 to 43 row by row from the south-west, the cell's master without
``sg13g2_``, and *n* counting from 0 within the cluster (``spare_0_nand2_2_1``,
``spare_43_tielo_4``). The tie nets are ``spare_<cluster>_low_<n>`` and
``spare_<cluster>_high``.

The clusters stand on a grid over the central band, which spans the core's
width between the macro rows S2 and N2 (y = 345.28 to 1,189.40 um). The grid
has 11 columns at 206.27 um and 4 rows at 211.03 um, with one cluster at the
centre of each field. The eight clusters that fall on the snapshot pair stand
in the band 20 um beyond the pair's outer edges instead (y = 578.56 and
956.12 um), and the two within 60 um of the pair's west end stand 60 um
further west. Each then takes the nearest legal place on four whole rows,
clear of the grid's via stacks and the macros' keep-outs, at most 14.88 um
from its grid point. No cluster stands in the snapshot channel or its
mouths, which carry the predictor's wires to the pair. With clusters there,
about 170 of the predictor's registers were pushed out of the channel and
global routing overflowed at both mouths. The lane channels and the gaps of
the macro rows have none either, because they already place near 76% and
the memory test's stations add to them.

.. image:: images/galium_acq_eco2_spare_cells.png

The picture shows the 44 clusters in red over the placed level, drawn from
its placed DEF by ``make REVISION=base_eco2 spare-picture``.

``make REVISION=base_eco2 floorplan`` places the clusters and writes the
grid, and for every cluster its grid point, its centre and its move, to
``reports/spare_cells.rpt`` in the level's build folder.

Supplies
--------

The block has one supply, VDD and VSS at 1.2 V nominal (1.08 V at the slow
corner and 1.32 V at the fast one). Its supply pins are vertical TopMetal1
stripes of 2.2 um, 30 for each net, from y = 11.12 um to 1,523.56 um. The
stripes of one net are 75.6 um apart and the two nets alternate, so a VDD
stripe and a VSS stripe are 37.8 um apart. The first VSS stripe is centred
at x = 23.68 um and the first VDD stripe at x = 61.48 um. The stripes join
the block's Metal5 and Metal1 grid through via stacks. TopMetal2 carries no
shape of the block and is free for the chip.

The chip must bring its supply in on TopMetal2. The block's static IR drop
analysis assumes horizontal TopMetal2 straps across the whole block every
100 um, VDD and VSS alternating, with the first VDD strap 50 um above the
die's lower edge. The VDD straps are then at y = 50, 250, ..., 1,450 um and
the VSS straps at y = 150, 350, ..., 1,350 um, and every strap is joined by
TopVia2 to each TopMetal1 stripe of its own net that it crosses. That gives
240 VDD and 210 VSS feed points, the only places at which the analysis feeds
the grid. A chip grid with straps at the same pitch or closer, on the same
nets, meets the assumption. If the straps end up elsewhere, ``make
power-sources`` recomputes the feed points from the routed DEF and the IR
analysis of sign-off must be repeated.

The requirements give the block 3% static drop on each rail, counted from
the TopMetal2 straps taken as ideal. The sign-off run of the base revision
found, at 41.3 mW on the workload test at the typical corner:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst static drop
     - Limit
   * - VDD
     - 1.79 mV (0.149%)
     - 3%
   * - VSS
     - 1.07 mV (0.089%)
     - 3%

The chip's own drop from its supply pads to the straps over the block adds
to these figures at every cell of the block, and must be budgeted by the
chip. A memory test run in the base with ECOs 1 and 2 draws nearly three
times the workload's power (Memory test).

Clocks
------

``core_clk`` runs at 137 MHz (7.30 ns) and ``ring_clk`` at 25 MHz (40 ns).
The two are asynchronous. Every crossing between them ends on a two-flop
synchronizer or on held data that a synchronized handshake qualifies, so the
chip needs no phase or frequency relation between them. In scan shift both
run at 25 MHz. There are no generated clocks, and both clock pins sit on the
north edge (``core_clk`` at x = 1,376.64 um and ``ring_clk`` at
x = 1,385.76 um, Metal2).

Port budgets count from the mean clock arrival at the block's registers. To
balance the block with its neighbours, the chip's clock must reach the
block's clock pin earlier than the neighbours' registers by the mean
insertion delay below. The timing views carry the earliest and the latest of
these delays as their clock-tree arcs.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Base, registers min / mean / max (ns)
     - Base, macro clock pins (ns)
     - Final, registers min / mean / max (ns)
     - Final with ECO 1, registers min / mean / max (ns)
     - Base with ECO 1, registers min / mean / max (ns)
     - Base with ECOs 1 and 2, registers min / mean / max (ns)
     - Base with ECOs 1 to 4, registers min / mean / max (ns)
     - Final with ECOs 1 and 4, registers min / mean / max (ns)
   * - ``core_clk``
     - slow
     - 2.290 / 2.420 / 2.730
     - 1.277 to 1.392
     - 2.327 / 2.471 / 2.802 (macros 1.212 to 1.428)
     - 2.371 / 2.531 / 2.881 (macros 1.310 to 1.475)
     - 2.315 / 2.453 / 2.789 (macros 1.225 to 1.407)
     - 2.086 / 2.254 / 2.768 (macros 1.031 to 1.208)
     - 2.065 / 2.179 / 2.429 (macros 1.078 to 1.301)
     - 2.148 / 2.334 / 2.556 (macros 1.118 to 1.403)
   * - ``core_clk``
     - typical
     - 1.472 / 1.546 / 1.699
     - 0.824 to 0.902
     - 1.480 / 1.583 / 1.842 (macros 0.771 to 0.932)
     - 1.493 / 1.612 / 1.871 (macros 0.828 to 0.952)
     - 1.489 / 1.577 / 1.792 (macros 0.789 to 0.939)
     - 1.335 / 1.460 / 1.847 (macros 0.671 to 0.790)
     - 1.317 / 1.407 / 1.581 (macros 0.698 to 0.832)
     - 1.352 / 1.504 / 1.669 (macros 0.699 to 0.904)
   * - ``core_clk``
     - fast
     - 1.010 / 1.062 / 1.162
     - 0.571 to 0.627
     - 1.009 / 1.092 / 1.306 (macros 0.534 to 0.657)
     - 1.016 / 1.102 / 1.304 (macros 0.563 to 0.659)
     - 1.021 / 1.087 / 1.242 (macros 0.550 to 0.672)
     - 0.915 / 1.010 / 1.313 (macros 0.471 to 0.555)
     - 0.887 / 0.974 / 1.128 (macros 0.486 to 0.587)
     - 0.905 / 1.032 / 1.165 (macros 0.469 to 0.621)
   * - ``ring_clk``
     - slow
     - 0.433 / 0.442 / 0.447
     -
     - 0.418 / 0.428 / 0.445
     - 0.604 / 0.610 / 0.623
     - 0.568 / 0.572 / 0.576
     - 0.620 / 0.627 / 0.633
     - 0.576 / 0.581 / 0.588
     - 0.583 / 0.588 / 0.596
   * - ``ring_clk``
     - typical
     - 0.292 / 0.298 / 0.302
     -
     - 0.281 / 0.289 / 0.302
     - 0.384 / 0.389 / 0.396
     - 0.364 / 0.372 / 0.376
     - 0.388 / 0.394 / 0.399
     - 0.373 / 0.381 / 0.390
     - 0.371 / 0.377 / 0.382
   * - ``ring_clk``
     - fast
     - 0.213 / 0.220 / 0.225
     -
     - 0.205 / 0.213 / 0.224
     - 0.258 / 0.262 / 0.270
     - 0.250 / 0.257 / 0.263
     - 0.255 / 0.260 / 0.265
     - 0.260 / 0.271 / 0.282
     - 0.248 / 0.255 / 0.259

The delays were measured by ``make views`` on the routed database, at the
kit's slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
corners with the parasitics of the views, from an ideal edge at the clock
pin and without derates. The macros are clocked about 1 ns ahead of the
registers' mean on purpose, to cover their input hold. The final revision's column
comes from its own ``make REVISION=final views`` run on the layout recorded
in the final revision's layout record; its mean at the slow corner is 51 ps
later than the base's, so the chip must be balanced to the revision it
takes. The column of the final revision with ECO 1 comes from ``make
REVISION=eco1 views`` on its own layout (ECO 1 run record); its mean at the
slow corner is 60 ps later than the final revision's. The column of the base
with ECO 1 comes from ``make REVISION=base_eco1 views`` on its own layout (run
record of the base with ECO 1); its mean at the slow corner is 33 ps later
than the base's. The column of the base with ECOs 1 and 2 comes from ``make
REVISION=base_eco2 views`` on its layout after the ECOs on its routed
database (run record of the ECOs on the routed base with ECOs 1 and 2); its
mean at the slow corner is 199 ps earlier than the base with ECO 1's. The
columns of the two levels with ECO 4 come from their own ``make views`` runs
on the layouts of their record, with the window shift ECO (run record of the
window shift held in track).
Sign-off's mean arrival, which counts an ``sg13g2_buf_4`` driving the clock
pin, is about 0.08 ns later for both clocks (2.50 ns for ``core_clk`` and
0.53 ns for ``ring_clk`` at the slow corner).

Resets
------

``core_rst_n`` and ``ring_rst_n`` are low active. Each is asserted
asynchronously and released inside the block through a two-stage
synchronizer in its own clock domain, so the chip needs no synchronizer of
its own and no timing relation to the clocks. Each reset must be held low
for at least four ``ring_clk`` cycles (160 ns), which lets the other
domain's synchronizer see the core-in-reset flag and lets a pending
handshake fall in both domains. Each reset clears only its own domain.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``core_rst_n`` low
     - The engine goes to idle, and the predictor state, snapshot count and settings take their reset values. ``status``, ``meas_ready``, ``replay_tvalid`` and ``handoff_valid`` are low and samples are ignored. A replay ends without ``replay_tlast``, and a ring access in flight or arriving answers failed.
   * - ``ring_rst_n`` low
     - The ring node goes to its reset state, ``ring_out_valid`` is low and frames are ignored. A core access pending for the ring is dropped when the core sees the request fall, with no second effect.
   * - ``core_rst_n`` released
     - Samples at the first two rising edges of ``core_clk`` after ``core_rst_n`` rises are ignored, and the first sample taken from the third edge on has index 0. ``meas_ready`` rises at the fourth edge, so the first record can be taken at the fifth. The edges count from the first one at which the reset synchronizer samples ``core_rst_n`` high, which for a release close to an edge can be the edge after it.
   * - ``ring_rst_n`` released
     - From the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises, the node takes a frame whose first byte follows an edge with ``ring_in_valid`` low, the second edge included. A frame that was under way at the release is dropped whole. The edges count from the first one at which the ring's reset synchronizer samples ``ring_rst_n`` high.

A write answered with the failed status because of a core reset may still
have been done. Writes are idempotent, so the ring controller simply repeats
it. In test mode both synchronizers are bypassed and each reset pin clears
its whole domain directly.

Constraints and port budgets
----------------------------

The block is signed off in two modes. The constraints of each mode are
delivered as written by the layout on the routed database, with every port
delay tied to a register clock pin near the mean arrival.

.. list-table::
   :header-rows: 1

   * - Setting
     - ``func``
     - ``shift``
   * - ``test_mode``, ``scan_en``
     - 0, 0
     - 1, 1
   * - ``core_clk`` period
     - 7.30 ns
     - 40 ns
   * - ``ring_clk`` period
     - 40 ns
     - 40 ns
   * - clock uncertainty, setup and hold
     - 0.22 ns, 0.05 ns
     - 0.22 ns, 0.05 ns
   * - on-chip variation
     - 5% on cells and nets, early and late
     - 5% on cells and nets, early and late
   * - reset pins to the registers
     - at most 7.30 ns, no hold check
     - at most 18.0 ns, no hold check
   * - crossings between the clocks
     - at most 7.30 ns, no hold check
     - at most 40 ns, no hold check

The port budgets of the functional mode are listed below, as set in the
constraints and held by the sign-off limits. An input delay is the time
after the block's clock edge at which data reaches the pin, so the
neighbour's clock-to-output and wire must fit within the maximum, and its
shortest path, counted from the same edge, must not be shorter than the
minimum. An output delay is the part of the cycle that the neighbour keeps
for its wire, logic and setup, so the block presents its data no later than
the period less the maximum, and the neighbour's hold requirement must not
exceed the minimum. Every budget assumes an ``sg13g2_buf_4`` driving each
input and 25 fF on each output.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Clock
     - Input delay, max / min (ns)
     - Output delay, max / min (ns)
   * - samples
     - ``sample_i``, ``sample_q``, ``sample_valid``
     - ``core_clk``
     - 3.30 / 0.0
     -
   * - measurement records
     - ``meas_data``, ``meas_valid``, ``meas_ready``
     - ``core_clk``
     - 2.90 / 0.0
     - 3.65 / 0.0 (``meas_ready``)
   * - replay stream
     - ``replay_tdata``, ``replay_tvalid``, ``replay_tlast``, ``replay_tready``
     - ``core_clk``
     - 3.65 / 0.0 (``replay_tready``)
     - 3.65 / 0.0
   * - handoff record
     - ``handoff_data``, ``handoff_valid``
     - ``core_clk``
     -
     - 3.65 / 0.0
   * - status
     - ``status``
     - ``core_clk``
     -
     - 4.00 / 0.0
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 18.0 / 0.0
     - 18.0 / 0.0
   * - test, chains 0 to 6
     - ``test_mode``, ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 3.65 / 0.0
     - 3.65 / 0.0
   * - test, chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 3.65 / 0.0
     - 3.65 / 0.0

In the shift mode every data pin has 18.0 ns of input and output delay
(minimum 0.0 ns) against its own clock at 40 ns. ``replay_tready`` is the
only input that drives logic before its first register, as AXI4-Stream
expects, and every output is driven straight from a flip-flop.

Test
----

The block has full scan with eight chains and no compression. ``test_mode``
must be static. In the functional mode both ``test_mode`` and ``scan_en``
are held low. With ``test_mode`` high the reset synchronizers are bypassed
from their pins, and with ``scan_en`` high every clock gate is open and every
scan flop takes its scan data. Both reset pins must be held high while the
chains shift.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Timing
   * - functional
     - 0
     - 0
     - 7.30 ns and 40 ns
     - signed off (``func``)
   * - scan shift
     - 1
     - 1
     - 40 ns each
     - signed off (``shift``)
   * - scan capture
     - 1
     - 0
     - test clocks
     - no constraints of its own

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. No chain mixes the
clocks, and none ends on the first stage of a synchronizer. The lengths are
those that scan stitching reported for each revision.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Base (flip-flops)
     - Final (flip-flops)
     - Base with ECOs 1 and 2 (flip-flops)
   * - 0
     - ``core_clk``
     - 1,646
     - 1,717
     - 1,710
   * - 1 and 2
     - ``core_clk``
     - 1,647 each
     - 1,718 each
     - 1,711 each
   * - 3
     - ``core_clk``
     - 1,647
     - 1,717
     - 1,711
   * - 4 to 6
     - ``core_clk``
     - 1,647 each
     - 1,718 each
     - 1,711 each
   * - 7
     - ``ring_clk``
     - 125
     - 125
     - 125

The chains hold all 11,653 flip-flops of the base, all 12,149 of the final
and all 12,101 of the base with ECOs 1 and 2, of which 88 are spare (Spare
cells). The longest takes 1,647 shift cycles in the base (65.9 us at
25 MHz), 1,718 in the final (68.7 us) and 1,711 in the base with ECOs 1 and 2
(68.4 us). The tester's patterns therefore differ between the revisions.

Memory test
~~~~~~~~~~~

The block contains 14 SRAM macros: eight RM_IHPSG13_2P_256x32_c2_bm_bist
(energy), four RM_IHPSG13_1P_256x32_c2_bm_bist (capture) and two
RM_IHPSG13_1P_256x64_c2_bm_bist (snapshot). In the base with ECOs 1 and 2
and the base with ECOs 1 to 3 a controller inside the block runs March C-
over all 14 at once through their BIST inputs, at speed on ``core_clk``. No
BIST port of a macro reaches a pin. The chip's test program starts the test
and reads its result over the register ring through ``MBIST_CTRL`` (0x0020)
and ``MBIST_STATUS`` (0x0021), as given in the interface document
(Registers). The test runs in the functional mode (``test_mode`` and
``scan_en`` low, both clocks at their functional periods), so its timing is
that signed off in ``func``.

A run starts when bit 0 of ``MBIST_CTRL`` rises while the engine is idle.
The engine leaves idle only on a locked measurement record, so the test
program should start the test after a core reset and send no locked record
until the test has finished. A rise starts no run and sets the refused bit
when the engine is not idle, when a run is busy, or in the cycle in which a
locked record taken in idle starts tracking. In the base with ECOs 1 to 3 a
rise while a replay is active is refused as well. A second write of 1 is no
rise and has no effect. The test program runs the test as follows:

#. Write 1 to ``MBIST_CTRL``, after writing 0 if bit 0 is already high.
#. Read ``MBIST_STATUS`` until done (bit 1) or refused (bit 2) is set. Busy
   (bit 0) is high while the run goes on.
#. On done, read failed (bit 3), which is set when any fail bit is set, and
   the fail bits 29:16, which name the failing macros as in the table below.
#. Write 0 to ``MBIST_CTRL``. Done, refused and the fail bits then read zero.

After a refused start the program writes 0, brings the engine to idle (a
core reset does) and starts again. Done, refused and the fail bits hold until
bit 0 is written low or the core is reset, and the fail bits read zero until
done is set.

A replay is active from the cycle after ``handoff_valid`` until its beat with
``replay_tlast`` is accepted, and a core reset ends it. A demodulator may read
it slowly, and the engine can be back in idle before the last beat. In the
base with ECOs 1 to 3 a start in that time is refused, and the program waits
for the replay's last beat, with ``replay_tlast`` accepted, then writes 0 and
1 again. In the base with ECOs 1 and 2 such a start begins a run before the
replay has ended, so there the program must never start a test before the
replay's last beat.

In scan shift the stations' registers shift like every other scan flip-flop.
In both revisions with the memory test ``*_BIST_EN`` therefore toggles beside
memory accesses in every shift cycle, against the datasheet's rule, and the
macros' contents are undefined after scan. A memory test after scan begins
with a core reset.

.. list-table::
   :header-rows: 1

   * - ``MBIST_STATUS`` bits
     - Macro
   * - 16 to 23
     - energy memory of bin lane 0 to 7 (E0 to E7)
   * - 24 to 27
     - capture bank 0 to 3 (C0 to C3)
   * - 28
     - snapshot, low half
   * - 29
     - snapshot, high half

A run takes 5,128 ``core_clk`` cycles from the decision to start to done
(37.4 us at 7.30 ns), as given in the specification (Memory test and spare
cells, Sequence). Seen from the ring, the ring's latency adds to this. In
18 runs of the testbench's memory test, with ``ring_clk`` at 25 MHz, the
read that saw done came 5,255 to 5,364 ``core_clk`` cycles (38.4 to 39.2 us)
after the write that started the run.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - run busy
     - The engine stays idle and starts no predictor command. Measurement records are accepted and dropped, samples are counted but not captured, no window is armed and no handoff is sent. A ring read of ``ENERGY`` answers failed, and every other register reads and writes as usual.
   * - bit 0 written low during a run
     - The run goes on to its end and busy stays high until then. Its results read zero, and a rise of bit 0 before its end is refused.
   * - end of a run
     - The snapshot count is zero and capture restarts empty, so no restore or replay reads a test pattern. ``ENERGY`` reads 0xAAAAAAAA at even offsets and 0x55555555 at odd offsets in every bin until a search writes the words.
   * - ``core_rst_n`` low
     - The run ends at once, and ``MBIST_CTRL`` and the results are cleared. The BIST enables can then fall next to a macro access, against the datasheet's rule, so no function reads memory contents written before a core reset. ``ENERGY`` is undefined until the first search, capture starts empty and the snapshot count is zero.
   * - ``ring_rst_n`` low alone
     - The run goes on, and its results stay readable.

The march runs twice, with a solid and then a checkerboard background, in
5,120 accesses (specification, Memory test and spare cells, Algorithm). An
energy macro is written through port A and read through port B, the ports
that its function uses. March C- finds every stuck-at and transition fault of
a cell, every unlinked inversion, idempotent and state coupling fault between
two cells, and every address decoder fault that maps an address to no word,
to another word or to two words. Linked coupling faults, data retention and
faults between the two ports of an energy macro are not covered and are not
claimed. The testbench's fault run injects stuck-at, transition, coupling
and address faults into every macro and found all 98 of them in the right
fail bit.

A run accesses every macro in every cycle and holds the lanes' clock gates
open, so it draws far more than the workload. Sign-off's power and IR checks
over one fault-free run (bench test ``mbist_power``) found at the typical
corner, on the layout after the ECOs (run record of the ECOs on the routed
base with ECOs 1 and 2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Memory test run
     - Workload
     - Limit
   * - power
     - 124.4 mW (46.4 mW in the macros)
     - 44.5 mW
     -
   * - worst static drop, VDD
     - 1.61 mV (0.134%)
     - 1.33 mV (0.111%)
     - 3%
   * - worst static drop, VSS
     - 1.40 mV (0.116%)
     - 1.17 mV (0.098%)
     - 3%

The chip's supply must be sized for the run's power, not only the
workload's.

In the base, the final revision and both revisions with ECO 1 the BIST inputs
are tied off (``A_BIST_EN``, ``B_BIST_EN`` and every other BIST input low),
so no memory BIST can test the arrays. The registers at the macro pins are
scanned, so scan covers the logic up to the macros but not the arrays, which
can be exercised only through the block's own function. The energy memories
can be read through the register ring (``ENERGY``, addresses 0x1000 to
0x17FF, as left by the last search), the capture memories come back through
the replay stream after a handoff, and the snapshot memories are read only by
the predictor's restore. In every revision the bit masks are tied to ones,
and ``A_DLY`` and ``B_DLY`` are tied to 1 as the datasheet requires.

Hand-off views
--------------

``make views`` writes the views of the base revision into its views folder,
and ``make REVISION=final views`` those of the final revision into its own,
all from the routed database. ``make check-views`` reads every view back in
OpenROAD and times the netlist with each mode's constraints and parasitics
at every corner. On the base revision its worst slacks agreed with
sign-off's within 4 ps in both modes and at every corner (setup 0.149 ns at
the slow corner and hold 0.031 ns at the fast corner in ``func``).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - layout
     - ``galium_acq.gds``
     - the GDS of the routed layout, as signed off
   * - abstract
     - ``galium_acq.lef``
     - outline, signal pins where the DEF puts them, the TopMetal1 stripes as VDD and VSS pins, obstructions on Metal1 to Metal5 and TopMetal1
   * - netlist
     - ``galium_acq.v``
     - routed netlist without fill cells
   * - parasitics
     - ``galium_acq_slow.spef``, ``galium_acq_typ.spef``, ``galium_acq_fast.spef``
     - maximum, nominal and minimum RC
   * - timing
     - ``galium_acq_MODE_CORNER.lib``
     - one library for each mode (``func``, ``shift``) and corner (``slow``, ``typ``, ``fast``), each with the cell ``galium_acq``
   * - constraints
     - ``galium_acq.func.sdc``, ``galium_acq.shift.sdc``
     - each mode as the layout wrote it

The abstract obstructs the whole die on Metal1 to Metal5 and on TopMetal1,
except that each TopMetal1 stripe is left free with 1.64 um (one spacing) of
clearance all round, so that the chip's TopVia2 can land on it. TopMetal2 is
not obstructed.

The parasitics are extracted by OpenROAD from the routed DEF with the kit's
pattern rules and via resistances, exactly as sign-off extracts them. The
slow corner scales the capacitance by 1.12 and the fast corner by 0.88
through the unit in the header, and the resistance stays nominal. The kit's
separate minimum and maximum rule files are not used, because on this layout
they give nearly three times the capacitance of its pattern rules.

Each timing view is written in a session of its own with one corner
loaded, on that corner's parasitics, from the mode's constraints without the
input driving cells. Several corners in one session would give the fast view
the slow corner's clock-to-output, and a driving cell would count into every
arc. The setup, hold and clock-to-output arcs and the minimum period carry
the block's 5% derates, so the chip should not derate the block's cell
again. The clock-tree arcs are nominal. The two modes' views differ where
their constraints differ (periods, reset bounds and crossings). The scan
flip-flops' data checks carry no mode condition in the kit's library, so
both views hold the functional and the scan data checks. All three SRAM
masters have slow, typical and fast views, so no figure here rests on a
typical-only or abstract SRAM model. At the fast corner the SRAM views are
those at -55 C beside the standard cells at -40 C, as at sign-off.

Known limitations and open items
--------------------------------

- Each later revision's abstract was compared with the base's by ``make
  REVISION=... check-pins`` (final, eco1, base_eco1, base_eco2, base_eco4 and
  final_eco4): 309 pins in each, 0 differences.
- On sign-off's parasitics the latest register of the final revision, the
  final revision with ECO 1 and the base with ECO 1 as released comes at
  3.033, 3.097 and 3.017 ns at the slow corner, over the 3.0 ns limit. The
  base, the base with ECOs 1 and 2 and both levels with ECO 4 meet it (2.951,
  2.997, 2.639 and 2.769 ns).
- Scan capture (``test_mode`` high, ``scan_en`` low) has no constraint set
  of its own. Its data paths are timed in ``func`` at a shorter period and
  the direct action of the reset pins in ``shift``, but capture at the
  tester's clocks has not been analysed as a mode.
- In the base, the final revision and both revisions with ECO 1 the SRAM
  arrays cannot be tested by a memory BIST, because their BIST inputs are
  tied off (Memory test).
- The final revision with ECOs 1 and 4 has neither the memory test nor the
  spare cells. ECOs 2 and 3 must be carried to it as a sign-off level of its
  own before the chip can take it with the interpolation.
- The TopMetal2 straps are an assumption until chip integration places its
  grid. Straps at another pitch or position need a new IR analysis.
- Density was not checked at the block's sign-off. TopMetal1 covers 5.7% of
  the block against the kit's global minimum of 25% (TM1.c), and the
  abstract leaves no room for TopMetal1 fill over the block, so the chip
  must reach that density elsewhere.
- The timing model writer leaves out path exceptions that have ``-through``
  or ``-to``, so a view may be tighter than the block's own timing.
