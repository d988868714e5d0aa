Top run 10: the top on the lane's third ECO, placed while the lane routes
=========================================================================

The machine that held top-9 and every build result was replaced, and the build area started
empty. Run lane-7 rebuilt the lane from its sources with ``make lane-abstract``, and run top-10
built the top with the flow of top-9 (commit 5da0228) and three changes, all from
commit 3d45ccb on:

- The top's synthesis, floorplan and placement read the views of the placed lane
  (``make top-place-abstract``), so that the top was placed while the lane was routed. The
  clock tree and every stage after it read the views of the routed lane after its ECO, whose
  clock latency the tree balances against.
- The two lane LEF views have the same outline and pins, but not the same obstruction: the
  placed lane's spans x = 0.540 to 100.548 um, the routed lane's 0.283 to 100.643 um, since its
  wires reach past the core. The top's database keeps the LEF read at its floorplan, so the
  global routing stage now puts a routing blockage on M1 to M6 over each lane's outline
  beyond the master's obstruction (96 blockages, ``flow/edb_top/global_route.tcl``). Without
  them the top's router could have used the 0.26 um strips along each lane's west and east
  edges, where the routed lane has wires.
- The lane abstract's folder is made before the lane's GDS is copied into it; a clean build
  had stopped there.

Lane-7 repeated lane-6 after its third ECO exactly: the same ECO edits (7 clock gates and 33
hold buffers to SLVT, 15 cells and 32 nets routed again), and the flow's +6.48 ps of setup and
-0.05 ps of hold (``scan_in[3]``) after it (:doc:`lane_eco`).

Clock tree
----------

=====================================  ====================  ====================
Figure (flow, SS)                      top-9                 top-10
=====================================  ====================  ====================
Setup, hold after the tree             -22.0 ps, -20.2 ps    -21.7 ps, -19.6 ps
Groups after the tree (late)           675.1 to 685.9 ps     676.1 to 686.4 ps (target 685.3)
Lane pins after the tree               398.1 to 418.6 ps     397.6 to 425.1 ps (target 414.1)
Lane-side registers after the tree     672.7 to 697.7 ps     672.2 to 696.7 ps
Ring tree                              680.1 ps              677.3 ps
Mean clock arrival, core and ring      638.3, 637.9 ps       638.1, 635.1 ps
=====================================  ====================  ====================

Global routes
-------------

=====================================  ====================  ====================
Figure (flow, SS)                      top-9                 top-10
=====================================  ====================  ====================
Overflow (M2 to M7)                    30                    133
Setup, hold before the balance         -465.1, -167.5 ps     -340.4, -145.9 ps
  TNS                                  -73,112 ps            -112,409 ps
Balanced to (late)                     822.6 ps              826.5 ps
Groups after the balance               not kept              816.5 to 831.4 ps
Lane pins after the balance            not kept              547.3 to 567.0 ps (target 555.2)
Lane-side registers                    not kept              805.5 to 834.7 ps
Ring tree                              not kept              836.5 ps
Mean arrival, core and ring            768.4, 783.4 ps       770.6, 785.3 ps
Setup, hold after the balance          -318.0, -50.4 ps      -305.2, -33.5 ps
  TNS                                  -33,121 ps            -49,595 ps
=====================================  ====================  ====================

The overflow lies where top-8's did, at the north corners between lanes 3 and 4 (x = 433 to
450 um, y = 93.5 to 110 um), beside the decision logic at the centre of the north strip; the
gcells at y = 93.5 to 94.1 um, which hold the lanes' corner pins, have no horizontal capacity
left. Two things changed ahead of global routing since top-9: the lane's views (third ECO
against second) and the blockages, which take the tracks of the 0.26 um strips at the lanes'
west and east edges out of the channels. The overflow rose from 30 to 133 tracks; which of
the two raised it was not measured.

Repair on the global routes
---------------------------

Setup repair alone, as in top-9 (``TOP_GRT_HOLD_REPAIR = 0``): ``repair_design`` (185 s) and
``repair_timing -setup`` (1,739 s, 5,300 iterations). It removed 482 buffers, inserted 1,076,
resized 3,161 cells (1,413 of them to another threshold voltage) and swapped pins on 40, and
ended with ``RSZ-0062`` (unable to repair all setup violations).

=====================================  ====================  ====================
Figure (flow, SS, global routes)       top-9                 top-10
=====================================  ====================  ====================
Setup after repair                     -98.2 ps              -78.6 ps
  TNS                                  -1,750 ps             -520.0 ps
Worst setup endpoint (1)               ``rd_en[0]``          ``available`` (lane 0)
Hold after repair (no hold repair)     not kept              -63.2 ps
Overflow after the incremental route   not kept              11 (1 on the worst layer)
Cells                                  not kept              32,633
=====================================  ====================  ====================

(1) The repair's last row: ``u_arbiter.rd_en[0]`` in top-9, ``u_arbiter.g_lane[0].u_credit.available``
in top-10, both at the west end, fed from the decision logic at the centre of the north strip.

Detailed routing
----------------

Detailed routing on M2 to M7 ran at 14 threads. Its first pass took 41 minutes
(peak 26.7 GB) and ended with 46,021 violations, against 18,817 in top-8's first pass, which
had M8 open to signals:

==============  =====  =====  =====  =====  =====  =====  =====
Violations      M2     M3     M4     M5     M6     M7     cuts
==============  =====  =====  =====  =====  =====  =====  =====
Short           5,716  1,572  4,907  490    892    134    585
eolKeepOut      5,243  2,453  5,043  962    759    330    0
Metal spacing   928    1,863  1,668  224    147    10     0
Recheck         2,361  2,232  1,349  468    143    19     0
End of line     1,227  754    863    142    39     5      0
Cut spacing     0      0      0      0      0      0      2,461
==============  =====  =====  =====  =====  =====  =====  =====

(M1: 28; corner spacing: 4.) Where the violations lie was not read.

The second pass took 55 minutes (peak 30.0 GB) and left 22,597: shorts 3,182 on M2 and 2,537
on M4, end-of-line keep-outs 2,376 on M2 and 3,936 on M4, metal spacing 1,149 on M3, and
1,520 cut spacing violations on V3 to V6. The third pass had begun when the session's time
for runs ran out and the run was stopped, so top-10 has no routed database, no GDS and no
sign-off. Top-8's routing, with M8 open, had fallen from 18,817 to 11 in five passes; whether
this one converges on M2 to M7, and how long it takes, is the next run's first question.
Before it, the violations' places (the route's DRC report) and the congestion around the
corner between lanes 3 and 4 are to be read.
