==================================================================
Run 16: stepping B's ECO on run 15
==================================================================

Run 16 is stepping B's ECO (eco/, ``make eco``, both rounds) on run
15's routed database of stepping A (build/rmu/9_clock_eco.odb), on the
RTL of commit 580da7f. Run 15's record (runs/run15_relayout.rst) gives
stepping A's figures.

First attempt: on run 15's first post-route database
=====================================================

``make -j 2 eco-legal ECO_THREADS=8`` from 08:45 UTC, as soon as run
15's clock-ECO stage had written its database, then ``make eco-route
ECO_THREADS=4`` from 08:55 UTC beside stepping A's sign-off run. From
build/rmu_b/eco_3_slew.log, eco_4_hold_func.log and eco_6_legal.log
(stepping A's extraction; changed nets on lumped loads)::

   slew: func  ss data slew over  1744 worst  148.8 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst    18.9 ps total       0.0 ps, setup failing     0 worst     6.1 ps
   slew: pass 1: 566 drivers over 105 ps, 566 changed
   slew: pass 8: 5 drivers over 105 ps, 5 changed
   slew: 610 drivers resized, 168 buffers added; 0 data pins over 110 ps at ss on the extracted wires
   slew: func  ss data slew over     0 worst    0.0 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst    18.9 ps total       0.0 ps, setup failing     1 worst    -1.1 ps
   slew: 168 added, 642 resized, 0 moved
   hold_func: func  ff data slew over     4 worst  110.9 ps, clock slew over     0 worst    0.0 ps, hold failing     1 worst    -2.4 ps total      -2.4 ps, setup failing     0 worst   257.9 ps
   hold: 4 delay cells added
   hold_shift: 0 added, 0 resized, 0 moved
   legal: 593 changed instances free, 136961 locked
   legal: 0 added, 0 resized, 370 moved

Against run 14 on run 12's database (1,228 data pins over 110 ps at SS,
143 cells added, 303 resized), run 15's database has more pins over
B's limit and the first round changes about twice as many cells.

The route step (build/rmu_b/eco_7_route.log)::

   route: 593 touched instances, 1229 nets to route
   route: every routable net has guides
   route: before the first attempt: wires of 228 nets destroyed around the 4 pins of DRT-1231 in runs 12 and 13
   route: attempt 1 stopped after 22 min: DRT-1231
   route: attempt 1: DRT-1231 on u_pass_pipe.g2_pass\[181\]_reg/SE; wires of 72 nets destroyed (named pins' nets and scan-in nets within 4 um)
   [INFO DRT-0199]   Number of violations = 15642.

The second attempt's iteration 0 ended at 15,642 markers. In iteration
1, at 10:25 UTC, the kernel killed the router for want of memory
(``Out of memory: Killed process 10821 (openroad.bin) ...
anon-rss:37229592kB``): 37.2 GB at 4 threads, with stepping A's sign-off
run and a scratch post-route session beside it on the 47 GB machine.
That post-route session was the trial of commit c448268, which changes
stepping A's post-route database; the ECO would have had to start again
on it in any case.

Second attempt: on run 15's database after commit c448268
==========================================================

``make -j 2 eco-legal eco-measure ECO_THREADS=4`` from 10:58 UTC beside
stepping A's second sign-off run (every step ran again, since
flow/vt_swap.tcl, an input of each, had changed). Stepping A's
database against B's limits (build/rmu_b/eco_2_measure_func.log; A's
extraction)::

   measure: func  ss data slew over  1743 worst  145.5 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst    18.9 ps total       0.0 ps, setup failing     0 worst     6.1 ps
   measure: func  tt data slew over   197 worst  142.6 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst     7.5 ps total       0.0 ps, setup failing     0 worst   186.4 ps
   measure: func  ff data slew over   163 worst  147.3 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst     0.5 ps total       0.0 ps, setup failing     0 worst   257.9 ps

The first round's steps before routing::

   slew: 611 drivers resized, 168 buffers added; 0 data pins over 110 ps at ss on the extracted wires
   slew: func  ss data slew over     0 worst    0.0 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst    18.9 ps total       0.0 ps, setup failing     1 worst    -1.1 ps
   slew: 168 added, 643 resized, 0 moved
   hold_func: func  ff data slew over     4 worst  110.9 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst     2.2 ps total       0.0 ps, setup failing     0 worst   257.9 ps
   hold_func: 4 added, 2 resized, 0 moved
   hold_shift: 0 added, 0 resized, 0 moved
   legal: 594 changed instances free, 136960 locked
   legal: 0 added, 0 resized, 370 moved

