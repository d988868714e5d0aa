# Kennebec-EDB: egress data buffer and transmit pacer

Kennebec-EDB buffers the egress traffic of one eight-lane port group of a 51.2 Tb/s switch and
paces it out to the MAC. Cells of 128 bytes arrive on a 1024-bit valid/ready bus at up to one
a cycle. Each cell is striped in 16-byte words across the lanes of its port, kept in a
128-entry SEC-DED protected FIFO per lane, and read out under a 64-slot calendar and a token
bucket per port, so that every lane of a port leaves in the same cycle. The design is built in
ASAP7 at 1.125 GHz (889 ps) as a top level, `edb_top`, that holds eight placements of one
hardened lane partition, `edb_lane`, each with three `fakeregfile_128x64` RAMs.

![Routed top, run top-8](runs/top_routed.png)

The picture shows the routed top of run top-8 (888.3 x 154.4 um): the eight lanes in one row,
the landing register and the decision logic at the centre of the north strip, flops in blue,
logic in orange, buffers in green, clock gates in red and fill in grey. `runs/top_placed.png`
shows the placed top of run top-5, and `runs/lane_final.png` the routed lane of run lane-6
after its ECO, with fill in grey.

## State

The RTL is frozen at commit 7764cf9 (Specification, section RTL freeze). The lane is signed
off: its whole sign-off run passes (SIGNOFF PASS, 27 checks, recorded in `runs/signoff.csv`),
first on run lane-6 after its third ECO (commit 59e4423) and again on run lane-7, which rebuilt
the lane from its sources on a new machine with `make lane-abstract` and repeated lane-6's
sign-off figures exactly. The top is not signed off. Its last GDS is run top-8's (routed with signals on
M8, which the specification keeps for the supply), whose sign-off ran by check groups only.
Run top-9 reached repair on the global routes before the machine holding it was replaced. Run
top-10 (`runs/top_route10.rst`) has the clock balanced on the global routes, setup repair there
(-78.6 ps and TNS -520 ps on the global routes at SS, no hold repair), and was in detailed
routing on M2 to M7 when the session's time for runs ran out: its first pass ended with 46,021
violations in 41 minutes, against top-8's 18,817 with M8 open to signals, and its second with
22,597 in 55 minutes. No whole sign-off run of the top has finished. The table gives each target
against what has been measured, with the run and commit that measured it; the runs are listed
in `runs/index.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane cells (estimate) | about 21,000 | 21,070 after synthesis at `STAGE_DEPTH` 12 | lane-6, eb14e96 |
| Top cells (estimate) | about 17,000 | 20,669 after synthesis, 22% over | top-5, e6829c4 |
| Lane starting utilization | 46% | 45.89%, core 100.008 x 83.970 um (8,397.7 um2), die 101.088 x 88.290 um (8,925.1 um2) | lane-6, eb14e96 (`make target-utilization`) |
| Top die | | 888.300 x 154.440 um (137,189.1 um2) | top-7, 23ee16b |
| Channels between lanes | at most 12 um | 9.936 um | top-7, 23ee16b (`make target-channels`) |
| SLVT share | at most 35% of cells | lane 11.8% (after ECO 2), top 4.5% (after its clock tree) | lane-6, top-7 (`make target-slvt`) |
| Lane setup, SS, extracted | 0 ps | +4.64 ps (`lane_take` into a word clock gate enable) | lane-6 ECO 3 sign-off, 59e4423 |
| Lane hold, extracted | 0 ps | +3.88 ps at FF | lane-6 ECO 3 sign-off, 59e4423 |
| Lane static IR drop | 1% per rail | 0.54% worst rail | lane-6 ECO 3 sign-off, 59e4423 |
| Lane clock pin slew at TT | 60 ps | 33.75 ps | lane-6 ECO 3 sign-off, 59e4423 |
| Lane port register skew | 44.45 ps (5%) | 39.56 ps at SS | lane-6 ECO 3 sign-off, 59e4423 |
| Lane power at TT (workload) | none | 34.72 mW | lane-6 ECO 3 sign-off, 59e4423 |
| Lane DRC, LVS, equivalence, gate-level bench | pass | all pass | lane-6 ECO 3 sign-off, 59e4423 |
| Whole sign-off of the lane | SIGNOFF PASS | SIGNOFF PASS: 27 passed with `--record`, which wrote `runs/signoff.csv`; a second whole run passed 28, record included; lane-7, rebuilt from the sources, passed 27 with `--record` and the same figures | lane-6 ECO 3 sign-off, 59e4423; lane-7, 3d45ccb |
| Top setup and hold at SS after the clock tree | 0 ps | top-8: -65.1 ps and -12.8 ps; top-10: -21.7 ps and -19.6 ps (flow's estimate, placement wires) | top-8, 8e7cf64; top-10, dd381ac |
| Top setup and hold on the global routes, no repair | 0 ps | M2-M7: -400.3 ps and -171.9 ps, TNS -76,665 ps; M2-M8: -229.8 ps and -84.2 ps, TNS -12,433 ps; after repair (trial, M2-M8): -121.9 ps and -39.6 ps | top-8, 79ce3ad and 8e7cf64 |
| Top setup and hold on the global routes after the clock balance and setup repair | 0 ps | top-10: balance -305.2 ps and -33.5 ps (TNS -49,595 ps), after setup repair -78.6 ps and -63.2 ps (TNS -520 ps), no hold repair | top-10, dd381ac |
| Top global route overflow | none | M2-M7: top-8 123 tracks, 106 at the corner between lanes 3 and 4; top-10 133 at the same corner, 11 after repair; M2-M8 (top-8): none | top-8, 79ce3ad and 8e7cf64; top-10, dd381ac |
| Top setup and hold, extracted (sign-off, func) | 0 ps | setup -181.2 ps at SS (234 endpoints); hold -65.3 ps at SS, -88.2 ps at FF (842 endpoints); shift hold -362.0 ps at SS | top-8 group run, 8e7cf64 |
| Top static IR drop (sign-off, bumps) | 2% per rail | VDD 128.0%, VSS 4.99% | top-8 group run, 8e7cf64 |
| Top detailed routing | no violation | 11 after 5 iterations (3 M3 spacing, 8 recheck) | top-8, 8e7cf64 |
| Flat timing over both levels, SS func | 0 ps | setup -256.2 ps (416 endpoints), hold -67.8 ps (225 endpoints) | `make flat-timing` on top-8's group run |
| Lane clock pins at the top | lane insertion ahead of the top's registers | after the tree 380.2 to 399.3 ps against 390.7 ps; on the M2-M8 global routes 431.2 to 548.1 ps against 484.3 ps | top-8, 8e7cf64 |
| Clock skew at port registers over both levels | 44.45 ps from the mean | no figure: `make target-clock` crashed in OpenROAD on the routed top; the top alone reads 61.3 ps at SS in sign-off | top-8, 8e7cf64 |
| Combined static IR drop | 3% per rail | 41.88% worst (VDD at lane 2's pins 41.34% plus the lane's 0.54%); VSS 4.3% to 5.2% | `make target-ir` on top-8's group run |
| Whole sign-off of the top | SIGNOFF PASS | not finished: stopped by the machine running out of memory; group runs fail slack (setup -181.2 ps, hold -88.2 ps at FF), clocks (port skew 61.3 ps), electrical, ir (VDD 128%), routing (1,407 nets on M8, 3 M3 spacing), drc (271 M8 spacing); LVS passes | top-8, 8e7cf64 |
| Sustained acceptance (`bench_accept_pct`) | at least 99% | 100% | bench, 7764cf9 |
| Read latency, slot to MAC pins | at most 7 cycles, equal on all lanes | 6 cycles on every lane in all 11 bench runs | bench, beae372 (`make target-latency`) |
| Mutants caught, top (all, control) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | mutants, 7764cf9 |
| Mutants caught, lane (all, control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | lane-6 ECO 3 sign-off, 59e4423 |
| Coverage of the RTL (lines, branches) | 90%, 90% | top 100%, 97.5% (159 of 163); lane 100%, 100% | coverage, 7764cf9; lane-6 ECO 3 sign-off, 59e4423 |
| Four-state reset simulation | no control output unknown after reset | 43 of 43 outputs known in every cycle | `make fourstate`, e117ac5 |
| Scan shift simulation | every chain shifts | lane 4 of 4 chains (803 flops each) on the ECO netlist; top 36 of 36 on top-8's routed netlist | `make scan-sim`, top-8 |

Open items, in the order the next pass takes them: detailed routing of the top on M2 to M7 to
zero violations (top-10's first two passes left 46,021 and 22,597, most of them shorts and
end-of-line keep-outs on M2 and M4; where they lie has not been read); hold at the top, which is not repaired after the clock balance
on the global routes, since hold repair there went on adding buffers for no gain in top-9
(`TOP_GRT_HOLD_REPAIR`), and is left to the ECO on the routed top (`make top-eco`, not yet
run); setup on the long paths from the centre to the west and east lanes (top-10: -78.6 ps at
`u_arbiter.g_lane[0].u_credit.available` on the global routes); the whole sign-off of the top,
which has never finished, and with it the checks that read it: flat timing, the combined drop
and the clock skew over both levels (`make flat-timing`, `make target-ir`, `make
target-clock`); the top's drop with the new grid, which the flow's analysis reads at 1.12%
(VDD) and 1.28% (VSS) with the bump feed points and sign-off has not yet judged; `make
signoff` and `make handoff` run end to end (both exist and neither has run whole). The shadow
configuration is placed near the centre of the north strip, beside the decision logic that
reads it, and not at the west end where the specification's floorplan puts it. The lane's
flow was seen once not to repeat exactly from global routing at 8 threads (`runs/lane_eco.rst`),
while lane-7, built from the sources in one pass, gave lane-6's sign-off figures exactly. The lane's ECO applies no cell bar, and
put one OAI21xp33 and one HB1xp67 into the lane, which the flow's other stages bar; the top's
ECO script applies it.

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
model's tests and the directed cases, the testbench and the mutants on both levels, takes the
lane through placement with the floorplan and scan check (and its failing bad input), and runs
`signoff run --early` on the placed lane and the synthesized top.

| Target | What it does |
|---|---|
| `make model` | model unit tests and the directed cases' expected output |
| `make bench-top`, `make mutants-top` | sign-off's bench and mutant checks of `edb_top` |
| `make lane-place`, `make lane-cts`, `make lane-grt`, `make lane-route` | lane stages; each redoes only what changed in content |
| `make lane-abstract` | the lane's LEF and Liberty (slow, typical, fast) for the top |
| `make top-place-abstract` | the placed lane's LEF and Liberty, which the top's synthesis, floorplan and placement read |
| `make top-place` | the top through detailed placement against the placed lane's abstract |
| `make lane-check`, `make top-check` | the floorplan and scan checks |
| `make lane-eco` | the lane's timing ECO on its routed database |
| `signoff run ... --record` | writes a passing run's figures to `runs/signoff.csv`, which the record check compares later runs with |
| `make top-cts`, `make top-grt`, `make top-grt-balance`, `make top-grt-repair`, `make top-route`, `make top-eco` | the top's clock tree with the lane branches and the group balance, global routing, the clock balance again on the global routes, repair on the global routes, detailed routing to GDS, and the ECO on the routed top (not yet run) |
| `make top-bumps` | the bump feed points for sign-off's drop analysis (`signoff/edb_top.bumps.toml`) |
| `make signoff` | both levels from the sources to GDS, both whole sign-off runs and every check below |
| `make scan-sim`, `make fourstate`, `make flat-timing`, `make targets` | the project's own checks: scan shift through every chain, four-state reset simulation, flat timing across both levels, and the targets that sign-off does not measure; each has a `-bad` target that shows it failing on a bad input |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
