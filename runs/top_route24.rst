Top run 24: the clock roots beside the core_clk port
=====================================================

Top-24 is the top of the current RTL (the ring node held until its first ECC status copy,
commit 5ce5efc) built again from top-23's placement with one flow change in the clock balance
(commit 0806708). Synthesis, floorplan and placement are top-23's, whose inputs did not change.

Cause of top-23's later clock
-----------------------------

Two probes read top-23's global routes and those of the frozen RTL's rebuild (top-22's
figures) before the balance on the global routes. In both, the active port group's clock gate
(``u_active.u_active_gate.u_gate``) sets the balance target: its registers' mean arrival is
the latest that the floor step, which takes out every delay buffer that can go, leaves (896.2
against 818.9 ps). Its own branch is alike in both: nine delay buffers from the tree builder
above the gate and the same subtree below it (1,179 registers, 183 against 191 ps from the
gate's output to the registers). The difference lies at the root:

=================================================  ==========  ==========
Figure (SS, global routes, before the balance)     top-22      top-23
=================================================  ==========  ==========
``clkbuf_regs_0_core_clk`` (ungated root), x       428.3 um    343.5 um
Slew at its input                                  94.7 ps     298.0 ps
Arrival at its input                               42.0 ps     118.7 ps
Slew at ``clkbuf_0_core_clk``'s input              100.3 ps    260.2 ps
Arrival at ``clkbuf_0_core_clk``'s input           45.7 ps     101.6 ps
Arrival at the active gate's clock input           592.4 ps    676.9 ps
=================================================  ==========  ==========

The constraints drive the ``core_clk`` port from a BUFx4. The tree builder puts each root
near its own sinks, behind delay buffers of its own; the balance's floor step takes those out
and leaves both roots on the port's net. In top-23 the ungated registers' root stood 138 um of
wire from the port (top-22: 53 um), and the port's BUFx4 reached the two BUFx24 roots with
about three times the slew. Every core register was clocked about 60 ps later, and the lane
pins, which follow the target, as much.

The balance now stands the cells that a clock port drives beside the port after its floor step
(``edb_roots_beside_ports`` in ``flow/edb_top/clock_balance.tcl``, for ``core_clk``), at the
tree step and again on the global routes.

Figures
-------

=============================================  ==========  ==========  ==========
Figure (flow, SS)                              top-22      top-23      top-24
=============================================  ==========  ==========  ==========
Setup after the tree (ps)                      -5.66       -12.91      -14.58
Hold after the tree (ps)                       -14.59      -13.03      +2.54
Balance target after the tree (ps)             769.1       797.7       744.8
Setup on the global routes (ps)                -150.1      -129.5      -206.45
Balance target on the global routes (ps)       818.9       896.2       781.0
Setup after the balance (ps)                   -127.3      -111.3      -206.45
TNS after the balance (ps)                     -4,744      -7,069      -10,476
Setup after repair (ps)                        -1.91       -74.82      -43.50
TNS after repair (ps)                          -1.91       -1,420      -902.9
Hold after repair (ps)                         -18.8       -27.8       -14.65
Overflow after repair (tracks)                 0           0           0
=============================================  ==========  ==========  ==========

The roots moved 136.1 um (``clkbuf_regs_0_core_clk``) and 107.3 um (``clkbuf_0_core_clk``) at
the tree step. On the global routes the worst path before repair runs from lane 0's credit
register ``available`` to ``u_occupancy.ready_taken[39]`` (-206.5 ps): the register, beside
the other credit logic at the centre of the north strip, drives 25.6 fF at 333 ps of slew.
The repair ended at -43.5 ps on lane 0's credit loop: ``mac_return``, at the lane's south-west
corner (7.3, 1.9 um), reaches the credit counter at (474, 126 um) through four repeaters and
twelve levels of logic (``count[2]`` -43.5 ps, ``available`` -32.7 ps), followed by the cell
bus inputs into the occupancy counters (``cell_port[0]`` into ``stage_added``, -36.0 ps at
most) and the core reset into ``u_active.calendar`` (-13.9 ps). Hold repair stopped at -14.65
ps on lane 2's credit register (``mac_credit[2]``).

Setup was not nearly met on the global routes. Detailed routing was started from them so that
the ECO pass could work on an extraction within the session.

Detailed routing and the first ECO pass
---------------------------------------

Detailed routing ran on 14 threads for 37 minutes and ended with no violation after 10 passes
(14,579, 3,120, 2,164, 263, 117, 51, 7, 1, 1 and 0), with 1,485,922 um of wire. The flow's final
report read setup -91.75 ps (TNS -3,594.5 ps), led by lane 0's credit loop (``mac_return`` into
``count[2]``) and the cell bus inputs into the occupancy counters (``cell_port[0]`` into
``stage_added``, -80.2 ps at most).

A probe on this extraction read the groups' mean clock arrivals at SS, which the balance had
brought to 781 ps on the global routes: the active, ECC and landing groups at 812.6, 815.8 and
818.4 ps, the ungated registers at 763.5 ps, their leaves spread over 730.9 to 797.0 ps, and the
lane pins, with the lane's insertion, at 801.6 to 837.4 ps. The worst input path,
``cell_port[0]`` into lane 4's ``stage_added[2]`` (-52.1 ps), counts its budget from a register
of the active group (late arrival 802.0 ps) and is captured under the ungated root (early
arrival 670.9 ps): 5% derate on each side of a 750 ps tree costs about 75 ps on every such path.

``make top-eco`` ran on this database. Its session read -92.43 ps of setup and -34.25 ps of hold
on the extraction, put 17 delay buffers ahead of leaf drivers for port register skew, and ended
its repairs at -52.92 and -20.74 ps; the master swaps then left the occupancy counters at about
-46 ps. With 1,764 cells new, resized or moved, every net was routed again, and the routing had
reached no violation after eight passes (15,472 after the first) when the pass was stopped
before its final report, for run top-25. No ECO database of top-24 was kept.

The depth of the tree was then traced: nine of the tree builder's delay buffers (about 230 ps at
SS) stand above a buffer that feeds both the active and the landing groups' gates, so the floor
step cannot take them out, and every other group is delayed to match (17 delay buffers ahead of
the ungated registers' root). Run top-25 takes them out (``runs/top_route25.rst``).