The route step (``make eco-route ECO_THREADS=6``) from 11:24 UTC, with
the clearing around the pins of runs 12 and 13 left out (commit
90ddeaa), beside stepping A's sign-off run; the router's OOM score was
raised to 1000 so that the kernel, short of memory, would end it
rather than the sign-off run::

   route: 594 touched instances, 1230 nets to route

At 12:01 UTC, in the second attempt's iteration 0 (20%, 33.4 GB), the
kernel ended the router again for want of memory (``Killed process
20328 (openroad.bin) ... anon-rss:35906460kB ... oom_score_adj:1000``):
a CI trial from a clean clone ran beside it and stepping A's sign-off
run. The first attempt had stopped on DRT-1231 at the same pin as in
the first try, u_pass_pipe.g2_pass[181]_reg/SE, after 18 minutes.

``make -j 2 eco ECO_THREADS=6`` from 12:02 UTC (a script that waits for
the route step to end, then runs it) started the route step again, and
its setup check failed beside it::

   setup: func ss worst    -1.1 ps (stepping A     6.1 ps),     1 endpoints failing (stepping A     0), FAIL worse than stepping A
   setup: func tt worst   186.5 ps (stepping A   186.4 ps),     0 endpoints failing (stepping A     0), PASS

The check then judged the first round before routing, on lumped loads,
and its failure stops ``make eco`` before the second round, which is
the round that repairs setup on the routed wires. Commit 3706882 moves
the check onto the second round's
legalized database.

The route step's third start, from 12:02 UTC, stopped on DRT-1231 at the
same pin after 17 minutes; its second attempt finished after 75 minutes
(about 13:40 UTC) with every routable net wired and no antenna
violation. Router markers after each iteration of that attempt: 15,496,
1,062, 599, 17, 7, 7, 0.

The first round's routed database, extracted and measured against B's
limits (build/rmu_b/eco_r2_2_measure_func.rpt)::

   round1: func  ss data slew over   359 worst  210.7 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst    19.1 ps total       0.0 ps, setup failing     1 worst    -1.5 ps
   round1: func  tt data slew over   228 worst  200.9 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst     8.8 ps total       0.0 ps, setup failing     0 worst   186.4 ps
   round1: func  ff data slew over   243 worst  203.5 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst     2.1 ps total       0.0 ps, setup failing     0 worst   257.9 ps

Against run 14's routed first round (204, 101 and 108 pins, worst
132.3 ps), more pins are over and the worst is far over: the lumped
loads of the first round read 0 pins over at SS. The second round
(``make -j 2 eco ECO_THREADS=6`` from 13:41 UTC) ran its slew step::

   vt: slew: 60 drivers of data pins over their limit at ss swapped to the fastest threshold; 302 data pins over after, list in eco_r2_slew_ss.rpt
   slew: 181 far-load buffers, 51 drivers resized, 17 buffers at drivers
   slew: ss: 0 data pins over 110 ps (changed nets on lumped loads)
   slew_routed: func  ss data slew over     0 worst    0.0 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst    19.1 ps total       0.0 ps, setup failing     0 worst  -819.7 ps

Its last line reads a worst setup slack of -819.7 ps with no endpoint
failing, which does not add up; the cause was not looked into. The hold
step's session on the slew step's database (build/rmu_b/eco_r2_4_hold_func.log)
reads otherwise::

   hold_func: func  ss data slew over    23 worst  152.6 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst    19.1 ps total       0.0 ps, setup failing     0 worst    14.4 ps
   hold_func: func  ff data slew over    31 worst  155.0 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst     2.1 ps total       0.0 ps, setup failing     0 worst   257.9 ps

So the slew step's own reading of its changed nets (0 pins over) and a
new session's (23 at SS, 31 at FF) disagree. The second round's route,
B's final database, sign-off run and own checks were still to come when
this record was written.

.. image:: img/run16_eco_cells_small.png

The cells that the three rounds changed, drawn by ``make eco-picture``
from the third round's legalized database (build/rmu_b/eco_r3_5_legal.odb)
and every round's touched lists, at 18:29 UTC of the second session (the
swap stage's one driver is in them)::

   eco: 449 added, 468 resized, 339 swapped, 0 moved of 129439 cells

