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

![Routed layout, run 05](runs/img/run05_final.png)

The block is **not signed off**. Run 05 (RTL ad07798, flow of commit
602ae50) is the first to reach a GDS and a whole sign-off run. That run
ends SIGNOFF FAIL: 21 checks pass, and structure, routing, drc, lvs, slack,
clocks and electrical fail, each with its figure in signoff/pending. The
figures below come from the runs and commits that the table names.

## RTL freeze

The RTL was frozen at commit ad07798, whose last change opened each
line-slot clock gate for every slot that the picks could choose (run 03 and
run 04 showed the gate enable failing the early gate clock by up to 212 ps).
From this commit on, CI also runs coverage, and an RTL change needs a reason
from a report, a review or a failing test. The outline was fixed at the same
point from run 04's area at global route: a core of 328.05 x 164.16 um and a
die of 330.21 x 166.32 um (54,920.5 um2), 56.0% for that area. Run 04 itself
used the earlier computed core of 320.33 x 160.11 um, so the fixed outline
applies from the next run.

## Targets and measured results

The table lists each target of the specification against the latest
measurement, with the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit throughput (`bench_hit_lines_per_kcycle`) | at least 1,000 | 1,000 | sign-off run of run 05 |
| Hit latency (`bench_hit_latency_cycles`) | at most 9 | 8 | sign-off run of run 05 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | pass (three survivors listed) | sign-off run of run 05 |
| Synthesized cells | size check | 98,387 | sign-off run of run 05 |
| Placed cells | about 52,000 | 126,650 | run 05, own targets check |
| Setup, func, SS | WNS 0 | -100.5 ps, 997 endpoints | sign-off run of run 05 |
| Hold, all modes and corners | WNS 0 | -14.2 ps func FF (15 endpoints); removal -118.1 ps in shift | sign-off run of run 05 |
| Utilization | 56% | 55.22% | run 05, own targets check |
| Outline | about 2:1 | core 328.05 x 164.16 um, die 54,921 um2 | run 05 |
| SLVT share | at most 25% | 0.84% | run 05, own targets check |
| Clock insertion and skew, core_clk SS | own bars 400 ps, 125 ps | 460.1 ps, 176.8 ps | run 05, own targets check |
| Clock transition at TT | 60 ps | 194.3 ps, 858 of 20,644 pins over | sign-off run of run 05 |
| Router violations | 0 | 18 (after 16 iterations) | run 05 |
| DRC, LVS | none | 2 M4 spacing markers, 2 shorts | sign-off run of run 05 |
| Static IR drop | 3% | pass | sign-off run of run 05 |
| Power | figure | 104.18 mW | sign-off run of run 05 |
| Scan shift, four-state reset | pass | pass on the final netlist | run 05 |

The bench prints the latency as the core edges from the fabric handshake to
`el_req_valid`, less the four-edge crossing into the FIFO head register
(doc/interface.rst, section 13.1).

## Closed and open

Closed: the specification and interface (doc/), the review table, two Murphi
models that follow the retimed RTL (`make model`; `make model-full` at the
RTL's depth shows a least linger of 7 against the RTL's 10), the full-size
RTL with `MISS_DEPTH` 12, the reference model and the twelve-run bench,
constraints for `func` and `shift`, clock-domain crossings listed in
signoff/rmu.toml (the crossing check passes on the placed database), and the
flow from synthesis through clock trees and global routing with repair.

The project's own checks run and each fails on its bad input: the scan shift
simulation and the four-state reset simulation pass on run 04's netlist after
global routing, with the trees and hold buffers (`make scan-shift-sim
four-state-sim NETLIST=...`). `make check-targets` needs the routed database.
On run 04's global-route database it measured 0.45% SLVT, 58.75%
utilization and 129,596 placed cells, and failed the clock targets as not
measured.

Run 05 added the clock-gate copies (specification 9.3), the SRAM leaf feed
from the register leaf nets, detailed routing with jemalloc at 12 threads
capped at four iterations, and a route-fix stage that runs the router again
on the routed database (1,624 violations down to 18). `make
scan-shift-sim four-state-sim` pass on its final netlist; `make
check-targets` fails on placed cells and core_clk insertion and skew.

Open, each with its figure in signoff/pending or runs/run05_gate_copies.rst:

- Timing: setup -100.5 ps at SS, small hold misses on `tbl_rsp_data`
  inputs, and removal on the fabric reset synchronizer in shift.
- Clock tree: tree leaves and gate copies overload (194 ps at TT against
  60 ps); core_clk insertion 460 ps and skew 177 ps at SS.
- 18 router violations at the east edge, seen by routing, drc and lvs.
- Constant outputs and unread inputs to be listed with their reasons.
- The cell count is about 2.4 times the specification's estimate.
- Three surviving mutants (two line-slot, one stage-register gate enable).
- The one-reservation wait queue (model-check chapter, section 7.5).
- Stepping B.

## Building

The tools are the ones installed on the machine: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the flow through global placement with its constraint checks, scan stitching, `signoff run --early`, and the floorplan check (15.4 minutes from a clean clone of commit 4f63581) |
| `make gds` | every flow stage from synthesis to build/rmu/final.gds (detailed routing needs Debian's libjemalloc2) |
| `make signoff` | `make gds`, the whole sign-off run, the scan shift and four-state simulations and the targets check (outside CI, hours) |
| `make bench` | `signoff run signoff/rmu.toml --only lock,design,bench` |
| `make mutants` | mutants and coverage |
| `make model` | the two Murphi models and their failing variants (outside CI) |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make scan-shift-sim`, `make four-state-sim`, `make check-targets` | the project's own checks on the final netlist and database; each has a `-bad` target that must see it fail |

Each flow stage saves a database in build/rmu/ and runs again only when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/macro/ holds the model of fakeram7_128x64 |
| tb/ | the bench, the reference model, and the scan and reset benches of the own checks |
| sdc/ | one SDC per mode |
| flow/ | the Yosys and OpenROAD scripts, one per stage, and the GDS stream |
| scripts/ | the floorplan check, the own checks and the layout pictures |
| murphi/ | the protocol models |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, integration notes, review table, model check |
| runs/ | run table and run records |
| tests/ | CI script and test inputs |
