Top run 23: the ring node held until its first ECC status copy
================================================================

Top-23 is the top built again after the one RTL change since the freeze (commit 5ce5efc). The
bench's new test ``ecc_reset`` failed on the frozen RTL: the ring-side copy of the ECC counters
has no reset and only the snapshot handshake writes it, while the ring node answered ``ECC[l]``
reads from its first cycle out of reset. After power-up the reads answered 2 to 5 ring cycles
after the rise of ``ring_rst_n`` returned the copy's power-up contents (seed 11: ``ECC[2]``
21dace49 for 0), and after a ring reset alone, during which every lane counted one more
corrected word, they returned the count from before the reset. The test failed with 54 errors
for each of seven seeds. A ring-domain flop, ``ecc_copied``, which the ring reset clears and the
copy's enable sets, now keeps the node in its reset state until that copy. The node takes frames
again 6 ring cycles after the pin rises in every bench run (the Interface allows 6 or 7), and
``ecc_reset`` passes for every seed tried. The lane's RTL is unchanged.

Build
-----

The build folder was empty, on a machine that had not built the project before. The lane came
out of ``make lane-eco`` and ``make lane-abstract`` as lane-11. Its detailed routing left 12,746
and 4,091 violations after the first two passes, against 16,205 and 4,363 recorded for lane-10,
and ended with none. Its whole sign-off (``runs/excerpts/lane11_signoff.txt``) gave SIGNOFF PASS,
29 passed, with every figure of lane-10's line (setup +4.14 ps, hold +3.154 ps, 34.715 mW,
219,900 um of wire).

To tell the machine from the RTL change, the top was also built from commit 9bd11a5 (the frozen
RTL) on this machine through the repair on the global routes, in a folder outside the build.
It gave top-22's figures: -5.66 and -14.59 ps after the tree, -150.1 ps on the global routes,
-127.3 ps (TNS -4,744 ps) after the balance, and -1.91 ps setup and -18.77 ps hold after repair.
The differences below therefore come from the new netlist's placement and clock tree.

=============================================  ==========  ==========
Figure (flow, SS)                              top-22      top-23
=============================================  ==========  ==========
Cells after synthesis                          20,669      20,865
Design area after placement (um2)              76,223      76,236
Setup after the tree (ps)                      -5.66       -12.91
Hold after the tree (ps)                       -14.59      -13.03
Balance target after the tree (ps)             769.1       797.7
Setup on the global routes (ps)                -150.1      -129.5
Balance target on the global routes (ps)       818.9       896.2
Setup after the balance (ps)                   -127.3      -111.3
TNS after the balance (ps)                     -4,744      -7,069
Setup after repair (ps)                        -1.91       -74.82
TNS after repair (ps)                          -1.91       -1,420
Hold after repair (ps)                         -18.8       -27.8
Overflow after repair (tracks)                 0           0
=============================================  ==========  ==========

Repair on the global routes
---------------------------

The first repair on top-23's global routes stopped in its last legalisation::

  [WARNING DPL-0005] Overlap check failed (2).
   u_trunk4_bus_data_364 (BUFx4f_ASAP7_75t_L) overlaps u_trunk4_bus_data_363 (BUFx6f_ASAP7_75t_L)
  [ERROR DPL-0033] detailed placement checks failed.

The broadcast repeaters stand FIRM over their lanes' pins, and the repair resizes them in place.
Two grew into their neighbours, which the legaliser could not move. The repair now legalises with
the repeaters PLACED and makes them FIRM again after (``flow/edb_top/grt_repair.tcl``). The next
try passed the check, and its setup and hold passes ended at the first try's figures (-72.25
and -27.79 ps) before the last legalisation and routing.

The repair ended at -74.82 ps with 40 endpoints below 0. Most are the occupancy counters'
``stage_added`` bits, fed from ``cell_bytes`` over paths that carry two hold cells of about
100 ps each; the others are lane 0's credit loop (``mac_return`` to ``available`` at -72.5 ps,
``available`` to ``rd_en[1]``). The balance brings every register group, lane pin and lane-side
register to the latest arrival that one of them cannot get under. On the global routes that
target stands 77 ps later in top-23 than in top-22 (896.2 against 818.9 ps), and
the lane pins follow it (624.9 against 547.7 ps). With 5% OCV on a longer insertion, launch and
capture move further apart on every path between a late and an early leaf, and the input
budgets, counted from the mean arrival, lose the same. The root buffer of the ungated registers
stands 85 um further west in top-23 (x = 343.5 against 428.3 um), while the landing gate stands
at the same place in both. Which group sets the later target, and which part of the tree added the 77 ps, was
not traced.

