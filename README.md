# Jararaca-RMU

The remap unit of a CXL memory-expansion controller turns shadow physical
addresses into gathered physical element addresses for one DDR5-6400
channel. A shadow-line request names one 64-byte line of a shadow page. The
page's descriptor (from a 4-way, 256-set SEC-DED descriptor cache) gives a
pseudo-virtual base, an element size and a stride. Eight element
generators form eight pseudo-virtual addresses, an 8x8 crossbar steers them
to an eight-bank TLB, and the line leaves as eight 48-bit element requests.
Misses in either cache go to one table walker with a merging miss table and
a walk cache. The unit is one flat ASAP7 block with 21 SRAM macros, clocked
at 800 MHz, and sustains one line per core cycle on hits.

![Placed layout, run 02](runs/img/run02_placed.png)

The block is **not signed off**. The RTL, bench, constraints and the flow
through detailed placement and repair exist at full size, and placed setup
timing at the slow corner is met with ideal clocks. No clock tree, routing,
GDS or whole sign-off run exists yet. The figures below come from the
commits that the table names.

## Targets and measured results

The table lists each target of the specification against the latest
measurement, with the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit throughput (`bench_hit_lines_per_kcycle`) | at least 1,000 | 1,000 | signoff bench, commit f4f82c3 |
| Hit latency, FIFO read to element request (`bench_hit_latency_cycles`) | at most 9 | 8 | signoff bench, commit f4f82c3 |
| Placed cells | about 52,000 | 113,290 | run 02 (commit 54e232e) |
| Synthesized cells (`MISS_DEPTH` 12) | size check, 1.5 x `cells` | 98,328 | run 02 |
| Setup at SS, func, placed, ideal clocks | WNS 0 | +23.4 ps, TNS 0 | run 02 |
| Utilization | 56% | 56.34% | run 02 |
| Outline | about 2:1 east-west | 313.69 x 156.87 um core | run 02 |
| SLVT share | at most 25% | 0.02% | run 02 |
| Global-route overflow | 0 | 0 | run 02 |
| Coverage, lines and branches | 90% | pass | signoff coverage, commit 838d018 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | signoff mutants, bench of commit 067e54c |
| Clock transition | 60 ps | not measured (no clock tree) | |
| Static IR drop | 3% per rail | not measured | |
| DRC, LVS, antenna | stock block | not run | |

The bench prints the latency as the core edges from the fabric handshake to
`el_req_valid`, less the four-edge crossing into the FIFO head register
(doc/interface.rst, section 13.1). The head register added one edge to the
crossing and none to the pipeline.

## Closed and open

Closed: the specification and interface (doc/), the review table with the
twelve plan findings, five second-review cases and one model-check
counterexample, two Murphi models (`make model`), the full-size RTL with
`MISS_DEPTH` 12, the reference model and the twelve-run bench, constraints
for `func` and `shift`, and the flow from synthesis to the placed database
with 16 scan chains.

Open, each with its figure in signoff/pending or in runs/:

- The cell count is about twice the specification's estimate. The main cause is the
  193-bit line-slot record with its read and update muxes.
- Two line-slot mutants survive (a slot's forwarded-translation valid on a
  descriptor result, and a slot left waiting after a capture). A woken line
  then looks up the TLB that the fill has just written, so the ports show
  the same outcome, and no test for them exists yet.
- The pipeline model of the model check still searches at RX; the RTL now
  searches a cycle later, and the model was not run again.
- In CI, the floorplan check prints whether each macro's pins face the
  logic on its nets but does not judge it before detailed placement,
  because repair has not yet run. `make check-floorplan` judges it on the
  placed database, where it passes in run 02. Before repair, the mean
  position of the cells on each TLB way-1 macro's nets lies east of the
  macro while its pins face west, so this margin is thin.
- Clock tree, routing, GDS, the whole sign-off run, the scan shift and
  four-state simulations, stepping B.

## Building

The tools are the ones installed on the machine: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, KLayout and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model`
also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and mutants, the flow through global placement with its constraint checks, scan stitching, `signoff run --early`, and the floorplan check (16.6 minutes from a clean clone of commit fde9f06) |
| `make placed` | synthesis, floorplan, power grid, placement, scan, detailed placement and repair into build/rmu/ |
| `make bench` | `signoff run signoff/rmu.toml --only lock,design,bench` |
| `make mutants` | mutants and coverage |
| `make model` | the two Murphi models and their failing variants (outside CI) |
| `make check-floorplan` | the floorplan and scan check on the placed database |

Each flow stage saves a database in build/rmu/ and runs again only when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/macro/ holds the model of fakeram7_128x64 |
| tb/ | the bench and the reference model |
| sdc/ | one SDC per mode |
| flow/ | the Yosys and OpenROAD scripts, one per stage |
| scripts/ | the floorplan check and the layout picture |
| murphi/ | the protocol models |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, integration notes, review table, model check |
| runs/ | run table and run records |
| tests/ | CI script and test inputs |
