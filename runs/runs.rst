Runs
====

One row per run that decided something. Slack is at the slow corner in
``func`` unless a column says otherwise; placement figures use estimated
wires and ideal clocks. Utilization is cell area over the core area outside
the macros, as the specification defines it, from ``make utilization``. The
figure marked (flow) and those of the in-place attempts of the base with
ECO 1 after routing are the flow's own timing, whose extraction has no
corner scale on the capacitance, so they are not sign-off's slacks.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Utilization
     - Record
   * - first synthesis
     - synthesis
     - -0.96 (estimate)
     - -109.9
     - not timed
     - not routed
     - not routed
     - 51.0% synthesized
     - 01_first_synthesis
   * - first placement
     - detailed placement
     - +0.443
     - 0.000
     - not timed
     - none at global route
     - not routed
     - not read
     - 02_first_placement
   * - first route (A)
     - GDS
     - -0.023
     - -0.023
     - +0.030
     - 0
     - 0
     - not read
     - 03_first_routing
   * - route B
     - GDS
     - -0.030
     - -0.035
     - +0.046
     - 0
     - 0
     - not read
     - 03_first_routing
   * - route C
     - GDS
     - +0.022
     - 0
     - +0.038
     - 0
     - 0
     - not read
     - 03_first_routing
   * - route D
     - GDS
     - +0.149
     - 0
     - +0.031
     - 0
     - 0
     - 56.4% routed
     - 03_first_routing
   * - first whole sign-off
     - sign-off (GDS)
     - +0.149
     - 0
     - +0.031
     - 0
     - 0
     - 56.4% routed
     - 05_first_signoff
   * - recorded sign-off
     - SIGNOFF PASS
     - +0.149
     - 0
     - +0.031
     - 0
     - 0
     - 56.4% routed
     - 05_first_signoff
   * - final F1, first netlist
     - global route
     - +0.365 placed
     - 0
     - not timed
     - 104 edges
     - not routed
     - not read
     - 06_final_layout
   * - final F2, shared readout bus
     - global route
     - +0.554 placed
     - 0
     - not timed
     - routability check failed
     - not routed
     - not read
     - 06_final_layout
   * - final F4, east column at 35%
     - global route
     - -1.788 at global route
     - -17.2
     - -0.339
     - 0, then 1 edge after antenna repair
     - not routed
     - not read
     - 06_final_layout
   * - final F5, strips at 45%
     - global route
     - not read
     - not read
     - not timed
     - 25 edges
     - not routed
     - not read
     - 06_final_layout
   * - final F6, one low-offset lane
     - global route
     - not read
     - not read
     - not timed
     - 63 edges
     - not routed
     - not read
     - 06_final_layout
   * - final F7, density 0.65
     - global route
     - not read
     - not read
     - not timed
     - 5 edges
     - not routed
     - not read
     - 06_final_layout
   * - final F8, density 0.70
     - GDS
     - +0.056 (sign-off)
     - 0
     - +0.016
     - 0
     - 0
     - 59.6% routed
     - 06_final_layout
   * - final clock slew ECO
     - GDS
     - +0.056 (sign-off)
     - 0
     - +0.016
     - 0
     - 0
     - 59.6% routed
     - 06_final_layout
   * - base again, sign-off 1.6d
     - SIGNOFF PASS
     - +0.149
     - 0
     - +0.031
     - 0
     - 0
     - 56.4% routed
     - 07_final_signoff
   * - final whole sign-off
     - SIGNOFF PASS
     - +0.056
     - 0
     - +0.016
     - 0
     - 0
     - 53.6% synthesized, 59.6% routed
     - 07_final_signoff
   * - release 1.0, clean checkout
     - SIGNOFF PASS (release)
     - +0.149 base, +0.056 final
     - 0
     - +0.031 base, +0.016 final
     - 0
     - 0
     - 56.4% and 59.6% routed
     - 08_release
   * - ECO 1 in place on the final revision's routed database, attempt 7
     - routed, clean
     - -3.313 (sign-off, slack only)
     - -13.37
     - +0.014
     - 0
     - 0 markers
     - not measured
     - 09_eco1
   * - final revision with ECO 1, laid out on the base's floorplan
     - SIGNOFF FAIL (record only)
     - +0.197
     - 0
     - +0.012
     - 0
     - 0
     - 53.8% synthesized, 59.9% routed
     - 09_eco1
   * - final revision with ECO 1, whole sign-off with ``--record``
     - SIGNOFF PASS
     - +0.197
     - 0
     - +0.012
     - 0
     - 0
     - 53.8% synthesized, 59.9% routed
     - 09_eco1
   * - release 1.1 from a clean checkout, all three levels
     - SIGNOFF PASS at each level, with the release bars
     - +0.149 / +0.056 / +0.197
     - 0
     - +0.031 / +0.016 / +0.012
     - 0
     - 0
     - 56.4% / 59.6% / 59.9% routed
     - 10_release_1_1
   * - base with ECO 1 in place, attempt 1
     - detailed route, 64 markers
     - -3.0 (before routing)
     - not read
     - not timed
     - over at global route
     - 64 markers
     - not read
     - 11_base_eco1
   * - base with ECO 1 in place, attempt 2
     - detailed route
     - -2.69 (before routing)
     - not read
     - not timed after routing
     - over at global route
     - 0 markers
     - not read
     - 11_base_eco1
   * - base with ECO 1 in place, attempt 3
     - filled, extracted
     - -2.757
     - not read
     - +0.023
     - 0
     - 0 markers
     - not read
     - 11_base_eco1
   * - base with ECO 1, laid out on the base's floorplan
     - GDS, sign-off in parts
     - +0.122
     - 0
     - +0.049
     - 0
     - 0
     - 51.3% synthesized, 56.9% routed
     - 11_base_eco1
   * - release 1.2 from a clean checkout, all four levels
     - SIGNOFF PASS at each level, with the release bars
     - +0.149 / +0.056 / +0.197 / +0.122
     - 0
     - +0.031 / +0.016 / +0.012 / +0.049
     - 0
     - 0
     - 56.4% / 59.6% / 59.9% / 56.9% routed
     - 12_release_1_2
   * - base with ECO 1, second draw of mutants and two new bench checks
     - sign-off's mutants only, then the whole sign-off with the release bars
     - +0.122
     - 0
     - +0.049
     - 0
     - 0
     - the release's layout
     - 13_base_eco1_second_draw
   * - base with ECO 1, two held-sample coasts in the late-window run
     - the whole sign-off
     - +0.122
     - 0
     - +0.049
     - 0
     - 0
     - 56.9% routed
     - 14_live_count_checks
   * - base with ECO 1 in place, attempt 5 (sizing after each route)
     - in-place stage, four routes, each extracted; not signed off
     - -0.126
     - -0.277
     - +0.022
     - 0
     - 0 router markers
     - not measured
     - 14_live_count_checks
   * - base with ECOs 1 and 2, east strip kept clear, committed layout
     - the whole sign-off; slack fails on 9 hold endpoints at the slow corner
     - +0.334 (flow)
     - 0
     - -0.011 (slow), sign-off
     - 11, 11 and 13 edges, within the level's allowance of 20
     - 0
     - 52.4% synthesized, 58.8% routed
     - 15_base_eco2
   * - release 1.3, four earlier levels from a clean checkout
     - SIGNOFF PASS (release), each
     - +0.149, +0.056, +0.197, +0.122
     - 0
     - +0.031, +0.016, +0.012, +0.049
     - 0
     - 0
     - as in release 1.2
     - 16_release_1_3
   * - base with ECOs 1 and 2, BIST clock and hold ECO stages on the routed database
     - the whole sign-off from a clean clone: SIGNOFF PASS
     - +0.057
     - 0
     - +0.010 (slow), sign-off
     - 11, 11 and 13 edges, within the level's allowance of 20
     - 0
     - 52.4% synthesized, 58.8% routed
     - 17_base_eco2_eco
   * - base with ECOs 1 to 3, metal-only ECO 3 on the routed base with ECOs 1 and 2
     - the whole sign-off from a clean clone: SIGNOFF PASS
     - +0.057 (start path +0.551)
     - 0
     - +0.010 (slow), sign-off
     - only the six changed nets routed, 0 router markers
     - 0
     - 52.4% synthesized, 58.8% routed
     - 18_base_eco3
   * - late-window runs with the immediate assertions on, and seed_on_time alone off in the make targets' simulator
     - bench only: 12 of 12 runs of five levels in the make targets' simulator, sign-off's bench on four
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - 19_late_window_assertions
   * - base with ECOs 1 to 4 and final with ECOs 1 and 4, laid out in full with less macro lead, the whole sign-offs from a clean clone
     - SIGNOFF PASS, each
     - +0.090, +0.041
     - 0
     - +0.022, +0.029, sign-off
     - no gcell edge with more wires than tracks at global route, in either
     - 0
     - 52.6% and 54.0% synthesized, 59.1% and 59.9% routed
     - 20_eco4
   * - both levels with ECO 4 and the window shift held in track: laid out in full (final 41 gcell edges over, base setup -0.200 on the views' parasitics), then made on the routed ECO 4 layouts, the whole sign-offs from a clean clone
     - SIGNOFF PASS, each
     - +0.090, +0.041
     - 0
     - +0.022, +0.029, sign-off
     - four nets routed again in each, 0 router markers
     - 0
     - 52.6% and 54.0% synthesized, 59.1% and 59.9% routed
     - 21_window_shift_in_track
