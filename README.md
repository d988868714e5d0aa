# Kennebec-EDB: egress data buffer and transmit pacer

Kennebec-EDB buffers the egress traffic of one eight-lane port group of a 51.2 Tb/s switch and
paces it out to the MAC. Cells of 128 bytes arrive on a 1024-bit valid/ready bus at up to one
a cycle. Each cell is striped in 16-byte words across the lanes of its port, kept in a
128-entry SEC-DED protected FIFO per lane, and read out under a 64-slot calendar and a token
bucket per port, so that every lane of a port leaves in the same cycle. The design is built in
ASAP7 at 1.125 GHz (889 ps) as a top level, `edb_top`, that holds eight placements of one
hardened lane partition, `edb_lane`, each with three `fakeregfile_128x64` RAMs.

![Routed top, run top-25-mend2](runs/top25mend2_routed.png)

The picture shows the final routed top, run top-25-mend2 (888.3 x 169.3 um): the eight lanes in
one row along the south edge, the decision logic at the centre of the north strip under the
cell bus pins, and the broadcast repeaters' diagonals above each lane; flops in blue, logic in
orange, buffers in green, clock gates in red and fill in grey. `runs/lane_final.png` shows the
routed lane of run lane-6 after its ECO; run lane-11, built again from the same sources,
gives the same sign-off figures.

## State

