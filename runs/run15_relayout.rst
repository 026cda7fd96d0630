==================================================================
Run 15: stepping A laid out again on the mended request FIFO
==================================================================

Run 15 lays stepping A out from synthesis on the RTL of commit 580da7f,
whose request FIFO keeps a close that its write side has seen until it
sees the open (one flop added, ``await_release``). Every flow file is as
in run 12 (stepping A's sign-off of release 1.2) but flow/grt.tcl, whose
global route is resistance-aware from the second attempt on (section
First global route), and the outline is the one fixed at the freeze. Stepping B's ECO, with its second round (commit
7552996), follows on this run's routed database.

Why the run was made
====================

Before the mend, ``fab_req_ready`` could stay low for good after a reset
when the read side's open reached the write side while the write side's
reset hold was still high. At the rated clocks that open arrives about
0.5 ns after the last fabric edge at which the hold can be high, so a
``fabric_clk`` pause of about 0.7 ns after the release, or 600 ps of
skew on the write-side reset synchronizers (which the constraints allow),
hung the link. The bench's reset_both run now holds ``fabric_clk`` low
for 2 ns from each release at four release points across the core
period: with the previous FIFO, 6 of its 12 cases left ready low 1,000
cycles after the restart; with the mend, ready rose after 5 cycles in
all 12 and every line completed.

How the run was made
====================

``make gds`` in build/rmu (a link to a folder under /var/cache, empty at
the start) from 00:55 UTC on 27 December 2026, at the flow's pinned
8 threads. Synthesis came out the same byte for byte when run again in a
scratch folder with the bench list of design.json restored to twelve runs
(design.json is an input of the synthesis stamp, so ``make`` runs
synthesis once more and skips the later stages on their content).

=============  ===============  ======================================
Stage          UTC              Note
=============  ===============  ======================================
synthesis      00:55 to 00:57   98,308 cells, 20,645 flops
floorplan      00:57            core 328.05 x 164.16 um
power grid     00:57 to 00:59
placement      00:59 to 01:08
scan           01:08            16 chains (15 of 1,310 or 1,311 flops on core_clk, 973 on fabric_clk)
placed         01:08 to 01:11
tree           01:11 to 01:37   372 clock gates, 2,551 copies
shift hold     01:37 to 01:39
global route   01:39 to 03:20   first attempt, see below
route          03:20 to 03:23   stopped
global route   04:20 to 05:40   second attempt, resistance-aware
route          05:40 to 05:49   stopped before detailed routing
=============  ===============  ======================================

Placed database
===============

From build/rmu/6_placed.log (placement estimates, ideal clocks)::

   report: placed_cells     115326
   report: cell_area_um2    17727.7
   report: utilisation_pct  51.93
   report: slvt_pct         0.19 (limit 25)
   report: setup wns ss 29.8 ps
   report: hold wns ff  -0.6 ps, ideal clocks

.. image:: img/run15_placed.png

The placed database as the placed stage draws it (build/rmu/6_placed.png).

First global route: a clock trunk round the SRAM columns
=========================================================

The first global-route stage ended with figures far from run 11's
(+18.21 ps setup, +9.35 ps hold after repair). From build/rmu/8_grt.log::

   grt: before repair
   worst slack max -177.30
   worst slack min -171.48
   grt: after repair
   worst slack max -40.74
   worst slack min -58.22
   Clock core_clk
    293.83 setup skew
   clkbuf_6_8__f_core_clk/A              150.00  378.64 -228.64 (VIOLATED)
   clkbuf_6_9__f_core_clk_split1_1/A     150.00  376.66 -226.66 (VIOLATED)

Both pins are loads of the trunk net clknet_5_4_0_core_clk, whose driver
stands in the channel between the two data SRAM columns (x 93.2 to
109.2 um) and whose loads lie at x 68.7 um (left of the first column),
105.9 um and 128.9 to 130.4 um (right of the second), all below
y = 43 um. Its global-route guides reached y = 123.7 um: the route went
up the channel, round the top of the columns (which end at y = 85.4 um)
and down the far side, 95 um beyond its pins' span. The worst setup
path's launch flop sat 408 ps down the tree against 313 ps at capture.
The route stage had started on this database and was stopped three
minutes in.

M6, the only horizontal layer free over the SRAMs (their obstructions
cover M1 to M4), was not full there: 31 to 42 nets crossed x = 117 um
on M6 in each 5 um band of the lower column, about half of the 78
tracks. The detour came from the router's congestion iterations, not
from a lack of tracks. Trials of the stage's steps up to global routing
on the shift-stage database (scripts outside the repository, each in a
session of its own at 7 threads), read on global-route estimates:

