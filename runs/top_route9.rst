Top run 9: clock balanced on the global routes, a new supply grid
==================================================================

Run top-9 built the top again from synthesis with the flow of commits d642de2 and later, on
M2 to M7 as the specification sets. Every stage read the views of lane-6 after its second ECO
(the lane's third ECO, which passed the lane's whole sign-off, was made during this run, and
its views are not yet in the top). Synthesis gave 20,669 cells, as in top-8.

Four changes answer top-8's misses:

- ``scan_en`` is left free in the flow (``EDB_SCAN_FREE``), as in the lane, so that placement
  buffers it and hold repair sees the shift paths. Sign-off still holds it by case analysis.
- The supply grid has wide M8 (2 um at 6 um pitch) and M9 (4 um at 10 um pitch) straps, M7
  straps at 5.4 um over the lanes, and a halo of 0.54 um for the lanes' own grid. The halo of
  1.08 um had cut the M5 straps short of the first VDD rail above each lane, which floated and
  read 128% of drop in top-8.
- The clock is balanced by groups after the tree and again on the global routes (below).
- Repair on the global routes is on, and detailed routing is no longer capped at five
  iterations.

Clock balance
-------------

The tree builder balances the lane pins, whose arrival it takes from the lane's view, with the
register tree, and put a chain of 22 delay buffers (about 500 ps) at the root of the ungated
registers and further chains ahead of the clock gates. It balances them on its own estimate,
and after its repairs the four register groups read 654 to 743 ps on placement wires (top-8's
placement with this run's tree builder, late arrivals at SS). On top-8's global routes they spread much further:

=====================================  ====================
Register group (top-8, global routes)  mean arrival at SS
=====================================  ====================
ungated registers (39 leaves)          775 ps
``u_landing`` clock gate (48 leaves)   787 ps
``u_active`` clock gate (53 leaves)    860 ps
``u_ecc`` snapshot gate (14 leaves)    956 ps
lane-side registers                    767 to 1032 ps
=====================================  ====================

``flow/edb_top/clock_balance.tcl`` groups the core clock's registers by the clock gate above
them, with the ungated ones under the deepest tree cell that they alone share. It first takes
out every delay buffer ahead of each group, lane pin, lane-side register and the ring tree that
drives nothing else, finds the latest arrival that one of them cannot get under, and then adds
delay buffers ahead of each until all meet that arrival (the lane pins that arrival less the
lane's insertion). The same procedure runs after the tree on placement wires and again on the
global routes, where each round routes the new nets incrementally before it is timed. The ring
tree is brought to the core's arrival too: both clock ports carry the scan clock in shift mode,
so the shadow configuration's paths into the core registers are timed within one clock there,
and top-8 missed their hold by 362 ps. Far sinks of a clock net whose slew is over 60 ps get a
buffer of their own (top-8's ring tree drove six ``ring_out_data`` registers 110 um away).

Results
-------

=====================================  ====================  ====================
Figure (flow, SS)                      top-8                 top-9
=====================================  ====================  ====================
Setup, hold after the tree             -65.1 ps, -12.8 ps    -22.0 ps, -20.2 ps
Groups after the tree (late)           654 to 743 ps (1)     675.1 to 685.9 ps
Lane pins after the tree               380.2 to 399.3 ps     398.1 to 418.6 ps (target 411.8)
Global route overflow (M2 to M7)       123                   30
Global routes, before balance          -400.3, -171.9 ps     -465.1, -167.5 ps
  TNS                                  -76,665 ps            -73,112 ps
Global routes, after balance           not run               -318.0, -50.4 ps
  TNS                                  not run               -33,121 ps
After setup repair (global routes)     -121.9 ps (trial, M8) -98.2 ps, TNS -1,750 ps (177 endpoints)
=====================================  ====================  ====================

(1) Top-8's placement with this run's tree builder before the group balance, measured apart.

The first repair after the balance stopped with ``EST-0104`` (inconsistent parasitics state) in
repair_design, in the session that had balanced the clock. The balance is now a stage of its
own (``flow/edb_top/grt_balance.tcl``, ``make top-grt-balance``) that writes its database, and
the repair reads it in a new session.

Setup repair on the global routes left 177 endpoints, the worst the lane-side ``rd_en``
registers (-98.2 ps), whose data come from the decision logic at the centre of the north strip
to each lane's corner, up to 440 um away. Hold repair there took TNS from -6,700 to -380 ps in
500 iterations of about one buffer each and to -299 ps in 100 more, and then went on adding a
buffer an iteration for no gain, with the MAC credit registers (``mac_return``) at -86.9 ps
throughout. Neither ``-max_buffer_percent 2`` nor ``-max_iterations 600`` stopped it, and it was
stopped twice by hand (about 45 minutes lost). Hold repair on the global routes is off for now
(``TOP_GRT_HOLD_REPAIR``), and the routed top was built with setup repair alone there.

Top-9 was not routed. The machine that held its databases was replaced during its detailed
routing, and every build result was lost with it; the figures above are from its logs as they
were read during the run, and no log of it is kept. Top-10 builds the top
again with the same flow and the lane's views after its third ECO.
