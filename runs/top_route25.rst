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

Sign-off and flat timing of top-25-eco
--------------------------------------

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

Second ECO pass (top-25-touch)
------------------------------

``make top-touch`` ran on top-25-eco's routed database and extraction, with the typical corner
loaded beside the slow and fast ones, routing only the changed cells' nets and those of their
neighbours within 0.3 um again (4,017 nets). Its session read setup -44.81 ps (TNS -373.1 ps)
and hold -40.21 ps, put five delay buffers ahead of leaf drivers for port register skew (the
port registers stood at -28.7 to +33.1 ps from their mean at SS and -42.8 to +15.6 ps at FF),
mended 10 slew pins with 9 buffers, and ended its setup repair at -21.16 ps on lane 0's credit
counter (``count[2]``), where the repair could add no buffer on the routed nets (RSZ-0075) and
sized 144 cells. Hold repair brought 163 of 175 endpoints to the 10 ps margin (-9.95 ps at
worst); the trims then brought the counter to -20.2 ps and the read enable ``rd_en[0]`` to
-7.5 ps. It changed 310 cells (20 of the old ones moved).

Detailed routing took 36 minutes on 14 threads (peak 32.0 GB) and ended with no violation after
12 passes (14,624, 1,437, 862, 233, 89, 62, 59, 59, 2, 2, 2 and 0), with 1,485,888 um of wire.
The flow's final report, on the three corners, read setup -19.56 ps (TNS -42.3 ps, 7
endpoints), hold -13.99 ps (TNS -103.0 ps, 65 endpoints) and one slew pin over its limit. No
sign-off ran on this database.

Third ECO pass (top-25-skew)
----------------------------

Sizing could not close lane 0's credit loop: the credit register ``mac_return`` stands at the
lane's south-west corner and the counter 470 um east of it, and on these routed nets the
setup repair can add no buffer (RSZ-0075). The counter had about 50 ps of hold at FF at its
data input and over 500 ps of setup on the paths that it launches, so ``make top-skew``
(``flow/edb_top/skew.mk``) runs the same small ECO on top-25-touch's routed database with two
steps more, last in its session and planned on the extraction before any edit
(``flow/edb_top/useful_skew.tcl``, run from ``flow/edb_top/eco_skew.tcl``):

* useful skew: each register whose data pin still misses 10 ps of setup gets as few delay
  buffers ahead of its clock pin as bring it to 10 ps at every corner, no more than keep the
  paths that it launches at 10 ps of setup and its data pins other than the scan input at 10
  ps of hold, and, for a port register, within 38 ps of the port registers' mean;
* clock-pin slew: register clock pins over 55 ps of slew at SS (the limit is 60 ps at TT) are
  handed to a buffer of their own where the paths leave room;

and then hold cells at the moved registers' own data pins where the step took hold under the
margin.

The first try ended after 57 minutes of detailed routing with unrouted nets: its hold repair
after the edit ran over every endpoint, put cells at five credit registers' data pins whose
setup had no room and took them out again, and the incremental global routing left two of the
nets that those removals joined without a route. The hold repair after the edit now works on
the moved registers' pins only, and a pin whose setup has less than 30 ps gets no cell (commit
55fa932).

The second try's session read setup -19.56 ps and hold -44.80 ps, added two delay buffers for
port register skew (lane 4's and lane 7's side chains), mended three slew pins with two
buffers, sized 42 cells and brought 610 of 626 endpoints to the hold margin (-16.13 ps at
worst). The plan then gave lane 0's counter ``count[2]`` two delay buffers (24.4 ps each at
SS, 14.1 ps at FF; predicted setup -19.6 to +29.3 ps, hold at its data input 49.1 to 20.9 ps at
FF), and split off three register clock pins, ``u_arbiter.slot[0]`` (80.1 ps at SS) from its
leaf and two from the far end of another; the hold repair that followed put one cell each at
the counter's scan input (8.5 to 18.1 ps) and at lane 1's ``filler_return`` (4.4 to 21.2 ps).
The credit registers' hold from ``mac_credit`` stayed at -12.2 ps at worst (lanes 7, 2 and 5),
with 5 to 11 ps of setup left, too narrow for a hold cell. The session's own figure for setup
after the clock edits, -1,427.9 ps, did not appear in any path group's worst path
(report_checks: +5.2 ps in core_clk's group, +540.7 and +599.9 ps in the others) and its cause
was not traced; the extraction below judges the result. It changed 711 cells (5 of the old
ones moved) and routed 5,527 nets again.

Detailed routing took 68 minutes on 14 threads (peak 33.0 GB) and ended with no violation after
17 passes (15,882, 2,152, 1,407, 516, 330, 201, 142, 121, 89, 44, 27, 27, 8, 7, 5, 5 and 0),
with 1,491,487 um of wire. The flow's final report, on the three corners, read setup -75.56 ps
(TNS -301.2 ps, 15 endpoints), hold -18.69 ps (47 endpoints) and three slew pins over their
limit: worse than top-25-touch. The worst path runs from ``cell_data[541]`` into the landing
register through two of the pass's hold cells, the first an HB1xp67 driving 14 fF with 193 ps of
slew. The pass's hold repair, before the skew step, had put cells at 626 endpoints, 509 of them
the landing register's data inputs from the cell bus (top-25-touch's: 175 endpoints), in the
crowded logic under the cell bus pins. Its whole sign-off was started and stopped after about six minutes,
and the final database stays top-25-touch's. The pass stays in the tree, out of the build
(``flow/edb_top/top.mk``), and runs at commit 55fa932.

