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

![Cells by unit over the macros, run 12 final database](runs/img/run12_units_small.png)

**Stepping A is signed off**: `make signoff` from a clean clone of
commit 90ff9a3 (run 12, record runs/run12_clock_eco.rst) gave **SIGNOFF
PASS rmu, 28 items passed** (not applicable: frozen, antenna, rebuilt,
levels, faults, record), with `--record` renewing stepping A's rows of
runs/signoff.csv (commit a5d5f9d), and the target's own checks of
stepping A passed (scan shift, 16 chains; four-state reset; targets;
floorplan, and its bad case failing as it must). signoff/pending holds no
row of stepping A. **Stepping B is not signed off**: its ECO's routed
database of run 12 keeps 488 router markers and 208 data pins over its
110 ps limit at SS, and its sign-off has not run (see Stepping B).

Run 12 is run 11's routed database with the clock ECO stage (commit
6cf4cc9; in the `make gds` chain between post-route and final since
commit d47093f). It split the two clock leaves whose gate-copy loads lay
22 to 26 um from their buffer (1 and 4 loads moved to copies legalized
within 2.4 um), and the detailed router took the changed nets from 102
markers to 0 in six iterations (44 min at 8 threads, 44.4 GB peak).
Sign-off figures of run 12 (18:49 to 21:35 UTC): setup +10.087 ps (SS
func), hold +0.551 ps (FF, scan_in[7] to a miss-table flop's scan
input), 0 of 20,644 clock pins over 60 ps at TT (worst 45.387 ps; run
11: 1 pin at 62.089 ps), router 0 violations, drc and lvs clean, power
110.30 mW, IR drop 0.747%. Every figure in this README marked run 12
comes from that run or from the build folder it was seeded with, which
`make` rebuilds from the committed files up to commit 90ff9a3 (later
commits change stepping B's scripts and the docs, not stepping A's).

