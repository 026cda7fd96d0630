=================================
Jararaca-RMU Release Notes
=================================

1 What the release is
=====================

Release 1.0 is commit a57009d. Its build is run 09: RTL ad07798 (the
RTL freeze), the flow of that commit from synthesis to the GDS, stepping
B built by its ECO on stepping A's post-route database, and the hand-off
views of both steppings, all made by one ``make signoff``. The run's
record is runs/run09_release.rst, and its figures are in
runs/signoff.csv (written by ``signoff run --record``).

**Neither stepping is signed off.** Both sign-off runs ended SIGNOFF FAIL.
The release hands off the best routed databases that the project has, with
their misses listed below; it is not a tape-out release.

2 How it was built
==================

``make signoff`` ran once from a clean clone of commit a57009d (run 09,
24 December 2026, 20:14 to 02:12 UTC; it ended with make's error status, as it must while sign-off items and the targets check fail). The clone's build folder was
seeded with the stage databases of the build machine. Every flow stage
compares the content stamps of its inputs with those stored beside its
output, and every stage from synthesis to the GDS printed ``inputs
unchanged, skipped``: the databases are the ones that the committed RTL,
scripts and constraints made, but this run did not remake them (a rebuild
from synthesis takes about five hours to the routed database). The ECO of
stepping B, both sign-off runs, all own checks and the views ran in full.
The views were started in the same clone ahead of the target's own view
step, while stepping B's sign-off run was still going.

3 What is signed off
====================

Nothing is at SIGNOFF PASS. What passes in the sign-off runs:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Stepping A
     - Stepping B
   * - Verdict
     - FAIL, 23 items passed
     - FAIL, 24 items passed
   * - Setup and hold, every mode and corner
     - pass: +7.3 ps setup at SS, +5.0 ps hold at FF
     - pass: +7.3 ps, +0.05 ps (10 ps hold uncertainty)
   * - Function (design, bench, coverage, mutants, rtl, gatesim)
     - pass: 1,000 lines per kcycle, hit latency 8 cycles
     - pass
   * - Structure, equivalence, crossings, size
     - pass
     - pass (equivalence against A's synthesized netlist)
   * - Placement, macros, grid, power, IR drop
     - pass: 108.39 mW, static drop 0.74%
     - pass: 108.40 mW
   * - Frozen logic, pins, outline and clock tree
     - n/a
     - pass, 5 of 5
   * - Own checks
     - scan shift and four-state simulations pass; targets fail on
       core_clk insertion (406.4 ps, bar 400) and skew (125.6 ps, bar 125)
       at SS; floorplan check passes
     - ECO check passes (347 instances touched, 0.26%; hold-buffer area
       2.75%; nothing fixed moved); scan shift and four-state simulations pass

4 What is not signed off, and why
=================================

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Item
     - Miss
     - Cause
   * - routing, drc, lvs (both)
     - 161 router markers; 6 M4 bends in drc; 16 shorts in lvs
     - The route stage stopped the detailed router at its cap of four
       iterations with 182 markers. A router run on a routed database
       restarts from a whole-die pass, so the markers could not be
       cleared afterwards. The cap is raised in the flow after the release
       (not yet routed).
   * - clocks (both)
     - 5 of 20,644 clock pins over 60 ps at TT, worst 129.5 ps, all on one
       leaf net
     - The routed leaf loops 92 um, 65 um of it on M3; 46% of the clock
       wire is on M2 and M3 although the clock layers are M4 to M7, and the
       tree was sized for M5. Not fixed.
   * - electrical (A)
     - 2 scan-enable trunk inputs at 173.3 and 164.7 ps (limit 150 ps)
     - The transition repair skipped nets made constant by the modes'
       case analysis. Repaired without it in the flow after the release
       (judged at global route, not yet routed).
   * - electrical (B)
     - 290 data pins over 110 ps at SS
     - The ECO can only swap thresholds, since the router cannot route
       changed nets on a routed database; larger or new drivers wait for
       a new route.

The items stand in signoff/pending with their figures, and the run record
gives the tool lines and traces.

After the release, run 10 (runs/run10_route.rst) routed stepping A with
the raised cap and the repair without case analysis, and put the clock
tree on SLVT in the post-route stage. Its sign-off run found lvs, drc and
electrical clean and passed slack; its router left 2 markers at an
abutting pair of data SRAMs, and the clock pins at TT still miss on nets
that straddle macros. Run 10 is not a release.

5 What is handed off
====================

For each stepping, ``make views`` builds under build/views/ (not
committed): the GDS, a LEF abstract with VDD and VSS, Liberty models at SS,
TT and FF (each in a session with one corner loaded, from the ``func``
constraints without ``set_driving_cell``), the final netlist, SPEF (one
extraction corner, so the fast file is a copy of the slow one) and the SDC
of both modes. doc/integration.rst gives what each view holds and leaves
out, the pin map, clock insertion delays, reset rules and the IR drop.

The block's known limits beyond the misses above: the kit has no SRAM
layout (the 21 macros are empty cells in the GDS), no LVS deck (sign-off
traces metal and vias to cell pins) and no antenna rules; the SRAMs are
timed from typical views with a 10% derate. Mutant 21 survives (the
README gives why no test separates it).

6 Release 1.1: stepping A signed off
====================================

Release 1.1 is commit 90ff9a3 for stepping A. Its build is run 12
(runs/run12_clock_eco.rst): run 11's routed database, rebuilt from the
floorplan with the gap between the stacked data SRAMs and the tree
stage's macro-straddle split, with the clock ECO stage that splits the
two clock leaves whose gate-copy loads lay beyond the reach that
specification section 9.3 derives.

``make signoff`` ran once from a clean clone of commit 90ff9a3 (25
December 2026, from 18:49 UTC), its build folder seeded with the build
machine's stage databases; every stage of stepping A printed ``inputs
unchanged, skipped``. Stepping A's branch ran in full:

- ``signoff run signoff/rmu.toml -j 8 --record``: **SIGNOFF PASS rmu, 28
  items passed** (not applicable: frozen, antenna, rebuilt, levels,
  faults, record). Setup +10.087 ps at SS, hold +0.551 ps at FF, 0 of
  20,644 clock pins over 60 ps at TT (worst 45.387 ps), router 0
  violations, drc and lvs clean, power 110.30 mW, IR drop 0.747%.
  runs/signoff.csv holds the recorded figures (commit a5d5f9d).
- Own checks: scan shift PASS (16 chains), four-state reset PASS,
  targets PASS (core_clk insertion 335.6 ps and skew 97.8 ps at SS,
  SLVT 3.36%, 125,802 placed cells, 55.76%), floorplan PASS and its bad
  case failing as it must.

Stepping B is not part of release 1.1 and is not signed off. The
target's stepping B branch ran B's ECO to legalization; its route stage,
at 4 threads beside A's sign-off, was stopped in its first iteration
with memory near the machine's limit, so B's sign-off and own checks
did not run (the run 12 record gives the figures). For stepping B,
release 1.0's state and the open items of the README stand.

The same target's ``make views`` step built all ten views of stepping
A (GDS, netlist, LEF, SPEF, Liberty at SS, TT and FF, SDC of both modes;
doc/integration.rst gives their clock figures) and stopped on stepping
B's, which have no final database. The target ended with make's error
status because stepping B's branch had failed.

7 Release 1.2: both steppings
=============================

Release 1.2 is commit 5bf4b8c. Its build holds stepping A of run 12 (as
release 1.1) and stepping B of run 14 (runs/run14_eco_b.rst): the ECO
of commit c1f744b on run 12's routed database, routed to 0 router
markers with every net wired.

``make signoff`` ran once from a clean clone of commit 5bf4b8c (26
December 2026, 09:03 to 13:04 UTC; the two sign-off runs side by side to
11:53, B's routing item the last at 10,149 s, then the own checks and the
views), its build folder seeded with
the build machine's stage databases: every stage of stepping A and
every step of stepping B's ECO printed ``inputs unchanged, skipped``
(the ECO's steps had run at 06:58 to 08:36 UTC that day in the build
machine's folder, from the same scripts). Both sign-off runs, all own
checks and the views of both steppings ran in full.

- Stepping A, ``signoff run signoff/rmu.toml -j 8 --record``:
  **SIGNOFF PASS rmu, 28 items passed** (not applicable: frozen,
  antenna, rebuilt, levels, faults, record), with the figures of
  release 1.1: setup +10.087 ps at SS, hold +0.551 ps at FF, power
  110.30 mW; its rows of runs/signoff.csv came out unchanged.
- Stepping A's own checks: scan shift PASS (16 chains, 0 errors), four-state
  reset PASS, targets PASS (SLVT 3.36%, 55.76%, 125,802 placed cells,
  core_clk insertion 335.6 ps and skew 97.8 ps at SS), floorplan PASS
  and its bad case failing as it must (66 misplaced pins).
- Stepping B, ``signoff run signoff/rmu_b.toml -j 6 --record``:
  **SIGNOFF OPEN rmu_b, 27 items passed; open: slack, electrical**
  (not applicable: antenna, rebuilt, levels, faults, record). Passed
  among them: frozen 5 of 5 (logic, pins, pin order, outline, clock
  tree against A's final database), equivalence with A's synthesized
  netlist, routing (0 opens, shorts and rule violations), drc, lvs,
  parasitics, clocks (worst clock pin 45.385 ps at TT), power
  110.32 mW, IR drop 0.747% (VSS) and 0.719% (VDD); hold +2.767 ps at
  FF under the 10 ps uncertainty.
- Stepping B's own checks: ``make check-eco`` PASS (721 of 134,194 instances
  added, resized or moved, 0.54%; hold-buffer area 2.70%, the ECO's own
  0.00%; 0 of 23,947 macros, flops and clock cells and 0 of 1,113 ports
  moved), scan shift PASS on B's netlist (16 chains, 0 errors),
  four-state reset PASS.
- ``make views``: all ten views of each stepping (GDS, netlist, LEF
  with VDD and VSS, SPEF slow and fast, Liberty at SS, TT and FF, SDC
  of both modes), under build/views/rmu and build/views/rmu_b; B's pin
  map is A's line for line, and B's clock arcs lie within 1.2 ps of A's
  (doc/integration.rst, section 2.2). The target ended with status 0.

runs/signoff.csv holds both runs' recorded figures (written by
``--record`` in the release clone and committed with the release
record).

**Stepping A is signed off; stepping B is not.** B's two open items
stand in signoff/pending with their figures and causes:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Item
     - Miss (sign-off run)
     - Cause
   * - electrical (B)
     - data transitions over 110 ps in both modes: 204 pins at SS
       (worst 132.3 ps at _167485_/A2), 101 at TT, 109 at FF
     - The ECO's slew step judges SS alone and reads each net that it
       reconnects on a lumped wire load (no resistance); after routing,
       two of its new buffers carry 59 of the 204 pins, and the misses
       at TT and FF are far loads of long nets behind strong buffers,
       which the step does not touch (stepping A's database has 138 at
       FF against B's limit).
   * - slack (B)
     - setup -1.961 ps at SS in func on 2 of 45,114 endpoints
       (search_page[29]_reg to u_line_slots.gen_slot[22].desc[38]_reg)
     - The setup step read +8.9 ps on the lumped loads; the routed
       wires of the changed nets are slower.

The next step for B is a second round on its own routed and extracted
database, where these misses show (a placement estimate read none of
them), at all three corners (run 14 record, section Next).
