Runs
====

Every run is at 889 ps with 5% OCV and 25 ps of setup uncertainty. Setup is at SS (0.63 V,
100 C) and hold at FF, both from the flow's own reports with estimated wires. No run has been
extracted or signed off yet. Area is standard-cell area without taps and fill, RAMs apart.
Commits name the RTL and flow that a run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells, area (um2)
     - Record
   * - lane-1
     - edb_lane
     - first RTL, not committed
     - detailed placement
     - -4.0
     - -4.0
     - not timed
     - not routed
     - not routed
     - 21,470 after synthesis
     - :doc:`lane_first_place`
   * - lane-2
     - edb_lane
     - 0eab853
     - clock tree
     - -12.3
     - -89
     - +2.6
     - not routed
     - not routed
     - 20,979 after synthesis
     - :doc:`lane_hold_budget`
   * - lane-3
     - edb_lane
     - 5e5d302
     - global route
     - -0.46 (tree), 0.0 (route)
     - -0.46 (tree), 0.0 (route)
     - +8.9 (tree), +10.0 (route)
     - 0
     - not routed
     - 21,740, 3,493 (tree)
     - :doc:`lane_hold_budget`
   * - lane-4
     - edb_lane
     - 139b26b
     - global route
     - -24.4 (placement), +0.56 (tree), -0.48 (route)
     - -0.48 (route)
     - +9.95 (tree)
     - 0
     - not routed
     - 21,871, 3,516 (route)
     - :doc:`lane_injection_queue`
   * - top-1
     - edb_top
     - 5e5d302
     - detailed placement
     - -615
     - -35,642
     - not timed
     - not routed
     - not routed
     - 20,819 after synthesis
     - :doc:`top_placement`
   * - top-2
     - edb_top
     - 303ccbe
     - detailed placement
     - -298
     - -36,034
     - not timed
     - not routed
     - not routed
     - 21,483 after synthesis
     - :doc:`top_placement`
   * - top-4
     - edb_top
     - ff774fc with the earlier constraints
     - detailed placement
     - -248 (scan ports), +28 on functional paths
     - -3,649
     - not timed
     - not routed
     - not routed
     - 20,669 after synthesis
     - :doc:`top_placement`
   * - top-5
     - edb_top
     - e6829c4
     - detailed placement
     - 0 (worst slack +47.7)
     - 0
     - not timed
     - not routed
     - not routed
     - 27,402 placed, 3,822
     - :doc:`top_placement`
   * - lane-5
     - edb_lane
     - 9ca71b5
     - GDS
     - +7.76 (final, flow's extraction)
     - 0
     - +3.19 (final)
     - 0
     - 0 router violations
     - 52.6% final utilization
     - :doc:`lane_route`
   * - lane-5 sign-off
     - edb_lane
     - 9ca71b5
     - whole sign-off run
     - +8.3 (extracted)
     - 0
     - -46 (shift mode)
     - 0
     - DRC and LVS passed
     - 21,768 placed
     - :doc:`lane_signoff_1`
