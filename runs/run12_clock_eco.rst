==================================================================
Run 12: clock ECO on run 11's routed database
==================================================================

Run 12 is run 11's post-route database (runs/run11_floorplan_gap.rst)
with the clock ECO stage routed, then the final and GDS stages again.
Nothing before the post-route stage ran: every earlier stage printed
``inputs unchanged, skipped``.

Clock ECO (flow/clock_eco.tcl, commit 6cf4cc9; in the ``make gds`` chain since commit d47093f)
  The stage reads the post-route database with the routed extraction at
  TT alone. Each clock net with a sink (a flop, gate copy or macro clock
  pin) over 58 ps gets a copy of its leaf buffer at the centre of the
  loads that lie nearer the slow pins' centre than the driver; all other
  instances are locked while the copies are legalized; the leaf and
  parent nets lose their wires and the global and detailed routers route
  them again on the routed database.

Cause being fixed
=================

Run 11's whole sign-off run of stepping A had one miss: 1 of 20,644
clock pins over 60 ps at TT, 62.089 ps at
gen_bank[3].u_tlb_bank.tl_key[2]_reg/CLK on ``clknet_leaf_475_core_clk``.
The flow's reading (``make clock-slews`` on the routed extraction, which
also counts the gate copies' clock pins) had 5 pins over 60 ps on two
leaves, ``clknet_leaf_453_core_clk`` (63.3 ps) and
``clknet_leaf_475_core_clk`` (61.7 to 62.4 ps). Both leaves drive 12 or
more loads, gate copies among them, whose far loads lie 22 to 26 um from
the leaf buffer; specification section 9.3 derives 13 um as the reach of
such a leaf on M2 and M3.

How the run was made
====================

``make clock-eco`` in main (build/rmu) at commit 027a2f9's flow with
the stage's no-sink exit added (the exit is not taken on this database),
17:37 to 18:36 UTC. A first start at 17:30 stopped at its split loop
with ``invalid command name "fk_eco:"``: the stage's script had been
edited while OpenROAD was reading it, and OpenROAD reads a script as it
runs, not whole at the start. The script was not edited again during
the run. Then ``make gds`` (final and GDS, 18:37 to 18:39) and ``make
clock-slews-eco`` (extraction of the new database in a session of its
own, TT reading) side by side.

The stage's own lines (build/rmu/9_clock_eco.log)::

   clock_eco: 2 clock nets with sinks over 58.0 ps at tt, worst 63.3 ps
   clock_eco: clknet_leaf_453_core_clk: 1 of 14 loads to clkbuf_leaf_453_core_clk_eco (sinks over: 63.3 ps)
   clock_eco: clknet_leaf_475_core_clk: 4 of 14 loads to clkbuf_leaf_475_core_clk_eco (sinks over: 62.4, 61.7, 61.8, 62.1 ps)
   max displacement            2.4 u
   clock_eco: clkbuf_leaf_453_core_clk_eco placed at 204.552 88.830 um
   clock_eco: clkbuf_leaf_475_core_clk_eco placed at 272.592 85.050 um

(The count after "of" is the leaf's loads before the split: 14 on each
leaf, of which 1 and 4 moved to the copies.)

Detailed router on the routed database (8 threads, jemalloc):

========================  ============  ============  =========
Step                      Violations    Elapsed       Peak
========================  ============  ============  =========
Pin access                              11 min 40 s   3.9 GB
Iteration 0               102           21 min 44 s   44.4 GB
Iteration 1               16            21 min 10 s
Iterations 2 to 5         15, 2, 2, 0   1 min 21 s
Whole router                            44 min 17 s   44.4 GB
========================  ============  ============  =========

The router walks the whole die in iterations 0 and 1 even though two
leaves changed; the later iterations visit only the marker regions.
Antenna check: 0 net and 0 pin violations.

Results
=======

Clock pins at TT on the new extraction (``make clock-slews-eco``)::

   clock-slews: tt: 0 of 24331 clock pins over 60 ps, worst 58.5 ps at
   clkbuf_6_33__f_core_clk_macro1/A (clknet_5_16_0_core_clk)

