# Kennebec-EDB: egress data buffer and transmit pacer

Kennebec-EDB buffers the egress traffic of one eight-lane port group of a 51.2 Tb/s switch and
paces it out to the MAC. Cells of 128 bytes arrive on a 1024-bit valid/ready bus at up to one
a cycle. Each cell is striped in 16-byte words across the lanes of its port, kept in a
128-entry SEC-DED protected FIFO per lane, and read out under a 64-slot calendar and a token
bucket per port, so that every lane of a port leaves in the same cycle. The design is built in
ASAP7 at 1.125 GHz (889 ps) as a top level, `edb_top`, that holds eight placements of one
hardened lane partition, `edb_lane`, each with three `fakeregfile_128x64` RAMs.

![Routed top, run top-25-touch](runs/top25touch_routed.png)

The picture shows the final routed top of run top-25-touch (888.3 x 169.3 um), whose detailed
routing ended with no violation: the eight lanes in one row along the south edge, the decision logic
at the centre of the north strip under the cell bus pins, and the broadcast repeaters' diagonals
above each lane; flops in blue, logic in orange, buffers in green, clock gates in red and fill
in grey. `runs/top22_congestion.png` is the track use of top-22's global routes after repair,
on which its ECO stages built; `runs/top22touch4_routed.png` and `runs/top22_routed.png` show
top-22 after and before them.
`runs/top_placed.png` shows the placed top of run top-5, and `runs/lane_final.png` the routed
lane of run lane-6 after its ECO, with fill in grey.

## State

The RTL is frozen at commit 7764cf9 (Specification, section RTL freeze), with one change
since: at commit 5ce5efc the ring node stays in reset until its first ECC status copy after a
reset, so that no `ECC[l]` read returns the copy's power-up contents or a count from before a
ring reset (the bench's `ecc_reset` test, which failed before it). The lane's RTL is unchanged.
The lane is signed off: run lane-11, the lane built again from its sources in an empty build
folder on another machine, passes its whole sign-off (SIGNOFF PASS, 29 checks) with the same
figures as lane-8 to lane-10 (setup +4.14 ps, hold +3.15 ps). The top is not signed off.

The current RTL's layout is run top-25 with two ECO passes, top-25-touch
(`runs/top_route25.rst`, picture `runs/top25touch_routed.png`), the top's final database for
`make top-final`, the sign-off configuration and the pin tables. Two clock changes in the
balance made it, each traced on the global routes (`runs/top_route24.rst`): the tree cells on
the `core_clk` port's net stand beside the port (top-23 had left the ungated registers' root
138 um away, reached with 298 ps of slew), and the tree builder's own delay buffers leave
core_clk's tree before the balance (nine of them, about 230 ps, had held the whole tree late).
The balance target on the global routes fell from 896.2 ps (top-23) to 679.7 ps, and setup
after the repair there from -74.8 ps to -6.6 ps. `make top-eco` on the routed top (top-25-eco)
and `make top-touch` on that (top-25-touch, only the changed cells' nets and their neighbours'
routed again) brought setup at sign-off from -55.5 ps (the timing reports of a sign-off stopped before its end) to -44.8 ps and then -19.6 ps. Top-25-touch's
whole sign-off ends SIGNOFF OPEN, 26 passed, open on slack, clocks, electrical and record, each
with its row in `signoff/pending` (excerpt `runs/excerpts/top25touch_signoff.txt`). Setup misses
by 19.6 ps at SS on 6 endpoints, 32.3 ps in all: lane 0's credit loop, `mac_return` into
`count[2]`, whose register stands at the lane's south-west corner 470 um from the counter, and
under 7 ps on `cell_port[2]` and three `mac_credit` inputs. Hold misses by 14.0 ps at SS (3
endpoints in functional mode, 9 in shift mode), 8.4 ps at TT and 10.5 ps at FF (7 and 21).
Clock slew reads 75.7 ps at TT at `u_arbiter.slot[0]` (3 pins over 60 ps) and one data slew
322.2 ps against 320 ps. Port register skew, bench, gatesim, equiv, crossings, lvs, drc,
routing, ir, levels, goals and mutants pass. A third pass, `make top-skew`, gave lane 0's counter
two delay buffers of useful skew and split the three clock pins off, but its hold repair put
cells at 509 of the landing register's cell-bus inputs and it came back from routing at setup
-75.6 ps; it is left out of the build and runs at commit 55fa932. Run top-23, routed with no
ECO, missed setup by 119.3 ps.

