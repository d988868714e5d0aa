Runs
====

Every run is at 889 ps with 5% OCV and 25 ps of setup uncertainty. Setup is at SS (0.63 V,
100 C) and hold at FF. Figures come from the flow's own reports with estimated wires, except
in the sign-off rows, which come from the sign-off's own extraction. Area is standard-cell
area without taps and fill, RAMs apart. Commits name the RTL and flow that a run used.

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
   * - lane-6
     - edb_lane
     - eb14e96
     - GDS
     - -2.43 (tree), -24.27 (global route), -26.06 (final)
     - -129 (final)
     - +10.01 (tree)
     - 0
     - 0 router violations
     - 21,070 after synthesis
     - :doc:`lane_eco`
   * - lane-6 ECO 1
     - edb_lane
     - 781ad80
     - GDS
     - -1.04 (final); sign-off -4.66
     - -1.04; sign-off -8.0
     - sign-off +3.98
     - 0
     - 0 router violations; sign-off DRC and LVS passed
     - 21 cells changed
     - :doc:`lane_eco`
   * - lane-6 ECO 2
     - edb_lane
     - see the ECO record
     - whole sign-off run
     - -3.95 (final); sign-off -4.39
     - -6.34; sign-off -13.5
     - sign-off +4.45
     - 0
     - 0 router violations; sign-off DRC and LVS passed
     - 32 cells changed, one clone
     - :doc:`lane_eco`
   * - lane-6 ECO 3
     - edb_lane
     - see the ECO record
     - whole sign-off run, SIGNOFF PASS
     - +6.48 (final); sign-off +4.64
     - 0
     - sign-off +3.88
     - 0
     - 0 router violations; sign-off DRC and LVS passed
     - 62 cells swapped to another Vt in place (7 clock gates), 15 cells changed
     - :doc:`lane_eco`
   * - top-cts 1, 3, 4
     - edb_top
     - top-5 placement with f9287ba's clock scripts
     - clock tree
     - -92.8 (1), -112 (3), -27.3 (4)
     - not kept
     - -139 (1), -153 (3), -0.06 (4)
     - not routed
     - not routed
     - top-5's
     - :doc:`top_clock`
   * - top-6
     - edb_top
     - f9287ba with 7764cf9's RTL
     - clock tree; stopped at global routing (DRT-0073)
     - -24.6 (tree)
     - -100 (tree)
     - -17.0 (tree)
     - not routed
     - not routed
     - 20,669 after synthesis
     - :doc:`top_route`
   * - top-7
     - edb_top
     - 2349569 with 7764cf9's RTL; the lane views were rewritten during the run (lane-6, then its ECO 1 and ECO 2)
     - detailed routing, stopped in its second iteration
     - -24.6 (tree), -387.8 (global routes, no repair)
     - -62,863 (global routes)
     - -17.0 (tree), -193.3 (global routes)
     - 29
     - 9,047 router violations when stopped
     - 20,669 after synthesis, 30,528 after the tree
     - :doc:`top_route`
   * - top-8
     - edb_top
     - 8e7cf64 with 7764cf9's RTL; lane-6 ECO 2 views in every stage
     - GDS, detailed routing capped at 5 iterations; whole sign-off run
     - -65.1 (tree), -229.8 (global routes on M2-M8, no repair), -181.2 (sign-off, func SS)
     - -12,433 (global routes)
     - -12.8 (tree), -84.2 (global routes), -65.3 at SS and -88.2 at FF (sign-off, func)
     - 0 (123 on M2-M7)
     - 11 router violations
     - 20,669 after synthesis, 76,038 final
     - :doc:`top_route8`
   * - top-10
     - edb_top
     - dd381ac with 7764cf9's RTL; placed lane's views to placement, lane-7's after
     - detailed routing, second pass (stopped)
     - -21.7 (tree), -305.2 (global routes, balanced), -78.6 (after setup repair)
     - -49,595 (global routes, balanced), -520 (after setup repair)
     - -19.6 (tree), -33.5 (global routes, balanced), -63.2 (after setup repair)
     - 133 (M2-M7), 11 after repair
     - 46,021 after the first pass, 22,597 after the second
     - 32,633 after repair
     - :doc:`top_route10`
   * - lane-7
     - edb_lane
     - 3d45ccb with 7764cf9's RTL
     - GDS, ECO, whole sign-off: SIGNOFF PASS (27)
     - -26.1 (route, flow), +6.48 (ECO, flow), +4.64 (sign-off, SS)
     - -129.0 (route, flow), 0 (ECO)
     - +2.0 (route, flow), +3.88 (sign-off, FF)
     - 0
     - 0 router violations
     - 21,073 after synthesis
     - :doc:`lane_eco`
   * - top-9
     - edb_top
     - 5da0228 with 7764cf9's RTL; lane-6 ECO 2 views in every stage
     - repair on the global routes; detailed routing lost with the machine
     - -22.0 (tree), -318.0 (global routes, balanced), -98.2 (after setup repair)
     - -33,121 (global routes, balanced), -1,750 (after setup repair)
     - -20.2 (tree), -50.4 (global routes, balanced)
     - 30 (M2-M7)
     - not routed
     - 20,669 after synthesis
     - :doc:`top_route9`
   * - top-11
     - edb_top
     - f202e1f with 7764cf9's RTL; top-10's database after setup repair
     - detailed routing (two passes, capped), GDS, whole sign-off: SIGNOFF OPEN (21 passed)
     - -119.9 (flow's final report and sign-off, SS)
     - -2,224 (flow's final report)
     - -70.1 (sign-off, FF func), -75.0 (FF shift)
     - 11 after repair (top-10)
     - 22,597 after the second pass (20,955 after a third, in a first routing that was stopped)
     - 32,633 after repair (top-10)
     - :doc:`top_route11`
   * - top-12 (trial)
     - edb_top
     - top-10's synthesis and floorplan, ``PLACE_DENSITY`` 0.45 on make's command line
     - global routes
     - -15.4 (tree), -512.7 (global routes)
     - -91,863 (global routes)
     - -26.2 (tree), -133.8 (global routes)
     - 20 (M2-M7)
     - not routed
     - 31,808 after the clock tree
     - :doc:`top_route11`
   * - lane-8
     - edb_lane
     - 7c6c144 with 7764cf9's RTL; lane-7's routed lane
     - ECO with the flow's cell bar, whole sign-off: SIGNOFF PASS (29)
     - +4.14 (sign-off, SS)
     - 0 (sign-off)
     - +3.15 (sign-off, FF)
     - 0
     - 0 router violations after the ECO
     - 21,070 after synthesis; 3,621.4 um2
     - :doc:`lane_eco`
   * - top-13
     - edb_top
     - strip script, uncommitted steps toward 96ff6f9
     - clock tree; a first round of global routing in a scratch session
     - -73.9 (tree)
     - not read
     - -6.9 (tree)
     - 7,406 after one round (the flow's stage stopped after 40 minutes)
     - not routed
     - 9,478 repeaters and landing cells fixed by script
     - :doc:`top_strip`
   * - top-14
     - edb_top
     - 96ff6f9
     - global routes, clock balance, repair on the global routes
     - -24.0 (tree), -269.1 (global routes), -228.3 (balanced), -70.4 (after repair)
     - -16,528 (global routes), -178.7 (after repair)
     - -29.4 (tree), -98.3 (global routes), -51.7 (after repair)
     - 1,165, all at x = 420 to 460 um
     - not routed
     - 9,450 repeaters
     - :doc:`top_strip`
   * - top-15 (trial)
     - edb_top
     - 96ff6f9 with ``PLACE_DENSITY`` 0.25 on make's command line
     - global routes
     - -25.1 (tree), -397.2 (global routes)
     - -33,496 (global routes)
     - -17.6 (tree), -217.5 (global routes)
     - 1,639, all at x = 420 to 460 um
     - not routed
     - 9,450 repeaters
     - :doc:`top_strip`
   * - top-16 (trial)
     - edb_top
     - top-14 with the arbiter registers over 160 um (uncommitted)
     - clock tree; a first round of global routing in a scratch session
     - -50.2 (tree)
     - not read
     - -21.4 (tree)
     - 11,067 after one round without the tree, 23,860 with it
     - not routed
     - 9,450 repeaters
     - :doc:`top_strip`
   * - top-17 (trial)
     - edb_top
     - top-14 with the trunk in the lowest 34 um (uncommitted)
     - placement; a first round of global routing in a scratch session
     - not timed
     - not timed
     - not timed
     - 2,947 after one round without the tree
     - not routed
     - 9,450 repeaters
     - :doc:`top_strip`
   * - top-19 (trial)
     - edb_top
     - top-14 with ``EDB_TRUNK_FREE_LANES`` 3 4 on make's command line
     - placement; a first round of global routing in a scratch session
     - not timed
     - not timed
     - not timed
     - 1,884 after one round without the tree
     - not routed
     - 6,300 repeaters
     - :doc:`top_strip`
   * - top-20
     - edb_top
     - b2d46d3 with the hold repair on the global routes without the split (committed with this record)
     - routed, whole sign-off (SIGNOFF FAIL, 20 passed)
     - -22.1 (tree), -96.1 (global routes), -6.1 (after repair), -54.8 (sign-off, SS)
     - -7,939 (global routes), -14.3 (after repair)
     - -38.6 (tree), -52.1 (after repair), -58.0 (sign-off, FF func), -75.6 (sign-off, shift)
     - 0
     - 0 after detailed routing; deck passes
     - die 888.300 x 169.290 um
     - :doc:`top_route20`
   * - lane-9
     - edb_lane
     - bc79386 (the lane's flow unchanged since lane-8), rebuilt from the sources in an empty build folder
     - routed, ECO, whole sign-off: SIGNOFF PASS (29), the same figures as lane-8
     - +4.14 (sign-off, SS)
     - 0 (sign-off)
     - +3.15 (sign-off, FF)
     - 0
     - 0 router violations after the ECO
     - 21,070 after synthesis; 3,621.4 um2
     - :doc:`top_route22`
   * - lane-10
     - edb_lane
     - 5c9d951 (the lane's flow unchanged since lane-8), rebuilt from the sources in an empty build folder by ``make signoff``
     - routed, ECO, whole sign-off: SIGNOFF PASS (29), every figure equal to lane-9's
     - +4.14 (sign-off, SS)
     - 0 (sign-off)
     - +3.15 (sign-off, FF)
     - 0
     - 0 router violations after the ECO
     - 21,070 after synthesis; 3,621.4 um2
     - :doc:`clean_build`
   * - top-21
     - edb_top
     - bc79386's strip, clock and constraint changes with lane 0's repeater chain down the channel east of it (uncommitted)
     - global routes after repair; detailed routing stopped
     - -7.45 (tree), -103.6 (global routes after the balance), -63.8 (after repair)
     - -2,274 (after repair)
     - -21.2 (tree), -42.8 (after repair)
     - 0
     - not routed
     - die 888.300 x 169.290 um
     - :doc:`top_route22`
   * - top-22
     - edb_top
     - bc79386
     - routed, whole sign-off (SIGNOFF FAIL, 24 passed); ECO trial stopped in detailed routing (DRT-1231)
     - -5.66 (tree), -127.3 (global routes after the balance), -1.91 (after repair), -40.2 (sign-off, SS)
     - -4,744 (global routes after the balance), -1.91 (after repair)
     - -14.6 (tree), -18.8 (after repair), -14.1 (sign-off, FF func), -20.8 (sign-off, FF shift)
     - 0
     - 0 after detailed routing; deck passes
     - 41,127 placed cells, 5,520.8 um2
     - :doc:`top_route22`
   * - top-22-eco
     - edb_top
     - 20d9dc6
     - ``make top-eco`` on top-22, routed, whole sign-off (SIGNOFF OPEN, 26 passed); not the final database
     - -47.9 (session, before the edits, with 20 ps more at the lanes' inputs), -1.0 (session, after), -183.2 (sign-off, SS)
     - -13,560 (flow's final report)
     - -14.4 (session, before), +4.6 (session, after the trim), -30.9 (sign-off, FF func), -41.9 (sign-off, FF shift)
     - 0
     - 0 after detailed routing; deck passes
     - 16 port skew delay buffers, 54 slew buffers, 496 hold buffers
     - :doc:`top_eco22`
   * - top-22-eco2
     - edb_top
     - d71818f's legalisation and rerouting, with the resizer's hold repair that d71818f replaces
     - ``make top-eco`` on top-22 with only new and resized cells legalised and every net routed again, routed, whole sign-off (SIGNOFF FAIL, 26 passed; electrical and clocks pass, their pending rows empty); not the final database
     - -47.9 (session, before), -1.0 (session, after), -95.8 (sign-off, SS; 112 of 113 failing paths through the resizer's hold buffers at shared drivers)
     - -4,624 (flow's final report)
     - -36.2 (sign-off, SS), -15.4 (sign-off, FF func), -16.0 (sign-off, FF shift, 16 endpoints)
     - 0
     - 0 after detailed routing (45 minutes); deck passes
     - 16 port skew delay buffers, 54 slew buffers, 496 hold buffers
     - :doc:`top_eco22`
   * - top-22-eco3
     - edb_top
     - d71818f
     - ``make top-eco`` on top-22 with hold cells at the endpoints' own pins, routed; whole sign-off stopped after 24 checks to keep memory for the next stage (mutants, routing and drc not run); not the final database
     - -1.0 (session, after), -30.2 (flow's final report, with the lanes' 20 ps), -10.2 (sign-off, SS, 5 endpoints into lane 7)
     - -116.3 (flow's final report)
     - -5.9 (session, after), -41.9 (sign-off, SS), -23.5 (sign-off, FF, 146 endpoints in shift mode)
     - 0
     - 0 after detailed routing (46 minutes)
     - 16 port skew delay buffers, 54 slew buffers, 318 hold cells at endpoints
     - :doc:`top_eco22`
   * - top-22-touch
     - edb_top
     - 08acada
     - ``make top-touch`` on top-22-eco3 (only the changed cells' nets and their neighbours' routed again, TT loaded), routed, whole sign-off (SIGNOFF FAIL, 26 passed; electrical and clocks pass once their empty pending rows are removed; slack open on hold); the final database until top-22-touch4
     - +3.3 (session, after), -5.3 (flow's final report, with the lanes' 20 ps), setup met at every corner (sign-off)
     - -7.4 (flow's final report)
     - -5.8 (session, after), -20.5 (sign-off, SS), -13.3 (sign-off, FF func), -19.7 (sign-off, FF shift, 13 endpoints)
     - 0
     - 0 after detailed routing (39 minutes); deck passes
     - 1 port skew delay buffer, 16 slew buffers, 36 resized cells, 144 hold cells at endpoints
     - :doc:`top_eco22`
   * - top-22-touch2
     - edb_top
     - 8eb268f
     - ``make top-touch2`` on top-22-touch, routed, sign-off in part (lock, slack, clocks, electrical); not the final database
     - setup met at every corner (sign-off)
     - not read
     - -15.3 (sign-off, SS shift, cell_valid into inject_mask), -19.6 (sign-off, FF shift, mac_credit[7])
     - not read
     - 0 after detailed routing (32 minutes); drc not run
     - 1 port skew delay buffer, 6 slew buffers, 11 hold cells
     - :doc:`top_eco22`
   * - top-22-touch3
     - edb_top
     - 8eb268f
     - ``make top-touch3`` on top-22-touch2 (credit registers fed over new repeated chains), routed, sign-off in part (lock, slack, clocks, electrical pass but slack); not the final database
     - setup met at every corner (sign-off)
     - not read
     - -48.2 (sign-off, SS func, lane 2's credit register), -55.6 (SS shift), -11.5 (FF shift)
     - not read
     - 0 after detailed routing (32 minutes); drc not run
     - 34 feed repeaters, 22 feed delay buffers, 7 hold cells and 3 master swaps
     - :doc:`top_eco22`
   * - top-22-touch4
     - edb_top
     - cd91882
     - ``make top-touch4`` on top-22-touch3 (delay buffers out of the credit registers' chains, hold at the data pins with the inputs checked 22 ps earlier), routed, whole sign-off (SIGNOFF OPEN, 28 passed; open on slack and record); the top's final database
     - -3.1 (sign-off, SS func, cell_bytes[0] into the landing register's bus_bytes[0])
     - not read
     - -3.0 (sign-off, SS func, lane 1's credit register), -7.5 (SS shift), -0.8 (FF shift, into u_active.port_lanes[46])
     - not read
     - 0 after detailed routing (57 minutes); drc not run
     - 5 feed delay buffers out, 35 hold endpoints (39 cells tried), 8 master swaps
     - :doc:`top_eco22`
   * - top-22-touch5
     - edb_top
     - bfa6db9 and the next
     - ``make top-touch5`` on top-22-touch4 (threshold-voltage swaps on the credit registers' own clock chains), four tries, each stopped in the first iteration of detailed routing with DRT-1231 on one scan flop's SE pin; not completed; the retry that clears the stopping pin's net and routes again (a38d846) has not run
     - not read
     - not read
     - session only: credit registers +2.5 to +10.6 at the data pins with the inputs checked 22 ps earlier
     - not read
     - stopped at 40% of the first iteration
     - 10 buffer swaps, 6 hold cells, 2 resized cells (try 4)
     - :doc:`top_eco22`
   * - lane-11
     - edb_lane
     - 5ce5efc to 3dafeb3 (the lane's sources as at 5c9d951), rebuilt in an empty build folder on another machine
     - routed, ECO, whole sign-off: SIGNOFF PASS (29), every figure equal to lane-10's; detailed routing 12,746 and 4,091 violations after the first two passes (lane-10: 16,205 and 4,363)
     - +4.14 (sign-off, SS)
     - 0 (sign-off)
     - +3.15 (sign-off, FF)
     - 0
     - 0 router violations after the ECO
     - 21,070 after synthesis; 3,621.4 um2
     - :doc:`top_route23`
   * - top-23
     - edb_top
     - 3dafeb3 (the ring node held until its first ECC status copy, 5ce5efc; repair legalised with the broadcast repeaters free)
     - routed, whole sign-off (SIGNOFF FAIL, 26 passed; clocks, electrical fail, slack open)
     - -12.91 (tree), -111.3 (global routes after the balance), -74.82 (after repair), -134.48 (final report), -119.3 (sign-off, SS)
     - -7,069 (after the balance), -1,420 (after repair), -7,014 (final report)
     - -13.03 (tree), -27.8 (after repair), -34.8 (sign-off, SS func), -40.5 (sign-off, FF shift)
     - 0
     - 0 after detailed routing (14 passes, 55 minutes); deck passes
     - 20,865 after synthesis; 5,536.8 um2
     - :doc:`top_route23`
   * - top-23-eco
     - edb_top
     - 3dafeb3
     - ``make top-eco`` on top-23 (every net routed again); repair done in its session, detailed routing stopped at 60% of the first pass (9,295 violations) to end the session
     - -9.22 (session, after repair)
     - not read
     - -35.70 (session, after repair)
     - not read
     - not routed
     - 2,690 cells new, resized or moved
     - :doc:`top_route23`
   * - top-24
     - edb_top
     - 0806708 (the clock roots beside the core_clk port)
     - routed
     - -14.58 (tree), -206.45 (global routes after the balance), -43.50 (after repair), -91.75 (final report)
     - -10,476 (after the balance), -902.9 (after repair), -3,594.5 (final report)
     - +2.54 (tree), -14.65 (after repair)
     - 0
     - 0 after detailed routing (10 passes, 37 minutes)
     - top-23's placement
     - :doc:`top_route24`
   * - top-24-eco
     - edb_top
     - 0806708
     - ``make top-eco`` on top-24 (every net routed again); routing reached no violation after eight passes and was stopped before its final report, for top-25
     - -52.92 (session, after repair)
     - not read
     - -20.74 (session, after repair)
     - not read
     - 0 after eight passes, not written
     - 1,764 cells new, resized or moved
     - :doc:`top_route24`
   * - top-25
     - edb_top
     - 8e7d4ef (the tree builder's delay buffers out of core_clk's tree)
     - routed; whole sign-off stopped after 21 of its checks, for the ECO pass
     - -7.13 (tree), -173.84 (global routes after the balance), -6.64 (after repair), -55.52 (final report), -55.5 (sign-off's timing reports, SS)
     - -8,514.5 (after the balance), -24.6 (after repair), -816.4 (final report)
     - +2.74 (tree), -15.02 (after repair), -35.4 (sign-off's timing reports, FF shift)
     - 0
     - 0 after detailed routing (10 passes, 39 minutes)
     - top-23's placement
     - :doc:`top_route25`
   * - top-25-eco
     - edb_top
     - 27e5b42
     - ``make top-eco`` on top-25 (every net routed again), whole sign-off (SIGNOFF FAIL, 24 passed: levels failed in the second checkout and passes alone from the project's; slack, clocks, electrical open)
     - -29.73 (session, after repair), -44.81 (final report), -44.8 (sign-off, SS)
     - -423.3 (final report)
     - -9.96 (session, after repair), -16.5 (sign-off, SS func), -31.6 (sign-off, FF func and shift)
     - 0
     - 0 after detailed routing (9 passes, 34 minutes); deck passes
     - 776 cells new, resized or moved
     - :doc:`top_route25`
   * - top-25-touch
     - edb_top
     - 7446ffe (the top's final database)
     - ``make top-touch`` on top-25-eco (4,017 nets routed again), whole sign-off (SIGNOFF OPEN, 26 passed; slack, clocks, electrical and record open)
     - -21.16 (session, after repair), -19.56 (final report), -19.6 (sign-off, SS func; 6 endpoints)
     - -42.3 (final report)
     - -9.95 (session, after repair), -13.99 (final report), -14.0 (sign-off, SS), -10.5 (sign-off, FF; 7 endpoints in func, 21 in shift mode)
     - 0
     - 0 after detailed routing (12 passes, 36 minutes); deck passes
     - 310 cells new, resized or moved
     - :doc:`top_route25`
   * - top-25-skew, first try
     - edb_top
     - 5dcb23c
     - ``make top-skew`` on top-25-touch; detailed routing ended after 57 minutes with unrouted nets, and no database was written
     - -19.56 (session, before the skew step)
     - not read
     - -12.17 (session, after the skew step)
     - 0
     - 0 violations after detailed routing, two nets without a route
     - 709 cells new, resized or moved
     - :doc:`top_route25`
   * - top-25-skew
     - edb_top
     - 55fa932
     - ``make top-skew`` on top-25-touch (5,527 nets routed again); no sign-off, since its final report was worse than top-25-touch's
     - -19.56 (session, before the skew step), -75.56 (final report)
     - -301.2 (final report)
     - -16.13 (session, after repair), -18.69 (final report)
     - 0
     - 0 after detailed routing (17 passes, 68 minutes)
     - 711 cells new, resized or moved
     - :doc:`top_route25`
   * - top-25-mend, first to fourth tries
     - edb_top
     - uncommitted states before 22e9be0, and 22e9be0
     - ``make top-mend`` on top-25-touch (named edits); each try stopped in the first pass of detailed routing with DRT-1231 on ``u_landing.bus_data[511]``'s scan enable pin, which no edit touched: with 59 swaps kept in place (its retry, which cleared that pin's net, ended after 64 passes with 3,897 violations, and the database was not used), with the swaps routed again, with neighbours' nets of more than 20 pins kept, and with the two new cells within 8 um of the pin left out
     - -19.56 (session, before the edits), +1.94 (session, after them)
     - not read
     - -44.80 (session, before the edits)
     - 0
     - stopped with DRT-1231
     - 106 to 108 cells new or changed
     - :doc:`top_mend25`
   * - top-25-mend
     - edb_top
     - 65a4704
     - ``make top-mend`` on top-25-touch, fifth try (106 cells changed, 1,369 nets and the 181 around ``u_landing.bus_data[511]`` routed again); its whole sign-off was stopped once the extraction was written, and the planning sessions timed it
     - +1.94 (session, after the edits), -50.41 (final report), -30.4 (sign-off's extraction, SS, ``u_lane7/bus_data[966]``)
     - -50.41 (final report)
     - -12.2 (sign-off's extraction, SS, port 7's ``level[14]`` scan input)
     - 0
     - 0 after detailed routing (9 passes, 34 minutes)
     - 106 cells new or changed
     - :doc:`top_mend25`
   * - top-25-mend2
     - edb_top
     - bd79be4 (the top's final database)
     - ``make top-mend2`` on top-25-mend (35 swaps kept in place, 6 hold cells), whole sign-off with ``--record``: SIGNOFF PASS, 29 passed
     - -17.41 (final report, three corners in one session), +2.0 (sign-off, SS func)
     - -174.37 (final report)
     - +0.3 (sign-off, FF shift), +1.8 (SS func); flat timing -12.1 (SS)
     - 0
     - 0 after detailed routing (7 passes, 25 minutes); deck passes
     - 41 cells new or swapped
     - :doc:`top_mend25`
