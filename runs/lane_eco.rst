Lane run 6 and its timing ECO
=============================

Run lane-6 (commit eb14e96) answers two misses of the lane's first whole sign-off run
(lane-5): the static drop of 1.53% against the lane's 1%, and 96.7 ps of clock pin slew at TT
against 60 ps. The RTL differs from lane-5 only in simulation-only checks, so the netlist is
the same.

Supply grid and RAM clocks
--------------------------

The drop peaked at a BUFx24 leaf buffer at the east end of a short row between RAMs 2 and 0,
3.7 um from the only M5 straps that reached the row::

    drop/VSS  1.5341 % (at most 1), 10.7 mV at clkbuf_leaf_7_core_clk_regs (36.18, 41.58)

The M5 straps now stand 2.7 um apart in place of 5.4 um. The slew came from the same leaf net,
which also carried the clock pins of two RAMs 18 um away across RAM 0, with two registers on
the far side of the RAM. Each RAM now gets a BUFx4 beside its clock pins, fed from the net
that feeds the nearest ungated register's leaf buffer, so that it stays one stage from the
tree's last level::

    Clock: u_fifo.g_ram\[0\].u_ram.u_macro/{wclk,rclk} on edb_ram_clkbuf_0, fed from
      clknet_2_3_0_core_clk_regs, whose nearest register is 11.8 um away

Timing through the flow
-----------------------

