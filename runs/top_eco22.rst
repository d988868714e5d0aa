Top-22 ECO: port register skew, the lanes' input margin and the last ps
=======================================================================

Top-22 routed with no violation, and its whole sign-off ended SIGNOFF FAIL with slack,
clocks and electrical open (:doc:`top_route22`). This record is of ``make top-eco`` on top-22's
routed database: what each trial showed, the causes read from it, and the fixes in the ECO.
Its result is run top-22-eco, which is not signed off and is not the final database.

Causes
------

**Port register skew at FF.** A probe outside the flow read every port register's clock
latency on top-22's routed database with its extraction, one corner at a time, midway between
early and late as the constraints' mean counts it (``::clock_arrival`` in ``/opt/signoff/sdc.tcl``,
which the SDC sources). On the 1,108 port registers of ``core_clk`` it gave the sign-off's own
figures: at SS -35.2 to +28.9 ps from the mean of 784.6 ps, at FF -48.9 to +19.6 ps from the
mean of 504.7 ps. The early ones at FF hang under the ungated registers' root, whose chain of
21 delay buffers shrinks more from SS to FF than the landing register's trunk, which is long
wire; and the leaves under that root spread by 51 ps between each other at SS. The tree is
balanced at SS only (``flow/edb_top/clock_balance.tcl``), so nothing saw it.

Fix: the ECO's first step (``flow/edb_top/port_skew.tcl``) takes each leaf clock driver above
a port register, and where its port registers' worst deviation from the mean, over both
corners, is above 30 ps, adds up to three delay buffers (BUFx4_ASAP7_75t_L) ahead of the
driver, each only if it lowers that worst deviation by 2 ps or more. The numbers are chosen from
the extracted latencies before any edit and from one buffer's step, measured on the first
buffer placed (33.2 ps at SS, 18.3 ps at FF): once a clock net is edited the session has no
extraction for it, so latencies after an edit are not compared with those before. On top-22 it
added 16 buffers, one on each of 13 leaves under the ungated root and on the lane-side clock
buffers of lanes 1, 3 and 4's credit registers, for a predicted worst deviation of 33.0 ps.

**The lanes' inputs against their timing views.** The lane's Liberty views come from
write_timing_model, whose check arcs leave out the 5% derates on the lane's own clock and data
paths. On top-22 the landing register into lane 7's ``bus_data[156]`` read -27.9 ps at SS
against the view and -44.2 ps timed flat through the lane's netlist; the lane's part of that
path is 35 ps of data against 201 ps of clock, whose 5% alone is 10 ps, and the input slews
differ. Hold from the top's scan chain into lane 0 read 16.9 ps worse flat. Fix: in the flow
only, the ECO sets 20 ps more clock uncertainty on the lanes' clock pins (45 ps for setup and
28 ps for hold, against the common constraints' 25 and 8 ps). Those pins are the capture clock
of the checks at the lanes' inputs only, so no other path changes; sign-off and the hand-off
SDC are unchanged. On top-22 that read lane 7's path at -47.9 ps, 3.7 ps below the flat figure.

**The last few ps.** The ECO's repair stops a few ps short where its moves are coarse: the
credit registers' window between the MAC credit's setup at SS and its hold at FF is about 30 ps
wide at SS, and the smallest hold cell adds 23 ps there. Fix: after the repair, each endpoint
still under 3 ps is taken in turn, and each cell on its worst data path with at most 4 loads is
tried with the masters of its function and pins that the flow allows: the other threshold
voltage at the same drive and the next two drives, slower for hold (and a delay cell for a
buffer), faster for setup. A swap keeps every pin and net, so the extraction stays valid for
each trial. The least swap that brings the endpoint to 3 ps is kept, else the one that gains
most, if the other check through the cell stays at 2 ps (after a setup swap) or 5 ps (after a
hold swap) or more and no slew or capacitance limit breaks that held
(``flow/edb_top/trim.tcl``).

**Slew.** Sign-off at SS read 19 pins over the 320 ps limit where the flow's repair had seen
none. The ECO's slew repair now works with a 12% margin.

Trials
------

==============  =============================================================================
Trial           What happened
==============  =============================================================================
1 (top-22's     Repair to -3.8 ps setup and -2.6 ps hold on the flow's extraction; detailed
session)        routing stopped on DRT-1231 at a scan enable pin whose neighbours' wires
                blocked every access point. The ECO now clears the nets of every cell within
                0.3 um of a changed cell too.
2 (top-22's     7,678 more nets cleared; 21,845 violations after the first routing pass; the
session)        session ended in the second pass.
3               The same setting again, stopped by hand in its second pass (5,735 violations
                at 90% of it, as in trial 2) to take the causes above into the ECO.
4               With the port skew step and the slew margin but not yet the lanes' margin:
                stopped by hand before detailed routing.
5               With all four fixes: legalisation failed (DPL-0033), two upsized trunk
                repeaters that the strip script had fixed in place too close for the padding.
                A resized fixed cell is now freed before legalisation, and the padding of the
                other stages is set.
6               Routed with no violation (27,911 after the first pass, then 1,801, 911, 132,
                60, 2, 2, 2 and 0), but the slew repair had taken the hold cells, which the
                ECO freed before it, as long-wire buffers: eleven HB1xp67, one of them at
                526 ps of slew, and the flow's final report read setup -291 ps. Discarded;
                the hold cells are now freed for the hold repair alone.
