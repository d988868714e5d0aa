Top run 25, third ECO pass: named edits (top-25-mend)
=====================================================

Top-25-mend is ``make top-mend`` (``flow/edb_top/mend.mk``) on top-25-touch's routed database
and extraction, and the current RTL's final database. It takes the place of the skew pass
(``make top-skew``, ``runs/top_route25.rst``), whose own hold repair put cells at 509 of the
landing register's cell-bus inputs and came back at setup -75.6 ps.

Plan
----

Every miss of top-25-touch's whole sign-off and of its flat timing was taken endpoint by
endpoint. The edits were planned in OpenROAD sessions that load top-25-touch's sign-off
database and its extraction at one corner and time it with the project's constraints in one
mode, six sessions in all (SS, TT and FF, functional and shift), each applying the edit list
(``flow/edb_top/mend_edits.tcl``, with ``flow/edb_top/mend.tcl``) and listing every pin with
under 5 ps of setup or hold. A net that an edit splits loses its extracted parasitics in such a
session; its extracted wire capacitance was kept on it as a load. On the unchanged database
the sessions gave sign-off's figures (setup -19.6 ps at SS on the same six endpoints, hold
-14.0 ps at SS and -10.5 ps at FF).

============================================  =================================================
Miss on top-25-touch (sign-off, flat timing)  Edit
============================================  =================================================
setup -19.6 ps at SS, lane 0's credit loop    one clock buffer ahead of ``count[2]``'s clock
                                              pin; the paths that it launches have 394 ps, its
                                              data input's hold 49 ps at FF
clock slew 75.7, 70.8, 69.9 ps at TT          a clock buffer beside each of the three register
                                              clock pins (``slot[0]``, lane 1's
                                              ``filler_return``, ``uncorrectable_flag[1]``)