How stepping A got there, each step with its record in runs/: run 05's
first whole sign-off failed on structure, routing, drc, lvs, slack,
clocks and electrical (setup -100.5 ps, 858 clock pins over 60 ps at TT,
18 router markers); runs 06 to 09 closed setup, hold, removal,
structure and power (release 1.0, commit a57009d, run 09: stepping A
SIGNOFF FAIL with 23 items passed, stepping B with 24); run 10 closed
lvs, drc and electrical (route stage with transition repair without case
analysis, clock tree on SLVT after routing); run 11 closed routing (a
row between the stacked data SRAMs, commit 268a413; the tree stage's
macro-straddle split, commit c1c0260; sign-off: 26 passed, open on one
clock pin at 62.089 ps and a stale pending row); run 12 closed clocks.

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
| Hit throughput (`bench_hit_lines_per_kcycle`) | at least 1,000 | 1,000 | sign-off run of run 12 |
| Hit latency (`bench_hit_latency_cycles`) | at most 9 | 8 | sign-off run of run 12 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | pass (lines 100%, branches 98.9%, mutants 29 of 30 and 20 of 20); mutant 21 survives (listed below) | sign-off run of run 12 |
| Synthesized cells | size check | 98,387 | sign-off run of run 12 |
| Placed cells | plan 127,000 (118,000 to 136,000) | 125,802 (run 11: 125,800; run 10: 126,342) | run 12, own targets check |
| Structure | pass | pass, 7 of 7 | sign-off run of run 12 |
| Setup, all modes and corners | WNS 0 | pass (slack 45 of 45 items); worst +10.087 ps at SS func (tool's setup.rpt); run 11: +10.0 ps; run 05: -100.5 ps | sign-off run of run 12 |
| Hold, all modes and corners | WNS 0 | pass; worst +0.551 ps at FF (scan_in[7] to a miss-table flop's scan input; tool's hold.rpt); run 11: +0.6 ps; run 05: -14.2 ps func FF, removal -118.1 ps in shift | sign-off run of run 12 |
| Utilization | 56% | 55.76% | run 12, own targets check |
| Outline | about 2:1, die at most 54,921 um2 | core 328.05 x 164.16 um, die 54,921 um2 | sign-off run of run 12 |
| SLVT share | at most 25% | 3.36% (clock tree on SLVT) | run 12, own targets check |
| Clock insertion and skew, core_clk SS | own bars 400 ps, 125 ps | 335.6 ps, 97.8 ps (pass; FF skew 76.5 ps; fabric_clk 132.1 ps, 40.7 ps, pass); run 11: 335.8 ps, 97.8 ps; run 05: 460.1 ps, 176.8 ps | run 12, own targets check |
| Clock transition at TT | 60 ps | 0 of 20,644 clock pins over, worst 45.387 ps at u_miss_table.desc_base[21]_reg/CLK, both modes; the flow's reading (`make clock-slews-eco`, which also counts tree-buffer and gate-copy clock pins) 0 of 24,331, worst 58.5 ps at a macro-tree buffer input; run 11: 1 of 20,644, 62.089 ps; run 10: 5, worst 127.71 ps; run 05: 858, worst 194.3 ps | sign-off run of run 12 |
| Macros, sdc, constraints, exceptions | pass | pass | sign-off run of run 12 |
| Router violations | 0 | 0 (route stage after 6 iterations; clock ECO's router after 6 more); the sign-off's routing item 6 of 6 (0 opens, 0 shorts, 0 rule violations) | route and clock ECO stages, sign-off run of run 12 |
| DRC, LVS | none | none: drc 3 of 3 items pass (the deck on 116 of the die's 578 windows, as the tool draws them) and lvs 7 of 7 | sign-off run of run 12 |
| Static IR drop | 3% | 0.747% on VSS (5.23 mV), 0.718% on VDD; run 11: 0.75% | sign-off run of run 12 |
| Power | figure | 110.30 mW (leakage 3.06 mW, clock 18.49 mW, macros 74.08 mW) | sign-off run of run 12 |
| Electrical (transition) | 150 ps data, 60 ps clock | pass (13 of 13 items); worst data pin 145.1 ps at SS | sign-off run of run 12 |
| Scan shift, four-state reset | pass | pass on run 12's final netlist (16 chains, 0 errors) | run 12 (`make signoff`'s `make scan-shift-sim`, `make four-state-sim`) |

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

Closed by run 11 and run 12: routing (router 0 markers after the row
between the stacked data SRAMs, commit 268a413; the sign-off's routing
item 6 of 6 in run 12) and clocks (the tree stage's macro-straddle
split, commit c1c0260, and the clock ECO of commits 6cf4cc9 and d47093f,
which split the two leaves whose gate-copy loads lay 22 to 26 um from
their buffer against the 13 um of specification section 9.3: 0 of
20,644 clock pins over 60 ps at TT in run 12's sign-off, worst
45.387 ps). Run 12's whole sign-off run is SIGNOFF PASS.

Open or weak, with their figures in the run records (no row of
stepping A is in signoff/pending):

- Hold margin: the worst hold path at FF, scan_in[7] to
  u_miss_table.entry_page[284]_reg/SI, passes by 0.551 ps. The input's
  budget is taken from a register clock pin of the tree, so any change
  of the tree moves it; the flow's own STA (one corner a session) reads
  this path about 2.5 ps lower than the sign-off (run 12 record).
- Clock-pin margin in the flow's reading: the worst of 24,331 clock pins
  at TT is 58.5 ps (a macro-tree buffer input, which the sign-off's
  20,644 pins leave out).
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

Run 11 (runs/run11_floorplan_gap.rst): the slew stage now goes past the
threshold swaps. A driver of a data pin still over 100 ps at SS gets the
next larger cell of its function and threshold, and a driver that the
ECO keeps (flops, macros, clock cells) or that has no larger size gets
a buffer that takes over its loads; every other cell stays locked while
the changed ones legalize. On run 11's database: 1,229 data pins over
110 ps at SS (145 at TT, 138 at FF; hold -4.5 ps at FF on one endpoint
under the 10 ps uncertainty), 430 after the swaps, and 20 (worst
123.3 ps) after 877 resizes and 260 buffers as the timer reads them
before routing; hold +1.3 ps at FF after 4 swaps; legalization moved
593 cells, 7.7 um at most. With eight passes (the stage since commit
d532e17; tried on the same inputs in a scratch folder) the count before
routing is 0 (903 resizes, 269 buffers). These cells need the detailed router on the
routed database (`make eco-route`), which was not run on run 11: a
trial on run 10's database spent 29 minutes in pin access and an hour's
pace in the first whole-die iteration at 4 threads (18.3 GB at 10%,
0 violations), and was stopped to free the machine. B therefore has no
routed database or sign-off run on run 11.

Run 12 (runs/run12_clock_eco.rst): the ECO stages on run 12's routed
database (after the clock ECO), in `make signoff`'s stepping B branch:
1,228 data pins over 110 ps at SS before the ECO (144 at TT, 138 at FF;
the FF and TT counts are close because the worst transitions are wire
dominated and one set of RC rules serves every corner), 0 before
routing after the eight-pass slew stage (900 resizes, 269 buffers);
hold at FF in func -4.4 ps on 3 endpoints before, -1.2 ps on 2 after
the hold stage's 4 threshold swaps (the stage adds no delay cell);
setup +11.3 ps at SS; legalization moved 596 cells. The route stage ran
beside stepping A's sign-off at 4 threads and was stopped in its first
iteration (17,350 markers at 80%, memory up to 47 GB; it had also
cleared every scan-enable net, which commit 5dbba82 stops). Rerun alone
in build/rmu_b at 6 threads without that clearing, its first iteration
ended at 15,384 markers (shorts, end-of-line keep-out and spacing on M2
to M6 between the 2,193 rerouted nets and the wires left in place) and
its second at 745; the third stopped with DRT-1231 (no access point) on
u_line_slots.gen_slot[3].fwd_vpn[14]_reg/SI, a pin of an untouched
flop, and the stage's retry cleared that pin's net and started the
router again. The second attempt went 15,875, 1,235, 881, 503 and then
488 markers from its fifth to its twelfth and last iteration (23:43
UTC): 171 shorts, 187 end-of-line keep-out, 82 metal spacing, mostly on
M2 and M3, 109 of them against a VDD or VSS shape, most in the dense
east half (x 250 to 350 um). So **B's routed database has 488 router
markers**; its later stages (final, GDS, extraction and report) run on
it, and B's sign-off would fail routing, drc and lvs on them. On B's
extraction after routing (`make eco-report`, the flow's STA): **208
data pins over 110 ps at SS** (worst 163.1 ps; 142 at TT, 131 at FF),
where the slew stage had estimated 0 on stepping A's parasitics; the
worst pins are loads of one net of 38 loads that the slew stage gave to
a BUFx4f (eco_slew_buf_260), whose routed wire reads slower than the
old wire did. Hold at FF in func -1.2 ps on 2 endpoints, setup +5.3 ps
at SS (func). `make check-eco` passes: 1,442 instances touched (1.07%,
bar 4%), hold-buffer area 2.69% (the ECO's own 0.00%), 0 of 23,947
macros, flops and clock cells and of 1,113 ports moved; B's four-state
and scan-shift simulations pass. A partial B sign-off run (`--only`,
no verdict) passed frozen (5 of 5), equivalence, structure and corners,
and failed electrical (208 pins at SS, as the flow reads), slack (hold
-1.178 ps at FF on 2 endpoints, into rx_ppn[31]_reg/SI) and parasitics:
the 269 nets that the slew stage created between kept drivers and their
new buffers (`eco_slew_net_N`) have no parasitics, because the route
stage never routed them: none of the 269 has a wire in B's routed
database (read after the run). B's sign-off has not run
on run 12.

Stepping B's run 12 figures come from the ECO stages of commit 90ff9a3
up to legalization (run in the release clone, copied to build/rmu_b)
and the route stage of commit 5dbba82 and later stages run in
build/rmu_b; signoff/pending holds B's rows for routing, electrical,
slack, parasitics and lvs with these figures.

Open for stepping B: the 269 `eco_slew_net_N` nets without parasitics
(route stage), transitions after routing (the slew stage sizes
its buffers and judges its result on the old wires; it needs buffers
sized for their load and a reading with estimated wires for the nets it
reroutes), a clean routed database (run 12's route stage
stalls at 488 markers after twelve iterations; cause not traced: the
markers against supply shapes suggest that legalized or resized cells
put pins where the rails and the kept wires leave no access), the hold stage's last 2 endpoints at FF
(-1.2 ps as the flow reads them; the stage swaps thresholds and adds no
delay cell), then B's extraction, check-eco, simulations and sign-off.

## Release

Release 1.1 is commit 90ff9a3 for stepping A (release note
doc/release.rst, section 6): its `make signoff` from a clean clone
(run 12) gave SIGNOFF PASS rmu with 28 items passed, and stepping A's
own checks passed. Stepping B is not part of release 1.1: the target's
B branch was stopped in the ECO's route stage, and the stage's later run
alone left 488 router markers (see Stepping B).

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
| `make eco` | stepping B as an ECO on build/rmu/9_clock_eco.odb (stepping A's routed database after the clock ECO), to build/rmu_b/final.gds (stages in eco/eco.mk) |
| `make check-eco`, `make check-eco-bad` | stepping B's own targets (instances touched at most 4%, hold-buffer area at most 10%, fixed cells in place) and their failing case |
| `make views` | hand-off views of each stepping (GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC), under build/views/ |
| `make clock-eco` | the clock ECO on the post-route database (flow/clock_eco.tcl), a stage of the `make gds` chain between post-route and final: clock leaves with sinks over 58 ps at TT on the routed extraction get a copy of their buffer beside the far loads, and the changed nets are routed again by the global and detailed routers; with no such sink it writes the post-route database unchanged |
| `make clock-slews-eco` | the clock ECO's database extracted in a session of its own (`make clock-eco-extract`) and its clock pins read at TT |
| `make clock-slews` | transition of every clock pin at one corner (`CLOCK_SLEWS_ODB`, `CLOCK_SLEWS_PARASITICS`, `CLOCK_SLEWS_CORNER`; default the global-route database at TT) |
| `make pictures` | the unit and clock-tree pictures of a routed database (`PICTURE_ODB=...`) |
| `make bench` | `signoff run signoff/rmu.toml --only lock,design,bench` |
| `make mutants` | mutants and coverage |
| `make model` | the two Murphi models and their failing variants (outside CI) |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make scan-shift-sim`, `make four-state-sim`, `make check-targets` | the project's own checks on the final netlist and database; each has a `-bad` target that must see it fail |

Each flow stage saves a database in build/rmu/ and runs again only when the
content of its inputs changes. The stamp hashes each input's path with its
content, so stage databases copied from another build folder (for example
`BUILD_DIR=build/next`) run again under build/rmu.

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