================================================  =========  =========
Clock pin at TT                                   Run 11     Run 12
================================================  =========  =========
gen_bank[3].u_tlb_bank.tl_key[2]_reg/CLK          62.1 ps    11.2 ps
Pins over 60 ps (flow's reading, 24,329/24,331)   5          0
Worst clock pin (flow's reading)                  63.3 ps    58.5 ps
================================================  =========  =========

The worst pin is now a macro-tree buffer input, which the sign-off's
count of 20,644 clock pins leaves out as run 11's did (run 11's sign-off
worst was a flop pin).

Timing on the new extraction, the flow's STA in one session a corner
and mode (a script outside the repository; the sign-off's own figures
follow from its run):

=====================  ==============  ==============
Corner, mode           Setup WNS       Hold WNS
=====================  ==============  ==============
SS func                +10.09 ps       +15.62 ps
SS shift               +711.84 ps      +28.60 ps
FF func                +277.27 ps      -0.80 ps
FF shift               +860.58 ps      +6.26 ps
=====================  ==============  ==============

The FF func hold figure is the path from scan_in[7] to
u_miss_table.entry_page[284]_reg/SI, the sign-off's worst hold path of
run 11 (+0.6 ps there). The same script on run 11's post-route
database reads -1.93 ps on it, so this STA reads that path about 2.5 ps
below the sign-off, and after the ECO it reads 1.1 ps better (the input delay's
reference register, another line-slot flop than before, arrives 0.9 ps
later). Neither clock of the path
passes through the two split leaves.

.. image:: img/run12_final_gds.png

The GDS picture of run 12 (build/rmu/final.png, written by the GDS
stage).

Sign-off
========

``make signoff`` ran from a clean clone of commit 90ff9a3 (the commit
that removed stepping A's last pending row), started at 18:49 UTC, with
the clone's build folder seeded with a copy of build/rmu. Every stage
of stepping A printed ``inputs unchanged, skipped``, so the databases are
the ones that the committed inputs make. The target ran stepping A's
branch (sign-off with ``-j 8`` and ``--record``, then the own checks)
beside stepping B's (the ECO, then B's sign-off).

Stepping A's sign-off run, 18:49 to 21:35 UTC, the tool's lines as the
run printed them (the clone's make log; the ECO stages' lines that the
other branch printed between them are left out)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    7 of 7 items passed, 109 s
           note: constant outputs that are listed: 18
           note: unread inputs that are listed: 53
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 134 s
   PASS  bench        16 of 16 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 350 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  placement    4 of 4 items passed, 359 s
   PASS  coverage     3 of 3 items passed, 376 s
           note: 11 points in constant functions, or in code that constants switch off, are not counted
   PASS  grid         7 of 7 items passed, 491 s
   PASS  crossings    6 of 6 items passed, 892 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  lvs          7 of 7 items passed, 1045 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  rtl          6 of 6 items passed, 1892 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  gatesim      24 of 24 items passed, 1952 s
   PASS  drc          3 of 3 items passed, 2736 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x128, fakeram_256x64
           note: the deck ran on 116 of the die's 578 windows; --seed draws others
           note: 103634 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2799 s
           note: all: set aside by rule, without proof, and redrawn: 17. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 21 (all): rtl/rmu_stage_reg.sv:30: '~rst_n' stuck at 1, in the logic of u_elem_gen.u_g2_reg.u_gate.enable
   PASS  electrical   13 of 13 items passed, 3620 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 3624 s
   PASS  slack        45 of 45 items passed, 3630 s
           note: paths that touch fakeram7_128x64, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 3631 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  macros       15 of 15 items passed, 3632 s
   PASS  exceptions   3 of 3 items passed, 7226 s
   PASS  constrained  19 of 19 items passed, 7227 s
   PASS  clocks       16 of 16 items passed, 7229 s
   PASS  sdc          23 of 23 items passed, 7231 s
   PASS  power        4 of 4 items passed, 8117 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_128x64, fakeram_256x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 8802 s
           note: static, with ideal supplies: VDD over its 16 pin shapes on M9; VSS over its 17 pin shapes on M9
   PASS  routing      6 of 6 items passed, 9950 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_hit_lines_per_kcycle=1000 bench_hit_latency_cycles=8 synth_cells=98387 die_area_um2=54921 core_area_um2=53853 cell_area_um2=19791 wire_length_um=1.1174e+06 power_mw=110.3 period_ns=1.25 setup_slack_ns=0.010087 hold_slack_ns=0.000551 timed_endpoints=91212 exceptions=18 excepted_endpoints=318 max_delays_ns=2.25
   SIGNOFF PASS rmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` renewed stepping A's rows of runs/signoff.csv (commit
a5d5f9d): setup slack 0.010087 ns, hold slack 0.000551 ns, power
110.296 mW, cell area 19,791.2 um2, wire 1,117,429 um. From the run's
report.json and item texts:

==========================================  ===================  ===================
Figure (sign-off tool)                      Run 11               Run 12
==========================================  ===================  ===================
Verdict                                     SIGNOFF FAIL, 26     SIGNOFF PASS, 28
Clock pins over 60 ps at TT                 1 of 20,644          0 of 20,644
Worst clock pin at TT                       62.089 ps            45.387 ps
Router violations                           0                    0
Setup slack, SS func                        +10.0 ps             +10.087 ps
Hold slack, FF func                         +0.59 ps             +0.551 ps
Power (TT workload)                         110.30 mW            110.30 mW
Leakage                                     3.06 mW              3.06 mW
IR drop (VSS; VDD)                          0.75%                0.747%; 0.718%
Clock latency, skew (core_clk SS)           269.2 ps, 88.9 ps    268.8 ps, 88.9 ps
Port skew (report.json)                     46.8 ps              46.6 ps
Placed cells, utilisation                   125,800, 55.76%      125,802, 55.76%
==========================================  ===================  ===================

The worst clock pin at TT is u_miss_table.desc_base[21]_reg/CLK; the
pins of leaves 453 and 475 that the flow read over 60 ps are no longer
near the limit. The hold slack is the path from scan_in[7] to
u_miss_table.entry_page[284]_reg/SI, as in run 11: 0.55 ps is thin, and
the input's budget follows the tree (the reference register's clock
pin), so a change of the tree moves it.

Stepping A's own checks, run by the target after the sign-off (the
clone's make log and build/rmu/check_targets.log)::

   scan_shift: PASS          (16 chains, 0 errors in flush, patterns, flops)
   four_state: PASS
   targets: slvt                     3.36%        <=25%          PASS
   targets: utilization              55.76%       54.0-58.0%     PASS
   targets: placed_cells             125802       118000-136000  PASS
   targets: core_clk_insertion_ss    335.6ps      <=400ps        PASS
   targets: core_clk_skew_ss         97.8ps       <=125ps        PASS
   targets: core_clk_skew_ff         76.5ps       <=125ps        PASS
   targets: fabric_clk_insertion_ss  132.1ps      <=400ps        PASS
   targets: fabric_clk_skew_ss       40.7ps       <=100ps        PASS
   targets: fabric_clk_skew_ff       25.9ps       <=100ps        PASS
   targets: PASS
   check: PASS                (make check-floorplan)
   check: FAIL, 1 failures    (make check-floorplan-bad: 66 misplaced pins, as it must)

.. image:: img/run12_units_small.png

Cells by unit over the macros on run 12's final database (``make
pictures``; full size runs/img/run12_units.png). The clock tree of
core_clk (depth 10, 859 buffers, 19,668 flops, 2,310 gates, 21 macros):

.. image:: img/run12_clock_core_small.png

Stepping B's branch ran its ECO stages to legalization (slew stage: 900
drivers resized, 269 buffers; hold: 4 threshold swaps, func FF hold
-1.2 ps on 2 endpoints left; legal: 596 cells moved) and then its route
stage at 4 threads beside A's sign-off. That stage had cleared the wires
of every net on a scan-enable pin (2,032 nets) beside the 2,193 touched
nets; its first router iteration stood at 7,649 markers at 30% and
17,350 at 80%, its memory rose to 47 to 48 GB at each batch of workers
(7.9 GB of swap in use), and it was stopped at 20:37 with B's branch,
so that A's sign-off would not be starved. B's sign-off did not run.
Commit 5dbba82 stops the route stage from clearing the scan-enable nets.

The route stage was then run alone in build/rmu_b (the clone's ECO
stages copied there, their stamps valid) with ``make eco-route
ECO_THREADS=6`` from 20:38 UTC, without the scan-enable clearing
(``route: 1024 touched instances, 2193 nets to route``). Pin access took
about 18 minutes; iteration 0 ended at 15,384 markers in 39 min (peak
39.7 GB), by type and layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Corner Spacing       0      1      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    678      0    277      0     24      0     19
   EOL                  0    282      0    304      0    256      0     36      0     17      0
   Metal Spacing        3    318      0    544      0    164      0     30      0     16      0
   Recheck              1    426      0    393      0    354      0     74      0     10      0
   Short                0   1890    135   2280     24   1680     31    265      0    115      0
   eolKeepOut           0   1911      0   1286      0   1321      0    153      0     66      0

Iteration 1 ended at 745. Iteration 2 stopped with ``[ERROR DRT-1231]
Pin u_line_slots.gen_slot\[3\].fwd_vpn\[14\]_reg/SI does not have
access point``, a flop that the ECO did not touch; the retry destroyed
the wires of its net (net44436) and started the router again, from pin
access, at about 22:15 UTC.

The second attempt ran to the stage's cap of twelve iterations and
ended at 23:43 UTC (``route: attempt 2 finished``):

=========  ==========
Iteration  Markers
=========  ==========
0          15,875
1          1,235
2          881
3          503
4 to 12    488
=========  ==========

The 488 left (build/rmu_b/eco_7_route_drc.rpt): 187 Lef58EolKeepOut
(132 on M2), 171 shorts (95 on M2, 66 on M3), 82 metal spacing, 34
end-of-line spacing, 14 cut spacing; 109 of them name VDD or VSS, and
most lie at x 250 to 350 um, y 50 to 150 um. The count did not move for
eight iterations, so more iterations alone will not clear them. The
cause was not traced; the supply markers point at cells that
legalization or resizing put where the rails and the kept wires leave
no clean access.

The stages after the route (``make eco ECO_THREADS=8`` and ``make
check-eco``, 23:44 to 23:59 UTC) ran on that database. The report on
B's own extraction::

   report: func  ss data slew over   208 worst  163.1 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst    10.5 ps total       0.0 ps, setup failing     0 worst     5.3 ps
   report: func  tt data slew over   142 worst  148.0 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst     3.0 ps total       0.0 ps, setup failing     0 worst   204.4 ps
   report: func  ff data slew over   131 worst  146.4 ps, clock slew over     0 worst    0.0 ps, hold failing     2 worst    -1.2 ps total      -1.6 ps, setup failing     0 worst   276.6 ps
   report: shift ss data slew over   208 worst  163.1 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst    23.7 ps total       0.0 ps, setup failing     0 worst   711.6 ps
   report: shift tt data slew over   142 worst  148.0 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst     9.0 ps total       0.0 ps, setup failing     0 worst   807.0 ps
   report: shift ff data slew over   131 worst  146.4 ps, clock slew over     0 worst    0.0 ps, hold failing     0 worst     1.4 ps total       0.0 ps, setup failing     0 worst   860.5 ps

=====================================  ==============  =================  ==================
Stepping B figure (flow)               A's database    B before routing   B routed, extracted
=====================================  ==============  =================  ==================
Data pins over 110 ps, SS / TT / FF    1,228/144/138   0 (SS, old wires)  208/142/131
Worst data transition, SS              145.1 ps        under 110 ps       163.1 ps
Hold, FF func (10 ps uncertainty)      -4.4 ps (3)     -1.2 ps (2)        -1.2 ps (2)
Setup, SS func                         +10.1 ps        +11.3 ps           +5.3 ps
Router markers                         0               n/a                488
=====================================  ==============  =================  ==================

The worst pins (163.1 ps, for example _166276_/A2 and _172986_/B) are
loads of net25638, 39 pins, which the slew stage gave to a new
BUFx4f_ASAP7_75t_SL (eco_slew_buf_260) in place of its kept driver.
Before routing the timer read that net on stepping A's wire, and the
routed wire of the rerouted net reads far slower; a BUFx4f is also small
for 38 loads. (Run 13's record corrects the first part: the timer drops
a net's parasitics when one of its pins is reconnected, so the slew
stage read that net on pin loads alone, with no wire at all.) How many of the 208 pins lie on the stage's buffered nets
was not counted.

.. image:: img/run12_b_final_gds.png

The GDS picture of stepping B on run 12 (build/rmu_b/final.png, written
by the ECO's GDS stage on the routed database with its 488 markers and
269 unrouted nets).

``make check-eco``::

   detail: stepping A 134194 instances; 269 added, 0 removed, 837 resized, 336 moved
   eco: touched      1442 1.07%             <=4.0%     PASS
   detail: standard-cell area 19844.5 um2, hold buffers 533.4 um2, of which the ECO added 0.0 um2
   eco: hold_area    2.69%                  <=10.0%    PASS (ECO's own 0.00%)
   eco: fixed        0                      0          PASS (of 23947 macros, flops and clock cells, 1113 ports)
   eco: PASS

B's simulations on its final netlist with stepping A's chains:
``four_state: PASS`` and ``scan_shift: PASS`` (16 chains). A partial B
sign-off (``signoff run signoff/rmu_b.toml --only frozen,equiv,structure,
slack,electrical,clocks,corners,parasitics -j 10 --out
build/signoff/rmu_b_part``, not a sign-off verdict, no ``--record``)
started at 23:59 UTC; its first lines::

   PASS  structure    7 of 7 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  frozen       5 of 5 items passed, 369 s

Then, at about 00:43 UTC::

   OPEN  electrical   7 of 13 items passed, 2574 s
           fail slew/func/SS: 208 pins over; worst _166276_/A2 0.1631 ns (at most 0.11), ...
           fail slew/func/TT: 142 pins over; worst _166276_/A2 0.148 ns (at most 0.11), ...
           fail slew/func/FF: 131 pins over; worst _166276_/A2 0.1464 ns (at most 0.11), ...
   FAIL  parasitics   0 of 3 items passed, 2582 s
           fail SS: 269 of 127468 loaded nets have no or partial parasitics (unrouted or open?): eco_slew_net_0, eco_slew_net_1, eco_slew_net_2, eco_slew_net_3, eco_slew_net_4 and 264 more
   FAIL  slack        43 of 45 items passed, 2593 s
           fail hold/func/FF: -0.001178 ns (at least 0), u_xbar_fwd.tl_pass[26]_reg/QN to rx_ppn[31]_reg/SI; 2 of 45101 endpoints miss, by 0.001622 ns in all
           fail hold/shift/FF: -0.001178 ns (at least 0), u_xbar_fwd.tl_pass[26]_reg/QN to rx_ppn[31]_reg/SI; 2 of 45101 endpoints miss, by 0.001622 ns in all
   PASS  corners      11 of 11 items passed, 2593 s

(the electrical lines are cut here; the shift lines repeat the func
figures). The tool's transition figures equal the flow's report. The
parasitics item finds all 269 nets that the slew stage created between
a kept driver and its new buffer (``eco_slew_net_N``) without
parasitics: these nets were most likely not routed at all. The route
stage marks a touched instance's nets for the incremental global router
by moving the instance off its place and back; for nets created in an
earlier session this evidently gave no routing, and the detailed
router's marker count does not show an unrouted net. A read of
build/rmu_b/9_post.odb (a script outside the repository) confirms it:
``269 eco_slew nets, 0 with a wire`` (for example eco_slew_net_0 from
u_pass_pipe.de_pass[113]_reg/QN to eco_slew_buf_0/A, 0.5 um apart). The
sign-off's lvs and routing items (opens) were not in this partial run. The hold miss is the same 2 endpoints at -1.2 ps
that the flow reads.


Views and the end of the target
===============================

After both branches, the target's ``make views`` built all ten views of
stepping A under build/views/rmu in the clone (GDS, netlist, LEF with 16
VDD and 17 VSS shapes, SPEF, Liberty at SS, TT and FF, each in a session
of its own, and the SDC of both modes), 21:53 to 22:19 UTC. Mean
register arrival of core_clk in the views: 241.1, 192.8 and 167.7 ps at
SS, TT and FF (fabric_clk 94.5, 74.9, 65.0 ps); the Liberty clock-tree
arcs of core_clk span 190.2 to 291.6 ps at SS. rmu_pins.rpt is the same
file as run 09's. Stepping B's views stopped at once (``No rule to make
target 'build/rmu_b/final.gds'``), and the target ended with ``make: ***
[Makefile:49: signoff] Error 1``, as it must while a branch has failed.

What was not run or checked
===========================

- The clock ECO's effect on power and IR drop is not measured outside
  the sign-off.
- Stepping B's branch of the target did not finish (its route stage was
  stopped), so B's sign-off, check-eco, simulations and views did not
  run in this target.
- The hold margin of stepping A's worst path (0.551 ps) was not widened;
  the flow's own STA reads that path about 2.5 ps lower than the
  sign-off, so a flow-side repair there would act on a figure that the
  sign-off does not share.
