==================================================================
Run 14: stepping B's ECO, smaller, routed to zero markers
==================================================================

Run 14 is stepping B's ECO (eco/, ``make eco``) on run 12's routed
database of stepping A (build/rmu/9_clock_eco.odb, which ``make``
builds; nothing of stepping A ran again), with the ECO scripts of commit
c1f744b. It is the first B database since run 09 that routes with every
net wired and no router marker left. Stepping A's figures stay those of
run 12 (runs/run12_clock_eco.rst).

Changes against run 13
======================

Run 13 (runs/run13_eco_b.rst) was not routed: its slew step's 95 ps
target reached 1,926 drivers and touched 2,027 cells, and the detailed
router stopped three times with DRT-1231 on scan pins of line-slot
flops that the ECO did not touch, each stop costing a whole attempt
(about 70 minutes). Commit c1f744b changes two things:

- eco/slew.tcl: target 105 ps (from 95). On run 13's input the step at
  105 ps had touched 578 cells (132 buffers, 303 resized, 143 swapped)
  and left no data pin over 110 ps at SS on its own reading, against
  2,027 cells at 95 ps.
- eco/route.tcl: the step runs its own retry. After a DRT-1231 stop it
  destroys the wires of the named pin's net and of the nets on the SI
  pin of every flop within 4 um of it (``ECO_ROUTE_CLEAR_UM``), since
  in run 13 three of the four pins that stopped the router lay within
  4 um of each other and each retry that cleared only the named net
  stopped on a neighbour. The four pins that stopped runs 12 and 13 are
  cleared so before the first attempt (151 nets). At most four attempts
  (``ECO_ROUTE_ATTEMPTS``). flow/route_retry.tcl, which stepping A's
  stages read, is unchanged.

A trial of the clearing on run 13's legalized database (a script
outside the repository that loads the procedures from eco/route.tcl):
two named pins gave 597 nets at a 10 um radius and 113 at 4 um; a pin
name that matches no instance stops with ``route: DRT-1231 names
u_nothing/SI, and no instance u_nothing exists``.

How the run was made
====================

``make -j 2 eco-legal ECO_THREADS=8`` from 06:58 UTC in build/rmu_b
(extraction and measure steps ``inputs unchanged, skipped``), then
``make -j 2 eco ECO_THREADS=8`` from 07:17 UTC: route step with 8
threads and jemalloc, final, GDS, B's extraction and report steps, done
at 08:36 UTC. ``make check-eco`` at 08:58 UTC.

ECO steps before routing
========================

The measure step on stepping A's database against B's limits is run
13's (same input)::

   measure: func  ss data slew over  1228 worst  145.1 ps, hold failing     0 worst    10.6 ps, setup failing     0 worst    10.1 ps
   measure: func  tt data slew over   144 worst  129.5 ps, hold failing     0 worst     3.1 ps, setup failing     0 worst   204.8 ps
   measure: func  ff data slew over   138 worst  131.3 ps, hold failing     3 worst    -4.4 ps total      -6.0 ps, setup failing     0 worst   277.0 ps
   measure: shift ff data slew over   138 worst  131.3 ps, hold failing     0 worst     1.3 ps

(clock columns cut: 0 clock pins over at every corner.) The slew step
(build/rmu_b/eco_3_slew.log)::

   vt: slew: 277 drivers of data pins over their limit at ss swapped to the fastest threshold; 425 data pins over after
   slew: pass 1: 427 drivers over 105 ps, 427 changed
   slew: pass 2 to 8: 30, 17, 10, 7, 3, 2, 1 drivers, all changed
   slew: 365 drivers resized, 132 buffers added; 0 data pins over 110 ps at ss on the extracted wires
   slew: func  ss data slew over     0 worst    0.0 ps, ..., setup failing     0 worst     8.9 ps
   slew: 132 added, 446 resized, 0 moved

The hold step in func (shift needed nothing: +2.7 ps at FF)::

   vt: hold pass 1 to 4: 12, 12, 12, 11 endpoints under 2 ps; 1, 1, 1, 0 swaps
   hold: delay pass 1: 11 endpoints under 2 ps, 11 delay cells
   hold_func: func  ss ..., hold failing     0 worst    17.1 ps, setup failing     0 worst     8.9 ps
   hold_func: func  ff ..., hold failing     0 worst     2.8 ps

Setup step: SS func +8.9 ps (stepping A +10.1 ps), TT +204.8 ps. The
legal step freed 446 changed instances, locked 133,891, and moved 268
(3.4 um at most, 154.7 um in all).

Route step
==========