port registers' spread over both levels,      one clock buffer ahead of lane 1's clock pin,
48.2 ps (lane 1's ``mac_word[78]`` early)     behind the lane's clock buffer, whose other
                                              branches clock lane 1's credit and read-enable
                                              registers
hold at scan inputs, -14.0 ps at SS and       a hold cell at each of 17 scan inputs under 5 ps
-7.5 to -0.1 ps at FF                         at any corner (over 600 ps of setup there)
hold at data pins: cell bus into the          a hold cell at each of 27 data pins, where setup
occupancy counters in shift mode (-11.8 ps    at SS has room; lane 1's ``stage_added[0]``
at SS), lane 3's ``readable_count[7]``        (-1.3 ps at SS in shift mode, 18.8 ps of setup)
(-10.5 ps at FF), the active registers from   keeps none
the shadow registers in shift mode (-1.5 to
-0.1 ps at FF)
setup -6.5 ps at SS, ``cell_port[2]`` into    its HB4xp67 hold cell to the SLVT master (hold
lane 5's ``stage_added[3]``                   24.5 ps at FF before)
setup into ``rd_en[1]`` (+1.0 ps), which      port 7's ``level[24]`` register to the SLVT
lane 1's later clock could cost               master (159 ps of output slew)
data slew 322.2 ps at port 7's                ``u_active.burst[95]``, its driver, to the SLVT
``level[14]`` scan input                      master
flat timing: the cell bus into lanes 0 and    the 56 LVT trunk repeaters of bits 336, 337, 360,
7, -2.2 and -5.0 ps, five more bits under     365, 373, 811 and 962 to their SLVT masters
6 ps
============================================  =================================================

The ``mac_credit`` inputs into lanes 2, 5, 6 and 7's credit registers keep their setup misses
at SS (-3.0, -0.0, -2.1 and -1.2 ps): their hold at FF in shift mode is 0.4, 1.1, 5.8 and 4.0
ps, so that any delay that gains setup at SS takes hold at FF under zero (lanes 2 and 5) or
leaves under 2 ps.

The planning sessions read, with all edits, setup -3.0 ps at SS (the four ``mac_credit``
inputs), hold -1.3 ps at SS in shift mode (lane 1's ``stage_added[0]``) and no other miss; the
split nets' lumped load also made the registers on lane 1's other clock branches read early
by several ps, which routing does not give (the lane's clock pin, 8.9 fF, becomes a buffer
input of 0.7 fF at the same place, and the wire stays).

Tries of the third pass
-----------------------

The first four tries stopped in the first pass of detailed routing, 12 to 14 minutes in, with
DRT-1231 (no access point) on the scan enable pin of ``u_landing.bus_data[511]``, a landing
register that no edit touched:

1. with the 59 swaps kept in place (their wires kept, as top-22's sixth pass had done) and
   neighbours within 0.3 um routed again, 841 nets in all. The retry that the ECO script makes
   on DRT-1231, clearing that pin's 43-pin scan enable net and routing again in the same
   session, ran 64 passes and ended with 3,897 violations; the stage had no check on them then,
   and its database was not used. The stage now fails on any violation that detailed routing
   leaves (commit 22e9be0);
2. with the swaps routed again (1,546 nets), stopped at the same pin; its retry was stopped;
3. with neighbours' nets of more than 20 pins kept (70 of them, the scan enable net among them)
   and the retry off: the same stop, so the pin's own net being routed again was not the cause;
4. with the two new cells within 8 um of the pin left out, the two register swaps replaced by a
   drive buffer and a clock buffer (commit 22e9be0): the same stop.

The fifth try (commit 65a4704) also cleared the 181 signal nets on the cells within 1.5 um of
that register, so that the router computes their access points together with the changed
cells'. It changed 106 cells and routed 1,369 nets again (and the 181), ending with no violation
after 9 passes (6,562, 660, 477, 200, 63, 12, 1, 1, 0), about 35 minutes on 14 threads.

Top-25-mend
-----------

The flow's final report read setup -50.41 ps on one endpoint (TNS -50.41 ps). The planning
sessions on top-25-mend's sign-off extraction (its whole sign-off was started and stopped once
the extraction was written) read setup -30.4 ps at SS against the lane's view at lane 7's
``bus_data[966]``, the ``mac_credit`` inputs at -3.3 ps (lane 2) to -0.3 ps, and hold -12.2 ps at
SS at port 7's ``level[14]`` scan input and -1.3 ps at FF in shift mode; every other miss of
top-25-touch was closed. Bit 966's trunk, which the pass did not change, had two nets routed again
as neighbours of the swapped repeaters of other bits, and they came back at 30.7 and 40.2 fF
against 16.9 and 31.9 fF on top-25-touch, 96 ps later into lane 7. The drive buffer after
``u_active.burst[95]`` made the path into ``level[14]``'s scan input faster than the hold there
allows. Lane 1's clock pin came 36 ps later, and its credit register on the same clock buffer's
other branch 7.5 ps earlier (setup 12.9 to 5.4 ps), as the planning sessions had predicted in
direction.

The fourth pass (``make top-mend2``, ``flow/edb_top/mend2.mk``, ``flow/edb_top/mend2_edits.tcl``)
swaps with every wire kept, so that the sessions time those swaps on the extraction that stays:
bit 966's landing register, inverter and trunk repeaters, the trunks of bits 367 and 469 into
lane 7 and 334 and 466 into lane 0, and one hold cell in each of four ``mac_credit`` chains; it
adds hold cells at ``level[14]``'s scan input, at four active registers' inputs and at port 7's
``level[23]``. Planned on top-25-mend's sign-off extraction: setup +1.5 ps at worst at SS (the
``mac_credit`` inputs), bus_data[966] +30.9 ps or more, hold -0.0 ps at worst at FF in shift mode
(lane 1's ``stage_added[0]`` +0.2 ps at SS in shift mode).

Top-25-mend2, the final database
--------------------------------

``make top-mend2`` (commit bd79be4) changed 41 cells: 35 swapped in place with their wires kept,
and 6 new hold cells, whose nets and their neighbours' (87 nets) and the 181 signal nets around
``u_landing.bus_data[511]`` were routed again. Detailed routing took 25 minutes on 14 threads
(peak 31.3 GB) and ended with no violation after 7 passes (1,107, 151, 101, 2, 1, 1, 0). The
flow's final report, with the three corners in one session, read setup -17.41 ps (TNS -174.37
ps) on the ``mac_credit`` inputs, whose input budgets such a session counts from another
reference register than sign-off does one corner at a time (``flow/edb_top/eco.tcl``); sign-off
below is the measure.

Its whole sign-off (``signoff run signoff/edb_top.toml -j 8 --record``, 37 minutes, from the
project's checkout, after the pending rows of slack, clocks, electrical and record were taken
out: a first whole run, stopped once its early checks were read, had found nothing failing under
them) ended **SIGNOFF PASS**, 29 passed (frozen, antenna, rebuilt, faults and record not
applicable), and wrote the run's figures to ``runs/signoff.csv`` (excerpt in
``runs/excerpts/top25mend2_signoff.txt``):

==========================  ======================================================================
Figure                      top-25-mend2
==========================  ======================================================================
setup                       +2.0 ps at SS in functional mode (``mac_credit[2]`` into lane 2's
                            credit register), +76.7 ps at TT, +118.1 ps at FF; over 3.5 ns in
                            shift mode
hold                        +1.8 ps at SS, +14.5 ps at TT, +4.1 ps at FF in functional mode;
                            +1.4 ps, +5.5 ps and +0.3 ps in shift mode
clock slew                  41.7 ps at worst (limit 60 ps at TT); port register skew within the
                            limit at every corner
IR drop                     1.23% worst rail
power                       322.6 mW at TT in the workload
cells                       20,857 after synthesis, 40,968 placed at the top
drc, lvs, routing           pass; 0 router violations
mutants                     29 of 30, control 19 of 20
==========================  ======================================================================

The planning sessions on top-25-mend's extraction had predicted setup +1.5 ps at SS and hold
+0.0 ps at FF in shift mode at worst.

Flat timing over both levels (``make flat-timing`` on this run and lane-11's, 8 threads, 11
minutes, ``runs/excerpts/top25mend2_flat_timing.txt``): setup +5.5 ps at SS in functional mode,
the broadcast meeting into every lane (lane 0 at +10.6 ps, lane 7 at +13.6 ps); FF passes in both
modes (setup +117.5 ps, hold +4.1 ps and +0.3 ps); hold at SS misses by 12.1 ps in functional
and 11.2 ps in shift mode on five cell bus inputs into the occupancy counters (lane 1's
``stage_added[0]`` the worst), which the top's own sign-off times with 1.4 ps and more, since
flat timing counts their input budgets from the mean over both levels' registers. The miss
stands in ``signoff/pending``.

On the final database, ``make targets`` passed utilization, channels, SLVT (top 4.8%), the port
registers' clock spread over both levels (40.1 ps from the mean against 44.45 ps: lane 0's
``mac_word[78]`` at -37.1 ps, the top's ``u_occupancy.ready_idle[5]`` at +40.1 ps), latency and
combined IR drop (1.75%); ``make scan-sim`` passed 36 of 36 chains (30,150 scan flops, the
lengths as before); ``make pin-order`` wrote the same pin positions, its tables now naming
top-25-mend2 and lane-11; ``make port-slack`` wrote ``runs/excerpts/top25mend2_port_slack.txt``;
``make handoff`` wrote twelve views a level (2 minutes 3 seconds).

Compared with the frozen RTL's final database, top-22-touch4, whose figures the current RTL's
layout had to reach at the least: sign-off passed there only with slack open (setup -3.1 ps,
hold -7.5 ps) and now passes whole; flat timing read setup -5.8 ps and hold -29.5 ps at SS and
-0.8 ps at FF in shift mode there, and reads +5.5 ps, -12.1 ps and +0.3 ps here; the port
registers' spread over both levels was 40.6 ps there and is 40.1 ps here.