7               All fixes (commit 20d9dc6): the run below.
==============  =============================================================================

Run top-22-eco
--------------

On the flow's extraction, with both corners loaded and the lanes' margin set, the ECO session
read setup -47.87 ps and hold -14.41 ps before any edit. Its steps:

========================================  ===================================================
Step                                      Result in the session
========================================  ===================================================
Port skew                                 16 delay buffers, predicted worst deviation 33.0 ps
Slew repair, 12% margin                   55 nets over, 54 buffers inserted
Setup repair, 10 ps margin                89 endpoints, 92 cells resized; -1.66 ps left on 2
Hold repair, 10 ps margin                 863 endpoints, 496 hold buffers; -2.65 ps left
Hold split and repair                     2 endpoints split; 5 left within the margin
Trim, setup                               2 endpoints under 3 ps: -4.6 to -0.2 ps (lane 7's
                                          credit register), -1.7 to -1.0 ps
Trim, hold                                1 endpoint under 3 ps: -2.6 to +4.6 ps (lane 6's
                                          credit register, a BUFx2 made an HB2xp67)
Legalisation                              32 resized fixed cells freed; passes
Nets cleared                              2,858 cells new, resized or moved; 14,749 nets, of
                                          them 9,533 of neighbouring cells
Detailed routing, 14 threads              26,865, 1,804, ..., 19, 2, 2, 0 violations
========================================  ===================================================

The session's own figures are estimates: nets that an edit touches carry no extraction there,
and the repairs time them on wire-load models (EST-0027). The routed result was extracted by
the flow's final report and by a whole sign-off run (``signoff run signoff/edb_top.toml
-j 14``, 29 minutes; excerpt in ``runs/excerpts/top22eco_signoff.txt``): SIGNOFF OPEN, 26
passed, open on slack, clocks, electrical and record.

===========  ==============================================================================
Check        top-22-eco (against top-22)
===========  ==============================================================================
slack        func setup -183.2 ps at SS on 357 endpoints (top-22: -40.2 ps on 42); func hold
             -30.9 ps at FF on 21 endpoints (-14.1 ps on 17); shift hold -41.9 ps at FF on
             136 endpoints (-20.8 ps on 314); ``cell_ready[6]`` output setup -16.2 ps
clocks       port register skew 50.9 ps at SS, 54.9 ps at TT, 58.7 ps at FF, all from 9
             landing registers on one leaf clock net whose clock pins read 160.6 ps of slew
             at TT (top-22: 35.2 ps at SS and 48.9 ps at FF, from the ungated registers'
             leaves, which no longer lead)
electrical   80 slew misses at SS, worst 617.7 ps, and one capacitance miss (46.9 fF against
             46.08 fF) at ``u_arbiter.g_port[1].u_bucket.level[7]`` (top-22: 19, 353.5 ps)
placement,   pass, as on top-22
lvs, drc,
routing, ir
===========  ==============================================================================

Diagnosis. The worst path starts at ``u_arbiter.g_port[1].u_bucket.level[7]``, whose output net
``_00059_`` reads 46.8 fF and 598 ps of slew, where top-22 timed the same path within its 42
misses. Its six pins stand where they stood on top-22 (one hold buffer moved by 0.8 um), within
a box 44.3 x 2.7 um, so the extra load is wire: the net was routed again far longer than its
pins need. The 80 slew misses lie in the centre logic under the cell bus pins, x = 378 to
486 um, which the congestion map reads as the densest part of the top; the landing leaf clock
net that fails the clock slew lies there too. The ECO clears 14,749 nets there, 9,533 of them
only because they touch a neighbour of a changed cell, and the incremental global routing
that runs with congestion allowed sends some of them round the occupied tracks. The repair
inside the session cannot see that, since it times new nets on wire-load models.

What it gained. With the port skew step the ungated registers' leaves no longer lead at any
corner; the 9 registers that fail are those of the damaged clock net. Hold in shift mode
fails on fewer endpoints (136 against 314).

Decision. The routed database without the ECO (top-22) stays the one that sign-off, ``make
signoff``, the hand-off, the pin orders and the project's checks read; the ECO's stage stays in
the flow as ``make top-eco``. What is open for it: clearing only the nets of changed cells with
a way round DRT-1231 other than clearing the neighbours, or keeping the incremental global
routing's detours in check in the centre logic; and timing the ECO's new nets on estimated
parasitics rather than wire-load models.

The ECO's sign-off run had overwritten ``build/signoff/edb_top``, so top-22's whole sign-off
was run again on top-22's database (commit a143660, 31 minutes beside a CI dry run). Every
figure is the same as in :doc:`top_route22`; the verdict now reads SIGNOFF OPEN, 26 passed,
open on slack, clocks, electrical and record, because each miss now stands in
``signoff/pending``. ``make port-slack`` then read every top port's and lane pin's worst slack
from it (``runs/excerpts/top22_port_slack.txt``), and the Specification's top port table
(Budgets, Top ports) takes those figures.

Run top-22-eco2: every net routed again, and the cells of the changed nets only legalised
---------------------------------------------------------------------------------------

Two changes to the ECO's stage, each at a cause read on top-22-eco:

* Legalisation moves only the new and resized cells. Every other cell is locked where it
  stands, and so is a cell whose new master has the old one's size (a swap of threshold
  voltage). Top-22-eco's legalisation had moved 2,200 unchanged cells by up to 6.2 um.
