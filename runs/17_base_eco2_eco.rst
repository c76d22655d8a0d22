ECOs on the routed base with ECOs 1 and 2
=========================================

The layout of the base with ECOs 1 and 2 in ``runs/15_base_eco2.rst`` missed
two budgets: hold at the slow corner on 9 endpoints of lane 1 (-0.011 ns at
sign-off) and the 0.7 ns macro lead on the 22 BIST clock pins (-0.062 to
0.174 ns in ``make check-clocks``). Both are now mended by two stages on the
routed and filled database, ``flow/base_eco2/5_5_clock_eco.tcl`` and
``flow/base_eco2/5_6_hold_eco.tcl``. Nothing ahead of the fill stage changed,
and ``6_final`` reads the second stage's database for this level only
(``FINAL_START``).

BIST clock pins
---------------

Each macro's BIST clock pin is on the same gated clock as its functional
clock pin, but the tree builder takes the macro lead from the functional pins
only and gave every BIST pin a leaf buffer of its own, at the registers'
arrival. The first stage moves each BIST pin onto the leaf net of its port's
functional pin, after it has traced both nets up through the tree's buffers
and inverters to the same root with the same polarity (the port ``core_clk``
for the capture and snapshot macros, each lane's clock gate for the energy
macros). The 14 leaf buffers that then drove nothing are removed, and the
functional leaves and the nets above the removed buffers are routed again
(27 nets, 0 router markers). No cell moves.

The functional leaves then carry one or two more macro pins each (at most 4
sinks on the lanes' leaves). ``make check-clocks`` on the routed result:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - least lead, BIST clock pins
     - -0.062 ns
     - 1.003 ns
   * - lead, BIST clock pins
     - -0.062 to 0.174 ns
     - 1.003 to 1.188 ns
   * - least lead, functional clock pins
     - 1.004 ns
     - 1.002 ns
   * - insertion delay, slow corner
     - 2.850 ns
     - 2.842 ns

One side effect shows at sign-off. The removed buffer that drove the low
snapshot macro's BIST pin hung on ``clknet_13_42__f_core_clk``, and its wire
made up about 200 fF of that net's 361 fF. The branch below it now arrives
0.06 ns earlier, so the worst setup path, ``predictor.uop[18]`` to
``predictor.operand_b[17]``, which is captured there, went from +0.118 to
+0.057 ns.

Hold
----

The flow's hold repair and its last report read the router's own extraction
at the slow corner, which has no scale on the capacitance, while sign-off
scales it by 1.12 at the slow corner and by 0.88 at the fast one. The nine
endpoints are captured by lane 1's gated clock through a long branch of
small buffers, whose delay grows with that capacitance, so the flow read
them at +0.04 ns and sign-off at -0.011 ns. Timed in the flow on sign-off's
own parasitics, the same path read -0.0111 ns against sign-off's -0.0109 ns.

The second stage therefore times the layout on the views' extraction of the
first stage's DEF (``flow/views_spef.tcl`` with ``SPEF_DEF``, scaled by
corner as sign-off scales it), with both corners and the scan enable free,
and puts a delay cell in front of each endpoint whose hold slack is under
0.015 ns at either corner (``HOLD_ECO_MARGIN``). It found 15 endpoints, all
in lane 1, each with over 6.4 ns of setup slack, and placed 15
``sg13g2_dlygate4sd1_1`` cells with every other cell locked. 30 nets were
routed again with 0 router markers.

``flow/base_eco2/hold_report.tcl`` then times the padded database on its own
extraction and fails on any endpoint under 0. Run on the layout of
``runs/15_base_eco2.rst`` it failed as it should:

.. code-block:: text

   slow  worst -0.0111 ns lane[1].unit.sample_index[4]$_DFF_P_/SCD
     (9 endpoints under 0, the same as sign-off's)
   fast  worst +0.0168 ns lane[4].unit.energy_ram.macro/B_BIST_MEN

and on the padded layout (``reports/5_6_hold.rpt``):

.. code-block:: text

   slow  worst +0.0098 ns lane[1].unit.sample_re[11]$_DFF_P_/D
   fast  worst +0.0183 ns lane[6].unit.sample_im[0]$_DFF_P_/SCD

Checks of the layout
--------------------

``make REVISION=base_eco2 prepare-revision`` passed every step on the new
layout: ``check-views`` (func and shift, slow setup +0.057 ns and hold
+0.010 ns, typical hold +0.049 ns, fast hold +0.018 ns), ``check-pins``,
``check-placed``, ``check-floorplan``, ``check-clocks``, the four-state,
scan (12,101 flip-flops on 8 chains) and latency checks, and
``utilization`` (58.8% routed, band 68.0% placed). A clean clone of the
commit that added the stages rebuilt the same ``6_final.def`` byte for byte.

``make REVISION=base_eco2 worst-paths`` on the result, which times with the
flow's own extraction and so reads setup about 0.3 ns better at the slow
corner than sign-off does (the predictor path at +0.396 ns here is sign-off's
worst at +0.057 ns):

.. code-block:: text

   setup paths at the slow corner
     lane[1].unit.window_base[0]$_DFFE_PP_/Q   lane[1].unit.magnitude_valid$_DFF_PP0_/D     0.334 ns
     predictor.uop[18]$_DFFE_PP0P_/Q           predictor.operand_b[17]$_DFFE_PP0P_/D        0.396 ns
     predictor.w2_forward$_DFF_P_/Q            predictor.registers[6][10]$_DFFE_PP0P_/D     0.403 ns
   hold paths at the fast corner
     lane[2].unit.carry_offset[4]$_DFF_P_/Q    lane[1].unit.energy[24]$_DFF_P_/SCD          0.012 ns
     lane[2].unit.energy_offset[4]$_DFF_P_/Q   lane[1].unit.energy[23]$_DFF_P_/SCD          0.012 ns
     lane[2].unit.upper_im[8]$_DFF_P_/Q        lane[1].unit.sample_re[10]$_DFF_P_/SCD       0.014 ns

The routed picture in ``doc/images/galium_acq_eco2_routed.png`` is redrawn
from the final DEF after the ECOs by ``flow/picture.tcl`` at a width of 800
pixels.

Memory test power
-----------------

A bench test of its own, ``test=mbist_power``, powers up, starts one
fault-free run through the ring and prints ``FIGURE mbist_run_start_ns`` at
the start write and ``FIGURE mbist_run_end_ns`` at the read that sees done
(1,081 and 40,241 ns, 5,364 cycles, ring latency and polling included).
It is not one of the level's twelve runs. ``signoff/galium_acq_eco2_mbist_power.toml``
includes the level's configuration and takes that run and window as the
power workload, and ``signoff run signoff/galium_acq_eco2_mbist_power.toml
--only power,ir -j 4`` ended in ``SIGNOFF PARTIAL``, 2 passed, on the layout
above. The workload's figures are from the level's whole sign-off below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Memory test run
     - Workload
   * - power, typical corner
     - 124.4 mW
     - 44.5 mW
   * - of which macros
     - 46.4 mW
     - 0.7 mW
   * - of which clock
     - 23.2 mW
     - 13.4 mW
   * - static IR drop, VDD
     - 0.134% (1.61 mV)
     - 0.111% (1.33 mV)
   * - static IR drop, VSS
     - 0.116% (1.40 mV)
     - 0.098% (1.17 mV)

The run draws 2.8 times the workload's power, not the 57 mW that the
specification estimated before, because the lanes' clock gates stay open
through a run as well as every macro being accessed in every cycle. The
specification now gives the measured figures. The window holds about 236
cycles of ring access and polling beside the run itself, so the figure for
the run alone is a little higher.

Sign-off
--------

The level's whole sign-off, ``signoff run signoff/galium_acq_eco2.toml -j 6
--record``, ran from a clean clone of commit ``add5179`` with the locked
limits beside it and a build folder of its own, after ``make REVISION=base
gds final-picture views`` and ``make REVISION=base_eco2 prepare-revision``
had rebuilt both layouts there. It took 60 minutes and wrote the level's
rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 888 s
   PASS  clocks       16 of 16 items passed, 1120 s
   PASS  power        4 of 4 items passed, 1261 s
   PASS  drc          3 of 3 items passed, 2428 s
   PASS  ir           2 of 2 items passed, 2780 s
   PASS  gatesim      24 of 24 items passed, 3191 s
   PASS  mutants      2 of 2 items passed, 3568 s
   SIGNOFF PASS galium_acq_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECOs
     - After
   * - setup slack, slow corner
     - +0.118 ns
     - +0.057 ns
   * - hold slack, slow corner
     - -0.011 ns
     - +0.010 ns
   * - hold slack, typical and fast corners
     - +0.032 ns, +0.017 ns
     - +0.049 ns, +0.018 ns
   * - power at the workload, IR drop
     - 44.5 mW, 0.111%
     - 44.5 mW, 0.111%
   * - cell area
     - 1,337,520 um2
     - 1,337,620 um2
   * - coverage, mutants
     - 99.23%, 99.03%; 28 of 30, 17 of 20
     - the same

Both pending rows of the level were removed with the stages. The survivors
are those of ``runs/15_base_eco2.rst``. Mutant 28, one bit of lane 1's odd
compare stuck at 1, is caught only by a fault on that bit alone in that
macro while it expects ones, because a station's fail bit is sticky and
common to all bits. A bench that caught every such mutant would need a test
run for each bit and polarity of each macro, 128 runs of 37.4 us for the
snapshot macros, against the 18 runs of the memory test now, and that would
multiply the memory test run's time at gate level. It was not added and the
survivor stays listed.