Top-22 and its ECO passes, below, are the layout of the frozen RTL before commit 5ce5efc. The
third to sixth passes (`make top-touch2` to `make top-touch5`) worked on top-22's credit
registers; they are left out of the build and run at commit 9bd11a5. `make top-eco` and `make
top-touch`, the first and second passes, stay in the build and made top-25-touch.

Run top-22 (`runs/top_route22.rst`) cuts the rows under the band above the lanes, clocks the
lane-side registers through repeaters, and lets the flow repair hold between the two clocks,
as the shift mode times it. Detailed routing ends with no violation; its whole sign-off read
setup -40.2 ps at SS, hold -20.8 ps at FF on 314 endpoints in shift mode, port register skew
48.9 ps at FF and 19 slew misses. ECO passes on it made that layout's final database
(`runs/top_eco22.rst`). `make top-eco` mends port register skew at both corners, repairs slew
and setup on the extraction, puts hold cells at the failing endpoints' own pins, legalises only
the cells that it changed, and routes every net again from its global route (run
top-22-eco3). `make top-touch` does the same on that routed database with the typical corner
loaded as well, and routes only the changed cells' nets and their neighbours' again (run
top-22-touch). Three more passes of it work on the MAC credit registers, whose window between
setup at SS and hold was narrower than a hold cell's step: `make top-touch2`, `make
top-touch3` (each credit register clocked over a new repeated chain from its leaf of the
tree) and `make top-touch4` (delay buffers taken out of those chains where the port registers'
mean allows, hold cells at the data pins), run top-22-touch4, the final database. Its whole
sign-off: setup passes at every corner but one endpoint at SS (-3.1 ps, `cell_bytes[0]` into
the landing register); hold misses by 7.5 ps at most (lane 1's credit register at SS, -3.0 ps
in functional and -7.5 ps in shift mode; -0.8 ps at FF in shift mode); slew, capacitance and port register skew pass;
the misses stand in `signoff/pending`. A sixth pass, `make top-touch5`, which moves each credit
register's clock by threshold-voltage swaps on its own chain, stopped four times in detailed
routing with DRT-1231 on a pin that it did not change, and is not completed.

The table gives each target against what has been measured, with the run and commit that measured it; the runs are
listed in `runs/index.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane cells (estimate) | about 21,000 | 21,070 after synthesis at `STAGE_DEPTH` 12 | lane-6, eb14e96 |
| Top cells (estimate) | about 17,000 | 20,669 after synthesis, 22% over | top-5, e6829c4 |
| Lane starting utilization | 46% | 45.89%, core 100.008 x 83.970 um (8,397.7 um2), die 101.088 x 88.290 um (8,925.1 um2) | lane-6, eb14e96 (`make target-utilization`) |
| Top die | | 888.300 x 169.290 um (150,380.3 um2), with a 75 um north strip | top-20 and top-22, bc79386 |
| Channels between lanes | at most 12 um | 9.936 um | top-7, 23ee16b (`make target-channels`) |
| SLVT share | at most 35% of cells | lane 12.0% (after ECO 3), top 4.6% (top-25-touch, routed; top-22-touch4 5.9%, top-11 7.0%), 10.9% over the block with eight lanes | lane-7; top-25-touch, 82133ac; top-22-touch4, 76b7d77 (`make target-slvt`) |
| Lane setup, SS, extracted | 0 ps | +4.14 ps (lane-8); +4.64 ps before the ECO's cell bar (lane-6 ECO 3) | lane-8 whole run, 7c6c144; lane-6 ECO 3 sign-off, 59e4423 |
| Lane hold, extracted | 0 ps | +3.15 ps at FF (lane-8); +3.88 ps (lane-6 ECO 3) | lane-8 whole run, 7c6c144; lane-6 ECO 3 sign-off, 59e4423 |
| Lane static IR drop | 1% per rail | 0.54% worst rail | lane-6 ECO 3 sign-off, 59e4423 |
| Lane clock pin slew at TT | 60 ps | 33.75 ps | lane-6 ECO 3 sign-off, 59e4423 |
| Lane port register skew | 44.45 ps (5%) | 39.56 ps at SS | lane-6 ECO 3 sign-off, 59e4423 |
| Lane power at TT (workload) | none | 34.72 mW | lane-6 ECO 3 sign-off, 59e4423 |
| Lane DRC, LVS, equivalence, gate-level bench | pass | all pass | lane-6 ECO 3 sign-off, 59e4423 |
| Whole sign-off of the lane | SIGNOFF PASS | lane-11 (rebuilt on another machine, after the ring node change, which leaves the lane's sources as they were): SIGNOFF PASS, 29 passed, the same figures (`runs/excerpts/lane11_signoff.txt`); lane-9 (rebuilt from the sources): SIGNOFF PASS, 29 passed, the same figures as lane-8; lane-8: SIGNOFF PASS, 29 passed, goals (die area 8,925.1 um2 against 8,926) and record included, after the bench's new figures were recorded with `--only lock,design,bench --record` | lane-11, 3dafeb3; lane-9, bc79386; lane-8, 7c6c144 |
| Top setup and hold after the clock tree | 0 ps | top-22: -5.66 ps and -14.59 ps; top-20: -22.1 ps and -38.6 ps (flow's estimate, placement wires) | top-22, bc79386; top-20, f9bb96c |
| Top setup and hold on the global routes, no repair | 0 ps | M2-M7: -400.3 ps and -171.9 ps, TNS -76,665 ps; M2-M8: -229.8 ps and -84.2 ps, TNS -12,433 ps; after repair (trial, M2-M8): -121.9 ps and -39.6 ps | top-8, 79ce3ad and 8e7cf64 |
| Top setup and hold on the global routes after the clock balance and setup repair | 0 ps | top-10: balance -305.2 ps and -33.5 ps (TNS -49,595 ps), after setup repair -78.6 ps and -63.2 ps (TNS -520 ps), no hold repair | top-10, dd381ac |
| Top global route overflow | none | top-20 and top-22: none, also after repair; top-14 (60 um strip): 1,165 tracks, all at x = 420 to 460 um | top-22, bc79386; top-20, b2d46d3; top-14, 96ff6f9 |
| Strip density within 10 um of the lanes | at most 70% after repair | top-22: 46.6% at placement, 68.7% after repair; top-20: 42.0% and 56.5%; top-11: 85 to 91% after repair | top-22 (`scripts/strip_density.tcl`), bc79386 |
| Top setup on the global routes after repair | within about 30 ps of 0 before detailed routing | top-25: -6.64 ps, TNS -24.6 ps, hold -15.0 ps; top-24: -43.5 ps; top-23: -74.8 ps; top-22: -1.91 ps, TNS -1.91 ps, hold -18.8 ps (the setup pass reached +10.5 ps against its 40 ps margin); top-20: -6.1 ps, hold -52.1 ps | top-25, 8e7d4ef; top-22, bc79386; top-20, f9bb96c |
| Top setup and hold, extracted (sign-off) | 0 ps | top-25-touch (final, current RTL): setup -19.6 ps at SS in func mode (6 endpoints, 32.3 ps in all; lane 0's credit loop, then under 7 ps on `cell_port[2]` and three `mac_credit` inputs), passes at TT and FF and in shift mode; hold -14.0 ps at SS (`u_active.charge[24]` into port 0's bucket; 3 endpoints in func mode, 9 in shift mode), -8.4 ps at TT, -10.5 ps at FF (7 and 21 endpoints). Top-25-eco: setup -44.8 ps at SS in func mode (9 endpoints), hold -16.5 ps at SS, -31.6 ps at FF in func mode (26 endpoints), -31.6 ps at FF in shift mode (134 endpoints). Top-25 before the ECO (timing reports of a sign-off run stopped before its end): setup -55.5 ps, hold -35.4 ps. Top-22-touch4 (final of the frozen RTL): setup passes at TT and FF in both modes and at SS in shift mode; -3.1 ps at SS in func mode on one endpoint (`cell_bytes[0]` into the landing register). Hold -3.0 ps at SS in func mode (`mac_credit[1]` into lane 1's credit register), -7.5 ps at SS in shift mode (2 endpoints), -0.8 ps at FF in shift mode (2 endpoints, into `u_active.port_lanes[46]`); passes at TT. Top-22-touch: setup met, hold -20.5 ps at SS (7 and 15 endpoints), -19.7 ps at FF. Top-22: setup -40.2 ps at SS (42 endpoints), func hold -14.1 ps at FF, shift hold -20.8 ps at FF (314 endpoints) | top-25-touch whole run, 82133ac (`runs/excerpts/top25touch_signoff.txt`); top-25-eco whole run, 27e5b42 (`runs/excerpts/top25eco_signoff.txt`); top-22-touch4 whole run, 76b7d77 (`runs/excerpts/top22touch4_signoff.txt`); top-22-touch, 08acada; top-22, bc79386 |
| Top static IR drop (sign-off, bumps) | 2% per rail | top-25-touch: VDD 1.19%, VSS 1.23%, fed from 352 bump points a rail; top-22-touch4: VDD 1.27%, VSS 1.23%; top-22: 1.27% worst rail; top-11: VDD 3.14%, VSS 2.90% | top-25-touch whole run, 82133ac; top-22-touch4 whole run, 76b7d77; top-22, bc79386 |
| Top detailed routing | no violation | top-25: none after 10 passes (13,669 after the first), 39 minutes on 14 threads; top-25-eco (every net again): none after 9 passes (14,216 after the first); top-25-touch (4,017 nets again): none after 12 passes, 36 minutes; top-25-skew (5,527 nets again): none after 17 passes, 68 minutes (its first try ended with two nets unrouted); top-24: none after 10 passes; top-23: none after 14 passes (16,959 after the first), 55 minutes on 14 threads; top-23-eco (every net again): stopped at 60% of the first pass; top-22: none after 9 passes (15,313 after the first), 48 minutes on 14 threads; top-22-eco3 (every net again): none after 10 passes, 46 minutes; top-22-touch (2,361 nets again): none after 10 passes, 39 minutes; top-22-touch4 (655 nets again): none after 10 passes, 57 minutes; top-22-touch5: stopped four times in the first pass with DRT-1231; top-11 (60 um strip, capped): 22,597 after two passes | top-25 and top-25-eco, 8e7d4ef; top-25-touch, 7446ffe; top-25-skew, 55fa932; top-24, 0806708; top-22, bc79386; top-22-eco3, d71818f; top-22-touch, 08acada; top-22-touch4, cd91882; top-22-touch5, 76b7d77; top-11, f202e1f |
| Flat timing over both levels, SS and FF, func and shift | 0 ps | top-25-touch (final, current RTL) with lane-11: SS func setup -19.0 ps (5 endpoints; the broadcast misses into lanes 0 and 7 by 2.2 and 5.0 ps), hold -27.7 ps at SS (22 endpoints), -30.0 ps at SS shift, -10.5 ps at FF (8 endpoints in func mode, 21 in shift mode). Top-25-eco with lane-11: SS func setup -44.3 ps (22 endpoints; the broadcast misses into lanes 0 and 7 by 36.8 and 27.8 ps), hold -41.4 ps at SS, -45.0 ps at SS shift, -31.6 ps at FF (125 endpoints in shift mode). Top-23 (current RTL, before any ECO) with lane-11: SS func setup -93.0 ps (355 endpoints; the broadcast misses into lane 0 by 82.9 ps), hold -59.3 ps at SS, -43.2 ps at FF func, -44.1 ps at FF shift (765 endpoints). Top-22-touch4: SS func setup -5.8 ps (1 endpoint, `cell_ready[5]`; the broadcast meets into every lane, lane 0 the latest at +6.4 ps), hold -29.5 ps (39 endpoints: the credit registers and the cell bus inputs into the occupancy counters); FF func passes (setup +114.4 ps, hold +1.3 ps); shift hold -29.5 ps at SS, -0.8 ps at FF (2 endpoints). Top-22-touch: setup -12.4 ps, hold -31.0 ps at SS; top-22: setup -44.2 ps | `make flat-timing` on top-25-touch's and lane-11's whole runs, 82133ac (`runs/excerpts/top25touch_flat_timing.txt`); on top-25-eco's and lane-11's whole runs, 27e5b42 (`runs/excerpts/top25eco_flat_timing.txt`); on top-23's and lane-11's whole runs, f6ce95e (`runs/excerpts/top23_flat_timing.txt`); on top-22-touch4's and lane-9's whole runs, 76b7d77 (`runs/excerpts/top22touch4_flat_timing.txt`); top-22-touch, 08acada; top-22, bc79386 |
| Lane clock pins at the top | lane insertion ahead of the top's registers | after the tree 380.2 to 399.3 ps against 390.7 ps; on the M2-M8 global routes 431.2 to 548.1 ps against 484.3 ps | top-8, 8e7cf64 |
| Clock skew at port registers over both levels | 44.45 ps from the mean | top-25-touch with lane-11: 48.2 ps, fails (the earliest is lane 1's output register `mac_word[78]`, the latest the top's `u_occupancy.ready_idle[5]` at +43.8 ps); top-22-touch4 with lane-9: 40.6 ps, passes; top-22-touch: 41.2 ps; top-22: 39.4 ps. The top alone: passes at every corner on top-22-touch4 (top-22: 48.9 ps at FF) | top-25-touch (`make targets`), 82133ac; top-22-touch4 (`make targets`), 76b7d77; top-22-touch, 08acada; top-22, bc79386 |
| Combined static IR drop | 3% per rail | top-25-touch with lane-11: 1.75% worst; top-22-touch4 with lane-9: 1.75% worst; top-11 with lane-7: 2.57% | top-25-touch whole run (`make targets`), 82133ac; top-22-touch4 whole run, 76b7d77 |
| Whole sign-off of the top | SIGNOFF PASS | top-25-touch (final, current RTL): SIGNOFF OPEN, 26 passed; open on slack (setup -19.6 ps, hold -14.0 ps), clocks (clock slew 75.7 ps at TT on 3 pins), electrical (one slew pin, 322.2 ps) and record, each in `signoff/pending`; lvs, drc, routing, ir, levels, goals, bench, gatesim, equiv, crossings and mutants pass. Top-25-eco: SIGNOFF FAIL, 24 passed, failed only on levels (the lane's own run was not in the second checkout's build folder; levels alone from the project's checkout passes, as does lock, which was not applicable in the second checkout); open on slack (setup -44.8 ps, hold -31.6 ps), clocks (clock slew 75.4 ps at TT on 3 pins), electrical (one slew pin, 323.2 ps) and record; lvs, drc, routing, ir, bench, gatesim, equiv, crossings and mutants pass. Top-23 (the current RTL, routed, before any ECO): SIGNOFF FAIL, 26 passed; clocks and electrical fail, slack open (setup -119.3 ps, hold -40.5 ps). Top-22-touch4 (final of the frozen RTL): SIGNOFF OPEN, 28 passed; open only on slack (above) and record, both in `signoff/pending`; electrical, clocks, placement, lvs, routing, drc, ir, macros, levels, goals, gatesim, bench and mutants pass. Top-22-touch: SIGNOFF FAIL, 26 passed; top-22: SIGNOFF FAIL, 24 passed | top-25-touch, 82133ac (`runs/excerpts/top25touch_signoff.txt`); top-25-eco, 27e5b42 (`runs/excerpts/top25eco_signoff.txt`); top-23, 3dafeb3 (`runs/excerpts/top23_signoff.txt`); top-22-touch4, 76b7d77 (`runs/excerpts/top22touch4_signoff.txt`); top-22-touch, 08acada; top-22, bc79386 |
| Sustained acceptance (`bench_accept_pct`) | at least 99% | 100% | bench, 7764cf9 |
| Read latency, slot to MAC pins | at most 7 cycles, equal on all lanes | 6 cycles on every lane for all 13,169 reads of the workload run: `bench_read_latency_cycles` 6, `bench_read_latency_spread_cycles` 0, `bench_unaligned_reads` 0; the first read 6 cycles on every lane in all 12 bench runs | bench goals (`make bench-top`); `make target-latency`, beae372 |
| Mutants caught, top (all, control) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (the ring node change's draw); 28 of 30, 19 of 20 before it | `make mutants-top`, 5ce5efc; top-23 whole run, 3dafeb3; mutants, 7764cf9 |
| Mutants caught, lane (all, control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | lane-6 ECO 3 sign-off, 59e4423 |
| Coverage of the RTL (lines, branches) | 90%, 90% | top 100% (535 of 535), 98.8% (164 of 166); lane 100%, 100% | `make bench-top`, 5ce5efc; lane-6 ECO 3 sign-off, 59e4423 |
| Four-state reset simulation | no control output unknown after reset | 43 of 43 outputs known in every cycle | `make fourstate`, e117ac5; run again at bc79386, passes; the four-state bench on the RTL of 5ce5efc, passes |
| Scan shift simulation | every chain shifts | lane 4 of 4 chains (803 flops each) on the ECO netlist; top 36 of 36 chains (30,150 scan flops) on top-25-touch's routed netlist, the lane's netlist in each lane (top-22-touch4: 36 of 36) | `make scan-sim`, top-25-touch and lane-11, 82133ac; top-22-touch4 and lane-9, 76b7d77 |

Open items, in the order the next pass takes them.

- Closure of top-25-touch, the current RTL's final database (`runs/top_route25.rst`): setup
  -19.6 ps on 6 endpoints and hold -14.0 ps at sign-off, clock slew at `u_arbiter.slot[0]` and
  two other register clock pins, one data slew pin, and the port registers' spread over both
  levels (48.2 ps against 44.45 ps, `make target-clock`). Lane 0's credit counter had, on the
  extraction, about 50 ps of hold at FF at its data input and over 500 ps of setup on what it
  launches, and `make top-skew` (useful skew there, the three clock pins split off) planned it
  to +29.3 ps; that pass's own hold repair, which put cells at 509 of the landing register's
  cell-bus inputs, is what cost it (-75.6 ps). The next pass is the same clock steps with the
  hold repair limited to the endpoints that they move. The mac_credit inputs into the credit
  registers keep a window of setup plus hold under a hold cell's step, as on top-22.
- Slack on top-22-touch4, the frozen RTL's final database: five endpoints miss by 7.5 ps at most
  (`signoff/pending`). Lane 1's credit register has a window of setup plus hold at SS of
  about 7 to 13 ps, under a hold cell's step; `make top-touch5` moves the credit registers'
  clock by threshold-voltage swaps on their own chains (about 7 ps a step, on unchanged wires),
  and stopped four times in detailed routing with DRT-1231 on a scan flop's SE pin that it did
  not change (`runs/top_eco22.rst`). The sign-off tool's closing notes give that stop, on nets
  that an ECO did not touch, with its cure: clear those nets' wires too and route again. The
  pass now does so in its session, up to five times (`EDB_ECO_DRT_RETRIES` in
  `flow/edb_top/eco.tcl`); it has not run since, and with the other passes written for top-22 it
  is left out of the build and runs at commit 9bd11a5.
- Flat timing over both levels does not close (table above).
- `make signoff` does not fit in a session. It ran from an empty build folder on commit 5c9d951
  (`runs/clean_build.rst`, with each stage's time): the lane came out as before (lane-10,
  SIGNOFF PASS with every figure equal to lane-9's), and the top's stages gave top-22's figures
  again as far as they ran. The top's routed database took 4 hours 49 minutes (its detailed
  routing 75 minutes against top-22's 48 on the first runs' machine); the five ECO passes after
  it, 32 to 57 minutes of routing each before, and the sign-off runs were not reached in the
  session, so a whole run needs about ten hours here. On the machine of lane-11 and top-23 the lane
  reached its views in 1 hour 16 minutes and the top's detailed routing took 55 minutes, beside
  other runs; a whole run was not timed there. Release 1.0 waits for a final database
  built again and signed off in one run.
- The trunk's layers, and the port skew step moved into the clock balance on the global routes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/lib/` holds the RAM, clock gate and synchronizer wrappers, `rtl/macros/` the two-port simulation model of the RAM |
| `tb/` | the self-checking top-level testbench |
| `model/` | the transaction-level reference model and its unit tests |
| `tests/cases/` | directed cases, with expected MAC output written by the model |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow on OpenROAD-flow-scripts: `flow/edb_lane/`, `flow/edb_top/`, `flow/common/` |
| `scripts/` | the project's own checks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table, run records, layout pictures and report excerpts |

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only
its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout's Python module and Python 3. The ASAP7 platform files are
used where the flow installs them.

## Running

The test command is `make ci`, which `.ci/run` calls. It compares the locked limits, runs the
model's tests and the directed cases, the testbench with coverage and the mutants on both
levels, the top's bench goals (read latency, spread and alignment) and the workload run with a
lane a cycle late (`make bench-top-bad`), takes the lane through placement with the floorplan
and scan check (and its failing bad input), and runs `signoff run --early` on the placed lane
and the synthesized top. A dry run on a clean worktree of commit 96ff6f9 took 17.5 minutes
while place-and-route jobs ran beside it.

| Target | What it does |
|---|---|
| `make model` | model unit tests and the directed cases' expected output |
| `make bench-top`, `make mutants-top` | sign-off's bench and mutant checks of `edb_top` |
| `make bench-top-bad` | the workload run with lane 5's words a cycle late at the bench's read monitor, which must count unaligned reads (`tb/run` builds and runs one bench run outside sign-off) |
| `make lane-place`, `make lane-cts`, `make lane-grt`, `make lane-route` | lane stages; each redoes only what changed in content |
| `make lane-abstract` | the lane's LEF and Liberty (slow, typical, fast) for the top |
| `make top-place-abstract` | the placed lane's LEF and Liberty, which the top's synthesis, floorplan and placement read |
| `make top-place` | the top through detailed placement against the placed lane's abstract |
| `make lane-check`, `make top-check` | the floorplan and scan checks |
| `make lane-eco` | the lane's timing ECO on its routed database |
| `signoff run ... --record` | writes a passing run's figures to `runs/signoff.csv`, which the record check compares later runs with |
| `make top-cts`, `make top-grt`, `make top-grt-balance`, `make top-grt-repair`, `make top-route`, `make top-eco`, `make top-touch` to `make top-touch5` | the top's clock tree with the lane branches and the group balance, global routing, the clock balance again on the global routes, repair on the global routes, detailed routing to GDS, the ECO on the routed top (every net routed again), and small ECO passes, each on the one before's routed database (only the changed cells' nets routed again); `make top-final` makes the final database, top-touch's. `make top-touch2` to `make top-touch5` (the MAC credit registers' clock on top-22) and `make top-skew` (useful skew and clock-pin slew on top-25-touch) are left out of the build and run at commits 9bd11a5 and 55fa932 |
| `make pin-order` | the pin order tables of both levels' north and south edges in `doc/pins/`, from the final databases |
| `scripts/strip_density.tcl`, `scripts/congestion_map.py` | row use in 20 x 2 um bins above the lanes, and a picture of global route track use from a database's guides |
| `make top-bumps` | the bump feed points for sign-off's drop analysis (`signoff/edb_top.bumps.toml`) |
| `make signoff` | both levels from the sources to GDS, both whole sign-off runs and every check below; the lane's routing, ECO and views run beside the top's early stages and its sign-off beside the top's flow, and each step's finish time goes to `build/signoff_times.log` |
| `make scan-sim`, `make fourstate`, `make flat-timing`, `make targets` | the project's own checks: scan shift through every chain, four-state reset simulation, flat timing across both levels, and the targets that sign-off does not measure; each has a `-bad` target that shows it failing on a bad input |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make port-slack` | each top port's and lane pin's worst setup and hold slack from the top's last whole sign-off run, per mode and corner, in `build/ports/` (`scripts/port_slack.tcl`; `make port-slack-bad` shows it stop on a missing run) |
