Top run 7: clock tree and routing
=================================

Run top-7 took the top from its RTL (commit 7764cf9, with the landing gate on ``cell_valid``)
through placement, the clock tree of the lane branches (``runs/top_clock.rst``) and global
routing toward GDS. The lane's views were rewritten while it ran: synthesis, the floorplan and
global placement read lane-6's views, detailed placement and the clock tree those after its
first ECO, and global routing those after its second. Since the views are inputs of every top
stage, ``make`` will build the top again from synthesis. It followed run top-6, which stopped at the start of
global routing.

Pin access
----------

Top-6 stopped when the router found no access point on seven lane pins::

    [ERROR DRT-0073] No access point for u_lane4/bus_bytes[0] (edb_lane).

The lanes' pins lie on the M3 and M5 tracks (0.036 and 0.048 um apart, counted from each
lane's origin), and the lanes stood at x positions off those grids by 18 nm and by 6 to 42 nm,
so that some pins at a lane's corner had no track to reach them on. Each lane now stands on a
0.432 um grid counted from the die's origin, the common multiple of the site and both track
pitches, and the channel became 9.936 um (commit 23ee16b). Top-7 passed pin access.

Clock tree
----------

=====================================  ====================
Figure at SS, after the tree           top-7
=====================================  ====================
Mean arrival at the top's registers    645.5 ps
Lane insertion (slow view)             261.0 ps
Lane clock pins                        380 to 399 ps
``mac_return`` registers               637 to 657 ps
``rd_en`` registers                    663 to 688 ps
=====================================  ====================

The read enable registers came out 17 to 43 ps after the mean, because the first delay buffer
of each chain also took over a long wire and added 76 ps, not 28. The rule that sized the
chains was changed after this run to use each chain's measured step (commit 23ee16b), which
put all 16 registers within 13 ps of the mean on trial top-cts5. Top-7 keeps the old chains.

Global routing
--------------

Global routing ended after 30 rounds with 15 tracks of overflow out of 9.7 million, and
stopped (GRT-0116). Every overflowed gcell straddles the north edge of lane 3 or lane 4 at
their facing corners, under the cell bus's path from the landing register to the lanes::

    bbox = (437.7600, 93.4800) - (438.3300, 94.0500)   capacity:0 usage:5 overflow:5

The lane's obstruction leaves those gcells with no capacity, although the lanes' pins stand
0.27 um outside it. With the overflow allowed and 10 rounds, global routing ended with 29
tracks of overflow in the same places. The flow's stage then repaired the design on the
global routes (716 buffers, 102 cells resized) and routed the changed nets again, and that
second routing stopped at the same overflow after 35 minutes, since it does not take the
allowance. The top now has a global routing stage of its own (``flow/edb_top/global_route.tcl``)
that routes once with the overflow allowed and leaves the repair to an ECO on the routed
top.

Timing on the global routes
---------------------------

Without the repair, the global routes read setup -387.8 ps and hold -193.3 ps (TNS -62,863 ps)
at SS, against -24.6 ps and -17.0 ps after the clock tree on placement wires. The worst paths
are the long unbuffered routes that the repair would have buffered: the credit capture
registers in the south strip to the credit counts at the centre (-387.8 ps), and the cell bus
to the far lanes (``u_lane7/bus_data[499]``, -322.0 ps)::

    u_arbiter.g_lane[1].u_credit.count[1]$_SDFF_PP0_/D   1504.72  1892.56  -387.84 (VIOLATED)
    u_lane7/bus_data[499] (edb_lane)                      1504.76  1826.79  -322.04 (VIOLATED)

Top-7 was routed in this state to reach a GDS and a whole sign-off run. Closing it needs the
repair on global routes with a full second routing that allows the lane-edge overflow, or an
ECO on the routed top like the lane's.

Detailed routing
----------------

Detailed routing started from the global routes with their 29 tracks of overflow. The first
iteration took 33 minutes and ended with 25,290 violations, and the second had come down to
9,047 at 80% of its tiles when the session ended and stopped it. The top therefore has no GDS,
and none of its final database, extraction, whole sign-off, flat timing or hand-off views
exists yet.

The scan shift simulation ran on top-7's netlist after the clock tree and global routing,
with the lane's ECO netlist in every lane: 36 of 36 chains passed (chains 32 to 34 of 1,106
flops, chain 35 of 1,135 in the ring domain).
