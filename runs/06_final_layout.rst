Final revision layout
=====================

The final revision was synthesized from the base RTL with ``eco/final-rtl.patch``
applied and laid out on the base's floorplan database: outline, rows,
macros, pins and every special shape of the grid are read from
``build/galium_acq/2_5_pdn.odb`` and the floorplan comparison found the
final's ``2_5_pdn.def`` equal to the base's (626 rows, 14 macros, 309 pins,
54,490 special shapes). Placement, clock tree and routing use the base's
stage scripts. Sign-off figures are from ``signoff run
signoff/galium_acq_final.toml --only slack,electrical,clocks,routing,antenna``
on the routed layout.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - Placed band, channels N and S
     - Result at global route
   * - F1
     - first final netlist, base flow
     - 60,028
     - 65.8%, 80.9%, 82.2%
     - 104 gcell edges over their tracks at the mouth of the north gap (1,584, 1,368 um), on the lanes' data words
   * - F2
     - neighbour words on the lanes' readout bus
     - 59,775
     - 65.7%, 81.3%, 82.2%
     - routability check failed: 3,380 router violations foretold, tightest (2,217.6, 892.8 um) beside the upper snapshot memory
   * - F3
     - routability-driven global placement
     - 59,775
     - unchanged
     - the placer wrote the same database, so the option was dropped
   * - F4
     - column east of the snapshot pair held at 35% of cells
     - 59,775
     - 65.2%, 81.5%, 81.6%
     - no overflow, but 1 edge over after antenna repair, and -1.788 ns estimated setup slack
   * - F5
     - F4 at 45% and the snapshot channel's strips at 45%
     - 59,775
     - 66.1%, 82.6%, 83.6%
     - the strips emptied (0%) and 25 edges overflowed north of the pair
   * - F6
     - only the lane of bin 2 keeps the lowest written offset; F4's column
     - 59,513
     - 65.0%, 81.9%, 83.0%
     - 63 edges over
   * - F7
     - no added blockage, placement density 0.65
     - 59,513
     - 65.0%, 81.9%, 82.4%
     - 5 edges over
   * - F8
     - no added blockage, placement density 0.70
     - 59,513
     - 66.4%, 70.6%, 72.7%
     - no overflow, 764 router violations foretold (base 524), -0.343 ns estimated setup slack

Runs F5 and a variant that held the band west of the pair at 30% both
emptied the snapshot channel's 30 um strips: the placer's partial blockages
do not suit strips that narrow, so no strip density was kept.

Cause and fix
-------------