Sign-off and flat timing of top-25-touch
----------------------------------------

Top-25-touch is the final database (commit 82133ac). Its whole sign-off (``signoff run
signoff/edb_top.toml -j 8 --out build/signoff-top25touch``, 36 minutes, from the project's
checkout; excerpt in ``runs/excerpts/top25touch_signoff.txt``) ended SIGNOFF OPEN, 26 passed,
open on slack, clocks, electrical and record, each with its row in ``signoff/pending``:

===========  ==============================================================================
Check        Result
===========  ==============================================================================
slack        setup -19.6 ps at SS in functional mode, 6 of 17,453 endpoints, 32.3 ps in all
             (lane 0's credit loop, ``mac_return`` into ``count[2]``; ``cell_port[2]`` into
             lane 5's occupancy counter at -6.5 ps; ``mac_credit`` into lanes 2, 6 and 7's
             credit registers, -3.0 ps at worst); setup passes at TT, FF and in shift mode.
             Hold -14.0 ps at SS (``u_active.charge[24]`` into port 0's bucket level scan
             input; 3 endpoints in functional mode, 9 in shift mode), -8.4 ps at TT (1 and 3),
             -10.5 ps at FF (``readable_count[6]`` into ``readable_count[7]`` of lane 3's
             counter; 7 and 21)
clocks       clock slew 75.7 ps at TT at ``u_arbiter.slot[0]``'s clock pin against 60 ps, 3 of
             4,458 pins; port register skew passes at every corner
electrical   one slew miss at SS, 322.2 ps against 320 ps at a scan input of port 7's bucket
===========  ==============================================================================

Lvs, drc, routing, ir (VDD 1.19%, VSS 1.23%), levels, goals, bench (16 of 16), coverage,
gatesim (24 of 24), equiv, rtl, crossings, mutants, power (322.6 mW at TT in the workload) and
the other checks pass.

Flat timing over both levels (``make flat-timing`` on this run and lane-11's, 8 threads, 11
minutes, ``runs/excerpts/top25touch_flat_timing.txt``) fails: setup -19.0 ps at SS in
functional mode (5 endpoints; the broadcast misses into lane 0 by 2.2 ps and lane 7 by 5.0 ps
and meets into lanes 1 to 6), hold -27.7 ps at SS (22 endpoints, the cell bus inputs into the
occupancy counters), -30.0 ps at SS in shift mode and -10.5 ps at FF.

On the final database, ``make pin-order`` wrote the same pin positions as before (the tables'
header names the run), ``make scan-sim`` passed 36 of 36 chains (30,150 scan flops; chain 35
now 1,136 flops, as shifted in), ``make port-slack`` wrote the tables of
``runs/excerpts/top25touch_port_slack.txt``, ``make handoff`` wrote twelve views a level in 2
minutes 9 seconds, and ``make targets`` passed utilization, channels, SLVT (top 4.6%), latency
and combined IR drop (1.75%) and failed the port registers' clock spread over both levels: 48.2
ps from the mean against 44.45 ps, the earliest lane 1's output register ``mac_word[78]``.

Still open
----------

Top-25-touch was not signed off. The third and fourth ECO passes on it, named edits planned on
its whole sign-off, are in ``runs/top_mend25.rst``.
