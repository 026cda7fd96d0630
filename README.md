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

![Cells by unit over the final database, run 15](runs/img/run15_units_small.png)

**At this commit stepping A, as `make` builds it (run 17,
runs/run17_clock_slews.rst), is signed off: SIGNOFF PASS rmu, and every
clock pin is under the SDC's 60 ps on clock paths in both modes at SS,
TT and FF (`make check-clock-slews`, worst 58.3 ps). Stepping B has not
been built on that database**: its sign-off (run 16, SIGNOFF PASS rmu_b)
is of an ECO on run 15's stepping-A database, whose clock tree has 6
clock pins over 60 ps at SS, which the sign-off command does not flag
(section Known issues). Figures below name their run: run 17 for
stepping A unless a row says otherwise, run 16 for stepping B.

Commit 580da7f mends the request FIFO's wait after
a reset, after which `fab_req_ready` could stay low for good
(specification, section 8.2; interface specification, section 12.3),
with a bench case that fails without the mend. Run 15
(runs/run15_relayout.rst) lays stepping A out again from synthesis on
that RTL, in the outline fixed at the freeze, and routes it to 0 router
markers. Its flow differs from run 12's in three places, each with its
cause in the record: resistance-aware global routing (commit 62d884f), a
setup repair after the route stage's transition repair (commit
bd7104a), and transition repair at every corner in the post-route stage
(commit c448268).

- Stepping A, run 17's whole sign-off run (`make signoff-a`, 16:57 to
  18:57 UTC on 29 December 2026, final database of 16:49 UTC from the
  flow of commit 3faed1b): **SIGNOFF PASS rmu** (28 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults, record). Setup
  +8.332 ps (SS func), hold +2.301 ps (FF, both modes), power
  112.44 mW, IR drop 0.740%. The own checks of `make signoff-a` passed
  on the same database, the clock-pin check among them, and the bad
  cases of the floorplan and clock-pin checks failed as they must. Run
  17 differs from run 15 after the post-route stage alone: the clock
  ECO now reads every clock pin at SS, TT and FF and split four nets
  (commits ea9d5a0 and cae449c), and a clock swap stage repairs the hold
  that the split nets' moved arrivals broke (commit 3faed1b; the first
  sign-off run on the clock ECO's database failed hold at FF, -2.931 ps
  on 13 scan endpoints).
- Stepping A, run 15's third whole sign-off run (`make signoff-a`, 11:42
  to 13:54 UTC on 27 December 2026, database of 10:58 UTC from the
  flow of commit c448268, pending file of commit 9973638): **SIGNOFF PASS rmu**
  (28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record). Setup +6.133 ps (SS func), hold
  +5.478 ps (FF), power 112.45 mW, IR drop 0.740%. The own checks
  passed on the same database (below).
- The first sign-off run, on the database before commit c448268, gave
  SIGNOFF FAIL rmu, 27 items passed, failed: electrical: the 9 loads of
  one net (net38336, a BUFx10 with 20 loads) were over the 150 ps limit
  at FF alone, worst 152.0 ps (148.8 ps at SS). Commit c448268 makes the
  post-route stage repair transitions at SS, TT and FF, with the loads
  of a net near its limit swapped to the threshold with the smaller
  input pins (147.35 ps on that net after it). The second run, on the
  repaired database, failed electrical on the first run's pending row
  alone (the tool reads signoff/pending), and was stopped.
