First placement
===============

The first netlist (55,825 cells) was placed in an outline computed from 51%
utilization: core 2,252.16 x 1,500.66 um, die 2,272.32 x 1,523.34 um. The
macro rows came out as planned, with gaps of 214.93 um between the macros of
a row and lane channels of 60 um. Timing is read at the slow corner in
``func`` with the committed constraints and estimated wires.

Snapshot channel
----------------

With the snapshot pair flush against the east edge and facing a 60 um
channel, global routing could not finish. About 760 nets (the two macros'
128 data outputs and 128 inputs, their addresses, and much of the predictor)
had to leave the channel through its west mouth, which offers 256 tracks. The
channel was widened to 100 um, the pair was moved 100 um off the east edge so
that the channel opens at both ends, and a 30 um strip along its middle was
kept free of cells for the wires. Global routing then completed with no gcell
edge short of free tracks. The densest edges are at the snapshot channel's
mouths and the N2 and S2 gaps, which carry at most 1.5 times the capacity
left after the layer adjustments (0.65, 0.5, 0.15 and 0.15 on Metal2 to
Metal5).

Setup repair at placement
-------------------------

Timing-driven placement with buffering alone left a worst slack of -2.44 ns,
so the placement stage now ends with a setup repair. After it:

.. code-block:: text

   worst slack max 0.443
   tns max 0.000
   predictor.uop[19] -> predictor.operand_b[17]                 0.443
   lane[7] energy macro -> lane[7].unit.pin_data[4]             0.473
   lane[3] energy macro -> lane[3].unit.pin_data[19]            0.502

.. list-table::
   :header-rows: 1

   * - Region
     - Placed density
   * - band
     - 62.9%
   * - channel N
     - 75.9%
   * - channel S
     - 75.7%
   * - snapshot channel
     - 40.1%
   * - gaps
     - 6.2%

Overall placed utilization is 54.9% of the core outside the macros. Scan
stitching made eight chains: chains 0 to 6 in ``core_clk`` with 1,585 or
1,586 flip-flops each, and chain 7 in ``ring_clk`` with 125.

Open
----

The lane channels are denser than planned, because a lane with its scan
flip-flops takes about 41,000 um2. If routing in the channels fails, they
widen to about 70 um. The final revision's logic is expected to take the
band to 68 or 69%. The hold miss of the SRAM data inputs (-0.58 ns with ideal
clocks, review finding B4) waits for the clock tree.
