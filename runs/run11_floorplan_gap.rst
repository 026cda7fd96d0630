==================================================================
Run 11: SRAM gap and macro-straddle split, rebuilt from floorplan
==================================================================

Run 11 rebuilds stepping A from the floorplan stage (RTL ad07798,
synthesis unchanged and skipped on its content stamp) with the flow of
commits 268a413 and c1c0260, the two fixes that run 10's findings gave:

Floorplan (flow/floorplan.tcl, commit 268a413)
  The two data SRAMs of each descriptor-cache column stand one row apart
  (upper macros at y = 43.392 um, gap 0.288 um). Abutted, as in run 10,
  the upper macro's lowest pin lay within the wide-M4 spacing of the
  lower macro's obstruction: the router's last 2 markers.

Tree stage (flow/split_clock_nets.tcl, ``split_macro_straddles``, commit c1c0260)
  A clock net below the trunk whose loads lie behind a macro gets a copy
  of its driver on their side. Run 10's clock pins over 60 ps at TT all
  sat on three such nets, whose wire went round a macro's end on M2 and
  M3.

Every other flow file is as in run 10 (route stage of d43c82e,
post-route stage of 45eee17).

How the run was made
====================

The stages ran with ``make gds BUILD_DIR=build/next`` in a separate
worktree at main's flow (the flow files equal those of commit d7f2ff9),
so that main could change while the stages ran. Floorplan to the shift
stage ran 07:42 to 09:00 UTC, the global-route stage 09:37 to 10:49 (a
first attempt ended with the previous session), the route stage 10:49
to 13:56, post-route, final and GDS to 14:14. The folder was then copied
to build/rmu. The stages' content stamps hash the input paths as well as
their contents, so the copied stamps did not match build/rmu: ``make
gds`` in main ran the floorplan and power-grid stages again (the
power-grid database came out byte for byte the same) and was stopped in
placement. The build/next databases were put back and the stamps written
again for build/rmu's paths by a helper that runs each stage's stamp
computation without its command (outside the repository); ``make gds``
then skipped every stage.

Tree and global-route stages
============================

