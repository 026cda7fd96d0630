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

![Cells by unit over the macros, run 10 final database](runs/img/run10_units_small.png)

The block is **not signed off**, in either stepping.

Release 1.0 is commit a57009d: its `make signoff` (run 09, record
runs/run09_release.rst, release note doc/release.rst) built both
steppings and their views and ran both sign-off configurations with
`--record`. Stepping A ended SIGNOFF FAIL with 23 items passed (routing,
drc and lvs failed on the detailed router's markers, clocks on 5 clock
pins at TT, electrical on two scan-enable trunk inputs); stepping B
ended SIGNOFF FAIL with 24 items passed (electrical on 290 data pins
over its 110 ps limit, and A's misses).

Run 10 (record runs/run10_route.rst) rebuilt stepping A from the route
stage with the flow of commit 45eee17: the route stage repairs
transition without the modes' case analysis and runs the detailed
router to its end (38,200 markers after the first iteration, 2 from the
fifth to the twenty-first), and the post-route stage puts the clock
tree on SLVT cells before its timing swaps. Its whole sign-off run
(`--record`, 06:17 to 09:08 UTC) ended SIGNOFF FAIL with 23 items
passed: slack in all 45 items (setup +10.5 ps at SS, hold +5.2 ps at
FF), power (110.39 mW), IR drop (0.74%), structure, equivalence, grid,
placement, crossings, sdc, constraints, macros and the function items.
lvs, drc and electrical found nothing and failed only on their run 09
rows, which signoff/pending still held at the start (now removed).
Open: routing (exactly the router's 2 markers) and clocks (5 of 20,644
clock pins over 60 ps at TT, worst 127.71 ps, leaf 199). The own
targets check passes (core_clk insertion 350.0 ps, skew 110.6 ps at
SS). Stepping B's ECO ran on run 10 and its own checks pass, but 392
data pins stay over 110 ps, and B's sign-off was not run on run 10.

Open causes found in run 10, with fixes committed after it and not yet
routed: the two router markers are M4 spacing where each pair of data
SRAMs abuts (commit 268a413 puts a row between them; built to the power
grid), and the clock pins over 60 ps at TT are on nets whose loads
straddle a macro (leaf 199 in the sign-off; three nets by the flow's
reading) (commit c1c0260 gives such loads a copy of their
driver on their side; tried on run 07's global-route database, 46 nets
split). `make` at the head (flow of commit 268a413) therefore rebuilds from the
floorplan stage, and the figures below are run 10's (flow of commit
45eee17). Every figure below names its run; the misses stand
in signoff/pending.

## RTL freeze

The RTL was frozen at commit ad07798, whose last change opened each
line-slot clock gate for every slot that the picks could choose (run 03 and
run 04 showed the gate enable failing the early gate clock by up to 212 ps).
From this commit on, CI also runs coverage, and an RTL change needs a reason
from a report, a review or a failing test. The outline was fixed at the same
point from run 04's area at global route: a core of 328.05 x 164.16 um and a
die of 330.21 x 166.32 um (54,920.5 um2), 56.0% for that area.

## Cell count

The statement of work estimated about 52,000 placed cells. That estimate
was low: the frozen RTL at the lowest accepted miss-table depth
(`MISS_DEPTH` 12) synthesizes to 98,387 cells, mostly the flops of the
descriptor cache's set state, the line slots and the miss table, and the
scan, clock-tree, hold and repair buffers of the flow add about a third.
The specification (section 11.5) now plans 127,000 placed cells from the
measured synthesis, with a table of cells and flops for each unit, and
`make check-targets` holds the placed count to 118,000 to 136,000. The
design was not cut to meet the first estimate, and nothing was added to
meet the new one. The locked `cells` figure of the size check is the
planned size that the check multiplies by 1.5; it was set at twice the
first estimate.

