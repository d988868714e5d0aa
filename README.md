# Kennebec-EDB: egress data buffer and transmit pacer

Kennebec-EDB buffers the egress traffic of one eight-lane port group of a 51.2 Tb/s switch and
paces it out to the MAC. Cells of 128 bytes arrive on a 1024-bit valid/ready bus at up to one
a cycle. Each cell is striped in 16-byte words across the lanes of its port, kept in a
128-entry SEC-DED protected FIFO per lane, and read out under a 64-slot calendar and a token
bucket per port, so that every lane of a port leaves in the same cycle. The design is built in
ASAP7 at 1.125 GHz (889 ps) as a top level, `edb_top`, that holds eight placements of one
hardened lane partition, `edb_lane`, each with three `fakeregfile_128x64` RAMs.

![Placed top, run top-5](runs/top_placed.png)

The picture shows the top of run top-5 after detailed placement (888.7 x 154.2 um): the eight
lanes in one row, the landing register and the decision logic under the cell bus pins at the
centre of the north strip, flops in blue, logic in orange, buffers in green and clock gates in
red. `runs/lane_placed.png` shows the placed lane of run lane-4.

## State

The RTL, testbench, reference model, constraints and the flow through placement exist for both
levels, and the lane is routed to GDS. Neither level is signed off. The table gives each target against what has
been measured, with the run and commit that measured it. The runs are listed in
`runs/index.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane cells (estimate) | about 21,000 | 20,979 after synthesis at `STAGE_DEPTH` 12 | lane-2, 0eab853 |
| Top cells (estimate) | about 17,000 | 20,669 after synthesis, 22% over | top-5, e6829c4 |
| Lane starting utilization | 46% | 46.0% (core 100.008 x 83.700 um) | lane-4, 139b26b |
| Lane setup at SS, placement | WNS no worse than -45 ps | -24.4 ps (ideal clocks) | lane-4, 139b26b |
| Lane setup at SS, after the clock tree | 0 ps | +0.56 ps (flow's estimate, not extracted) | lane-4, 139b26b |
| Lane hold at FF, after the clock tree | 0 ps | +9.95 ps (flow's estimate, not extracted) | lane-4, 139b26b |
| Lane global route overflow | none | none on M2 to M6 | lane-5, 9ca71b5 |
| Lane detailed route | no violation | 0 router violations, GDS written | lane-5, 9ca71b5 |
| Lane setup and hold, final database | 0 ps | +7.76 ps and +3.19 ps (flow's report, both corners in one session) | lane-5, 9ca71b5 |
| Top setup at SS, placement | WNS no worse than -45 ps | 0 (worst slack +47.7 ps, ideal clocks) | top-5, e6829c4 |
| Channels between lanes | at most 12 um | 9.99 um | top-5, e6829c4 |
| SLVT share | at most 35% of cells | lane 12.7%, top 4.4% | lane-4, top-5 |
| Sustained acceptance (`bench_accept_pct`) | at least 99% | 100% | bench, ff774fc |
| Read latency, slot to MAC pins | at most 7 cycles, equal on all lanes | 6 cycles on every lane (bench's cycle model) | bench, ff774fc |
| Mutants caught, top (all, control) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | mutants, 8a4c67f |
| Mutants caught, lane (all, control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | mutants, ff774fc |
| Whole sign-off of the lane | SIGNOFF PASS | SIGNOFF FAIL: 23 checks passed, gatesim, ir (1.53% against 1%), clock slew (96.7 ps against 60) and record open; shift-mode hold (-46 ps) passed on a rerun after an SDC fix; DRC and LVS passed, setup +8.3 ps extracted | lane-5 sign-off, 9ca71b5 |
| Coverage of the top's RTL (lines, branches) | 90%, 90% | 100%, 97.4% | coverage, e6829c4 |
| Early sign-off (constraints) | SIGNOFF PARTIAL, no failure | lane on its placed database and top on its synthesized netlist, every check run passed | lane-4, top-5 |

Open items: the top's clock tree, routing and GDS, the whole sign-off runs, flat timing across
both levels, the scan shift simulation, the four-state simulation and the RTL freeze. The
shadow configuration is placed near the centre of the north strip, beside the decision logic
that reads it, and not at the west end where the specification's floorplan puts it.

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
`read_slang`), Verilator, KLayout's Python module and Python 3. The ASAP7 platform files are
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
| `make top-place` | the top through detailed placement against the lane's abstract |
| `make lane-check`, `make top-check` | the floorplan and scan checks |
