Runs
====

One row per run that decided something. Slack is at the slow corner in
``func`` unless a column says otherwise; placement figures use estimated
wires and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis
     - synthesis
     - -0.96 (estimate)
     - -109.9
     - not timed
     - not routed
     - not routed
     - 972,079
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
     - 1,284,312
     - 03_first_routing
   * - first whole sign-off
     - sign-off (GDS)
     - +0.149
     - 0
     - +0.031
     - 0
     - 0
     - 1,284,312
     - 05_first_signoff
   * - recorded sign-off
     - SIGNOFF PASS
     - +0.149
     - 0
     - +0.031
     - 0
     - 0
     - 1,284,312
     - 05_first_signoff