An earlier drawing of this picture, from the second round's legalized
database at 14:05 UTC the day before, read 370 added, 464 resized and
249 swapped. The second round's setup check on that database (commit
3706882) ended
``eco_5_setup: done`` (passed). Its route step
(``eco_r2_6_route``) was running when that session ended.

Second round routed
===================

``make -j 2 eco ECO_THREADS=6`` from 14:40 UTC the next session resumed
at the second round's route step, alone on the machine: 249 touched
instances, 494 nets, one attempt, 47 minutes, every routable net wired,
no DRT-1231 stop this time. Its final, GDS and report stages followed;
the report extracts the routed database again and measures it
(build/rmu_b/eco_11_report_func.rpt, kept from that run)::

   report: func  ss data slew over    92 worst  209.6 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst    19.5 ps total       0.0 ps, setup failing    37 worst   -11.6 ps
   report: func  tt data slew over    57 worst  202.7 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst     9.1 ps total       0.0 ps, setup failing     0 worst   186.4 ps
   report: func  ff data slew over    58 worst  200.7 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst     2.2 ps total       0.0 ps, setup failing     0 worst   257.9 ps
   report: shift ss data slew over    92 worst  209.6 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst    24.3 ps total       0.0 ps, setup failing     0 worst   778.0 ps

So the second round took the pins over 110 ps from 359 / 228 / 243 to
92 / 57 / 58, but left the worst where it was and broke setup at SS on
37 endpoints. Three causes, each read off this run:

1. **The slew step judged itself on lumped loads.** A copy of
   eco/slew_routed.tcl with the slew of three pins printed between its
   steps (scratch run, same inputs) read scan_enable_leaf_1049/A at
   155.9 ps before the first pass and 33.6 ps after it, where the pass
   had only resized that net's driver (scan_enable_trunk_45 to
   BUFx24_ASAP7_75t_SL). In a new session, a resize alone keeps the
   net's extracted parasitics (157.8 ps before, 152.6 ps after the same
   swap), so it is the step's new instances and nets that make the timer
   drop the extracted parasitics of the nets it has not touched. From the
   first pass on, the step counted on pin loads without wires, hence its
   0 pins over. Its passes also marked a net as split when all its groups
   were near the driver, so a resized driver that stayed too weak got no
   second try.
2. **A buffer at a far group's centre leaves the wire in front of it.**
   The worst pins after routing are the inputs of the second round's own
   far-load buffers: eco_far_buf_34/A at 209.6 ps, 35 and 36 at 200.3
   and 199.3 ps, all on _070686_, whose driver eco_slew_buf_9 (BUFx6f,
   at 98, 89 um) now drives three buffers 27 to 60 um away over 25.0 fF
   of wire. The Elmore delay from the driver to eco_far_buf_34/A in the
   extraction is 69.6 ps: the transition is the wire's, and moving the
   loads behind a buffer at the far end does not shorten it.
3. **Setup.** The 37 failing endpoints are desc[18] of the line slots,
   all through eco_far_buf_30, a buffer that the second round put 80.4
   um from its driver eco_slew_buf_149 for one load: -11.6 ps at
   u_line_slots.gen_slot[0].desc[18]_reg.

The slew step's -819.7 ps is the timer's worst slack after the step's
netlist edits; report_checks in the same session reads +14.4 ps for
core_clk, as does a new session, so it is a figure of the edited
session and not of the database.

Third round
===========

eco/slew_split.tcl (stages eco-r3-* in eco/eco.mk) extracts the routed
second round and repairs once more:

- after each pass it reads the extraction again for every corner, so
  untouched and resized nets are judged on their extracted wires, a net
  it split on its whole old tree, and its own new nets on lumped shares;
- a far group gets repeaters on the straight line from the driver to
  the group's centre (one per 40 um of Manhattan distance less one, at
  least one) instead of one buffer at the centre;
- a group near the driver gets a buffer at its centre when the driver
  cannot grow or a resize in an earlier pass did not bring the net under
  104 ps; a net counts as split only once a buffer went in.

Two scratch trials of the first and third points on the first round's
routed database, before the repeaters were written: the first, without
the split-net change, ended at 23 data pins over 110 ps at SS and 31 at
FF in its own reading, the figures of the second round's hold-step
session, and got no further in two more passes; the second, with it,
ended at 0 at all three corners, its own new nets still read as lumped
loads.