``route: 446 touched instances, 977 nets to route``, ``route: every
routable net has guides``, ``route: before the first attempt: wires of
151 nets destroyed around the 4 pins of DRT-1231 in runs 12 and 13``.
The detailed router's first attempt finished (``route: attempt 1
finished after 67 min``; ``route: every routable net has a wire``):

==========  =======  ==========================
Iteration   Markers  Time at 8 threads
==========  =======  ==========================
pin access  -        12 min
0           10,610   25 min (peak 44.5 GB)
1           550      23 min
2           332      3.5 min
3           10       2 min
4           1        15 s
5           0        3 s
==========  =======  ==========================

Wire 1,117,388 um, 1,653,667 vias; check_antennas: 0 net and 0 pin
violations. No DRT-1231 stop in this run. Whether the smaller ECO or
the clearing around the four known pins avoided it is not separated:
the run had both.

After routing, on B's own extraction
====================================

``make eco-report`` (B's extraction at the three corners of the routed
database, then the measure step on it; build/rmu_b/eco_11_report_*.rpt)::

   report: func  ss data slew over   204 worst  132.3 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst    17.1 ps total       0.0 ps, setup failing     2 worst    -2.0 ps
   report: func  tt data slew over   101 worst  128.2 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst     8.6 ps total       0.0 ps, setup failing     0 worst   204.4 ps
   report: func  ff data slew over   108 worst  131.8 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst     2.8 ps total       0.0 ps, setup failing     0 worst   276.6 ps
   report: shift ff data slew over   108 worst  131.8 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst     2.6 ps total       0.0 ps, setup failing     0 worst   860.6 ps

The 204 pins at SS by driver (a script outside the repository on
build/rmu_b/9_post.odb with B's SPEF; each driver's class from the
touched lists): 33 drivers; 59 pins on two of the slew step's new
BUFx6f buffers (eco_slew_buf_127, 38 loads, worst 132.3 ps;
eco_slew_buf_129, 33 loads, 132.2 ps); 74 on drivers that the step
resized and legalization then moved; 47 on drivers resized in place; 24
on 8 drivers that the ECO did not touch. At FF, 108 pins on 15
drivers, all buffers of BUFx6f to BUFx12 whose far loads hang on long
wires.

The causes, as read:

- The slew step reads a net that it reconnected on a lumped wire load
  (the old net's extracted capacitance), which leaves out the wire's
  resistance. A buffer placed at the driver takes over all the loads of
  a long net, so its far loads see the same RC as before; on the lumped
  reading they do not. The two buffers above read under 105 ps before
  routing and 132 ps after.
- The step judges SS alone. At FF and TT the pins over 110 ps are far
  loads of long nets behind strong buffers (stepping A had 138 at FF and
  144 at TT), which no driver size reaches; the ECO left them as they
  were. A repair needs the loads split among buffers placed at their
  groups.
- Setup -2.0 ps at SS (2 endpoints; search_page[29]_reg to
  u_line_slots.gen_slot[22].desc[38]_reg, through place28101, which the
  step resized, and place28100, whose net it changed): the setup step
  read +8.9 ps on the lumped loads.

A placement estimate does not foresee them: on the same routed
database, ``estimate_parasitics -placement`` with the flow's layer
settings in place of B's extraction (a script outside the repository,
09:20 UTC) read 0 data pins over 110 ps at SS; the four worst pins of
the extracted reading read 73.0, 83.6, 84.9 and 93.1 ps (rise) there,
against 132.3, 132.2, 128.4 and 127.5 ps extracted. So a slew step that
judged its new nets on estimated wires instead of lumped loads would
still have passed them; only the routed and extracted nets show the
miss.

Checks
======