==============================  ================  ================
Stage (flow's own figures)      Setup WNS (ps)    Hold WNS (ps)
==============================  ================  ================
Clock tree, after repair        -2.43             +10.01
Global route, after repair      -24.27            +10.0
Final, flow's extraction        -26.06            -1.07 (ECO read)
After the ECO                   -1.04             met
==============================  ================  ================

Global routing read the paths about 22 ps worse than placement's estimate, and its hold repair
added 1,495 buffers, some on paths that setup then missed (the worst path, from
``u_input.index[0]`` into a staging entry, carried six of them). Detailed routing took five
iterations from 16,205 violations to 0.

The ECO (``make lane-eco``, ``flow/common/eco.tcl``) times the routed lane on its SPEF,
repairs setup with a 10 ps margin and hold with 3 ps by sizing and buffering only, clears the
wires of every net on a changed cell and routes them again. It changed 21 cells (18 of them by
Vt swap) and 53 nets, and detailed routing was clean after three iterations. One endpoint is
left at -1.04 ps: ``lane_take`` into the clock gate enable of input word 6, a path from a port
whose budget is set in the lane's SDC.

The lane's sign-off now reads the ECO's database and GDS, and the top reads the lane's views
written from it.

Sign-off
--------

The lane's whole sign-off ran twice on the ECO's result (``build/signoff/edb_lane``). The
first ECO left two misses, and the second ECO, which adds a slew repair, lets the repair clone
a driver, and raises the hold margin from 3 to 8 ps, cleared one of them.

=================================  ======================  ======================  ======================
Check                              lane-5                  ECO 1                   ECO 2
=================================  ======================  ======================  ======================
ir, worst rail                     1.53% (limit 1%)        0.54% VDD, 0.52% VSS    passed
clocks, clock pin slew at TT       96.7 ps (limit 60)      33.7 ps                 passed
clocks, port register skew at SS   17.4 ps (limit 44.45)   38.3 ps                 passed
gatesim                            0 of 22                 22 of 22                22 of 22
electrical, slew                   passed                  324.7 ps at one pin     passed
                                                           (limit 320)
setup, func, SS                    +8.3 ps                 -4.66 ps, 4 endpoints   -4.39 ps, 6 endpoints
hold, FF                           passed                  +3.98 ps                +4.45 ps
power at TT                        34.3 mW                 34.71 mW                34.71 mW
verdict                            FAIL                    FAIL (22 passed)        FAIL (26 passed)
=================================  ======================  ======================  ======================

Every remaining setup miss is ``lane_take`` into the clock gate enable of an input word::

    fail setup/func/SS: -0.004386 ns (at least 0), lane_take to
      u_input.g_word[6].u_gate.u_gate/ENA; 6 of 6636 endpoints miss, by 0.01354 ns in all

Port budgets count from the mean arrival at the registers (244 ps), but each gate's clock pin
sits at the root of its word's subtree, 167 ps earlier, so the 0.60 ns input budget leaves the
gating check 39 ps for a 48 ps path of one input buffer and its wire. Repair cannot shorten
that path much. A real fix moves the gate's clock pin later (one gate nearer each group of the
word's registers) or gives ``lane_take`` a budget of its own, which the architecture's budget
table would have to change for. The miss stays in ``signoff/pending``.

Unchecked
---------

The stage after the clock tree was run twice from the same clock tree database (the same
hash, d7c889e7), once by mistake after an edit that did not touch the lane's path through
hold repair. Global routing gave a different database each time (e9afeb8b, then 1a417dee), so
the flow does not repeat exactly from that stage at 8 threads. The routed lane and the ECO
come from the first route; the second was stopped during detailed routing.

ECO 3
-----

The -1.04 ps that the flow's table above gives after the ECO is the ECO script's own estimate
on placement wires. The flow's timing on a fresh extraction of ECO 2 read the worst setup path
at -3.95 ps into a staging entry, and sign-off listed six misses: three word clock gate enables from
``lane_take`` and three staging entry 8 registers from ``u_input.width[1]``. The wire to each
gate's enable gives it a 75 ps slew, which raises the gate's setup time to about 54 ps at SS.
Moving the gates' clock later does not help, because the word registers move with it, and so
does the mean arrival that the input budget counts from. The staging paths end in chains of
five to seven hold buffers, and those endpoints hold by 45 to 49 ps at FF.

The ECO script (``flow/common/eco.tcl``) now does two things ahead of the repair:

- It swaps every clock gate whose enable slack is under the setup margin to its SLVT twin,
  which has the same pins and about 12 ps less setup time. That was 7 of the 8 word gates.
- For each setup endpoint under the margin, it swaps the chain of single-load hold buffers just
  ahead of it to SLVT, one buffer at a time, while the endpoint holds by 15 ps more than the
  hold margin. That swapped 33 buffers. The buffers are not removed, because removing two in a
  row stopped incremental global routing (GRT-0703).

A cell swapped in place to a twin with the same pin shapes now keeps its wires, so the 62 Vt
swaps left the clock nets as they were. 15 cells and 32 nets were routed again, and detailed
routing went from 661 violations to 0 in four iterations (22 minutes at 6 threads).

=================================  ======================  ======================
Figure                             ECO 2                   ECO 3
=================================  ======================  ======================
flow, setup WNS (fresh SPEF)       -3.95 ps                +6.48 ps, TNS 0
flow, hold WNS                     +0.07 ps                -0.05 ps (scan_in[3])
sign-off setup SS / TT / FF        -4.39 / +44.3 / +62.5   +4.64 / +43.2 / +61.1 ps
sign-off hold SS / FF              +16.5 / +4.45 ps        +15.7 / +3.88 ps
port register skew SS / TT / FF    38.45 / 37.19 / 36.05   39.56 / 37.65 / 36.13 ps
clock pin slew at TT               33.73 ps                33.75 ps
IR drop, DRC, power                0.536%, 0, 34.72 mW     unchanged
=================================  ======================  ======================

The worst setup path is still ``lane_take`` into ``u_input.g_word[6].u_gate.u_gate/ENA``.
The margins are thin: +4.6 ps of setup at SS and +3.9 ps of hold at FF. The flow reads
``scan_in[3]`` into a staging entry's scan input at -0.05 ps of hold, a port path that the
flow's repair cannot pad; sign-off reads it as met. Hold inside a block has read 4 to 6 ps
worse in flat timing than alone, so that path is one to watch there.

Lane-7: the lane rebuilt from its sources
-----------------------------------------

The machine that held lane-6 was replaced and the build area started empty. Run lane-7 built
the lane again with ``make lane-abstract`` at commit 3d45ccb: synthesis to GDS, the ECO on the
routed lane in one pass of ``flow/common/eco.tcl`` (which now holds all three rounds' steps),
and the views for the top. Synthesis gave 21,073 cells. Detailed routing went from 16,205
violations to 4,363, 3,755, 197, 3 and 0 in 80 minutes at 8 threads, and ended at -26.1 ps of
setup (TNS -129.0 ps) and +2.0 ps of hold in the flow's report. The ECO made the same edits as
ECO 3: the same 7 clock gates and 33 hold buffers to SLVT, and 15 cells new, resized or moved
with 32 nets routed again (661 violations to 0 in five iterations). The flow then read +6.48 ps
of setup and -0.05 ps of hold (``scan_in[3]``), as after ECO 3.

The whole sign-off (``signoff run signoff/edb_lane.toml -j 6 --record``, 20 minutes) passed 27
checks, with the figures of the ECO 3 run: setup +4.644 ps at SS, hold +3.875 ps at FF, 34.717
mW, 219,900 um of wire; ``runs/signoff.csv`` was written again unchanged. The summary lines are
in ``runs/excerpts/lane7_signoff.txt``.