The third round ran in ``make -j 2 eco ECO_THREADS=6`` from 15:38 UTC,
alone on the machine (build/rmu_b/eco_r3_3_slew.log and the logs after
it; the second round's extraction)::

   slew_split: func  ss data slew over    92 worst  209.6 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst    19.5 ps total       0.0 ps, setup failing    37 worst   -11.6 ps
   vt: slew: 31 drivers of data pins over their limit at ss swapped to the fastest threshold; 86 data pins over after, list in eco_r3_slew_ss.rpt
   slew: pass 1: 64 nets with pins over 104 ps, 81 changes; extraction read again
   slew: pass 2: 3 nets with pins over 104 ps, 2 changes; extraction read again
   slew: pass 3: 1 nets with pins over 104 ps, 0 changes; extraction read again
   slew: ss: 1 data pins over 110 ps
   slew: 75 load buffers, 11 drivers resized, 4 buffers at drivers
   vt: setup pass 1: 32 endpoints under 3 ps, 82 swaps
   r3_slew: 79 added, 101 resized, 0 moved
   hold_func: func  ss data slew over     1 worst  112.5 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst    19.5 ps total       0.0 ps, setup failing     0 worst    15.1 ps
   hold_func: func  ff data slew over     0 worst    0.0 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst     2.2 ps total       0.0 ps, setup failing     0 worst   257.9 ps
   r3_hold_func: 0 added, 0 resized, 0 moved
   r3_hold_shift: 0 added, 0 resized, 0 moved
   legal: 90 changed instances free, 137741 locked
   r3_legal: 0 added, 0 resized, 86 moved
   setup: func ss worst    15.1 ps (stepping A     6.1 ps),     0 endpoints failing (stepping A     0), PASS

The one pin left over 110 ps, place27247/A at 112.5 ps on net27251, is
read on that net's old extracted tree, which still holds the 58 um of
wire to the far buffer that the pass moved behind a repeater halfway.
The "resized" count of the touched list takes in the threshold swaps
(11 resized, 90 swapped).

The third round's route (``eco_r3_6_route``): 90 touched instances, 163
nets. The first attempt stopped on DRT-1231 after 43 minutes, in its
third iteration (markers 1,854 and 88 before it), at
u_dc_array.gen_set[39].valid[1]_reg/SE, a pin that no earlier run
named; the retry cleared 47 nets. The second attempt finished after 41
minutes with 61 markers left (1,963, 156, 117, then 61 in each of the
last six iterations): 22 shorts, 19 metal spacing, 12 end-of-line
keep-out, 6 cut spacing and 2 end-of-line spacing, many of them between
the round's new repeaters' nets or clock nets and the VDD and VSS
rails on M2 and M3 (build/rmu_b/eco_r3_6_route_drc.rpt). The route
step checks that every net has a wire, not the markers, so ``make eco``
went on to the final stage; it was stopped there, and a route-fix stage
(eco/route_fix.tcl, ``eco_r3_7_fix``) now runs the router again on the
routed database and fails if markers are left.

Route fix and threshold swaps
=============================

``make -j 2 eco ECO_THREADS=6`` from 17:23 UTC ran the route-fix stage
alone (``eco_r3_7_fix``, 40 minutes, 43.2 GB peak at 6 threads): markers
after each iteration 6, 6, 6, 4, 4, 0; no antenna violation::

   fix: 0 router markers left (list in build/rmu_b/eco_r3_7_fix_drc.rpt)

The report stage on the fixed database, before the swap stage existed
(its eco_11_report_func.rpt, since overwritten)::

   report: func  ss data slew over     1 worst  113.5 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst    19.6 ps total       0.0 ps, setup failing     0 worst    13.8 ps
   report: func  tt data slew over     0 worst    0.0 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst     9.1 ps total       0.0 ps, setup failing     0 worst   186.4 ps
   report: func  ff data slew over     0 worst    0.0 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst     2.2 ps total       0.0 ps, setup failing     0 worst   257.9 ps

The pin over was _153946_/B at 113.4 ps; place27247/A, which the third
round's own reading had left over on a stale tree, is no longer listed.
A threshold-swap stage (eco/swap.tcl, ``eco_r3_8_swap``, 5 minutes) on
the fixed database and its extraction, as in stepping A's post-route
stage::

   vt: slew: 1 drivers of data pins over their limit at ss swapped to the fastest threshold; 0 data pins over after, list in eco_r3_8_swap_slew_ss.rpt
   vt: slew loads at ss: 0 loads swapped one threshold slower; 0 data pins over 107 ps after, list in eco_r3_8_swap_slew_loads_ss.rpt
   r3_swap: 0 added, 1 resized, 0 moved

The final database's report (build/rmu_b/eco_11_report_func.rpt and
eco_11_report_shift.rpt, 18:26 UTC)::

   report: func  ss data slew over     0 worst    0.0 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst    19.6 ps total       0.0 ps, setup failing     0 worst    13.8 ps
   report: func  tt data slew over     0 worst    0.0 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst     9.1 ps total       0.0 ps, setup failing     0 worst   186.4 ps
   report: func  ff data slew over     0 worst    0.0 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst     2.2 ps total       0.0 ps, setup failing     0 worst   257.9 ps
   report: shift ss data slew over     0 worst    0.0 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst    24.3 ps total       0.0 ps, setup failing     0 worst   778.0 ps
   report: shift ff data slew over     0 worst    0.0 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst     2.5 ps total       0.0 ps, setup failing     0 worst   897.6 ps