The RTL is frozen at commit 7764cf9 (Specification, section RTL freeze), with one change
since: at commit 5ce5efc the ring node stays in reset until its first ECC status copy after a
reset, so that no `ECC[l]` read returns the copy's power-up contents or a count from before a
ring reset (the bench's `ecc_reset` test). The lane's RTL is unchanged by it.

The lane is signed off: run lane-11, built from its sources in an empty build folder, passes
its whole sign-off (SIGNOFF PASS, 29 checks; setup +4.14 ps, hold +3.15 ps).

The top's final database is run top-25-mend2 (`runs/top_mend25.rst`): the current RTL placed
and routed as run top-25 (`runs/top_route25.rst`), then four ECO passes on the routed database,
`make top-eco` (every net routed again), `make top-touch` (the changed cells' nets and their
neighbours' routed again), and `make top-mend` and `make top-mend2`, named edits
(`flow/edb_top/mend_edits.tcl`, `flow/edb_top/mend2_edits.tcl`) planned endpoint by endpoint on
the pass before's whole sign-off. Its whole sign-off passes: SIGNOFF PASS, 29 checks, with setup
+2.0 ps at SS and hold +0.3 ps at FF in shift mode at worst, and its figures recorded in
`runs/signoff.csv` (excerpt `runs/excerpts/top25mend2_signoff.txt`). Flat timing over both levels
meets setup at SS (+5.5 ps; the broadcast meets into every lane) and closes at FF in both modes,
and misses hold at SS by 12.1 ps on five cell bus inputs into the occupancy counters
(`signoff/pending`). Each target that the project measures itself passes (`make targets`).

ECO passes that the final database does not use stay in the tree, out of the build:
`make top-touch2` to `make top-touch5` (flow/edb_top/touch2.mk to touch5.mk, written for the
layout of the RTL before commit 5ce5efc) run at commit 9bd11a5, and `make top-skew`
(flow/edb_top/skew.mk) runs at commit 55fa932. The runs that led here are in `runs/index.rst`
and its run records.

The table gives each target against what the current design measures, with the run and
commit that measured it; `runs/index.rst` lists every run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane cells (estimate) | about 21,000 | 21,070 after synthesis | lane-11 whole run (`synth_cells`), 3dafeb3 |
| Top cells (estimate) | about 17,000 | 20,857 after synthesis, 23% over; 40,968 placed cells at the top, 162,348 over both levels | top-25-mend2 whole run (`synth_cells`, `placed_cells`, `all_levels_cells`), bd79be4 |
| Lane starting utilization | 46% | 45.89%, core 100.008 x 83.970 um (8,397.7 um2), die 101.088 x 88.290 um (8,925.1 um2) | `make target-utilization`, bd79be4 |
| Top die | | 888.300 x 169.290 um (150,380.3 um2), with a 75 um north strip | top-25-mend2 whole run |
| Channels between lanes | at most 12 um | 9.936 um | `make target-channels` on top-25-mend2, bd79be4 |
| SLVT share | at most 35% of cells | lane 12.0%, top 4.8% (1,958 of 40,968 cells) | `make target-slvt` on top-25-mend2 and lane-11, bd79be4 |
| Whole sign-off of the lane | SIGNOFF PASS | SIGNOFF PASS, 29 passed: setup +4.14 ps at SS, hold +3.15 ps at FF, 34.72 mW at TT in the workload, DRC, LVS, equivalence, gate-level bench, IR drop, clock slew and port register skew within their limits (`runs/excerpts/lane11_signoff.txt`) | lane-11, 3dafeb3 |
| Whole sign-off of the top | SIGNOFF PASS | SIGNOFF PASS, 29 passed (frozen, antenna, rebuilt, faults and record not applicable; record wrote the run's figures) | top-25-mend2, bd79be4 (`runs/excerpts/top25mend2_signoff.txt`) |
| Top setup and hold, extracted (sign-off) | 0 ps | setup +2.0 ps at SS in functional mode (`mac_credit[2]` into lane 2's credit register), +76.7 ps at TT, +118.1 ps at FF, over 3.5 ns in shift mode; hold +1.8 ps at SS, +14.5 ps at TT and +4.1 ps at FF in functional mode, +1.4, +5.5 and +0.3 ps in shift mode; 37,268 timed endpoints | top-25-mend2 whole run, bd79be4 |
| Top clock pin slew at TT, port register skew | 60 ps; 44.45 ps from the mean | clock slew 41.7 ps at worst; port register skew within the limit at SS, TT and FF (clocks check, 13 of 13 items) | top-25-mend2 whole run, bd79be4 |
| Top static IR drop (sign-off, bumps) | 2% per rail | 1.23% worst rail, fed from 352 bump points a rail | top-25-mend2 whole run, bd79be4 |
| Top detailed routing | no violation | no violation after the last ECO pass's detailed routing (7 passes); sign-off's drc and routing checks pass | top-25-mend2, bd79be4 |
| Flat timing over both levels, SS and FF, func and shift | 0 ps | SS: setup +5.5 ps in functional mode (the broadcast meets into every lane, lane 0 the latest at +10.6 ps), hold -12.1 ps in functional and -11.2 ps in shift mode, on the same five endpoints: the cell bus inputs into the occupancy counters, whose input budgets flat timing counts from the mean over both levels' registers. FF: setup +117.5 ps, hold +4.1 ps in functional and +0.3 ps in shift mode | `make flat-timing` on top-25-mend2's and lane-11's whole runs, bd79be4 (`runs/excerpts/top25mend2_flat_timing.txt`) |
| Clock skew at port registers over both levels | 44.45 ps from the mean | 40.1 ps (the earliest lane 0's output register `mac_word[78]` at -37.1 ps, the latest the top's `u_occupancy.ready_idle[5]` at +40.1 ps); passes | `make target-clock` on top-25-mend2 and lane-11, bd79be4 |
| Combined static IR drop | 3% per rail | 1.75% worst (top at the lane pins plus the lane's own drop) | `make target-ir` on top-25-mend2 and lane-11, bd79be4 |
| Sustained acceptance (`bench_accept_pct`) | at least 99% | 100% | top-25-mend2 whole run (bench), bd79be4 |
| Read latency, slot to MAC pins | at most 7 cycles, equal on all lanes | 6 cycles on every lane for all 13,169 reads of the workload run: `bench_read_latency_cycles` 6, `bench_read_latency_spread_cycles` 0, `bench_unaligned_reads` 0; the first read 6 cycles on every lane in all 12 bench runs | bench goals (`make bench-top`); `make target-latency`, bd79be4 |
| Mutants caught, top (all, control) | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | top-25-mend2 whole run, bd79be4 |
| Mutants caught, lane (all, control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | lane-6 ECO 3 sign-off, 59e4423; the lane's sources are unchanged since, and lane-11's mutants check passes |
| Coverage of the RTL (lines, branches) | 90%, 90% | top 100% (535 of 535), 98.8% (164 of 166); lane 100%, 100% | `make bench-top`, 5ce5efc; lane-6 ECO 3 sign-off, 59e4423 |
| Four-state reset simulation | no control output unknown after reset | 43 of 43 outputs known in every cycle | `make fourstate` on the RTL of 5ce5efc |
| Scan shift simulation | every chain shifts | lane 4 of 4 chains (803 flops each); top 36 of 36 chains (30,150 scan flops), the lane's netlist in each lane | `make scan-sim` on top-25-mend2 and lane-11, bd79be4 |

Open items, in the order the next pass takes them.

- Flat timing misses hold at SS by 12.1 ps on five cell bus inputs into the occupancy
  counters (lane 1's and lane 0's `stage_added[0]`, lane 7's and lane 3's `stage_added[3]`,
  `words_taken[6]`), which the top's own sign-off times with 1.4 ps and more. Flat timing counts
  their input budgets from the mean clock arrival over both levels' registers, earlier than the
  top's own mean; lane 1's `stage_added[0]` has 17.0 ps of setup at SS, under a hold cell's step
  with the 12 ps that it lacks.
- `make signoff` does not fit in a session. It ran from an empty build folder on commit 5c9d951
  (`runs/clean_build.rst`, with each stage's time): the lane came out as before, and the top's
  stages gave the same figures as far as they ran; the top's routed database took 4 hours 49
  minutes there, and the ECO passes and sign-off runs after it were not reached. The top's
  final database, top-25-mend2, comes from its stages run one by one on the current commits
  (`runs/index.rst`). Release 1.0 waits for a final database built again and signed off in one
  run.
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
and the synthesized top. A dry run on a clean worktree of commit bd79be4, with an empty HOME, passed in 14.7 minutes
while the top's detailed routing ran beside it.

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
| `make top-cts`, `make top-grt`, `make top-grt-balance`, `make top-grt-repair`, `make top-route`, `make top-eco`, `make top-touch`, `make top-mend`, `make top-mend2` | the top's clock tree with the lane branches and the group balance, global routing, the clock balance again on the global routes, repair on the global routes, detailed routing to GDS, and four ECO passes on the routed top, each on the one before's routed database: every net routed again, then only the changed cells' nets and their neighbours', then the named edits of `flow/edb_top/mend_edits.tcl` and `flow/edb_top/mend2_edits.tcl`; `make top-final` makes the final database, top-mend2's. `make top-touch2` to `make top-touch5` and `make top-skew` are left out of the build and run at commits 9bd11a5 and 55fa932 |
| `make pin-order` | the pin order tables of both levels' north and south edges in `doc/pins/`, from the final databases |
| `scripts/strip_density.tcl`, `scripts/congestion_map.py` | row use in 20 x 2 um bins above the lanes, and a picture of global route track use from a database's guides |
| `make top-bumps` | the bump feed points for sign-off's drop analysis (`signoff/edb_top.bumps.toml`) |
| `make signoff` | both levels from the sources to GDS, both whole sign-off runs and every check below; the lane's routing, ECO and views run beside the top's early stages and its sign-off beside the top's flow, and each step's finish time goes to `build/signoff_times.log` |
| `make scan-sim`, `make fourstate`, `make flat-timing`, `make targets` | the project's own checks: scan shift through every chain, four-state reset simulation, flat timing across both levels, and the targets that sign-off does not measure; each has a `-bad` target that shows it failing on a bad input |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make port-slack` | each top port's and lane pin's worst setup and hold slack from the top's last whole sign-off run, per mode and corner, in `build/ports/` (`scripts/port_slack.tcl`; `make port-slack-bad` shows it stop on a missing run) |