From build/rmu/7_cts.log and build/rmu/8_grt.log (placement estimates
in the tree stage, global-route estimates after it):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Reading
     - Run 11
     - Run 10 (run 07's stages)
   * - Branch split (nets, copies)
     - 37, 70
     - as run 07
   * - Macro-straddle split (nets, copies)
     - 33, 35
     - none
   * - Tree stage after repair, setup / hold
     - +9.26 ps / +5.23 ps
     - see run 07
   * - Global-route stage after repair, setup / hold
     - +18.21 ps / +9.35 ps
     - see run 07
   * - Clock pins over 60 ps at TT, stage report
     - 0
     - 0

Route stage
===========

From build/rmu/9_route.log::

   [INFO RSZ-0034] Found 535 slew violations.
   [INFO RSZ-0039] Resized 320 instances.
   [INFO RSZ-0038] Inserted 760 buffers in 378 nets.
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   route: before detailed routing
   worst slack max 3.66
   worst slack min 10.00

.. list-table:: Detailed router, markers after each iteration
   :header-rows: 1
   :widths: 20 20 20 40

   * - Iteration
     - Run 11
     - Run 10
     - Run 11 time
   * - 0
     - 50,309
     - 51,123
     - 51 min
   * - 1
     - 9,301
     - 9,501
     - 54 min
   * - 2
     - 7,116
     - 7,288
     - 41 min
   * - 3
     - 241
     - 215
     - 19 min
   * - 4
     - 2
     - 10
     - 2 min
   * - 5
     - 0
     - 2 (to iteration 20)
     - 2 s

(The counts are the router's DRT-0199 lines after each iteration; run
10's record gave the counts at the end of each iteration's progress
lines, 38,200 / 8,667 / 6,745 / 204, for the same iterations.)

The router ended with **0 markers** after six iterations, 2 h 47 min,
peak 45.6 GB at 8 threads. The antenna check found 0 net and 0 pin
violations. The gap between the stacked data SRAMs removed the two
markers that run 10's router had kept through sixteen iterations.

Post-route stage
================

From build/rmu/9_post.log (extraction of the routed database, then
the post-route stage)::

   post: before repair, extracted
   worst slack max -16.99
   worst slack min 4.51
   tns max -175.92
   post: after the clock-tree swap
   worst slack max -17.00
   worst slack min 6.26
   post: 3401 threshold swaps (clock 3280, setup 121, hold 0, slew 0), ...
   post: after repair, extracted
   worst slack max 10.03
   worst slack min 6.26
   tns max 0.00
   tns min 0.00

Setup read +3.66 ps before detailed routing and -16.99 ps extracted
(run 10: +20.50 and -3.39 ps). The 19 failing endpoints are the line
slots' ``fwd_ppn[5]`` (17 slots) and ``fwd_ppn[10]`` registers and one
``el_req_addr`` bit (the twenty worst in the log); their paths were not
compared net by net with the global-route estimate in this run. The
threshold swaps (121 for setup) brought setup to +10.03 ps at SS and hold
to +6.26 ps at FF. The worst data-pin transition in the post-route log
(SS) is 129.5 ps (limit 150).

The GDS picture (build/rmu/final.png, written by the GDS stage):

.. image:: img/run11_final_gds.png

Own checks
==========

``make check-targets`` on run 11's final database::

   targets: slvt                     3.36%        <=25%          PASS
   targets: utilization              55.76%       54.0-58.0%     PASS
   targets: placed_cells             125800       118000-136000  PASS
   targets: core_clk_insertion_ss    335.8ps      <=400ps        PASS
   targets: core_clk_skew_ss         97.8ps       <=125ps        PASS
   targets: core_clk_skew_ff         78.7ps       <=125ps        PASS
   targets: fabric_clk_insertion_ss  131.9ps      <=400ps        PASS
   targets: fabric_clk_skew_ss       40.7ps       <=100ps        PASS
   targets: fabric_clk_skew_ff       25.9ps       <=100ps        PASS
   targets: PASS

Against run 10: core_clk insertion 350.0 -> 335.8 ps and skew 110.6 ->
97.8 ps at SS. ``make check-floorplan`` passes on the new floorplan, and
``make check-floorplan-bad`` fails on its case (66 misplaced pins), as
it must.

The cells by unit on run 11's final database (``make pictures``; the
data SRAMs D0 to D3 now stand one row apart) and the core clock tree
(857 buffers, 19,668 flops, 2,310 gate copies, 21 macro clock pins):

.. image:: img/run11_units_small.png

.. image:: img/run11_clock_core_small.png

