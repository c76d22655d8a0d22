Galium-ACQ integration
======================

Galium-ACQ is delivered as a hard block with its own supply grid and pins on
its die edge. The neighbours build against the outline, the pin positions and
the timing views below. The pin positions and the outline are the same in the
base and the final revision.

Outline and pins
----------------

The die is 2,289.12 x 1,534.68 um and the core 2,268.96 x 1,512.00 um,
offset by 10.08 um in x and 11.34 um in y. Pins sit on the die edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Span
   * - ``sample_i``, ``sample_q``, ``sample_valid``, ``meas_data``, ``meas_valid``, ``meas_ready``
     - west
     - Metal3
     - along the central band, between the macro rows N2 and S2
   * - ``replay_*``, ``status``, ``handoff_valid``, ``handoff_data``
     - east
     - Metal3
     - along the band, above and below the snapshot memories
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - Metal2
     - over the west gap of the north macro row
   * - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - north
     - Metal2
     - over the east gap of the north macro row

The exact pin shapes are in the LEF abstract of the hand-off views, written
from the final database.

Clocks and port budgets
-----------------------

``core_clk`` runs at 137 MHz (7.30 ns) and ``ring_clk`` at 25 MHz. The two are
asynchronous. In scan shift both run at 25 MHz. Port budgets count from the
mean clock arrival at the block's registers, which is 2.08 ns after the clock
pin at the slow corner, so the chip's clock must arrive that much earlier at
the block's clock pin than at the neighbours' registers, or the budgets must
be read against the block's Liberty view.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - samples
     - ``core_clk``
     - 3.3 ns
     -
   * - measurement records
     - ``core_clk``
     - 2.9 ns
     - 3.65 ns (``meas_ready``)
   * - replay
     - ``core_clk``
     - 3.65 ns (``replay_tready``)
     - 3.65 ns
   * - handoff record
     - ``core_clk``
     -
     - 3.65 ns
   * - status
     - ``core_clk``
     -
     - 4.0 ns
   * - register ring
     - ``ring_clk``
     - 18 ns
     - 18 ns
   * - scan, in shift
     - both
     - 18 ns
     - 18 ns

Budgets assume ``sg13g2_buf_4`` driving every input and 25 fF on every
output. The clock insertion delay inside the block is at most 3.0 ns, so the
block balances with the demodulator blocks on both sides.

Resets and test
---------------

Both resets are asynchronous, low active, and at least 160 ns long. They are
released inside the block through two-stage synchronizers, so the chip needs
no synchronizer of its own. ``test_mode`` must be static. In scan shift
(``test_mode`` and ``scan_en`` high) the resets act directly on every
register and must be held high. The eight chains are listed in the scan
report of the hand-off; chains 0 to 6 shift in ``core_clk`` and chain 7 in
``ring_clk``.

Power
-----

The block's supply pins are its vertical TopMetal1 stripes (2.2 um at a
pitch of 75.6 um), VDD and VSS alternating. TopMetal2 is free for the chip.
Until chip integration says otherwise, the chip's TopMetal2 straps are
assumed to cross the block every 100 um, alternating VDD and VSS, with a via
to every TopMetal1 stripe of the same net under them. The block's static IR
drop analysis is fed only at those crossings.

The requirements allow 3% static drop on each rail. That is the block's whole
share when the chip's TopMetal2 straps are taken as ideal. The chip's own drop
from its supply pads to the straps over the block adds to the block's, so
chip integration must hold its part below 3% less the block's measured drop
on each rail.

Hand-off views
--------------

``make views`` writes, from the final database, the GDS, a LEF abstract,
Liberty timing views for the slow, typical and fast corners, the netlist,
SPEF and the SDC. Each Liberty view is written in a session with one corner
loaded, from constraints without the slow library's driving cells, because
several corners in one session give every view the slow clock-to-output.