``make check-eco`` on build/rmu_b/final.odb against build/rmu/final.odb::

   detail: stepping A 134194 instances; 143 added, 0 removed, 449 resized, 129 moved
   eco: touched      721 0.54%              <=4.0%     PASS
   detail: standard-cell area 19820.4 um2, hold buffers 534.2 um2, of which the ECO added 0.8 um2
   eco: hold_area    2.70%                  <=10.0%    PASS (ECO's own 0.00%)
   eco: fixed        0                      0          PASS (of 23947 macros, flops and clock cells, 1113 ports)
   eco: PASS

A cell both resized and moved counts twice in the touched figure (449
resized, of which 129 moved), so 721 is an upper bound.

Before and after
================

The ECO steps' own STA (func; SS for transitions and setup, FF for hold
under B's 10 ps uncertainty). Stepping A's column is the measure step on
its routed database; run 14's columns are the steps' reading before
routing (stepping A's extraction, lumped loads on changed nets) and the
report step after routing (B's own extraction).

=====================================  =============  ==================  ==================
Figure                                 Stepping A     B run 14, unrouted  B run 14, routed
=====================================  =============  ==================  ==================
Data pins over 110 ps, SS / TT / FF    1,228/144/138  0 at SS             204/101/108
Worst data transition, SS              145.1 ps       under 105 ps        132.3 ps
Hold, FF func                          -4.4 ps (3)    +2.8 ps             +2.8 ps
Hold, FF shift                         +1.3 ps        +2.7 ps             +2.6 ps
Setup, SS func                         +10.1 ps       +8.9 ps             -2.0 ps (2)
Cells added                            0              143                 143
Cells resized or swapped               0              449                 449
Router markers                         0              -                   0
Nets without a wire                    0              -                   0
Hold-buffer area                       2.70%          -                   2.70% (ECO 0.00%)
=====================================  =============  ==================  ==================

.. image:: img/run14_eco_cells_small.png

The cells that run 14's ECO changed, on its legalized database (``make
eco-picture``; full size runs/img/run14_eco_cells.png): 143 added (132
slew buffers, 11 hold cells), 303 resized, 146 threshold-swapped only,
each drawn with a 1.5 um ring. Stepping B's GDS picture:
runs/img/run14_b_final_gds.png.

Sign-off (release 1.2)
======================

``make signoff`` from a clean clone of commit 5bf4b8c (09:03 to
13:04 UTC), build folder seeded with build/rmu (run 12) and build/rmu_b
(this run; every ECO step printed ``inputs unchanged, skipped``).
Stepping B's run, ``signoff run signoff/rmu_b.toml -j 6 --record``
(excerpt of the target's log)::

   PASS  frozen       5 of 5 items passed, 910 s
   OPEN  electrical   7 of 13 items passed, 4616 s
           fail slew/func/SS: 204 pins over; worst _167485_/A2 0.1323 ns (at most 0.11), ...
           fail slew/func/TT: 101 pins over; worst _108799_/B1 0.1282 ns (at most 0.11), ...
           fail slew/func/FF: 109 pins over; worst _108799_/B1 0.1317 ns (at most 0.11), ...
           (shift: the same three)
   OPEN  slack        44 of 45 items passed, 4625 s
           fail setup/func/SS: -0.001961 ns (at least 0), search_page[29]_reg/QN to u_line_slots.gen_slot[22].desc[38]_reg/D; 2 of 45114 endpoints miss, by 0.003666 ns in all
   PASS  routing      6 of 6 items passed, 10149 s
   figures: ... cell_area_um2=19820 wire_length_um=1.1174e+06 power_mw=110.32 period_ns=1.25 setup_slack_ns=-0.001961 hold_slack_ns=0.002767 ...
   SIGNOFF OPEN rmu_b (not signed off): 27 passed; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

Hold at FF +2.767 ps under the 10 ps uncertainty (the ECO's report
step: +2.8 ps); routing 0 opens, 0 shorts, 0 rule violations; drc 3 of
3; lvs 7 of 7; parasitics 0 of 127,342 loaded nets without; clocks 16
of 16 (worst clock pin 45.385 ps at TT); IR drop 0.747% (VSS). The
sign-off's slew and setup figures equal the report step's, but for one
more pin at FF (109 against 108). The same target's stepping A run
ended SIGNOFF PASS rmu, 28 items passed; ``make check-eco``, B's scan
shift (16 chains, 0 errors) and four-state simulations passed, and
``make views`` built all ten views of both steppings.

What was not run or checked here
================================

- B's views and sign-off ran in release 1.2's build (section Sign-off
  below), not in build/rmu_b of the build machine.
- The flow's STA figures above are OpenROAD's on the project's own
  extraction; the sign-off extracts and times by itself.
- The slew step's repair at TT and FF and its reading of wire
  resistance were not changed in this run (see the causes above).

Next
====

- A second round on B's own routed and extracted database: the slew
  and setup steps read the routed nets' real RC there (the only reading
  that showed these misses), at SS, TT and FF, and give a long net's
  far loads a buffer of their own near them rather than a larger
  driver; legalize and route those nets again. Each route costs about
  an hour at 8 threads (its first two iterations walk the whole die).
- Keep stepping A's guides and wires for the nets of cells resized in
  place, where the new cell's pins allow it: the route step's move of
  every touched instance reroutes those nets too, and a rerouted net
  need not keep the RC that the slew step read (47 of the 204 pins hang
  on drivers resized in place).