- Stepping B, run 16's whole sign-off run (`signoff run
  signoff/rmu_b.toml -j 8 --record`, 18:22 to 19:40 UTC on 27 December
  2026, database of the ECO of commit 8b8d6e6, pending file without a B
  row): **SIGNOFF PASS rmu_b** (29 passed; not applicable: antenna,
  rebuilt, levels, faults, record). Setup +13.842 ps (SS func), hold
  +2.171 ps (FF, B's 10 ps uncertainty), electrical 13 of 13 under B's
  110 ps data limit, power 112.51 mW, IR drop 0.740%. The ECO took three
  routed rounds, a route-fix stage and a threshold-swap stage (run 16,
  runs/run16_eco_b.rst); `make check-eco` (1.09% touched) and B's gate
  simulations passed.
- The figures of release 1.2 and runs 12 to 14 below are of the RTL
  before the mend (commit 5bf4b8c) and are kept for comparison; each
  names its run. On that RTL stepping A was signed off (SIGNOFF PASS
  rmu, 28 items passed, release 1.2 and run 12) and stepping B was not
  (SIGNOFF OPEN rmu_b, 27 items passed, open: slack and electrical,
  run 14).

How stepping A got to run 12, each step with its record in runs/: run 05's
first whole sign-off failed on structure, routing, drc, lvs, slack,
clocks and electrical (setup -100.5 ps, 858 clock pins over 60 ps at TT,
18 router markers); runs 06 to 09 closed setup, hold, removal,
structure and power (release 1.0, commit a57009d, run 09: stepping A
SIGNOFF FAIL with 23 items passed, stepping B with 24); run 10 closed
lvs, drc and electrical (route stage with transition repair without case
analysis, clock tree on SLVT after routing); run 11 closed routing (a
row between the stacked data SRAMs, commit 268a413; the tree stage's
macro-straddle split, commit c1c0260; sign-off: 26 passed, open on one
clock pin at 62.089 ps and a stale pending row); run 12 closed clocks
(the clock ECO stage, commits 6cf4cc9 and d47093f, which on run 15 found
no clock sink over its 58 ps target at TT and wrote its input unchanged;
it read sinks alone, and run 15's database has 6 leaf-buffer inputs over
60 ps at SS); run 17 closed those (the clock ECO reads every clock pin
at three corners, and a clock swap stage repairs hold after it).

## RTL freeze

The RTL was frozen at commit ad07798, whose last change opened each
line-slot clock gate for every slot that the picks could choose (run 03 and
run 04 showed the gate enable failing the early gate clock by up to 212 ps).
From this commit on, CI also runs coverage, and an RTL change needs a reason
from a report, a review or a failing test. The outline was fixed at the same
point from run 04's area at global route: a core of 328.05 x 164.16 um and a
die of 330.21 x 166.32 um (54,920.5 um2), 56.0% for that area.

One RTL change followed the freeze and stepping A's sign-off: commit
580da7f, the request FIFO's reset wait (a third write-side flop,
`await_release`), with the failing bench case as its reason. It adds
one flop; synthesis gives 98,308 cells with 20,645 flops (98,387 and
20,644 before). The outline is unchanged. With it the bench, coverage
and mutants items pass with the figures of the table below (`signoff
run --only lock,design,bench,coverage,mutants` on commit 580da7f: lines
725 of 725, branches 276 of 279, mutants 29 of 30 and 20 of 20, the
same survivor 21).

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

The run 17 column is run 17's whole sign-off run (SIGNOFF PASS; final
database of 16:49 UTC from the flow of commit 3faed1b, 29 December
2026, record runs/run17_clock_slews.rst) and the own checks of the same
`make signoff-a`, unless the cell names another source. The run 15
column is run 15's third whole sign-off run (SIGNOFF PASS; database of
10:58 UTC from the flow of commit c448268, 27 December 2026, record
runs/run15_relayout.rst): the same RTL and flow up to the post-route
stage, before the clock ECO read every clock pin. Run 12's figures, on
the RTL before the mend, are in its record.

| Target | Limit | Run 17 (current flow) | Run 15 |
|---|---|---|---|
| Hit throughput (`bench_hit_lines_per_kcycle`) | at least 1,000 | 1,000 | 1,000 |
| Hit latency (`bench_hit_latency_cycles`) | at most 9 | 8 | 8 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | pass: lines 100%, branches 98.9%, mutants 29 of 30 and 20 of 20; mutant 21 survives (listed below) | the same |
| Synthesized cells | size check | 98,287 (sign-off's count; the flow's synthesis log 98,308) | the same |
| Placed cells | plan 127,000 (118,000 to 136,000) | 128,994 (`make check-targets`, pass) | 128,990 |
| Structure | pass | pass, 7 of 7 | pass, 7 of 7 |
| Setup, all modes and corners | WNS 0 | pass (slack 45 of 45 items); worst +8.332 ps at SS func (bank_fill_vpn[2] to a TLB SRAM's address); TT +194.7 ps, FF +267.0 ps; shift +235.7 ps at SS | pass; +6.133 ps at SS func |
| Hold, all modes and corners | WNS 0 | pass; worst +2.301 ps at FF (both modes; rx_pass[92] to a line-slot flop's scan input); TT +10.1 ps, SS +18.4 ps | pass; +5.478 ps at FF |
| Utilization | 54 to 58% (outline sized for 56%) | 56.37% (`make check-targets`, pass) | 56.37% |
| Outline | about 2:1, die at most 54,921 um2 | core 328.05 x 164.16 um, die 54,920.5 um2 | the same |
| SLVT share | at most 25% | 4.70% (6,061 of 128,994 cells; `make check-targets`, pass) | 4.70% |
| Clock insertion and skew | own bars 400 ps, 10% of the period | `make check-targets`: core_clk 310.6 ps and 89.3 ps at SS, skew 64.9 ps at FF; fabric_clk 131.2 ps and 44.6 ps at SS, pass. The sign-off's own figures: skew 81.0 ps, port skew 49.3 ps | core_clk 311.2 ps and 89.6 ps at SS; skew 81.2 ps, port skew 51.2 ps (sign-off) |
| Clock transition | 60 ps on every clock-path pin at every corner (SDC); the sign-off's clocks item reads sinks at TT | pass: clocks item 16 of 16 (worst sink 35.3 ps at TT); `make check-clock-slews` 0 of 24,897 clock pins over 60 ps in func and shift at SS, TT and FF, worst 58.3 ps at SS (clkbuf_0_core_clk/A, the core_clk port net) | **Miss** at SS: 6 leaf-buffer inputs over 60 ps, worst 64.88 ps (section Known issues); clocks item pass, 35.3 ps at TT |
| Macros, sdc, constraints, exceptions | pass | pass | pass |
| Router violations | 0 | 0: the route stage as in run 15 (0 after 8 iterations), the clock ECO's route 0 markers after 6 iterations; the sign-off's routing item 6 of 6 | 0 after 8 iterations of the route stage (1 h 38 min at 8 threads, 47.5 GB peak); routing 6 of 6 |
| DRC, LVS | none | none: drc 3 of 3 items (the deck on 116 of the die's 578 windows, as the tool draws them), lvs 7 of 7 | none |
| Static IR drop | 3% | 0.740% (5.18 mV on VSS) | 0.740% |
| Power | figure | 112.44 mW (leakage 3.11 mW, clock 20.20 mW, macros 74.10 mW) | 112.45 mW |
| Electrical (transition) | 150 ps data, 60 ps clock | pass (13 of 13 items); worst data pin 147.3 ps at FF (_106313_/A2, a load of net38336) | pass (13 of 13) after commit c448268; the first run failed (11 of 13): 9 loads of net38336 over at FF, worst 152.0 ps |
| Scan shift, four-state reset | pass | pass on run 17's final netlist (16 chains, 0 errors; four-state PASS), with the floorplan check (PASS) and its bad case (fails as it must), in `make signoff-a` | pass (16 chains, 0 errors) |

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
45.387 ps). Run 12's whole sign-off run is SIGNOFF PASS, on the RTL
before the mend.

On the current RTL, run 15's third whole sign-off run is
SIGNOFF PASS rmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record: electrical, open in the first run on one net at FF,
closed by the post-route stage of commit c448268. Run 15's database has
6 clock pins over 60 ps at SS, which no sign-off item flags; run 17
closes them (the clock ECO of commits ea9d5a0 and cae449c, the clock
swap stage of commit 3faed1b), and its whole sign-off run is SIGNOFF
PASS rmu with the same 28 items.

Open or weak, with their figures in the run records (no row of
stepping A is in signoff/pending):

- Transition margin: the load swaps of commit c448268 leave net38336 at
  147.35 ps at FF in the flow's reading, 2.65 ps under the limit rather
  than the 3 ps aimed at.
- Hold margin: run 17's worst hold slack is +2.301 ps at FF, both
  modes (run 15: +5.478 ps; run 12: +0.551 ps). The clock ECO's splits
  move clock arrivals (the loads of clkbuf_5_16_0_core_clk_eco come
  18 ps later at FF than through the original driver), and the clock
  swap stage brings hold back by threshold swaps alone: six endpoints
  stay under its 5 ps target (1.8 to 2.7 ps in the flow's reading),
  with no cell on their paths that a swap can slow within its 30 ps
  setup guard. The flow read +1.80 ps after the swap stage.
- Clock-pin margin: run 17's worst clock pin is the root buffer's input
  on the core_clk port net, 58.3 ps at SS (1.7 ps under the limit); the
  clock ECO does not split a net that a port drives, and the edge there
  follows the SDC's driving cell. The other 24,896 clock pins are at
  53.9 ps or less at SS, 47.2 ps or less at TT and FF.
- The clock ECO's detailed route stopped once on DRT-1231 at an
  untouched scan-enable pin (u_pass_pipe.g2_pass[181]_reg/SE) in both
  of run 17's forms, as in run 16's ECO routes; the stage destroys that
  pin's net and routes again, and the second attempt ended at 0
  markers. The cause of the missing access point was not found.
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
  the 150 ps data limit, which OpenSTA gives them; its line says so
  (commit 19f170a: "clock sinks over 60 ps", "other pins (tree-buffer
  inputs among them) over 150 ps"). It missed 94 such pins in run 06
  and the 6 of run 15 at SS. The clock ECO stage and `make
  check-clock-slews` (scripts/clock_pin_slews.tcl) read every clock pin
  against 60 ps; the stage report itself still does not, and the clock
  ECO judges pins on the func constraints alone (the check reads both
  modes).
- The hand-off views and their figures in doc/integration.rst are run
  15's (stepping A) and run 16's (stepping B); `make views` was not run
  on run 17's database.
- Clock trunks across the SRAM columns: the tree stage leaves some trunk
  nets with loads on both sides of the data SRAM columns, and whether
  the global router takes them straight over the columns depended on
  placement (run 15's first global route sent one round the columns'
  top; run 11's did not). Resistance-aware global routing took every
  such net straight in a trial on run 15's database; nothing in the flow
  checks the clock nets' detours after global routing.

## Known issues

Misses against the kit's rules or the project's limits that the
sign-off command does not show, each under the name it was raised by.
They are listed here and not in signoff/pending, since no sign-off item
fails on them.

| Item | Miss | State at this commit |
|---|---|---|
| rmu:electrical:slew/func/SS | Run 15's signed-off database: 6 clock pins over the SDC's 60 ps on clock paths at SS; worst clkbuf_leaf_452_core_clk/A 64.88 ps, clkbuf_leaf_498_core_clk/A 62.66 ps. All six are leaf-buffer inputs on two branch nets (clknet_6_50__leaf_core_clk, clknet_6_46__leaf_core_clk); the flow's extraction reads the same six (64.9 and 62.7 ps worst; `make check-clock-slews-bad`, run 17) | closed for stepping A in run 17's database: the clock ECO split those two nets and two more (commits ea9d5a0, cae449c); `make check-clock-slews` reads 0 of 24,897 clock pins over 60 ps at SS, TT and FF, worst 58.3 ps at SS; the database's whole sign-off run is SIGNOFF PASS rmu |
| rmu:electrical:slew/shift/SS | The same 6 pins in shift mode (the same nets and values; `make check-clock-slews-bad` in shift mode, run 17) | closed for stepping A as the row above: `make check-clock-slews` reads shift mode too, 0 pins over at SS, TT and FF, worst 58.3 ps |
| stepping B (rmu_b), not raised | Run 16's database keeps run 15's clock tree: its ECO changes no clock net, so the same six pins are expected over at SS; they were not read, since run 16's build is gone | open: `make eco` now starts from run 17's database after the clock swap stage (build/rmu/9_clock_swap.odb); stepping B has not been built or signed off on it |

## Stepping B

Stepping B adopts a hold uncertainty of 10 ps (from 5) and a data-net
transition limit of 110 ps (from 150), and changes nothing else. It is an
ECO on stepping A's routed database (`make eco`, scripts in eco/), with
its own constraints (sdc/rmu_b_*.sdc, which differ from A's in those two
values alone), its own sign-off configuration (signoff/rmu_b.toml) and its
own checks (`make check-eco`, failing case `make check-eco-bad`).

Stepping B's own bars are checks of the project (`make check-eco`, each
seen to fail on `make check-eco-bad`): instances added, resized or moved
at most 4% of stepping A's, hold-buffer area at most 10% of the cell
area (the ECO's own share beside it), and every macro, pin, flop and
clock-tree cell where stepping A has it.

### Stepping B, run 14 (RTL before the mend)

Run 14 (runs/run14_eco_b.rst; ECO scripts of commit c1f744b, on run
12's routed database of stepping A) is the first stepping B since run
09 that routes clean. Its slew step aims at 105 ps (run 13: 95 ps,
2,027 cells touched, router not converging), and its route step clears
the scan-in nets within 4 um of each pin that stops the detailed router
with DRT-1231, and of the four pins that stopped runs 12 and 13 before
its first attempt. The router finished in one attempt: 10,610 markers
after iteration 0, then 550, 332, 10, 1 and 0 (67 minutes at 8
threads); every net has a wire; no antenna violation. B's sign-off run
is release 1.2's `make signoff` from a clean clone of commit 5bf4b8c
(build folder seeded with run 14's ECO steps, which printed `inputs
unchanged, skipped`).

| Target (stepping B) | Limit | Measured | Run |
|---|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF OPEN, 27 items passed; open: slack, electrical | sign-off run of release 1.2 |
| Data transition, every mode and corner | 110 ps | **miss**: 204 pins over at SS (worst 132.3 ps at _167485_/A2), 101 at TT (128.2 ps), 109 at FF (131.7 ps), in both modes | sign-off run of release 1.2 |
| Setup, every mode and corner | WNS 0 | **miss**: -1.961 ps at SS func, 2 of 45,114 endpoints (search_page[29]_reg to u_line_slots.gen_slot[22].desc[38]_reg); other corners and shift pass | sign-off run of release 1.2 |
| Hold, every mode and corner, 10 ps uncertainty | WNS 0 | +2.767 ps at FF (u_line_slots.gen_slot[7].pending[1]_reg to gen_slot[6].line[29]_reg/SI), +8.6 ps TT, +17.1 ps SS | sign-off run of release 1.2 |
| Frozen logic, pins, pin order, outline, clock tree | no change from A | 5 of 5 pass | sign-off run of release 1.2 |
| Equivalence with A's synthesized netlist | equal | 487 of 487 outputs, 20,644 registers | sign-off run of release 1.2 |
| Routing, drc, lvs, parasitics | clean | 0 opens, 0 shorts, 0 rule violations; drc 3 of 3; lvs 7 of 7; 0 of 127,342 loaded nets without parasitics | sign-off run of release 1.2 |
| Clocks | 60 ps at TT; port skew | 16 of 16 pass (worst clock pin 45.385 ps at TT) | sign-off run of release 1.2 |
| Power, IR drop | figure; 3% | 110.32 mW; 0.747% VSS, 0.719% VDD | sign-off run of release 1.2 |
| Instances added, resized or moved (own check) | at most 4% of A's | 721 of 134,194 (0.54%; a cell both resized and moved counts twice) | `make check-eco`, release 1.2 |
| Hold-buffer area (own check) | at most 10% of cell area | 2.70% (the ECO's own 0.00%: 11 BUFx2 delay cells, 0.8 um2) | `make check-eco`, release 1.2 |
| Macros, pins, flops, clock-tree cells at A's place (own check) | 0 moved | 0 of 23,947 cells and 1,113 ports | `make check-eco`, release 1.2 |
| Scan shift, four-state reset on B's netlist | pass | pass: scan shift, 16 chains with stepping A's chain order, 0 errors; four-state reset PASS | release 1.2 (`make scan-shift-sim-b`, `make four-state-sim-b`) |

Stepping A's database against B's limits, the ECO's reading before
routing and its report after routing, in the flow's STA (func; SS for
transitions and setup, FF for hold):

| Figure (flow's STA) | Stepping A's database (run 12) | B run 14, before routing | B run 14, routed |
|---|---|---|---|
| Data pins over 110 ps, SS / TT / FF | 1,228 / 144 / 138 | 0 at SS (lumped loads on changed nets) | 204 / 101 / 108 |
| Worst data transition, SS | 145.1 ps | under 105 ps | 132.3 ps |
| Hold, FF, 10 ps uncertainty | -4.4 ps func (3 endpoints), +1.3 ps shift | +2.8 ps func, +2.7 ps shift | +2.8 ps func, +2.6 ps shift |
| Setup, SS func | +10.1 ps | +8.9 ps | -2.0 ps (2 endpoints) |
| Cells changed | - | 143 added (132 buffers, 11 delay cells), 303 resized, 146 threshold-swapped; legalization moved 268 (3.4 um at most) | the same |
| Router markers, nets without a wire | 0, 0 | - | 0, 0 |

The causes of the two misses, as run 14's record reads them: the slew
step judges SS alone and reads a net that it reconnects on a lumped
wire load, which leaves out the wire's resistance. After routing, two
of its new buffers (38 and 33 loads) carry 59 of the 204 pins at SS;
the rest hang on drivers that it resized (121 pins) or did not touch
(24), on nets that the route step laid anew; the pins over at TT and FF
are far loads of long nets behind strong buffers, which stepping A's
database already has (138 at FF) and the step does not reach. A
placement estimate on the same routed database reads none of the 204
(worst pins 73 to 93 ps against 127 to 132 ps extracted), so only the
routed, extracted database shows them. The setup miss runs through a
cell that the step resized and one whose net it changed; the setup
step had read +8.9 ps on the lumped loads.

![Cells that run 14's ECO changed](runs/img/run14_eco_cells_small.png)

### Stepping B before run 14

Run 13 (runs/run13_eco_b.rst) fixed the two causes that run 12 showed:
the route step moves each touched instance 10 um aside before the
incremental global router's session and back inside it, so that every
net on it gets new guides (run 12's 1-dbu move left all 269 nets that
the slew step made without guides and without wires), and fails on any
signal net without guides or without a wire (`make check-eco-route-bad`
sees it stop with 514 such nets when the instances stay in place); the
slew and hold steps keep a reconnected net's extracted wire capacitance
as a wire load, since the timer drops a net's parasitics when a pin is
reconnected; and the hold step adds a delay cell where threshold swaps
fall short. Its slew target of 95 ps touched 2,027 cells, and the
detailed router stopped three times on DRT-1231 at scan pins of
line-slot flops that the ECO did not touch (markers after iteration 1:
2,890, 5,772, 8,657); the step was stopped.

Run 09 (release 1.0) repaired by threshold swaps alone: 347 swaps left
284 data pins over 110 ps at SS; B's whole sign-off run failed
electrical (290 pins at SS, worst 173.3 ps) and routing, drc, lvs and
clocks with stepping A's figures of that time, and passed 24 items
(slack with hold +0.05 ps at FF and setup +7.3 ps, frozen, structure,
equivalence, power 108.40 mW, IR among them); `make check-eco` passed
(347 touched, 0.26%; hold-buffer area 2.75%); B's scan-shift and
four-state simulations passed, and B's views were built. Run 10 did the
same on run 10's database (392 pins left). Run 11 added resizing and
buffers (877 resizes and 260 buffers at a 100 ps target) and did not
route them. Run 12 (runs/run12_clock_eco.rst) routed them: the route
step stalled at 488 router markers after twelve iterations, none of the
269 new nets had a wire, `make check-eco` passed (1,442 touched,
1.07%; hold-buffer area 2.69%, the ECO's own 0.00%; nothing fixed
moved), B's four-state and scan-shift simulations passed, and a partial
B sign-off (`--only`, no verdict) failed electrical (208 pins at SS,
worst 163.1 ps), slack (hold -1.178 ps at FF, 2 endpoints) and
parasitics (the 269 nets), and passed frozen (5 of 5), equivalence,
structure and corners.

### ECO rounds

`make eco` (eco/eco.mk) runs three rounds on stepping A's routed
database, each routed before the next is measured:

1. eco/slew.tcl, eco/hold.tcl, eco/legal.tcl, eco/route.tcl on stepping
   A's extraction: driver resizes and buffers for transitions at SS,
   hold by threshold swaps and delay cells, legalization of the changed
   cells alone, and an incremental route (build/rmu_b/eco_7_route.odb).
2. eco/slew_routed.tcl on the first round's extraction, at SS, TT and
   FF: drivers to the fastest threshold, a buffer at the centre of each
   group of far loads over 104 ps, larger drivers; then hold, legalization
   and route (eco_r2_6_route.odb). This step judges itself on lumped
   loads after its first edit (the timer drops the extracted parasitics
   of nets it has not touched once it makes instances and nets), and a
   buffer at a far group's centre leaves the wire in front of it (run 16,
   section Second round routed).
3. eco/slew_split.tcl on the second round's extraction: the extraction
   is read again after each pass; a far group gets repeaters on the line
   from its driver (one per 40 um of Manhattan distance less one, at least
   one); a near group gets a buffer where the driver cannot grow; setup by
   threshold swaps. Then hold, legalization, route (eco_r3_6_route.odb)
   and a route-fix stage (eco/route_fix.tcl) into build/rmu_b/9_post.odb,
   then a threshold-swap stage (eco/swap.tcl) into
   build/rmu_b/eco_r3_8_swap.odb, which the final and report stages read.

The setup check (`eco-setup`) judges the third round's legalized
database against stepping A's figures; `eco-r2-measure` and
`eco-r3-measure` measure the first and second rounds' routed databases,
and `eco-report` the last one, against B's limits.

### Stepping B on run 15 (run 16)

Run 16 (runs/run16_eco_b.rst) is stepping B's ECO on run 15's routed
database. Flow figures of each routed round (func; the flow's own
extraction of that round's routed database):

| Figure (flow's STA) | Stepping A, run 15 | Round 1 routed | Round 2 routed | Round 3 routed |
|---|---|---|---|---|
| Data pins over 110 ps, SS / TT / FF | 1,743 / 197 / 163 | 359 / 228 / 243 | 92 / 57 / 58 | 0 / 0 / 0 (after the route fix and the swap stage) |
| Worst data transition | 145.5 ps (SS) | 210.7 ps | 209.6 ps | under 110 ps at every corner |
| Setup, SS | +6.1 ps | -1.5 ps (1 endpoint) | -11.6 ps (37 endpoints) | +13.8 ps |
| Hold, FF, 10 ps uncertainty | +0.5 ps | +2.1 ps | +2.2 ps | +2.2 ps func, +2.5 ps shift |
| Cells changed by the round (touched lists) | - | 172 added, 422 resized, 223 threshold-swapped, 370 moved | 198 added, 51 resized, 47 swapped, 222 moved | 79 added, 11 resized, 90 swapped, 86 moved |
| Route | - | 75 min after one DRT-1231 stop, 0 markers | 47 min, 0 markers | 41 min after one DRT-1231 stop, 61 markers; route fix: 0 markers after 40 min; swap stage: 1 driver to SLVT |

Own checks on stepping B's final database (run 16): `make check-eco`
PASS (449 instances added, 807 resized, 235 moved against stepping A's
137,382, 1.09% touched; hold-buffer area 2.66%, the ECO's own 0.3 um2;
0 of 24,512 macros, flops and clock cells and 1,113 ports moved);
`make scan-shift-sim-b` PASS (16 chains with stepping A's chain order,
0 errors); `make four-state-sim-b` PASS. Stepping B's sign-off run on
that database:

| Target (stepping B, run 16) | Limit | Measured (sign-off run of 18:22 UTC, 27 December 2026) |
|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF PASS rmu_b, 29 items passed |
| Data transition, every mode and corner | 110 ps | electrical 13 of 13 pass |
| Setup, every mode and corner | WNS 0 | +13.842 ps at SS func (TT +186.5, FF +257.8; shift +242.9 ps at SS) |
| Hold, every mode and corner, 10 ps uncertainty | WNS 0 | +2.171 ps at FF (func and shift), +9.1 ps TT, +19.6 ps SS |
| Frozen logic, pins, pin order, outline, clock tree | no change from A | 5 of 5 pass |
| Routing, drc, lvs, parasitics | clean | routing 6 of 6, drc 3 of 3, lvs 7 of 7, parasitics 3 of 3 |
| Clocks | 60 ps at TT; port skew | 16 of 16 pass (worst clock pin 35.2 ps) |
| Power, IR drop | figure; 3% | 112.51 mW; 0.740% (5.18 mV) |
| Placed cells, utilization | figure | 129,439; 56.51% |

### Open for stepping B

- Run 16 was built on run 15's clock-ECO database, which has 6 clock
  pins over 60 ps at SS (section Known issues); B's ECO changes no clock
  net, and its clock pins were not read at SS. `make eco` now starts
  from run 17's database after the clock swap stage, and stepping B has not been built
  or signed off on it.
- The ECO's route steps stopped on DRT-1231 at scan-enable pins that the
  ECO did not touch: u_pass_pipe.g2_pass[181]_reg/SE in every try of
  the first round, u_dc_array.gen_set[39].valid[1]_reg/SE in the third;
  each stop costs the first attempt (17 to 43 minutes). The retry that
  clears the named pins' nets and the scan-in nets within 4 um has
  always routed; the cause is not isolated. The clearing around the four
  pins of runs 12 and 13 before the first attempt belongs to run 12's
  layout: it stays in eco/route.tcl but is left out of the build
  (`ROUTE_PRECLEAR=1` turns it on); it ran by default at commit c1f744b
  (run 14; release 1.2, commit 5bf4b8c).
- The route step checks that every net has a wire, not the router's
  markers; the third round's route left 61, which the route-fix stage
  (added after that round only) cleared. The first and second rounds'
  routes ended at 0 markers.
- The second round's script (eco/slew_routed.tcl) keeps its two faults
  (lumped reading after its first edit, buffers at far groups' centres)
  as it ran in run 16; eco/slew_split.tcl repeats its grouping code
  rather than sharing it, so that the second round's stamps stay valid.
  Both read their own new nets as lumped loads; the timer's worst-slack
  figure after their netlist edits (-819.7 ps, -379.3 ps) is not a
  figure of the database, and a new session reads +14.4 and +15.1 ps.
- Memory: the ECO's detailed router held 35 to 43 GB at 6 threads in
  run 16 and stepping A's router 47.5 GB at 8 threads in run 15, on a
  machine of 47 GB with 16 GB of swap. The ECO's route steps cannot run
  beside a sign-off run there, so `make signoff` runs the two steppings
  one after the other.
- Hold at FF keeps 2.171 ps over the 10 ps uncertainty in the sign-off
  run (the flow's reading: 2.2 ps func, 2.5 ps shift); a few ps of
  difference between extractions would close it.

## Release

Release 1.2 is commit 5bf4b8c, with both steppings (release note
doc/release.rst, section 7): its `make signoff` from a clean clone, build
folder seeded with the build machine's stage databases (every stage of A
and every ECO step of B printed `inputs unchanged, skipped`), ran both
sign-off runs side by side from 09:04 to 11:53 UTC on 26 December 2026
(stepping B's routing item was the last, 10,149 s), then the own checks
and the views. Stepping A: SIGNOFF PASS, 28 items passed. Stepping B:
SIGNOFF OPEN, 27 items passed, open on slack and electrical. The README's
figures marked release 1.2 are that run's.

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
sign-off runs, the own checks and the views ran in full. Release 1.0's
figures for both steppings are that run's (run 09 record). Neither
stepping was at SIGNOFF PASS; the release goes on from the best routed databases, and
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
| `make gds` | every flow stage from synthesis to build/rmu/final.gds (detailed routing needs Debian's libjemalloc2; run 15's peaked at 47.5 GB at 8 threads, with swap, and took 1 h 38 min; run 15 took about 4 h 15 min from synthesis on the 15-core build machine, counting the stage runs that were kept) |
| `make signoff` | both steppings, one after the other: `make gds`; stepping A's whole sign-off run with `--record` and its scan shift, four-state, targets, floorplan and clock-pin checks (and the bad cases of the floorplan and clock-pin checks) (`make signoff-a`, 8 sign-off jobs); then `make eco` at 8 threads, stepping B's sign-off run with `--record`, `make check-eco` and B's scan shift and four-state simulations (`make signoff-b`); then `make views` (outside CI). The branches ran side by side up to release 1.2; on the 47 GB build machine the ECO's router does not fit beside a sign-off run (run 16). Run 15's sign-off run of stepping A took 1 h 51 min at 8 jobs, its routing item the last |
| `make eco` | stepping B as an ECO on build/rmu/9_clock_swap.odb (stepping A's routed database after the clock ECO and its threshold swaps), to build/rmu_b/final.gds, in three rounds: the first on stepping A's extraction, the second on the first round's routed and extracted database (eco/slew_routed.tcl), the third on the second round's (eco/slew_split.tcl); each round is routed before the next; then a route-fix stage and a threshold-swap stage (stages in eco/eco.mk) |
| `make check-eco`, `make check-eco-bad` | stepping B's own targets (instances touched at most 4%, hold-buffer area at most 10%, fixed cells in place) and their failing case |
| `make check-eco-route-bad` | the ECO route step's guide check on a copy of the legalized database with the touched cells left in place, which must stop the step (run 14's database: 143 nets without guides, the 132 slew buffers' and 11 delay cells' new nets; run 13's: 514) |
| `make eco-picture` | the cells that the ECO changed, drawn over the die from its legalized database (build/rmu_b/pictures/) |
| `make views` | hand-off views of each stepping (GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC), under build/views/; each corner's Liberty is written in an OpenROAD session with that corner alone loaded (run 15's views of stepping A: 14 minutes at 2 threads) |
| `make clock-eco` | the clock ECO on the post-route database (flow/clock_eco.tcl), a stage of the `make gds` chain between post-route and final: every clock net with an input pin (sink or tree-buffer input) over 57 ps at SS, TT or FF on the routed extraction gets a copy of its driver beside the far loads, and the changed nets are routed again by the global and detailed routers; a net driven by a block port is named and not split; with no net to split it writes the post-route database unchanged |
| `make clock-swap` | hold and setup repaired again by threshold swaps on the clock ECO's own extraction (`make clock-eco-extract`), since the ECO moves clock arrivals (flow/clock_swap.tcl): a swap for hold keeps 30 ps of setup slack, a swap for setup keeps 10 ps of hold slack, then data-pin transition swaps at SS, TT and FF; no cell is added or moved and no wire changes; writes build/rmu/9_clock_swap.odb, which the final stage reads |
| `make check-clock-slews`, `make check-clock-slews-bad` | the database after the clock ECO and its swaps (build/rmu/9_clock_swap.odb) on the clock ECO's extraction (`make clock-eco-extract`, in a session of its own; the swaps change no wire), every clock pin read in func and in shift mode at SS, TT and FF, each mode and corner in a session of its own, against the SDC's 60 ps on clock paths; fails on any pin over. The bad case reads the post-route database ahead of the clock ECO at SS in both modes and must see the check fail in each on a count of pins over (run 17: 6 pins, worst 64.9 ps). Both run in `make signoff-a` |
| `make clock-slews` | transition of every clock pin at one corner in one mode (`CLOCK_SLEWS_ODB`, `CLOCK_SLEWS_PARASITICS`, `CLOCK_SLEWS_MODE`, `CLOCK_SLEWS_CORNER`; default the global-route database in func mode at TT; `CLOCK_SLEWS_STRICT=1` fails on any pin over) |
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