``make check-eco`` on the final database (build/rmu_b/check_eco.log)::

   detail: stepping A 137382 instances; 449 added, 0 removed, 807 resized, 235 moved
   eco: touched      1491 1.09%             <=4.0%     PASS
   detail: standard-cell area 20197.3 um2, hold buffers 537.8 um2, of which the ECO added 0.3 um2
   eco: hold_area    2.66%                  <=10.0%    PASS (ECO's own 0.00%)
   eco: fixed        0                      0          PASS (of 24512 macros, flops and clock cells, 1113 ports)
   eco: PASS

B's gate simulations on the final netlist (``make scan-shift-sim-b``,
``make four-state-sim-b``, 18:27 UTC): scan shift PASS on all 16 chains
with stepping A's chain order (0 flush, pattern and flop errors);
four-state reset PASS (fab_req_ready known and high from fabric edge 6
after the release, el_link_up and tbl_link_up from core edge 3).

.. image:: img/run16_final_gds.png

Stepping B's final GDS (build/rmu_b/final.png, drawn by the GDS stage).

Sign-off
========

``signoff run signoff/rmu_b.toml -j 8 --record --out build/signoff/rmu_b``
from 18:22 UTC, alone but for the own checks and ``make views-b``
(18:26 to 18:41), on the final database of the ECO of commit 8b8d6e6,
with signoff/pending of that commit (no B row); 78 minutes::

   PASS  electrical   13 of 13 items passed, 1950 s
   PASS  slack        45 of 45 items passed, 1952 s
   PASS  clocks       16 of 16 items passed, 3959 s
   PASS  routing      6 of 6 items passed, 4680 s
   SIGNOFF PASS rmu_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures of the run (build/signoff/rmu_b/report.json; ``--record`` wrote
them to runs/signoff.csv): setup +13.842 ps at SS func, hold +2.171 ps
at FF in both modes, power 112.51 mW, IR drop 0.740% (5.18 mV), worst
clock pin 35.2 ps, 129,439 placed cells, utilization 56.51%. The flow's
report of the same database read setup +13.8 ps and hold +2.2 ps.

``make views-b`` on the final database: clock arcs within 0.4 ps of
stepping A's, pin map equal to A's line for line (doc/integration.rst,
section 2.1).

``make check-eco-bad`` on the final database (19:58 UTC): the bad case
(a moved flop and macro, delay cells on 15% of the cell area) fails all
three verdicts, as it must::

   eco: hold_area    15.36%                 <=10.0%    FAIL (ECO's own 13.04%)
   eco: fixed        2                      0          FAIL (of 24512 macros, flops and clock cells, 1113 ports)
   eco: FAIL (touched, hold_area, fixed)

What went unchecked
===================

- The third round's routed database before the route fix (61 markers)
  was not measured: its extraction and report were stopped for the
  route-fix stage.
- The route-fix stage's failure on markers left has not been seen to
  fail on a bad input; it ended at 0 markers. ``make
  check-eco-route-bad`` (the route step's guide check) was not run
  again on this run's databases.
- The flow's report counts pins over 110 ps and gives no worst value
  below the limit, so the final database's worst data transition under
  the limit is not in this record; the sign-off's electrical item passed
  13 of 13.
- Why the detailed router finds no access point at the named SE pins
  (DRT-1231) was not looked into; the retries routed each time.
- The timer's worst-slack figures after the slew steps' netlist edits
  (-819.7 ps, -379.3 ps) were read only against report_checks in the
  same session and a new session; where the figure comes from inside
  the timer was not traced.