=====================================  ==========  ==========  ==============  ==================
Global route                           Setup (ps)  Hold (ps)   Skew, SS (ps)   Clock-buffer pins
                                                                               over 150 ps
=====================================  ==========  ==========  ==============  ==================
as in the stage                        -177.3      -171.5      293.8           4 (worst 378.6 ps)
driver of slow clock nets not moved    -201.7      -170.9      318.0           5 (worst 524.6 ps)
``-critical_nets_percentage 10``       -177.3      -171.5      293.8           4
``-resistance_aware``                  -15.3       -6.6        157.6           0
incremental reroute of 10 nets [1]_    -177.3      -171.5      293.8           4 (worst 378.6 ps)
=====================================  ==========  ==========  ==============  ==================

.. [1] The stage's form, then the 10 clock nets with over 20 um of detour
   routed again by the incremental router, each driver moved 10 um aside
   before its session and back inside it: their guides came out the same.

With ``-resistance_aware`` no clock net reached more than 20 um beyond
its pins' span except the two clock ports' nets (as in every trial),
and the skew is close to the first global-route stage's database read
on placement estimates (158.5 ps, a session outside the repository). flow/grt.tcl now routes so (its first global_route only;
the incremental calls reroute the nets that repairs touch). The trial
took 31 min to the reading against 15 min for the stage's form. The
global-route stage runs again from 04:20 UTC; the stages before it were
skipped on their content stamps.

Second global route
===================

From build/rmu/8_grt.log of the second attempt (global-route estimates;
setup at SS, hold at FF, func)::

   grt: before repair
   worst slack max -15.33
   worst slack min -6.59
   [INFO RSZ-0038] Inserted 2470 buffers in 1252 nets.
   [INFO RSZ-0040] Inserted 24 buffers.
   [INFO RSZ-0032] Inserted 438 hold buffers.
   grt: after repair
   worst slack max 25.10
   worst slack min 6.31
   Clock core_clk
    157.63 setup skew
   Clock fabric_clk
     94.62 setup skew
   slew: tt: 0 clock pins over 60 ps, 89 other pins over 150 ps, list in 8_grt_slew_tt.rpt

=============================  ===========  ===================  ===================
Global-route stage             Run 11       Run 15, first        Run 15, second
=============================  ===========  ===================  ===================
Setup after repair (ps)        +18.21       -40.74               +25.10
Hold after repair (ps)         +9.35        -58.22               +6.31
core_clk skew, SS (ps)         not read     293.8                157.6
=============================  ===========  ===================  ===================

The 89 pins over 150 ps at TT are data pins and clock-buffer inputs
that the stage report counts against the data limit (worst wire41081/A,
371.7 ps at SS); the route stage repairs transitions again before
detailed routing.

Route stage: setup lost before detailed routing
================================================

The route stage's repairs before detailed routing (transition repair
without case analysis, incremental global routing, hold repair,
incremental global routing again) took setup from +25.10 ps to
-140.59 ps on global-route estimates (run 11: +18.21 to +3.66 ps)::

   [INFO RSZ-0034] Found 709 slew violations.
   [INFO RSZ-0039] Resized 377 instances.
   [INFO RSZ-0038] Inserted 970 buffers in 503 nets.
   [INFO RSZ-0032] Inserted 40 hold buffers.
   route: before detailed routing
   worst slack max -140.59
   worst slack min 8.73

The stage was stopped at the router's pin access (05:49 UTC). The same
steps in scratch sessions on build/rmu/8_grt.odb (scripts outside the
repository) read +25.10 ps setup, +6.31 ps hold and 157.6 ps skew as
loaded, and after the steps -140.59 ps with the stage's incremental
global routing and -92.12 ps with both incremental calls
resistance-aware; in both the clock skew stayed at 157.6 ps and no clock
net had a detour, so the loss is on data paths.

The worst path after the stage's steps (same scratch session, SS)::

   Startpoint: dc_fill_phase_reg
   Endpoint: dl_pass[23]_reg
     1   15.0   21.3   29.3  508.8 v wire51088/Y (BUFx12f_ASAP7_75t_R)
     1   14.1   20.2   61.2  570.0 v wire51087/Y (BUFx12f_ASAP7_75t_R)
     2   11.9   24.8   27.3 1016.9 v wire50958/Y (BUFx6f_ASAP7_75t_L)
     1   11.8   26.5   49.5 1066.4 v wire50957/Y (BUFx6f_ASAP7_75t_L)
     2   21.0   21.3   72.9 1213.0 v wire50912/Y (BUFx16f_ASAP7_75t_R)
     1   18.3   23.4   64.3 1604.2 v wire50839/Y (BUFx16f_ASAP7_75t_R)
                           -140.6   slack (VIOLATED)