Clock pins at TT (the flow's reading)
=====================================

``make clock-slews CLOCK_SLEWS_ODB=final.odb
CLOCK_SLEWS_PARASITICS=build/rmu/9_post_before.spef`` (TT alone, the
routed extraction)::

   clock-slews: tt: 5 of 24329 clock pins over 60 ps, worst 63.3 ps at
   u_line_slots.gen_slot\[8\].u_gate.u_icg_clone_33/CLK (clknet_leaf_453_core_clk)

Run 10 by the same reading: 15 pins on three nets, worst 128.2 ps. The
three straddling nets are gone; the five pins left sit on two leaves:

- ``clknet_leaf_453_core_clk`` (driver at 177.8, 84.0 um): 13 loads
  within 7 um and one gate copy (gen_slot[8]) 26 um east, at 63.3 ps;
  the net carries 14.4 fF of wire and a 5.1 to 7.2 fF dummy load
  (``CKINVDCx12``) from the tree builder's balancing.
- ``clknet_leaf_475_core_clk`` (driver at 249.6, 80.2 um): four loads
  (three gate copies and a flop) 22 to 26 um east of the driver at 61.7
  to 62.4 ps; 8.4 fF of wire, a ``CKINVDCx14`` dummy load (5.8 to
  8.4 fF), and a 57.7 ps edge at the leaf buffer's input.

Both are leaves of gate copies with a path of 22 to 26 um, against the
13 um that specification section 9.3 derives for such a leaf on M2 and
M3; the cluster diameter (25 um) does not bound them.

Clock ECO on the routed database (started)
==========================================

``make clock-eco`` (flow/clock_eco.tcl, commit 6cf4cc9) reads 9_post.odb
with the routed extraction at TT alone and splits each clock net whose
sinks (flops, gate copies, macros; not tree-buffer inputs) read over
58 ps. On run 11, run by hand with ``CLOCK_ECO_NO_ROUTE=1`` (the stage's
switch that stops before the detailed router)::

   clock_eco: 2 clock nets with sinks over 58.0 ps at tt, worst 63.3 ps
   clock_eco: clknet_leaf_453_core_clk: 1 of 14 loads to clkbuf_leaf_453_core_clk_eco (sinks over: 63.3 ps)
   clock_eco: clknet_leaf_475_core_clk: 4 of 14 loads to clkbuf_leaf_475_core_clk_eco (sinks over: 62.4, 61.7, 61.8, 62.1 ps)
   clock_eco: clkbuf_leaf_453_core_clk_eco placed at 204.552 88.830 um
   clock_eco: clkbuf_leaf_475_core_clk_eco placed at 272.592 85.050 um

Legalization with every other cell locked moved the two copies by 2.4 um
at most, and the incremental global route of the changed nets finished.
The detailed router was not run: with the sign-off run holding the
machine, its whole-die first pass (see stepping B below) did not fit
beside it. A first trial with a 55 ps target also took branch nets
(buffer inputs at 55.6 to 58.5 ps), which is why the stage looks at
sinks alone.

Stepping B on run 11
====================

``make eco-legal eco-measure`` with the slew stage of commit 2272828
(after the threshold swaps, drivers of data pins over 100 ps at SS get
the next larger cell of their function and threshold; kept drivers and
the largest ones get a buffer), two threads, beside the sign-off run.
Stepping A's database against B's limits (eco_2_measure_func.rpt)::

   measure: func  ss data slew over  1229 worst  145.1 ps, ... hold failing 0 worst 21.3 ps, setup ... worst 10.0 ps
   measure: func  tt data slew over   145 worst  129.5 ps, ... hold failing 0 worst  4.5 ps
   measure: func  ff data slew over   138 worst  131.3 ps, ... hold failing 1 worst -4.5 ps

The ECO's steps (eco_3_slew.log to eco_6_legal.log)::

   slew: func  ss data slew over   430 worst  134.4 ps   (after the threshold swaps)
   slew: pass 1: 1004 drivers over 100 ps, 1004 changed
   slew: pass 2: 79 drivers over 100 ps, 79 changed
   slew: pass 3: 33 drivers over 100 ps, 33 changed
   slew: pass 4: 21 drivers over 100 ps, 21 changed
   slew: 877 drivers resized, 260 buffers added; 20 data pins over 110 ps at ss on the old wires
   hold_func: func  ff ... hold failing 2 worst -4.5 ps -> 0 failing, worst 1.3 ps (4 threshold swaps)
   hold_shift: shift ff ... hold failing 0 worst 1.3 ps
   legal: 1014 changed instances free, 133438 locked ... 593 moved (max 7.7 um)

The timer reads the resized drivers' nets on their old extraction and
the new buffers' nets with pin capacitance alone until the router has
laid them, so the 20 pins (worst 123.3 ps) and the FF count that the
hold steps print (47 over 110 ps, worst 125.6 ps) are estimates. The
route stage (``make eco-route``) was not run on run 11: in a trial on run
10's database this session (2,271 nets, 4 threads) the router spent 29
minutes in pin access and stood at 10% of its first iteration, 0
violations, after 5.5 minutes at 18.3 GB, a pace of about an hour for
the whole-die first iteration; it was stopped there to free memory for
run 11's route stage. Stepping B therefore has no routed database on
run 11, and its sign-off was not run.

With eight passes in place of four (commit after this record's B
section; run in a scratch copy of the B folder, build/rmu_b_p8, on the
same inputs), the passes changed 1004, 79, 33, 21, 15, 9, 7 and 4
drivers, and the stage ended with 0 data pins over 110 ps at SS on the
old-wire reading (903 resizes, 269 buffers; 269 added and 835 resized
instances in its list). build/rmu_b still holds the four-pass result.

Sign-off run of stepping A (ended)
==================================

The tool's summary lines of run 11's whole sign-off run of stepping A
(`signoff run signoff/rmu.toml -j 13 --record`, started 14:20 UTC),
copied from its console output when the run ended at 17:05 UTC, without
further reading::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 56 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  structure    7 of 7 items passed, 107 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 324 s
   PASS  coverage     3 of 3 items passed, 347 s
   PASS  lvs          7 of 7 items passed, 951 s
   PASS  gatesim      24 of 24 items passed, 1333 s
   PASS  rtl          6 of 6 items passed, 1384 s
   PASS  mutants      2 of 2 items passed, 1578 s
   PASS  grid         7 of 7 items passed, 1738 s
   PASS  drc          3 of 3 items passed, 1806 s
   PASS  placement    4 of 4 items passed, 2477 s
   PASS  crossings    6 of 6 items passed, 2578 s
   PASS  power        4 of 4 items passed, 3689 s
   PASS  electrical   13 of 13 items passed, 4164 s
   PASS  parasitics   3 of 3 items passed, 4172 s
   PASS  slack        45 of 45 items passed, 4181 s
   PASS  corners      11 of 11 items passed, 4184 s
   PASS  exceptions   3 of 3 items passed, 8101 s
   PASS  constrained  19 of 19 items passed, 8103 s
   OPEN  clocks       14 of 16 items passed, 8103 s
   PASS  sdc          23 of 23 items passed, 8104 s
   PASS  macros       15 of 15 items passed, 8300 s
   PASS  ir           2 of 2 items passed, 9123 s
   FAIL  routing      6 of 7 items passed, 9873 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rmu (not signed off): 26 passed; failed: routing; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Reading of the run: every item but two passed. routing failed on one
line alone, ``fail pending/*: nothing fails under the pending row
rmu:routing: remove the row``: the run read signoff/pending at its start,
when the row was still there (it was removed at commit 3fa9e9e, after
the start), and its own checks of the routed layout found nothing
(figures: router_violations 0, drc_violations 0). clocks is open on one
pin in both modes: 62.089 ps at TT at gen_bank[3].u_tlb_bank.tl_key[2]_reg/CLK
(1 of 20,644; the tool counts register and macro clock pins, not the
gate copies' clock inputs that the flow's reading adds). Figures from
build/signoff/rmu/report.json: power 110.30 mW (leakage 3.06 mW), IR drop
0.75% (5.2 mV), setup +10.0 ps (SS func), hold +0.6 ps (FF, both modes,
scan_in[7] into u_miss_table.entry_page[284]_reg/SI), clock latency
269.2 ps and skew 88.9 ps (SS), port skew 46.8 ps, 125,800 placed cells.

What was not checked in run 11
==============================

- The clock ECO (``make clock-eco``) ran only to its incremental global
  route; the detailed router, extraction and sign-off of the split leaves
  were not run.
- Stepping B was not routed (``make eco-route``), so there is no B
  extraction, ``make check-eco``, B simulation or B sign-off on run 11.
- The hand-off views (``make views``) were not built for run 11;
  doc/integration.rst keeps run 09's figures.
- drc ran its deck on 116 of the die's 578 windows, as the tool draws them.
- ``make signoff`` was not run from a clean checkout for run 11.
