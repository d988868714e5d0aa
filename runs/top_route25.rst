Top run 25: the tree builder's delay buffers out of core_clk's tree
====================================================================

Top-25 is the top of the current RTL built again from top-23's placement, with both clock
changes since: the roots beside the ``core_clk`` port (commit 0806708, run top-24,
``runs/top_route24.rst``) and the tree builder's own delay buffers taken out of core_clk's tree
ahead of the balance (commit 8e7d4ef). Synthesis, floorplan and placement are top-23's.

The tree builder balances its tree's sinks, the clock gates, the lanes' clock pins and the
ungated registers' root, with delay buffers of its own (``delaybuf_*_core_clk``). The balance
then brings every group to its target with delay buffers of its own ahead of each group's
driver, and its floor step takes out only the chains that feed one group. In top-24 nine of the
tree builder's buffers, about 230 ps at SS, fed both the active and the landing groups' gates
through a buffer with two loads: they stayed, the active group set the target, and every other
group and lane pin was delayed to match it. The balance now takes all of them out first
(``edb_strip_tree_delays`` in ``flow/edb_top/clock_balance.tcl``): 48 at the tree step.

Figures
-------

=============================================  ==========  ==========  ==========
Figure (flow, SS)                              top-22      top-24      top-25
=============================================  ==========  ==========  ==========
Setup after the tree (ps)                      -5.66       -14.58      -7.13
Hold after the tree (ps)                       -14.59      +2.54       +2.74
Balance target after the tree (ps)             769.1       744.8       647.7
Setup on the global routes (ps)                -150.1      -206.45     -169.62
Balance target on the global routes (ps)       818.9       781.0       679.7
Setup after the balance (ps)                   -127.3      -206.45     -173.84
TNS after the balance (ps)                     -4,744      -10,476     -8,514.5
Setup after repair (ps)                        -1.91       -43.50      -6.64
TNS after repair (ps)                          -1.91       -902.9      -24.6
Hold after repair (ps)                         -18.8       -14.65      -15.02
Overflow after repair (tracks)                 0           0           0
=============================================  ==========  ==========  ==========

On the global routes after the balance, the groups stand at 679.1 to 692.6 ps, the lane-side
registers at 669.8 to 691.0 ps and the lane pins, with the lane's insertion, within 13.4 ps of
their target. The repair ended on lane 0's credit loop (``count[2]``, -5.7 ps in its own table)
and its hold repair on lane 7's credit register (-15.0 ps).

Detailed routing
----------------

Detailed routing ran on 14 threads for 39 minutes and ended with no violation after 10 passes
(13,669, 2,928, 2,300, 285, 88, 29, 29, 1, 1 and 0), with 1,484,849 um of wire. The flow's final
report read setup -55.52 ps (TNS -816.4 ps; top-22 -40.17, top-24 -91.75).

A whole sign-off of this routed database ran beside the ECO pass below, whose detailed routing
the machine then stopped for want of memory (the kernel's out-of-memory kill, 23 GB for the
router beside six sign-off jobs); the sign-off was stopped too, so that the ECO could run
alone. Before it was stopped, 21 checks had ended: slack, clocks and electrical OPEN, the other
18 PASS (among them design, crossings, equiv, lvs, bench 16 of 16, coverage, power and macros).
Its timing reports read setup -55.5 ps at SS in functional mode (+73.7 ps at TT, +119.0 ps at
FF; shift mode passes setup) and hold -9.8, -20.4 and -33.2 ps at SS, TT and FF in functional
mode and -18.2, -28.9 and -35.4 ps in shift mode, the worst on ``mac_credit[5]`` into lane 5's
credit register. Its drc, routing, ir, gatesim and mutants checks did not run.

First ECO pass
--------------