It runs through 12 long-wire repeaters, six of them (numbered over
50,000) added by this stage's transition repair, each costing 27 to
73 ps. No net on it strays from its pins' span by more than 6 um. The
stage repairs hold after its transition repair but not setup, which
run 11 could afford (its setup went from +18.21 to +3.66 ps there) and
this run cannot (709 nets over the limit against run 11's 535, 970
buffers against 760).

A setup repair after the transition repair, in a scratch session of the
stage's steps on the same database: 122 endpoints repaired (193 cells
resized, 165 of them threshold swaps, 8 buffers), then the stage's hold
repair (41 cells)::

   trial: after transition repair
   worst slack max -140.59
   route: before detailed routing
   worst slack max 24.52
   worst slack min 8.73

With both incremental global routes resistance-aware as well, the same
repair started from -92.12 ps and its own last reading was +25.06 ps
(the session's reading before detailed routing was not written when
this record was). flow/route.tcl
now repairs setup after its transition repair, with the stage's
incremental global routes as they were. The route stage runs again from
its start in the next attempt.

Route stage, third attempt: detailed routing
=============================================

``make gds`` from 06:37 UTC: every stage up to global routing printed
``inputs unchanged, skipped``, and the route stage (flow/route.tcl of
commit bd7104a) ran from its start. From build/rmu/9_route.log::

   [INFO RSZ-0034] Found 709 slew violations.
   [INFO RSZ-0038] Inserted 970 buffers in 503 nets.
   [INFO RSZ-0094] Found 122 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 8 buffers.
   [INFO RSZ-0051] Resized 193 instances: 28 up, 0 up match, 0 down, 165 VT
   [INFO RSZ-0032] Inserted 41 hold buffers.
   route: before detailed routing
   worst slack max 24.52
   worst slack min 8.73

These are the trial's figures. The detailed router at 8 threads
(pin access from 06:50, iteration 0 from about 06:53, end at 08:31):

=========  ==============  ===========  ==============
Iteration  Markers after   Elapsed      Peak memory
=========  ==============  ===========  ==============
0          50,937          30 min 35 s  47.3 GB
1          9,923           31 min 24 s  47.5 GB
2          7,554           23 min 04 s
3          259             11 min 05 s
4          20              1 min 14 s
5 to 7     3, 1, 1         under 1 min
8          0               17 s
whole      0               1 h 38 min   47.5 GB
=========  ==============  ===========  ==============

The peak is the machine's memory (47 GB) and took swap; nothing else
ran beside the router. check_antennas found 0 net and 0 pin
violations. The stage's transition report at TT: 0 clock pins over
60 ps and 0 other pins over 150 ps.

Post-route, clock ECO, final and GDS
====================================

From build/rmu/9_post.log (the routed database extracted; setup at SS,
hold at FF, func)::

   post: before repair, extracted
   worst slack max -72.72
   worst slack min 3.63
   post: after the clock-tree swap
   worst slack max -69.19
   worst slack min 5.48
   post: 4732 threshold swaps (clock 3846, setup 885, hold 0, slew 1), list in 9_post_swaps.txt; no cell added or moved, no wire changed
   post: after repair, extracted
   worst slack max 6.13
   worst slack min 5.48

The extraction reads setup about 97 ps below the route stage's
global-route estimate; the post-route stage's threshold swaps recover
it without moving a cell or a wire. The clock ECO found nothing to do
(build/rmu/9_clock_eco.log)::

   clock_eco: 0 clock nets with sinks over 58.0 ps at tt, worst 36.0 ps
   clock_eco: no sink over the target, 9_post.odb written unchanged as 9_clock_eco.odb

The final stage wrote the database, DEF and netlist at 08:44 UTC and the
GDS stream build/rmu/final.gds at 08:45 UTC (276 MB). ``make pictures
PICTURE_ODB=build/rmu/final.odb`` read the core_clk tree at depth 10
with 906 buffers, 2,827 clock gates, 19,668 flops and 21 macros, and
the fabric_clk tree at depth 4.

.. image:: img/run15_final_gds.png

The GDS as flow/gds.sh draws it (build/rmu/final.png).

