First routing
=============

The placed design was taken through the clock tree, repair, global and
detailed routing, fill and the GDS merge four times. Figures are from the
sign-off command's timing checks (``--only slack,electrical,clocks``) on the
extracted layout, slow corner for setup and fast corner for hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Hold cells
     - Result
   * - A
     - first route
     - -0.023
     - -0.023
     - +0.030
     - about 1,590
     - electrical failed on 3 capacitance pins and 134 unbuffered ports
   * - B
     - the kit's via resistance in the flow's estimates, port buffers
     - -0.030
     - -0.035
     - +0.046
     - about 3,240
     - electrical passed; the snapshot macros' clock lead was 0.66 ns
   * - C
     - sink clusters of at most 100 um, macro clock pins 1.1 to 1.2 ns early
     - +0.022
     - 0
     - +0.038
     - 511
     - slack, electrical and clocks passed
   * - D
     - post-route setup margin of 0.2 ns and capacitance margin of 15%
     - +0.149
     - 0
     - +0.031
     - 513
     - slack, electrical and clocks passed

Clock tree
----------

The macros must be clocked at least 0.7 ns before the registers around them
(review finding B4). Their clock pins are given a latency of -1.1 ns (energy
and capture memories) and -1.2 ns (snapshot memories) before the tree is
built, and the tree builder delays the register branches to match. Wide sink
clusters made leaf nets run round the snapshot pair, and the registers beside
it came out 0.4 ns late, so clusters are held to 100 um. Before any hold
repair the worst hold slack was +0.001 ns at both corners, with no memory
input failing. The project's clock check on the final layout reads:

.. code-block:: text

   insertion delay at the slow corner, limit 3.0 ns
     core_clk   2.860 ns  pass
   macro lead over the registers around, limit 0.7 ns
     smallest   1.003 ns  pass   (capture memories; snapshot pair 1.13 ns)
   registers on port paths against their clock's mean arrival, limit 0.3 ns
     slow +0.136 ns, fast +0.064 ns  pass

The tree has 2,435 buffers and inverters for 11,675 sinks. The check failed,
as it should, on a copy with every macro clock pin moved onto its registers'
leaf net (leads of -1.33 to -0.06 ns, insertion 3.9 ns).

Routing
-------

Global routing ran with layer adjustments of 0.45, 0.35, 0.10 and 0.10 on
Metal2 to Metal5. The values of 0.65, 0.5, 0.15 and 0.15 used at the first
placement left 868 to 1,015 gcell edges without free tracks on this netlist.
Every global route ended with no overflow. The N2 gaps carry 76 of 137 and
110 of 152 wires per gcell edge (Metal2 and Metal4), and the S2 gaps 99 of
161 and 109 of 147, 30 to 43% of their tracks (review finding B3). The
tightest place is the west mouth of the snapshot channel. Detailed routing
left no marker, antenna repair placed one diode, and the check of the routed
wires found no antenna violation. The final layout has 69,711 cells with
1,284,312 um2 of cell area, 71.1% of the core outside the macros.

A global-route timing check showed one endpoint at -1.37 ns after the last
full reroute, which post-route repair closed. An attempt to derate the late
paths by 1.15 during repair pushed global-route slack to -2.3 ns and was
dropped, and a clock tree repair after global routing gained nothing and cut
the snapshot lead to 0.54 ns once.

Open
----

The flow's own extraction reads about 0.15 to 0.2 ns more setup slack than
sign-off, which the post-route margins cover. The predictor's logic lies on
both sides of the snapshot pair, which lengthens its wires.