## Targets and measured results: stepping A

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit throughput (`bench_hit_lines_per_kcycle`) | at least 1,000 | 1,000 | sign-off run of run 10 |
| Hit latency (`bench_hit_latency_cycles`) | at most 9 | 8 | sign-off run of run 10 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | pass; mutant 21 survives (listed below) | sign-off run of run 10 |
| Synthesized cells | size check | 98,387 | sign-off run of run 10 |
| Placed cells | plan 127,000 (118,000 to 136,000) | 126,342 (run 09: 125,553) | run 10, own targets check |
| Structure | pass | pass, 7 of 7 | sign-off run of run 10 |
| Setup, all modes and corners | WNS 0 | pass (slack 45 of 45 items); worst +10.5 ps at SS func (tool's setup.rpt); run 09: +7.3 ps; run 05: -100.5 ps | sign-off run of run 10 |
| Hold, all modes and corners | WNS 0 | pass; worst +5.2 ps at FF (tool's hold.rpt); run 09: +5.0 ps; run 05: -14.2 ps func FF, removal -118.1 ps in shift | sign-off run of run 10 |
| Utilization | 56% | 55.92% | run 10, own targets check |
| Outline | about 2:1, die at most 54,921 um2 | core 328.05 x 164.16 um, die 54,921 um2 | sign-off run of run 10 |
| SLVT share | at most 25% | 3.49% (clock tree on SLVT; run 09: 0.89%) | run 10, own targets check |
| Clock insertion and skew, core_clk SS | own bars 400 ps, 125 ps | 350.0 ps, 110.6 ps (pass; FF skew 85.8 ps, fabric_clk pass); run 09: 406.4 ps, 125.6 ps; run 05: 460.1 ps, 176.8 ps | run 10, own targets check |
| Clock transition at TT | 60 ps | 5 of 20,644 clock pins over, all on `clknet_leaf_199_core_clk`, worst 127.71 ps at gen_bank[2].u_tlb_bank.tl_set[0]_reg/CLK (run 09: 129.47 ps; run 05: 858, worst 194.3 ps); the flow's reading also counts 4 leaf-buffer inputs of a branch net and 5 pins of leaf 591 (worst 80.9 ps); all three nets straddle macros | sign-off run of run 10; `make clock-slews` |
| Macros, sdc, constraints, exceptions | pass | pass | sign-off run of run 10 |
| Router violations | 0 | 2 left after 21 iterations, both M4 spacing at an abutting pair of data SRAMs (run 09: 182 left at the cap of four iterations, 161 read by its sign-off); the sign-off's routing item reads the same 2 | route stage and sign-off run of run 10 |
| DRC, LVS | none | none found (drc on 116 of 578 windows); run 09: 6 M4 bends, 16 shorts, on the router's markers | sign-off run of run 10 |
| Static IR drop | 3% | 0.74% | sign-off run of run 10 |
| Power | figure | 110.39 mW (leakage 3.06 mW; run 09: 108.39 mW) | sign-off run of run 10 |
| Electrical (transition) | 150 ps data, 60 ps clock | none over; run 09: 2 scan-enable trunk inputs over 150 ps (173.3 and 164.7 ps at SS) | sign-off run of run 10 |
| Scan shift, four-state reset | pass | pass on run 10's final netlist | run 10 (`make scan-shift-sim`, `make four-state-sim`) |

The bench prints the latency as the core edges from the fabric handshake to
`el_req_valid`, less the four-edge crossing into the FIFO head register
(doc/interface.rst, section 13.1).

## Closed and open: stepping A

Closed: the specification and interface (doc/), the review table, two Murphi
models that follow the retimed RTL (`make model`), the full-size RTL with
`MISS_DEPTH` 12, the reference model and the twelve-run bench, constraints
for `func` and `shift`, clock-domain crossings listed in signoff/rmu.toml,
the structure check (constant and unread ports listed under `[[allow]]`
with their interface reasons), the corrected cell plan, the second-waiter
question (the specification states the RTL's queue rule, and
`+test=model_cases` holds the scenario), 29 of 30 mutants killed, the
unit and clock-tree pictures (`make pictures`), and the east edge: run 06
spread the east pins over the whole edge, and its first routing left 12 of
209 markers at x of 300 um or more, against 1,194 of 1,624 in run 05.
Also closed in run 09's whole sign-off run (release commit a57009d):
setup and hold, removal included, in both modes at every corner (run 05:
-100.5 ps setup, -14.2 ps hold, -118.1 ps removal), structure, equivalence,
power, static IR drop, macros, grid and placement. Closed by run 10
(route and post-route stages of commit 45eee17): lvs and drc (nothing
found; run 09 had 16 shorts and 6 M4 bends on the router's markers,
which the route stage's cap of four iterations had left), electrical
(the route stage's transition repair now runs without the modes' case
analysis; run 09 had two scan-enable trunk inputs at 173.3 and
164.7 ps), and the own clock bars (the post-route stage puts the tree on
SLVT: core_clk 350.0 ps insertion, 110.6 ps skew at SS; run 09 406.4 ps
and 125.6 ps).

Open, each with its figure in signoff/pending or the run records:

- Router markers (routing): run 10's router ended with 2 markers, both
  M4 spacing at the upper pin of an abutting pair of data SRAMs (the
  macro's lowest pin lies 0.048 um above its edge, within the 0.072 um
  wide-M4 spacing of the lower macro's obstruction). The floorplan at
  the head (commit 268a413) puts one row between the macros; it is built
  only to the power grid. The sign-off's routing item of run 10 read
  the same two markers.
- Clock pins at TT: run 09's sign-off found 5 pins over 60 ps on one
  leaf net, and run 10's route (flow extraction) has 15 pins on three
  nets, worst 128.2 ps. Each of the three nets has loads on both sides
  of a macro, and its wire goes round the macro's end on M2 and M3: the
  global router holds only non-leaf clock nets to the clock layers (M4
  to M7), and the tree stage's clusters and net split do not see
  macros. Commit c1c0260 splits such nets in the tree stage; not yet
  routed (specification, section 9.3; run 10 record).
- Mutant 21 survives (rtl/rmu_stage_reg.sv, line 30: the reset term of
  the payload clock-gate enable stuck at 1, in `u_elem_gen.u_g2_reg`
  alone). It changes no output: the register then reloads on idle cycles
  from a stage that holds its data, and the only bits that differ (the
  page-match bits after reset) are read only while the lanes are live.
  A side-by-side simulation of the no-mutant and mutant netlists, outside
  the repository, found no output difference in any of the twelve bench
  runs; the sign-off's own proof did not finish. No test was found for
  it, and the interface specification gives no rule that separates it.
- The stages' own transition report counts clock-buffer inputs against
  the 150 ps data limit, which OpenSTA gives them, so it reported 0 clock
  pins over 60 ps where there were 94 (run 06). `make clock-slews`
  (scripts/clock_pin_slews.tcl) counts every clock pin at one corner and
  stands beside it; the stage report is unchanged, because flow/load.tcl
  is an input of every stage.

## Stepping B

Stepping B adopts a hold uncertainty of 10 ps (from 5) and a data-net
transition limit of 110 ps (from 150), and changes nothing else. It is an
ECO on stepping A's routed database (`make eco`, scripts in eco/), with
its own constraints (sdc/rmu_b_*.sdc, which differ from A's in those two
values alone), its own sign-off configuration (signoff/rmu_b.toml) and its
own checks (`make check-eco`, failing case `make check-eco-bad`).

Status (run 09, the release build): the measure stage read run 09's
post-route database against B's limits: 2,975 data pins over 110 ps at
SS (worst 173.3 ps; 61 at TT, 62 at FF); hold passes at every corner in
both modes under the 10 ps uncertainty (worst 0.0 ps at FF in func; run
08 had 17 endpoints at -2.8 ps, which run 09's post-route hold swaps
cleared), setup as A. The router cannot route changed nets on a routed
database (see above), so the ECO repairs by threshold swaps alone and
keeps macros, flops and clock-net drivers as stepping A has them: 347
drivers went one threshold faster, which left 284 data pins over 110 ps
at SS (46 at TT, 47 at FF). No cell was added or moved, so the route
stage had no net to route. `make check-eco` passes: 347 instances
touched (0.26%, bar 4%), hold-buffer area 2.75% (the ECO's own 0.00%),
none of 24,004 macros, flops and clock cells and none of 1,113 ports
changed.

B's whole sign-off run (run 09): SIGNOFF FAIL, 24 passed; slack 45 of
45 (hold +0.05 ps at FF, setup +7.3 ps at SS), frozen 5 of 5, structure,
equivalence against A's synthesized netlist, power (108.40 mW) and IR
pass; failed: electrical (290 data pins over 110 ps at SS, 52 at TT, 53
at FF, worst the scan-enable trunk input at 173.3 ps), and routing, drc,
lvs and clocks with A's figures. B's scan shift and four-state
simulations pass. B's views were built in the same run (Liberty arcs as
A's).

Run 10 (runs/run10_route.rst): `make eco` on run 10's post-route
database read 1,439 data pins over 110 ps at SS before its swaps and
392 after them (286 drivers; 91 at TT, 104 at FF, worst 145.3 ps); hold
stays above zero under the 10 ps uncertainty (+0.2 ps at FF) with no
hold cell, setup +11.7 ps. `make check-eco` passes (286 touched, 0.21%;
hold-buffer area 2.74%; nothing fixed moved), and B's scan shift and
four-state simulations pass. B's sign-off was not run on run 10; B
keeps A's wires and clock tree, so its pending rows for routing and
clocks carry A's run 10 figures, and its drc and lvs rows went with A's
(not confirmed by a B sign-off run).

Open for stepping B: the 392 pins are on drivers already at the fastest
threshold, so they need larger or new cells and the router on the routed
database, which the ECO does not yet do; and A's open items.

## Release

Release 1.0 is commit a57009d, with the release note doc/release.rst.
Its `make signoff` ran from a clean clone of that commit, whose build
folder was seeded with the machine's stage databases: every stage from
synthesis to the GDS compared the content stamps of its inputs, printed
`inputs unchanged, skipped`, and was not rerun (a rebuild from synthesis
takes about five hours to the routed database). Stepping B's ECO, both
sign-off runs, the own checks and the views ran in full. The README's
figures for both steppings are that run's (run 09). Neither stepping is
at SIGNOFF PASS; the release goes on from the best routed databases, and
the misses above stand in signoff/pending. The views are built by
`make views` and are not committed; doc/integration.rst gives their
figures from this run. The views were started by hand in the same clone
while stepping B's sign-off run went on; the target's own view step
wrote the SDC files and found the rest up to date (run 09 record).

## Building

The tools are the ones installed on the machine: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off tool's lock, design, bench, coverage and mutants items; synthesis, floorplan and power grid (whose stage runs check_power_grid on VDD and VSS); the constraint, macro and supply-pin checks of flow/ci_check.tcl in both modes on the power grid's database; and `signoff run --early` on the floorplan database, where the tool judges taps by the rows only, since no cell is placed yet. Global placement, scan stitching and the floorplan check of the placed database (`make check-floorplan`, `make check-floorplan-bad`) left CI to keep it under 20 minutes (with them, CI of commit 4cf2790 took 2,620 s) |
| `make gds` | every flow stage from synthesis to build/rmu/final.gds (detailed routing needs Debian's libjemalloc2; it peaks at about 43 GB at 8 threads) |
| `make signoff` | both steppings: `make gds`, then side by side (`make -j 2 signoff-a signoff-b`, 8 and 6 sign-off jobs) stepping A's whole sign-off run with `--record` and its scan shift, four-state, targets and floorplan checks (and the floorplan check's bad case), and `make eco`, stepping B's sign-off run with `--record`, `make check-eco` and B's scan shift and four-state simulations; then `make views` (outside CI; run 09 took about five hours from a seeded build folder) |
| `make eco` | stepping B as an ECO on build/rmu/9_post.odb, to build/rmu_b/final.gds (stages in eco/eco.mk) |
| `make check-eco`, `make check-eco-bad` | stepping B's own targets (instances touched at most 4%, hold-buffer area at most 10%, fixed cells in place) and their failing case |
| `make views` | hand-off views of each stepping (GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC), under build/views/ |
| `make clock-slews` | transition of every clock pin at one corner (`CLOCK_SLEWS_ODB`, `CLOCK_SLEWS_PARASITICS`, `CLOCK_SLEWS_CORNER`; default the global-route database at TT) |
| `make pictures` | the unit and clock-tree pictures of a routed database (`PICTURE_ODB=...`) |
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
| signoff/ | the sign-off configurations of both steppings, the locked limits and the open items |
| eco/ | stepping B's ECO stages |
| doc/ | specification, interface, integration notes, review table, model check |
| runs/ | run table and run records |
| tests/ | CI script and test inputs |