* Every signal net is routed again from its global route (a machine note on ECOs: destroying
  every wire and keeping the guides took 20 minutes on a smaller block, and slack stayed within
  7 ps). The top's final database keeps the guides of the routing stage (43,220 of its 43,224
  nets), and the incremental global routing gives the new nets theirs. The router then starts as
  top-22's own routing did, with no wire left to route around and no pin whose access points
  the old wires block (DRT-1231).

Run top-22-eco2 (``make top-eco`` with this session's changes before commit, about 55 minutes):
the same repair as top-22-eco (16 port skew buffers, 54 slew buffers, 92 resized cells, 496
hold buffers from the resizer's hold repair); 936 cells new, resized or moved (5 of them resized
cells that legalisation moved), 1,829 nets on them, max displacement 8.5
um; detailed routing 15,572, 3,448, 2,853, 312, 96, 12, 2, 2 and 0 violations, 45 minutes on 14
threads.

Whole sign-off (``signoff run signoff/edb_top.toml -j 12 --out build/signoff-eco2``, excerpt in
``runs/excerpts/top22eco2_signoff.txt``): SIGNOFF FAIL, 26 passed.

===========  ==============================================================================
Check        top-22-eco2 (against top-22)
===========  ==============================================================================
electrical   passes: no slew or capacitance miss (top-22: 19 slew misses, worst 353.5 ps); it
             reads FAIL only because its pending row now has nothing under it
clocks       passes: port register skew within 44.45 ps at every corner (top-22: 48.9 ps at
             FF); FAIL only for the same reason
slack        func setup -95.8 ps at SS on 111 endpoints (top-22: -40.2 ps on 42); func hold
             -36.2 ps at SS on 7 endpoints, -15.4 ps at FF on 11; shift hold -36.2 ps at SS on
             14, -16.0 ps at FF on 16 (top-22: 314 endpoints at FF)
routing,     pass
drc, lvs,
placement,
ir, macros
===========  ==============================================================================

Diagnosis, from a probe that listed the cells on every failing path of the routed result with
its own extraction (the flow's final report reads the same -95.8 ps): 112 of the 113 failing
setup paths run through cells that the ECO added, 78 of them through one hold buffer,
``hold14399`` (HB4xp67), which the resizer's hold repair had put after the core reset's
synchroniser (``u_core_rst_sync.stage2`` through ``_19313_``) ahead of a buffer tree to the
active configuration's registers, and 32 through a second one on the same tree. Routed, that
cell drives 7.3 fF at 144 ps of slew and adds 147 ps. The session timed the nets that it had
split without their wires, and saw setup met. None of the failing hold paths runs through a
new cell. The worst, ``u_landing.bus_inject[7]`` into ``u_landing.bus_take[1]``'s scan input,
read +54.4 ps at SS on top-22 and +38.6 ps in the session after the port skew buffer on the
capture leaf; routed again, the launching register's output net came back at 6.2 fF where it
had been 25.6 fF, and its delay fell from 145.6 to 85.3 ps: a net that the ECO did not touch,
routed shorter the second time. Routing every net again brings back the nets' lengths near,
not exactly to, what the extraction read.

What it gained: slew and port skew close, and routing and drc pass with every net routed again.

Fix for the next run: hold cells go at each failing endpoint's own pin
(``flow/edb_top/hold_endpoint.tcl``), so that no other path is slowed and no shared net is
split; see the next run.

Run top-22-eco3: hold cells at the endpoints' own pins
------------------------------------------------------

The resizer's hold repair is replaced by ``flow/edb_top/hold_endpoint.tcl``: each endpoint under
the hold margin (10 ps) gets a delay cell of its own at its pin, the fastest of HB1xp67 to
HB4xp67 that brings hold to the margin while setup at that endpoint stays at the setup margin
(10 ps), and a second one ahead of the first where one is not enough. The net ahead keeps its
shape (one load pin for another at the same place), so the session's timing holds to a few ps,
and no other endpoint's path is slowed.

Run top-22-eco3 (``make top-eco``, commit d71818f's scripts): 317 endpoints under 10 ps, 315
brought to the margin with 318 cells (most HB2xp67, +16 ps), one left short and one with no
room in setup (lane 7's MAC credit register, -5.9 ps with 16.7 ps of setup); setup after the
repair and the trim -1.0 ps in the session. 471 cells new, resized or moved, 945 nets on
them; detailed routing 15,543, 3,269, 2,860, 336, 133, 55, 19, 15, 15 and 0 violations, 46
minutes on 14 threads.

The run's own script was edited while it ran (the second stage's clearing mode was added to
``flow/edb_top/eco.tcl``). OpenROAD reads its script as it goes; the log shows every step of
the script as it stood at the start, through the writing of the fill stage's database, after
which the session read on into the new text and stopped on an unset variable. The stage's two
last steps (the final report and the GDS, ``do-6_report do-gds``) were then run by hand on the
written database, and the stage's input stamp was brought up to date, since with
``EDB_ECO_REROUTE=all`` the edited script does what the first one did.

The flow's final report on the extraction: setup -30.15 ps, into lane 7's ``bus_data[625]``
with the lanes' 20 ps more of uncertainty, TNS -116.3 ps; hold -41.9 ps at
``u_landing.bus_take[1]``'s scan input, the net of top-22-eco2's diagnosis routed short again.

Whole sign-off of top-22-eco3 (``signoff run signoff/edb_top.toml -j 10 --out
build/signoff-eco3``): it ran beside the second stage below, whose first try was killed by the
kernel for memory (exit 137) during its detailed routing; on the second try a watchdog stopped
this sign-off run at 2 GB of free memory, after 24 checks. Those read: setup -10.2 ps at SS on
5 endpoints (the landing register into lane 7's ``bus_data``); hold -41.9 ps at SS
(``u_landing.bus_take[1]``'s scan input, as in the flow's report), -23.5 ps at FF in shift mode
on 146 endpoints, 124 of them the shadow configuration into the active copy, which the ECO had
brought to +16 ps in its session; electrical and clocks pass, as do lvs, ir, placement and the
rest of the 24. Mutants, routing and drc did not run. Routing every net again moves each
net's length a little, and short paths with it: the hold cells' 10 ps margin did not cover it.

Run top-22-touch: a second, small ECO on top-22-eco3
----------------------------------------------------

``make top-touch`` runs the same script on top-22-eco3's routed database and its extraction,
with two differences: only the changed cells' nets, and those of the cells within 0.3 um of a
changed cell (the cure for DRT-1231 on top-22's first trial), are routed again, so that every
other wire stays as the extraction read it; and the session loads the typical corner as well,
since sign-off reads hold at TT, where the MAC credit's inputs are worst (top-22-eco2: -10.6
ps at TT in shift mode into lane 0's credit register), and the other stages load SS and FF
only.

Its session (commit d71818f's scripts, settings of commit 08acada): port skew, one delay buffer
on one leaf (36.9 ps, predicted 32.4 ps); slew repair at the 12% margin, 16 buffers on 17 nets;
setup repair, 36 cells resized; hold, 143 endpoints under 10 ps over the three corners, 142
brought to the margin, lane 7's MAC credit register again with no room in setup (-5.8 ps);
setup +3.27 ps after the repair. 188 cells new, resized or moved (max displacement 5.0 um), 372
nets on them and 2,149 nets of neighbouring cells, 2,361 in all, routed again: 10,632, 963,
576, 151, 105, 75, 2, 1, 1 and 0 violations, 39 minutes on 14 threads (peak 32.4 GB). The first
try of this stage was killed for memory beside the sign-off run above and is not counted.

The flow's final report on its extraction: setup -5.3 ps into lane 0's pins with the lanes' 20
ps more of uncertainty, TNS -7.4 ps; hold -20.5 ps at SS at ``u_arbiter.g_port[3].u_bucket.level[21]``.

Whole sign-off of top-22-touch (``signoff run signoff/edb_top.toml -j 14``, about 33 minutes;
excerpt in ``runs/excerpts/top22touch_signoff.txt``): SIGNOFF FAIL, 26 passed; failed:
electrical and clocks, each only because its pending row now had nothing under it; open: slack
and record. With those two rows removed, ``signoff run signoff/edb_top.toml --only
lock,slack,clocks,electrical --out build/signoff-touch-rows`` read electrical PASS (13 of 13),
clocks PASS (13 of 13) and slack OPEN with the same figures.

===========  ==============================================================================
Check        top-22-touch (against top-22)
===========  ==============================================================================
slack        setup passes at SS, TT and FF in both modes (top-22: -40.2 ps at SS on 42
             endpoints). Hold: func -20.5 ps at SS on 7 endpoints (``u_active.burst[47]`` into
             ``u_arbiter.g_port[3].u_bucket.level[21]``'s scan input, +32.1 ps on top-22-eco3),
             -3.9 ps at TT on 3, -13.3 ps at FF on 5 (``mac_credit[7]`` into lane 7's credit
             register); shift -20.5 ps at SS on 15, -10.5 ps at TT on 5, -19.7 ps at FF on 13
             (top-22: -20.8 ps at FF on 314)
electrical   passes (top-22: 19 slew misses, worst 353.5 ps)
clocks       passes, port register skew within 44.45 ps at every corner (top-22: 48.9 ps at
             FF)
routing,     pass
drc, lvs,
placement,
ir, macros,
mutants
===========  ==============================================================================

The project's own checks on this run (``make flat-timing``, ``make scan-sim``, ``make
fourstate``, ``make targets``): flat timing fails on slack only (SS func setup -12.4 ps on 3
endpoints, ``cell_ready[5]`` and the broadcast into lanes 7 and 0 at -1.3 and -0.3 ps; hold
-31.0 ps at SS on 50 endpoints, the cell bus inputs into the occupancy counters and the credit
registers; FF hold -23.0 ps; excerpt in ``runs/excerpts/top22touch_flat_timing.txt``); scan
shift 36 of 36 chains; four-state passes; every target passes (port register skew over both
levels 41.2 ps, combined drop 1.75%). ``make port-slack`` read each top port's and lane pin's
worst slack from it (``runs/excerpts/top22touch_port_slack.txt``); ``make pin-order`` wrote the
pin tables again from it, with the same positions.

Decision. Top-22-touch is the top's final database: sign-off, ``make signoff`` (which now builds
both ECO stages, ``make top-final``), the hand-off, the pin orders, the scan simulation and the
targets read it. What stays open is hold on the endpoints above. The second stage read the
scan input above at or over its margin in its session, and routing it with its neighbours again
moved it by 52 ps; a further pass of the same stage would take those, and was not run for lack
of session time. Lane 7's MAC credit register has no room: in the session 16.7 ps of setup at
SS stood against -5.8 ps of hold, and the fastest hold cell costs more setup than that.

``make handoff`` then ran on top-22-touch and lane-9 after both levels' whole sign-off runs (3
minutes 3 seconds): for each level GDS, LEF, Liberty at slow, typical and fast, the netlist,
SPEF at SS, TT and FF, and the SDC of each mode with the common file, twelve views a level,
none committed.

Top-22-touch2: a third pass of the small ECO
--------------------------------------------

``make top-touch2`` (commit 8eb268f's rules, flow/edb_top/touch2.mk) runs the second stage's
script again on top-22-touch's routed database and extraction. Its session: port skew, one delay
buffer on ``clkbuf_leaf_20_core_clk_regs`` (5 port registers, 37.2 ps from the mean at FF,
predicted 35.0 ps); slew repair, 7 violations, 6 buffers; setup repair on 8 endpoints; hold, 12
endpoints under 10 ps, 11 brought to the margin (among them the scan input of
``u_arbiter.g_port[3].u_bucket.level[21]``, -20.5 to +17.5 ps with an HB2xp67), lane 7's credit
register again with no room in setup (-5.8 ps). 30 cells new or resized (no old cell moved), 57
nets on them and 445 nets of neighbouring cells, 484 in all, routed again: 3,820, 411, 249, 67,
31, 17, 8, 8 and 0 violations, 32 minutes on 14 threads (peak 31.8 GB). The setup repair warned
RSZ-0075 three times (makeBufferedNet failed for driver ``_27490_/Y``).

Sign-off, in part (``signoff run signoff/edb_top.toml --only lock,slack,clocks,electrical --out
build/signoff-touch2 -j 8``, with the configuration's database paths pointed at touch2 for the
run and back afterwards): lock, electrical (13 of 13) and clocks (13 of 13) pass; slack open on
hold only, setup passing at every corner in both modes:

=========  ===========================  ===========================  ============================
Mode       SS                           TT                           FF
=========  ===========================  ===========================  ============================
func       -8.1 ps, 5 endpoints         -4.0 ps, 3 endpoints         -12.7 ps, 5 endpoints
           (``cell_valid`` into         (``mac_credit[7]``)          (``mac_credit[7]``)
           ``u_active.inject_mask[7]``)
shift      -15.3 ps, 21 endpoints       -10.3 ps, 5 endpoints        -19.6 ps, 9 endpoints
=========  ===========================  ===========================  ============================

The scan input that top-22-touch missed at SS closed. The new misses at SS are the cell bus
inputs into ``u_active.inject_mask``, which the session read at or over the margin: their budget
counts from a reference register that the session, with three corners loaded, picks nearest the
mean at all corners at once, while sign-off picks it at each corner, and in shift mode from the
scan clock's registers. At FF the credit registers stay as before. Not the final database; the
whole sign-off was not run on it.

Top-22-touch3: the credit registers' clock
------------------------------------------

Cause. A probe of top-22-touch's extraction, one corner a session as sign-off times, read the
clock path of each lane's credit register: from its leaf of the tree (lane 7:
``clkbuf_leaf_0_core_clk`` at x = 607 um) over ``max_length6710`` and ``wire6708`` (two
long-wire buffers that the repair added, at x = 609 and 691 um) to the lane's delay buffers and
pin buffer at x = 833 um, then down the lane's side over five repeaters. The two long wires
(about 100 and 145 um) give the same delay at both corners: ``edb_lane_clkdelay_7_0`` read 80.1
ps at SS late and 60.5 ps at FF late with a load of 0.7 fF, against about 26 and 15 ps for the
same cell at the end of a short wire. So against the reference register, whose path is cells,
lane 7's credit register came about 30 ps early at SS and about 7 ps late at FF. With the
constraints' 5% derates on both clock paths and no common path credited between an input's
reference register and the capture register, ``mac_credit[7]`` had a window of 69 ps (hold at
FF, early) to 149 ps (setup at SS, late) for its path, and a delay cell costs 2.2 to 2.3 times
as much at SS late as it gains at FF early: no cell fits, and removing a clock delay buffer
costs 1.6 times. Lanes 0, 5 and 6 sit at the far ends of their leaves' wires too.

Change (flow/edb_top/credit_feed.tcl, ``make top-touch3``, commit 8eb268f). Each credit
register's side chain is fed from the tap net of its leaf over a new chain of BUFx4 repeaters,
one every 30 um at most (the side chains' spacing), with delay buffers ahead of the chain's first
old repeater until the slow corner's arrival is back within 5 ps of where it was. The arrivals
are predicted from the extracted session before any edit: 1.233 ps/um at SS and 0.710 at FF for
a repeated chain (the side chains' own stages), 25.8 and 14.8 ps for a delay buffer. A lane is
changed where the FF arrival falls by 8 ps or more and the register stays within 38 ps of the
port registers' mean at both corners (the limit is 44.45 ps). The endpoints that a changed
register launches get hold cells first for the predicted drop (none was under the margin plus the
drop; lane 7's worst, into ``u_arbiter.g_port[6].u_bucket.level[20]``, had 207.9 ps at FF). The
same pass checks the core clock's inputs for hold 14 ps earlier (``EDB_ECO_INPUT_HOLD_EXTRA``),
the gap between the session's reference register and sign-off's on ``mac_credit[7]`` in shift
mode (-5.8 ps in the session, -19.7 ps at sign-off). A first try stopped in the setup repair with
RSZ-0074 (the global route of net ``_12894_`` from ``_27490_/Y`` reached 1 of its 3 pins, the
driver that touch2 had warned on); the pass's setup repair now only sizes cells
(``EDB_ECO_SKIP_BUFFERING``).

The plan, as the session printed it:

====  =============  =========  ==========  ======  ===========  ===========  =====================
Lane  Leaf           Length um  Repeaters   Delay   SS change    FF change    Deviation SS, FF
                                            bufs    (predicted)  (predicted)  (predicted)
====  =============  =========  ==========  ======  ===========  ===========  =====================
0     leaf_2         186        7           3       +22.6        -12.6        -5.6, -33.7
1     leaf_2         76         3           6       -1.1         -11.5        -6.7, -34.6
2     leaf_1         195        7           2       +20.8        -11.1        +4.4, -30.0
3     leaf_1         84         3           6       +9.1         -6.3         left as it is
4     leaf_1         32         2           9       +19.1        -1.4         left as it is
5     leaf_1         143        5           5       +21.8        -14.2        +10.8, -26.1
6     leaf_0         114        4           6       +14.6        -14.9        +2.8, -23.4
7     leaf_0         225        8           0       -4.7         -32.9        -22.2, -37.5
====  =============  =========  ==========  ======  ===========  ===========  =====================

Lanes 0 and 5 took one delay buffer more than the nearest match at SS, to stay inside 38 ps at
FF. The session's hold repair, with the inputs' extra 14 ps: 13 endpoints under 10 ps, 7 brought
to the margin, 1 short of it, 5 with no room in setup (credit registers); master swaps then moved
lanes 5, 6 and 0's credit inputs (``input1061`` and others, BUFx2 to HB1xp67). 69 cells new,
resized or moved (1 old cell moved), 84 nets on them; the wires of 220 nets cleared (211 of them
nets of neighbouring cells; the new nets had none) and those of the six pin buffers' old nets,
all routed again.

Routing: 1,603, 225, 110, 19, 19, 1, 1 and 0 violations, 32 minutes on 14 threads (peak 32.0 GB).

Sign-off, in part (``--only lock,slack,clocks,electrical --out build/signoff-touch3 -j 14``, the
configuration's database paths pointed at touch3 for the run and back afterwards): lock,
electrical (13 of 13) and clocks (13 of 13, port register skew within the limit with the new
feeds) pass; slack open on hold only, setup passing everywhere. The FF misses closed but for
lanes 2 and 0 (-4.7 ps func, -11.5 ps shift), while the feeds came out later at SS than
predicted (lane 2's register +58 ps against +20.8 ps: its new stages read 38 to 44 ps each at SS
against the 34.5 ps predicted, their routed wires longer than the straight route), so hold at
SS now misses on the credit registers: func -48.2 ps (lane 2), -40.9 (lane 0), -26.4 (lane 5),
-21.8 (lane 1), -20.2 (lane 7); shift -55.6 ps at SS on 19 endpoints, -26.4 ps at TT. Their
setup at SS rose to 46 to 73 ps (session). Not the final database.

A fifth pass (flow/edb_top/touch4.mk, ``make top-touch4``, written after this result) takes
delay buffers out of each register's chain to balance setup against hold at SS, within 38 ps of
the port registers' mean, and leaves the rest to the hold repair at the data pins, with the
inputs checked 22 ps earlier (sign-off's shift-mode hold at SS read 7.6 ps under the session's
figure with 14 ps on every lane). A probe of its plan on top-22-touch3's extraction: one buffer
out on lanes 0, 2, 5, 6 and 7 (the FF deviation limits the rest), leaving setup and hold at SS of
48.2 and -20.7 ps (lane 0), 46.3 and -29.6 (lane 1), 49.4 and -30.5 (lane 2), 20.6 and -2.2
(lane 3), 23.4 and -5.0 (lane 4), 24.9 and -8.7 (lane 5), 10.5 and +16.3 (lane 6), 24.3 and -2.4
(lane 7), for the hold repair to spend. The pass was started and stopped within a minute to
end the session, and ran in the next one.

Decision at the time. Top-22-touch stayed the final database: top-22-touch2 and top-22-touch3
were signed off in part only, and top-22-touch3's hold at SS is worse than top-22-touch's. The stamps of the
earlier ECO stages were brought up to date by hand after each edit of flow/edb_top/eco.tcl,
flow/edb_top/hold_endpoint.tcl and flow/edb_top/credit_feed.tcl this session, since each new
step runs only where its own setting is given and the earlier stages give none.

Top-22-touch4
-------------

Run ``make top-touch4`` on top-22-touch3 (flow/edb_top/touch4.mk and flow/edb_top/credit_feed.tcl,
commit cd91882). The session's balance, with the inputs checked 22 ps earlier:

====  ==================  ===============  =====  ==========================  ==============
Lane  Setup, hold at SS   Delay buffers    Out    Predicted setup, hold (SS)  Deviation SS,
      (ps)                (SS, FF ps each)                                    FF (predicted)
====  ==================  ===============  =====  ==========================  ==============
0     72.8, -48.7         4 (25.8, 14.8)   1      47.0, -22.9                 +8.1, -27.5
1     46.3, -29.6         8 (25.2, 14.5)   0      46.3, -29.6                 +12.3, -24.5
2     72.1, -56.0         4 (25.7, 14.7)   1      46.5, -30.4                 +13.0, -27.4
3     20.6, -2.2          2 (25.1, 14.5)   0      20.6, -2.2                  -13.4, -28.0
4     23.4, -5.0          2 (25.1, 14.5)   0      23.4, -5.0                  -11.8, -27.5
5     47.7, -34.2         7 (25.1, 14.5)   1      22.6, -9.1                  -0.3, -33.3
6     33.3, -9.2          8 (24.9, 14.4)   1      8.4, +15.6                  -15.2, -34.3
7     47.1, -28.0         2 (25.0, 14.4)   1      22.2, -3.1                  -11.4, -33.8
====  ==================  ===============  =====  ==========================  ==============

Lane 1 kept its buffers: one out would have taken it to -39.0 ps at FF, past the 38 ps guard.
The hold repair then took 35 endpoints under 10 ps: 27 to the margin, 3 short of it, 5 with no
room in setup (39 cells tried), and 8 master swaps followed; in the session lane 1's credit
register still read -6.9 ps and lane 2's -1.6 ps of hold. 39 cells new, resized or moved (no
old cell moved), 77 nets on them; the wires of 655 nets cleared (648 nets of neighbouring cells).
Routing: 4,442, 762, 583, 262, 217, 100, 14, 8, 8 and 0 violations, 57 minutes on 14 threads
(peak 32.4 GB; a probe ran beside it for a quarter of an hour).

Sign-off, in part (``--only lock,slack,clocks,electrical --out build/signoff-touch4 -j 14``,
the configuration pointed at touch4 for the run and back afterwards): lock, electrical (13 of 13)
and clocks (13 of 13) pass; slack misses by a few ps on four items: setup in func at SS -3.1 ps
(``cell_bytes[0]`` into ``u_landing.bus_bytes[0]``, one endpoint, where the session had put an
HB2xp67 with 14.4 ps of setup left), hold in func at SS -3.0 ps (``mac_credit[1]`` into lane 1's
credit register), in shift at SS -7.5 ps (2 endpoints, lane 1's credit register worst) and in
shift at FF -0.8 ps (``u_shadow.g_port[5].port_map[4]`` into ``u_active.port_lanes[46]``, 2
endpoints). Every other setup and hold check passes at SS, TT and FF.

A buffer's L and SL masters share outline and pins, so swapping them moves a register's clock
on unchanged wires, about 7 ps at SS a step, finer than a delay buffer or a hold cell. The sixth
pass (flow/edb_top/touch5.mk, ``make top-touch5``) does this on each credit register's own chain
(flow/edb_top/credit_swap.tcl), before the hold repair, and keeps the wires of the buffers it
swaps (``EDB_ECO_SWAP_IN_PLACE``), since routing them again would move their delay by more than
a step. A probe of the swaps on top-22-touch3's extraction (lane 0,
-48.7 ps of hold at SS) moved its hold by 7.4, 7.3, 7.2, 7.0, 6.8, 6.7 and 2.1 ps in seven swaps,
setup falling by about the same, until the 40 ps guard at FF stopped it.

Top-22-touch5 (not completed)
-----------------------------

Run ``make top-touch5`` on top-22-touch4, four tries, each stopped in the first iteration of
detailed routing (at 40% of it, about 25 minutes after the start) with the same line::

  [ERROR DRT-1231] Pin u_arbiter.g_port\[6\].u_bucket.level\[10\]$_SDFF_PP0_/SE does not have access point

Pin access itself had found access points for every pin (``#stdCellPinNoAp = 0``) each time.

1. Swaps after the hold repair and the master swaps; every cell that kept its place and took a
   master of the same outline and pins kept its wires (6 cells); the port skew step, at its 30 ps
   threshold, put a delay buffer on lane 5's credit chain (hold -12.0 ps in the session). In the
   session: lane 1's register -1.1 ps of hold and 7.9 ps of setup after a master swap at its
   data pin, too little setup for a clock swap at the 5 ps margin; 5 swaps on lanes 2, 3 and 5.
   21 cells changed, the wires of 284 nets cleared.
2. Swaps first, before the hold repair, with setup kept at 3 ps; only the credit swap's buffers
   keep their wires; the port skew step adds buffers only past 40 ps. The session's swaps, hold
   and setup at each register's data pin with the inputs checked 22 ps earlier (ps):

   ====  =====  ==============  ==============
   Lane  Swaps  Before          After
   ====  =====  ==============  ==============
   0     2      -4.4, 28.2      6.8, 18.2
   1     2      -11.3, 23.8     3.6, 10.8
   2     1      -1.3, 10.1      3.4, 6.0
   3     1      0.2, 11.5       2.5, 5.2
   4     2      -1.0, 14.5      3.1, 3.3
   5     1      -3.3, 16.5      3.3, 10.7
   6     0      10.6, 10.6      10.6, 10.6
   7     1      -2.7, 24.4      3.0, 19.3
   ====  =====  ==============  ==============

   Lanes 3 and 4 gained about 2 ps a swap against 6 ps of setup: their worst hold is at a
   corner where the swap gains less. The hold repair then took 6 endpoints (cell bus inputs
   whose paths the setup repair had sped up, and ``u_active.port_lanes[46]``). 12 cells new or
   resized, the wires of 242 nets cleared.
3. As 2, with the nets of neighbouring cells that have more than 8 pins kept (39 nets; the SE
   pin's net, ``net6612``, has 57): the same stop.
4. As 3, with one free site on either side of every new or resized cell (8 cells), and the
   changed cells listed: none stood within 7 um of the flop (the nearest, the hold cell
   ``eco_hold_end_314668`` at x = 434.1, y = 157.4 um, against the flop at 426.7, 158.8 um):
   the same stop.

The cause was not found. The flop's cell, nets and neighbours were not changed by any try, and
top-22-touch4's own routing had reached the same pin without a stop. A probe on top-22-touch4's
database (fillers removed, only that SE net's wires cleared and its route found again, then
detailed routing on 6 threads, as the ECO routes) finished the first iteration with 17
violations and no DRT-1231, so the pin can be reached again on that database when nothing else
changes; the stop comes with the pass's other changes, which lie 7 um and more from the flop. Not run further for lack of
session time. The stage stays in the flow as written (flow/edb_top/touch5.mk says that it does
not complete), and the settings that tries 1 to 4 added to flow/edb_top/eco.tcl run only where
a stage gives them.

Later reading. The sign-off tool's notes on closing (``signoff help closing``, read again
after its correction) name this stop: an ECO's detailed routing on a routed block can stop with
DRT-1231 on nets that the ECO did not touch, and clearing those nets' wires too and routing again
cured it there. That fits the probe above, where the SE net routed again with its wires cleared.
``flow/edb_top/eco.tcl`` now catches the stop, reads the pin from the router's log, clears that
pin's net, finds its route again and routes once more, up to ``EDB_ECO_DRT_RETRIES`` times
(five in ``make top-touch5``; the earlier passes set none and run as before). Detailed routing
writes the database only when it ends, so a stopped try leaves it as it was. The logic of the
retry was tried on a stand-in router that stops twice and then ends, and stops for good when
its tries run out; it has not yet run on the top, since top-22-touch4 had to be built again
first (:doc:`clean_build`). A probe on top-22's routed database, rebuilt in that run (the
first ECO pass's edits, only the changed cells' nets and those of abutting cells cleared, 2,888
nets, and five retries allowed), was meant to meet the stop that top-22's first ECO trial met;
it ended its first routing iteration with 12,692 violations and no DRT-1231, so the retry was
not exercised, and it was stopped there to land.

Decision. Top-22-touch4 is the top's final database (flow/edb_top/top.mk, the sign-off
configuration, the pin orders and every check that reads the final database): its hold and
setup misses at sign-off are 7.5 ps or less on five endpoints, against top-22-touch's 20.5 ps
on 35, and electrical and clocks pass on it. The stamps of the earlier ECO stages were brought
up to date by hand after each edit of flow/edb_top/eco.tcl this session, since each new step
runs only where its own setting is given and the earlier stages give none.

Top-22-touch4 as the final database
-----------------------------------

Whole sign-off (``signoff run signoff/edb_top.toml -j 14``, about 33 minutes, excerpt in
runs/excerpts/top22touch4_signoff.txt): SIGNOFF OPEN, 28 passed, open on slack and record, both
in signoff/pending. Slack reads as the partial run did: setup -3.1 ps at SS in func mode
(``cell_bytes[0]``), hold -3.0 ps at SS in func mode and -7.5 ps in shift mode (``mac_credit[1]``
into lane 1's credit register), -0.8 ps at FF in shift mode (``u_active.port_lanes[46]``).
Electrical (13 of 13) and clocks (13 of 13) pass; static drop VDD 1.27%, VSS 1.23%; power 323.36
mW at TT with the lanes.

Own checks on it (``make signoff-checks``, with lane-9's whole run): scan shift 36 of 36 top
chains and 4 of 4 lane chains, and the cut chain caught; four-state passes, and its bad input is
caught; flat timing fails on slack (runs/excerpts/top22touch4_flat_timing.txt): SS func setup
-5.8 ps on one endpoint (``cell_ready[5]``; the broadcast now meets into every lane, +6.4 ps into
lane 0 and +12.6 ps into lane 7), hold -29.5 ps on 39 endpoints (the credit registers and the
cell bus inputs into the occupancy counters, whose budgets flat timing counts from a different
mean than the top's sign-off); SS shift hold -29.5 ps; FF func passes (setup +114.4 ps, hold +1.3
ps); FF shift hold -0.8 ps on 2 endpoints. ``make port-slack`` (excerpt
runs/excerpts/top22touch4_port_slack.txt), ``make pin-order`` (same positions as top-22-touch)
and the layout picture (runs/top22touch4_routed.png) ran on it. ``make handoff`` built the twelve
views of each level from it and lane-9 in 2 minutes 39 seconds.

``make signoff-checks`` took 29 minutes; it failed on flat timing alone, as above. Every target
passes (``make targets``): port register skew over both levels 40.6 ps against 44.45 ps,
combined static drop 1.75% against 3%, SLVT 5.9% of the top's cells (10.9% over the block with
eight lanes), read latency 6 cycles on every lane, utilization and channels as before; each
target's bad input failed as it must.