The interpolator first read all eight lanes' data words over a bus of its
own, which crossed the gaps beside the ring's readout bus and overflowed the
north gap's mouth. The neighbour words now share the readout bus, as the
review of the plan expected, and the low offset comes from one lane in the
band instead of eight. The remaining 3,600 cells then spread, at the base's
target density of 0.65, into the lane channels (82% against the base's 76%)
and the strips that the snapshot pair bounds, where the predictor's register
file muxes crowded the column east of the pair and the channel's mouths. Held
to 0.70, the band takes them (66.4% placed, below the plan's 70%) and the
channels drop to 71 to 73%.

F8 routed with no router marker and no antenna violation. Sign-off's clock
check then failed four register clock pins at 181 ps against 150 ps at the
typical corner, all on one ``sg13g2_buf_2`` leaf whose farthest register
repair had moved 195 um away. The final's fill stage now repairs this on the
routed database: it upsizes the leaf driver of each clock pin over 200 ps at
the slow corner (the four read 279 ps, the next worst 157 ps), moves only that
cell and routes its nets again. It upsized one buffer to ``sg13g2_buf_8`` and
left no marker.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 55 s
   PASS  electrical   19 of 19 items passed, 160 s
   PASS  slack        39 of 39 items passed, 160 s
   PASS  routing      6 of 6 items passed, 256 s
   PASS  clocks       16 of 16 items passed, 282 s
   figures: wire_length_um=5.2773e+06 period_ns=7.3 setup_slack_ns=0.056413 hold_slack_ns=0.016495

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - synthesized cells
     - 55,944
     - 59,513
   * - setup slack, slow corner (sign-off)
     - +0.149 ns
     - +0.056 ns
   * - hold slack, fast corner (sign-off)
     - +0.031 ns
     - +0.016 ns
   * - insertion delay, slow corner (clock check)
     - 2.860 ns
     - 2.922 ns
   * - smallest macro clock lead (clock check)
     - 1.003 ns
     - 0.977 ns
   * - clock pin slew at typical (sign-off)
     - passed
     - 101.8 ps
   * - utilization at synthesis, flip-flops at scan size
     - 51.0%
     - 53.6%
   * - utilization routed, without fill
     - 56.4%
     - 59.6%
   * - band density placed, routed
     - 62.9%, 64.8%
     - 66.4%, 69.6%

Utilization is cell area over the core area outside the macros (2,276,219
um2), from ``make utilization``.

The worst setup path in sign-off's report runs from
``predictor.uop[16]`` to ``predictor.operand_b[18]`` (+0.056 ns), then
``predictor.operand_b[17]`` to ``predictor.multiplier.sum_q[43]`` (+0.072
ns); its report gives two paths a group. ``make worst-paths`` reads the
flow's extraction, which gives setup about 0.2 ns more than sign-off:

.. code-block:: text

   setup paths at the slow corner
     lane[1].unit.lower_im[1]$_DFF_P_/Q      lane[1].unit.energy[27]$_DFF_P_/D            0.271 ns
     lane[6].unit.lower_re[0]$_DFF_P_/Q      lane[6].unit.energy[26]$_DFF_P_/D            0.288 ns
     lane[6].unit.lower_re[0]$_DFF_P_/Q      lane[6].unit.energy[25]$_DFF_P_/D            0.332 ns
     predictor.operand_b[17]$_DFFE_PP0P_/Q   predictor.multiplier.sum_q[43]$_DFF_P_/D     0.334 ns
     lane[1].unit.lower_re[1]$_DFF_P_/Q      lane[1].unit.energy[25]$_DFF_P_/D            0.351 ns
   hold paths at the fast corner
     dft.bin_re[24]$_DFF_P_/Q                lane[1].unit.sample_re[9]$_DFF_P_/D          0.005 ns
     lane[2].unit.window_first$_DFFE_PP_/Q   lane[3].unit.new_sum[23]$_DFF_P_/SCD         0.012 ns
     dft.bin_re[82]$_DFF_P_/Q                lane[0].unit.magnitude_re[6]$_DFF_P_/SCD     0.013 ns
     dft.bin_im[46]$_DFF_P_/Q                lane[3].unit.sample_im[1]$_DFF_P_/D          0.013 ns
     dft.bin_im[52]$_DFF_P_/Q                lane[5].unit.magnitude_re[4]$_DFF_P_/SCD     0.013 ns

The base's, from the same command:

.. code-block:: text

   setup paths at the slow corner
     lane[0].unit.window_base[0]$_DFFE_PP_/Q lane[0].unit.magnitude_valid$_DFF_PP0_/D     0.302 ns
     lane[4].unit.window_base[0]$_DFFE_PP_/Q lane[4].unit.magnitude_valid$_DFF_PP0_/D     0.379 ns
     predictor.w2_forward$_DFF_P_/Q          predictor.registers[4][20]$_DFFE_PP0P_/D     0.528 ns
     lane[6].unit.lower_re[1]$_DFF_P_/Q      lane[6].unit.energy[27]$_DFF_P_/D            0.538 ns
     lane[3].unit.sample_index[0]$_DFF_P_/Q  lane[3].unit.magnitude_valid$_DFF_PP0_/D     0.548 ns
   hold paths at the fast corner
     dft.bin_im[26]$_DFF_P_/Q                lane[1].unit.sample_im[11]$_DFF_P_/D         0.028 ns
     lane[2].unit.sample_index[17]$_DFF_P_/Q lane[1].unit.window_base[14]$_DFFE_PP_/SCD   0.028 ns
     dft.bin_im[29]$_DFF_P_/Q                lane[1].unit.sample_im[14]$_DFF_P_/D         0.029 ns
     peak.lane_position[0][6]$_DFF_P_/Q      lane[1].unit.read_address[2]$_DFFE_PP_/SCD   0.029 ns
     dft.bin_im[25]$_DFF_P_/Q                lane[1].unit.sample_im[10]$_DFF_P_/D         0.030 ns

.. image:: ../doc/images/galium_acq_final_routed.png

Open
----

Setup slack is thinner than the base's, on the predictor's operand path, and
the insertion delay is 78 ps under its limit. The tree and placement were not
tuned further, since both pass. The flow's timing reads hold 11 ps tighter
than sign-off's.