``make top-eco`` read setup -62.15 ps (TNS -3,086 ps) and hold -33.24 ps in its session on the
extraction, put 14 delay buffers ahead of leaf drivers for port register skew (the port
registers stood at -65.2 to +16.0 ps from their mean at SS, -63.3 to +18.2 ps at FF), and ended
its repairs at -29.73 and -9.96 ps. The master swaps then left the occupancy counters'
``stage_added`` bits, fed from the cell bus inputs, at -26.1 ps at most. It changed 776 cells
(51 of the old ones moved, 1,537 nets on them) and routed every net again.

The first try of this pass ran beside the sign-off above, on 8 threads, and its router was
killed by the machine for want of memory three minutes into its first pass; the pass then ran
again alone on 14 threads, with the same session figures. Its detailed routing took 34 minutes
(peak 31.7 GB) and ended with no violation after 9 passes (14,216, 2,815, 2,214, 312, 90, 9, 9, 6
and 0), with 1,485,130 um of wire. The flow's final report read setup -44.81 ps (TNS -423.3
ps). The routed top is ``runs/top25eco_routed.png``.

Sign-off and flat timing
------------------------

The whole sign-off of top-25-eco (``signoff run signoff/edb_top.toml -j 8``, 45 minutes, excerpt
in ``runs/excerpts/top25eco_signoff.txt``) ran in a second checkout of commit 27e5b42 whose build
folder held this top and linked the lane's. It ended SIGNOFF FAIL, 24 passed, failed only on
levels: that check looks for the lane's own sign-off run in the build folder of the checkout
that runs it, and the second checkout had none. Levels run alone from the project's checkout,
where lane-11's whole run lies, passes. Lock was not applicable in the second checkout, which
stands where the locked limits are not found; run alone from the project's checkout it passes.
Open, with rows in ``signoff/pending``:

===========  ==============================================================================
Check        Result
===========  ==============================================================================
slack        setup -44.8 ps at SS in functional mode, 9 of 17,453 endpoints, 177.5 ps in all
             (lane 0's credit loop, ``mac_return`` into ``count[2]``; ``readable`` of lane 4's
             occupancy counter into ``rd_en[0]`` and ``rd_en[1]``; the landing register into
             lanes 0 and 7); setup passes at TT, FF and in shift mode. Hold -16.5 ps at SS
             (``cell_bytes[6]`` into ``words_taken[0]``), -17.7 ps at TT and -31.6 ps at FF in
             functional mode (26 endpoints), -31.6 ps at FF in shift mode (134 endpoints),
             the worst from ``readable_count[4]`` of lane 0 into lane 4's ``readable`` scan input
clocks       clock slew 75.4 ps at TT at ``u_arbiter.slot[0]``'s clock pin against 60 ps, 3 of
             4,458 pins; port register skew passes (top-23: 68.9 ps against 44.45 ps)
electrical   one slew miss at SS, 323.2 ps against 320 ps at a scan input of port 7's bucket
===========  ==============================================================================

Placement, routing, lvs, drc, ir, macros, grid, power, design, bench (16 of 16), coverage,
gatesim (24 of 24), equiv, rtl, crossings, mutants (survivors 15 and 93, as recorded before)
and goals pass.

Flat timing over both levels (``make flat-timing`` on this run and lane-11's, 4 threads,
``runs/excerpts/top25eco_flat_timing.txt``) fails: setup -44.3 ps at SS in functional mode (22
endpoints; the broadcast misses into lane 0 by 36.8 ps and lane 7 by 27.8 ps and meets into
lanes 1 to 6), hold -41.4 ps at SS, -45.0 ps at SS in shift mode and -31.6 ps at FF. Top-23 read
-93.0 and -59.3 ps.

Still open
----------

Top-25-eco is the current RTL's final database and is not signed off. Its setup misses lie on
lane 0's credit loop, whose ``mac_return`` register stands at the lane's south-west corner 470
um from the credit counter, on the lane-empty flags into the read enables, and on the broadcast
into the outermost lanes; its hold misses are register paths at FF. A second ECO pass (``make
top-touch``), or placement that brings lane 0's credit logic nearer its register, is the next
step. ``make pin-order``, ``make port-slack``, ``make scan-sim``, ``make targets`` and ``make
handoff`` have not run on it.
