Top run 20: a taller north strip
================================

Top-14's strip, laid out by script (:doc:`top_strip`), kept the lanes' edges clear, but its
global routes overflowed by 1,165 tracks, all in the column at x = 420 to 460 um, and four
changes to the placement did not clear it. Top-20 finds the cause in the track count of that
column and raises the strip from 60 to 75 um.

Cause
-----

The global route guides of top-14 (one round, in a scratch session) were counted across
vertical lines in the strip, net by net, by the cell that drives each net:

===========  ==========  ============================================================
x            Nets        Of which
===========  ==========  ============================================================
200 um       1,133       1,003 trunk, 130 of the top's logic
440 um       1,985       952 trunk, 1,033 of the top's logic (arbiter, occupancy,
                         active and shadow configuration, their repair buffers)
===========  ==========  ============================================================

Each broadcast bit must cross every x between lane 0 and lane 7 once, so the trunk's share
is the same everywhere. At the centre the top's logic adds about as many nets again, because
its cells sit there and the cut through them is what it is however wide they are spread
(top-16, which spread the arbiter's registers, made it worse). The 60 um strip gave 2,047
usable horizontal tracks across that column (M2, M4 and M6 after the rails, the M6 straps and
the global router's reserve), so the column needed 97% of them, and the router left overflow
in it at every height. The Specification's earlier track budget had counted the trunk alone.

Fix
---

``EDB_NORTH_STRIP`` is 75 um (``flow/edb_top/config.mk``), and the trunk may take every row
up to the landing register (``EDB_TRUNK_HEIGHT`` 75). The derivation is in the Specification,
section Sizes and margins (North strip): 2,644 usable tracks, so the centre column needs 75%
of them. The die grows from 888.300 x 154.440 um to 888.300 x 169.290 um (150,380 um2). The
bump feed points were written again for the taller die (``make top-bumps``): 22 x 4 bumps
instead of 22 x 3, with a new row over the strip.

Hold repair on the global routes is on again (``TOP_GRT_HOLD_REPAIR``), with a cap of 2% of
the cells on the buffers that it adds. A first try split every endpoint that missed hold off
with a delay cell of its own before the repair. It stopped in the detailed placement that
follows, with a segmentation fault in ``grt::GlobalRouter::addDirtyNet``: the split's nets were
made with ``odb::dbNet_create``, which the incremental global routing does not see. The split
now goes in by ``insert_buffer`` and is used by the ECO only (``flow/edb_top/hold_split.tcl``),
since the split of all 188 endpoints left the MAC credit registers as they were (below) and
added delay to paths with little setup slack.

Results
-------

A first round of global routing on the placed database, in a scratch session, left 481 tracks
of overflow against top-14's 1,681: 314 vertical, from two nets that ran over lane 3 on gcells
under its M7 straps, and 167 horizontal under the cell bus pins. The flow's own global routing
then ended with none.

=======================================  ==========  ==========  ==========
Figure                                   top-11      top-14      top-20
=======================================  ==========  ==========  ==========
North strip (um)                         60          60          75
Densest bin within 10 um of the lanes    85 to 91%   45.8%       42.0%
  after repair on the global routes      (1)         not read    56.5%
Setup after the tree (ps)                -21.7       -24.0       -22.1
Hold after the tree (ps)                 -19.6       -29.4       -38.6
Global route overflow (tracks)           133         1,165       0
Global route wire (mm)                   1,792       1,530       1,557
Setup on global routes (ps)              -340.4      -269.1      -96.1
TNS on global routes (ps)                -112,409    -16,528     -7,939
Setup after the balance (ps)             -305.2      -228.3      -96.1
Setup after repair (ps)                  -78.6       -70.4       -6.1
TNS after repair (ps)                    -520        -178.7      -14.3
Hold after repair (ps)                   -63.2       -51.7       -52.1
Overflow after repair (tracks)           11          not read    0
=======================================  ==========  ==========  ==========

(1) 85 to 91% is top-11's figure after repair; top-11 was not read at placement. Top-11's
tree, global route and repair figures are those of top-10, whose database it routed.

Setup repair alone reached +0.06 ps on the global routes (482 seconds, 108 buffers, 287 cells
resized); the hold repair that follows took it to -6.1 ps. Hold repair added 12 buffers and
stopped (RSZ-0064) with the MAC credit registers (``u_arbiter.g_lane[*].u_credit.mac_return``)
at -52.1 ps, hold TNS -331.9 ps.

The credit registers miss setup and hold at once, so no delay on their data path can close
them. Their input delay counts from the mean clock arrival, through a reference register
(``rd_en[1]`` here). On placement wires the credit register of lane 2 was clocked 79.6 ps
before that register at SS and 83.4 ps after it at FF. Its clock path runs from the lane's
clock buffer down the channel to the south strip through long wires whose delay changes
little between the corners (``edb_side_clkdelay_2_0``: 91.4 ps at SS, 78.2 ps at FF), while
the reference's path is mostly cells, which are 1.8 times faster at FF. The 5% OCV on the
500 ps or so that the two paths do not share takes about 25 ps more from each check. The fix
is in the clock: repeaters on the long wires of the lane-side tree, so that its delay scales
with the corners like the rest, or a tap for the credit registers that shares more of the
reference's path. It was not made in this run.

The trunk still takes M2 more than planned: 437 mm on M2, 275 mm on M4 and 110 mm on M6
(top-13: 340, 296 and 70 mm).

The congestion map of the global routes is ``runs/top20_congestion.png``. The landing
register's rows under the cell bus pins are the fullest part of the strip: 73.8% of the row
area at placement and up to 98.9% after repair, where the tree's leaf buffers and the cell bus
input buffers joined them.

Detailed routing and sign-off
-----------------------------

Detailed routing ran uncapped on 14 threads for 80 minutes and ended with no violation:
13,366, 2,318, 2,025, 148 and 62 after the first five passes, then 7 and 0 (top-11: 46,021 and
22,597 after two passes). The routed top is ``runs/top20_routed.png``.

The whole sign-off (``signoff run signoff/edb_top.toml -j 14``, 57 minutes) ended SIGNOFF FAIL,
20 passed. The pending rows of top-11 for routing, drc, ir, clocks and macros failed only
because nothing failed under them any more, and are removed:

===========  ==============================================================================
Check        Result
===========  ==============================================================================
routing      passes (wire 1,485 mm: M2 532, M3 309, M4 372, M5 133, M6 128, M7 10 mm)
drc          passes; the deck ran on 303 of the die's 1,513 windows
ir           VDD 1.19%, VSS 1.23% against 2% (top-11: 3.14% and 2.90%), from 352 feed
             points a rail
clocks       port register skew 40.3 ps at SS, 27.1 ps at TT, 37.6 ps at FF against
             44.45 ps (top-11: 55.2 ps); clock slew 54.6 ps at TT against 60 ps
macros       passes on the routed lane's view, swapped in at the tree
placement    fails: 189 fill cells in the rows under the band above the lanes stand up to
             224.1 um from a tap, since the strip script removes the taps under the band
lvs          2 n-wells under the band reach no tap (same cause)
slack        func setup -54.8 ps at SS (103 endpoints, the landing register to lane 7's
             ``bus_data`` pins); func hold -58.0 ps at FF (21 endpoints, ``mac_credit`` into
             the credit registers); shift hold -75.6 ps (1,162 endpoints)
electrical   slew over 320 ps on 15 pins at SS, worst 431 ps at ``rd_en[1]``
===========  ==============================================================================

Not run on this database: ``make top-eco``, the top's flat timing, scan shift simulation,
``make target-clock`` and ``make target-ir``, the pin order tables and ``make handoff``.