.. image:: img/run15_units_small.png

Cells by unit on the final database (``make pictures``).

.. image:: img/run15_clock_core_small.png

The core_clk tree on the final database (``make pictures``).

First sign-off run: electrical at FF
====================================

``make signoff-a`` from 08:49 UTC (``signoff run signoff/rmu.toml -j 8
--record``; the stages printed ``inputs unchanged, skipped``). The run
ended at 10:40 UTC (routing was the last item, 6,687 s)::

   FAIL  electrical   11 of 13 items passed, 2666 s
           fail slew/func/FF: 9 pins over; worst _106313_/A2 0.152 ns (at most 0.15), _106320_/B 0.1519 ns (at most 0.15)
           fail slew/shift/FF: 9 pins over; worst _106313_/A2 0.152 ns (at most 0.15), _106320_/B 0.1519 ns (at most 0.15)
   PASS  slack        45 of 45 items passed, 2675 s
   PASS  clocks       16 of 16 items passed, 5450 s
   PASS  ir           2 of 2 items passed, 5679 s
   PASS  routing      6 of 6 items passed, 6687 s
   figures: ... power_mw=112.45 period_ns=1.25 setup_slack_ns=0.006133 hold_slack_ns=0.005478 ...
   SIGNOFF FAIL rmu (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks that ``make signoff-a`` runs after the sign-off run were
stopped, since the database was to change. Every one of the nine pins
is a load of net38336, driven by place38336 (BUFx10_ASAP7_75t_L, 20
loads: four repair buffers and 16 AO21x1 and AND2x2 inputs). The same
pin reads 148.8 ps at SS and 147.3 ps at TT in the sign-off's reports.
The kit's FF input pins are about a fifth larger than its SS pins
(BUFx6f_ASAP7_75t_L: 1.389 fF at FF, 1.159 fF at SS), and the post-route
stage judged transitions at SS alone. In a scratch session on
build/rmu/final.odb with the sign-off's parasitics, the worst load at FF
read:

====================================================  ==========
Change (trial, no wire moved)                          Worst (ps)
====================================================  ==========
as routed                                              152.0
driver to BUFx10_ASAP7_75t_SL                          150.9
driver to BUFx12f_ASAP7_75t_SL                         149.6
driver to BUFx16f_ASAP7_75t_SL                         148.3
driver to BUFx24_ASAP7_75t_SL                          147.4
driver SL and the 20 loads from L to R                 147.3
====================================================  ==========

The load's input pins are the part that a swap can reach: the kit's
slower threshold has the smaller pins (BUFx6f at FF: SL 1.446 fF, L
1.389, R 1.333), and a threshold swap keeps every wire. A larger
driver has another footprint and would need the router. Commit c448268
makes the post-route stage swap drivers at SS, TT and FF and then take
the loads of any net still within 3 ps of its limit one threshold
slower, where the setup slack through the load keeps 10 ps. Its run in
a scratch folder on build/rmu/9_route.odb::

   vt: slew: 1 drivers of data pins over their limit at ff swapped to the fastest threshold; 7 data pins over after, list in 9_post_slew_ff.rpt
   vt: slew loads pass 1 at ff: 1 nets with data pins over 147 ps, 20 loads swapped
   vt: slew loads at ff: 20 loads swapped one threshold slower; 6 data pins over 147 ps after, list in 9_post_slew_loads_ff.rpt
   post: after repair, extracted
   worst slack max 6.13
   worst slack min 5.48
   slew: ff: 0 clock pins over 60 ps, 0 other pins over 150 ps, list in 9_post_after_slew_ff.rpt

The worst pin then reads 147.35 ps at FF, 2.65 ps under the limit
rather than the 3 ps aimed at; the flow's extraction read the same
152.0 ps as the sign-off before the change. ``make gds`` ran the
post-route stage and the stages after it again from 10:41 UTC.

Stepping B's first ECO round had started on the first
build/rmu/9_clock_eco.odb (run 16 record). Its route step was killed by
the kernel at 10:25 UTC for want of memory: the detailed router, at 4
threads in its iteration 1 (15,642 markers after iteration 0), held
37.2 GB with stepping A's sign-off run and the scratch post-route
session beside it. It had stopped once on DRT-1231, at
u_pass_pipe.g2_pass[181]_reg/SE, after 22 minutes, and its retry had
cleared 72 nets. The ECO starts again on the new database.

Post-route stage of commit c448268
==================================

``make gds`` from 10:41 UTC ran the post-route stage and the stages
after it again (the earlier stages printed ``inputs unchanged,
skipped``); done at 10:58 UTC. From build/rmu/9_post.log, as in the
trial::

   vt: slew: 1 drivers of data pins over their limit at ss swapped to the fastest threshold; 0 data pins over after, list in 9_post_slew_ss.rpt
   vt: slew: 0 drivers of data pins over their limit at tt swapped to the fastest threshold; 0 data pins over after, list in 9_post_slew_tt.rpt
   vt: slew: 1 drivers of data pins over their limit at ff swapped to the fastest threshold; 7 data pins over after, list in 9_post_slew_ff.rpt
   vt: slew loads at ff: 20 loads swapped one threshold slower; 6 data pins over 147 ps after, list in 9_post_slew_loads_ff.rpt
   post: 4753 threshold swaps (clock 3846, setup 885, hold 0, slew 22), list in 9_post_swaps.txt; no cell added or moved, no wire changed
   post: after repair, extracted
   worst slack max 6.13
   worst slack min 5.48
   slew: ss: 0 clock pins over 60 ps, 0 other pins over 150 ps, list in 9_post_after_slew_ss.rpt
   slew: tt: 0 clock pins over 60 ps, 0 other pins over 150 ps, list in 9_post_after_slew_tt.rpt
   slew: ff: 0 clock pins over 60 ps, 0 other pins over 150 ps, list in 9_post_after_slew_ff.rpt

The clock ECO again found no sink over its target (worst 36.0 ps).

Second sign-off run: a stale pending row
========================================

``make signoff-a`` from 10:58 UTC. signoff/pending still held the row
rmu:electrical of the first run, and the tool reads it::

   PASS  drc          3 of 3 items passed, 1953 s
   PASS  parasitics   3 of 3 items passed, 2620 s
   FAIL  electrical   13 of 14 items passed, 2621 s
           fail pending/*: nothing fails under the pending row rmu:electrical: remove the row

Every transition item passed; the item failed on the row alone. Every
item reported up to then passed. The run was stopped at 11:42 UTC, the
row removed (commit 9973638), and ``make signoff-a`` started again at
11:42 UTC. The database is the same.

Own checks
==========

Run by hand from 11:46 UTC on the database of 10:58 UTC, beside the
third sign-off run (the same targets that ``make signoff-a`` runs after
its sign-off run)::

   targets: slvt                     4.70%        <=25%          PASS
   targets: utilization              56.37%       54.0-58.0%     PASS
   targets: placed_cells             128990       118000-136000  PASS
   targets: core_clk_insertion_ss    311.2ps      <=400ps        PASS
   targets: core_clk_skew_ss         89.6ps       <=125ps        PASS
   targets: core_clk_skew_ff         63.0ps       <=125ps        PASS
   targets: fabric_clk_insertion_ss  126.5ps      <=400ps        PASS
   targets: fabric_clk_skew_ss       45.5ps       <=100ps        PASS
   targets: fabric_clk_skew_ff       33.2ps       <=100ps        PASS
   targets: PASS
   check: PASS                       (make check-floorplan)
   check: FAIL, 1 failures           (make check-floorplan-bad, as it must)
   scan_shift: PASS                  (16 chains, 0 errors)
   four_state: PASS

Third sign-off run
==================

``make signoff-a`` from 11:42 UTC on the database of 10:58 UTC, with
stepping B's ECO route step beside it for most of the run (which made
the run slower than the first)::

   PASS  lvs          7 of 7 items passed, 915 s
   PASS  drc          3 of 3 items passed, 2281 s
   PASS  electrical   13 of 13 items passed, 3395 s
   PASS  slack        45 of 45 items passed, 3408 s
   PASS  clocks       16 of 16 items passed, 6122 s
   PASS  power        4 of 4 items passed, 6403 s
   PASS  ir           2 of 2 items passed, 6921 s
   PASS  routing      6 of 6 items passed, 7705 s
   SIGNOFF PASS rmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks that ``make signoff-a`` runs after the sign-off run are
the ones of section Own checks, on the same database.

What was not run or checked here
================================

The figures above are the flow's own STA where they are not the
sign-off's or the own checks'. The own checks inside the third ``make
signoff-a`` (after its sign-off run, to about 14:03 UTC) gave the same
verdicts as their run by hand above: ``scan_shift: PASS``, ``four_state:
PASS``, ``targets: PASS``, ``check: PASS``, and the floorplan check's
bad case ``check: FAIL, 1 failures`` (66 misplaced pins), as it must.