Detailed routing was started on these routes although setup was not nearly met, so that the
RTL change could be read at sign-off on a routed database.

Detailed routing and sign-off
-----------------------------

Detailed routing ran on 14 threads for 55 minutes, about 35 of them beside the frozen RTL's
rebuild on 8 threads, and ended with no violation: 16,959, 4,061, 3,372, 651, 268, 127, 90, 56,
56, 3, 3, 1, 1 and 0 after each pass, with 1,492,796 um of wire (top-22: 1,499,087 um). The
flow's final report read setup -134.48 ps (TNS -7,014 ps) on the same input path into lane 0's
occupancy counter. The routed top is ``runs/top23_routed.png``.

The whole sign-off ran on that routed database (``signoff run signoff/edb_top.toml -j 6`` with
the configuration pointed at it, 65 minutes beside the first ECO pass; excerpt in
``runs/excerpts/top23_signoff.txt``) and ended SIGNOFF FAIL, 26 passed. Every check that bears on
the RTL change passes: design, bench (16 of 16), coverage, gatesim (24 of 24), equiv, crossings,
rtl, mutants (29 of 30 and 19 of 20), lvs and drc, as do placement, routing, grid, macros, ir,
power (323.19 mW) and levels.

===========  ==============================================================================
Check        Result
===========  ==============================================================================
slack        func setup -119.3 ps at SS (256 endpoints, ``cell_bytes[5]`` into lane 0's
             ``stage_added[3]``); hold -34.8 ps at SS, -31.8 ps at FF (59 endpoints) in
             functional mode and -40.5 ps at FF in shift mode (662 endpoints), all led by
             ``mac_credit[2]`` into lane 2's credit register
clocks       port register skew 65.7 ps at SS, 64.0 ps at TT and 68.9 ps at FF against 44.45 ps
             (36 to 60 of 1,172 port registers, lane 0's credit register and the occupancy
             counters' ``stage_added`` among them); clock slew 66.5 ps at TT at
             ``u_arbiter.slot[0]`` against 60 ps
electrical   6 slew misses at SS, worst 356.4 ps at ``place5253/Y`` against 320 ps; one
             capacitance miss, 23.26 fF against 23.04 fF
===========  ==============================================================================

Against top-22's routed database at sign-off: setup -40.2 to -119.3 ps, shift hold at FF -20.8
to -40.5 ps, port register skew at FF 48.9 to 68.9 ps.

Flat timing over both levels (``make flat-timing`` on top-23's and lane-11's whole runs,
``runs/excerpts/top23_flat_timing.txt``) fails: setup -93.0 ps at SS in functional mode (355
endpoints; the broadcast misses into lane 0 by 82.9 ps and meets into lanes 1 to 7), hold -59.3
ps at SS, -43.2 ps at FF in functional mode and -44.1 ps at FF in shift mode (765 endpoints).
Top-22-touch4 read -5.8 and -29.5 ps at SS.

First ECO pass
--------------

``make top-eco`` then ran on top-23's routed database. On the extraction its session read
setup -82.37 ps (TNS -8,314 ps) and hold -65.85 ps, and its repair ended at -9.22 and -35.70 ps,
with 2,690 cells new, resized or moved and every signal net cleared for routing. Its detailed
routing was stopped at 60% of the first pass (9,295 violations) to end the session, so no routed
ECO database exists. The four later passes were not run on top-23.

Still open
----------

Top-23 is the only layout of the current RTL, and it misses setup by 119 ps before any ECO. The
ECO passes were written for top-22's misses, and whether top-23 needs them, or a placement in
which the clock balance on the global routes stays near top-22's 818.9 ps, is the next work.
The frozen RTL's top-22 and its passes still build from commit 9bd11a5.
