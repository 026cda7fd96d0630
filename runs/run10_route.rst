==============================================================
Run 10: route stage to the router's end, SLVT clock tree
==============================================================

Run 10 reroutes run 07's global-route database (8_grt.odb, RTL ad07798,
every stage before the route unchanged and skipped on its content stamps)
with the route stage of commit d43c82e and the post-route stage of
commit 45eee17. It answers the three traces of run 09 (router markers,
scan-enable trunk, clock insertion and skew).

What changed from run 09
========================

Route stage (flow/route.tcl, commit d43c82e)
  Transition repair runs with the modes' case analysis on scan_en and
  test_mode released, so that the scan-enable trunk and the other nets
  that a constant reaches are repaired (run 09: two trunk inputs over
  150 ps). Hold repair follows it on the global-route parasitics, then
  an incremental global route. The detailed router's cap goes from
  iteration 3 to iteration 20, so that its later iterations, which work
  around the markers alone, run in the same session: a router started
  again on a routed database restarts its schedule with a whole-die pass
  (run 09 record).

Post-route stage (flow/post_route.tcl, flow/vt_swap.tcl, commit 45eee17)
  Before the timing swaps, every clock-tree buffer and gate copy goes to
  its SLVT twin (same footprint and pins, so no wire moves). The tree
  was built and balanced on LVT cells, and run 09's core_clk was 6.4 ps
  over the specification's 400 ps insertion and 0.6 ps over its 125 ps
  skew at SS.

Trials on run 09's databases
============================

Both were made before this run, with the committed scripts pointed at
copies of run 09's databases (BUILD_DIR set to a scratch folder).

Clock-tree swap, own targets check (``scripts/check_targets.tcl`` with
a case file that swaps the tree's cells, on run 09's final database,
extracted again by the script)::

   detail: exp swap BUFx12f_ASAP7_75t_L 707
   detail: exp swap BUFx16f_ASAP7_75t_L 156
   detail: exp swap BUFx24_ASAP7_75t_L 2
   detail: exp swap ICGx5_ASAP7_75t_L 2474
   targets: slvt                     3.55%        <=25%          PASS
   targets: core_clk_insertion_ss    349.3ps      <=400ps        PASS
   targets: core_clk_skew_ss         108.7ps      <=125ps        PASS
   targets: core_clk_skew_ff         84.4ps       <=125ps        PASS
   targets: fabric_clk_insertion_ss  127.3ps      <=400ps        PASS
   targets: fabric_clk_skew_ss       43.6ps       <=100ps        PASS
   targets: fabric_clk_skew_ff       30.2ps       <=100ps        PASS

Run 09 read 406.4 ps and 125.6 ps for core_clk at SS. The tree's delay
is mostly its cells', so the swap shortens every branch in about the same
ratio, and the spread with it.

Post-route stage with the swap, on run 07's routed database and its
extraction (the databases of run 09)::

   post: before repair, extracted
   worst slack max -4.79
   worst slack min -0.27
   vt: clock: 3339 clock-tree cells swapped to the fastest threshold
   post: after the clock-tree swap
   worst slack max 2.86
   worst slack min 2.71
   post: 3370 threshold swaps (clock 3339, setup 23, hold 6, slew 2), ...
   post: after repair, extracted
   worst slack max 6.65
   worst slack min 5.14

Clock-pin transition at TT on the same extraction (``scripts/
clock_pin_slews.tcl``, one corner loaded): 15 of 24,384 clock pins over
60 ps before and after the swap, worst 129.9 ps before and 131.0 ps
after, all on three nets (``clknet_leaf_199_core_clk``,
``clknet_leaf_591_core_clk`` and a branch net's buffer inputs). These
edges are set by the wires, not by the drivers, so the swap does not
change them.

Clock wire layers
=================

``make clock-guides`` (scripts/clock_guide_layers.tcl, commit 2cb9a2a)
counts the global-route guides of the clock nets by layer. On run 09's
global-route database::

   guides: clock layers 4 to 7, signal layers 2 to 7 (routing levels)
   guides: leaf  clock nets 3135
   guides: leaf  M1   25758 boxes
   guides: leaf  M2   38578 boxes
   guides: leaf  M3   25239 boxes
   guides: leaf  M4    8007 boxes
   guides: leaf  M5    1452 boxes
   guides: leaf  M6      73 boxes
   guides: other clock nets 206
   guides: other M1    1075 boxes
   guides: other M2    1075 boxes
   guides: other M3    1075 boxes
   guides: other M4    2445 boxes
   guides: other M5    1031 boxes
   guides: other M6      44 boxes

The non-leaf nets (trunk and branches) keep to M4 and up, apart from one
guide box on each of M1 to M3 for each pin's via stack. The leaf nets,
which drive the flops and gate copies, are routed mostly on M2 and M3:
the global router gives the clock layer range only to clock nets that
drive no register. The tree stage sizes the leaves for M5 wire
(``set_wire_rc -clock -layer M5``), so a leaf whose routed wire runs long
on M3 misses the 60 ps clock-pin limit at TT. The fix is in the tree
stage (leaf estimates for M2 and M3) and needs a new tree and route; it
was not made in this run.

Route stage
===========

``make gds`` at commit 2cb9a2a (the route stage of d43c82e; the stages
synth to 8_grt printed ``inputs unchanged, skipped``), 02:40 to 06:17
UTC, with the detailed router at 8 threads. From build/rmu/9_route.log:

::

   [INFO RSZ-0034] Found 590 slew violations.
   [INFO RSZ-0039] Resized 330 instances.
   [INFO RSZ-0038] Inserted 800 buffers in 402 nets.
   [INFO RSZ-0046] Found 22 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 18 hold buffers.
   route: before detailed routing
   worst slack max 20.50
   worst slack min 10.01

.. list-table:: Detailed router, markers after each iteration
   :header-rows: 1
   :widths: 20 20 20 40

   * - Iteration
     - Run 10
     - Run 07
     - Run 10 time
   * - 0
     - 38,200
     - 48,920
     - 51 min
   * - 1
     - 8,667
     - 9,322
     - 52 min
   * - 2
     - 6,745
     - 6,822
     - 39 min
   * - 3
     - 204
     - 182 (cap)
     - 19 min
   * - 4
     - 10
     - n/a
     - 2 min
   * - 5 to 20
     - 2
     - n/a
     - 7 to 54 s each

The router's peak was 46.2 GB (iteration 0 and 1), its whole run 2 h
48 min. The antenna check found 0 net and 0 pin violations. The two
markers that the last sixteen iterations could not clear
(build/rmu/9_route_drc.rpt)::

   violation type: Metal Spacing
     srcs: inst:u_dc_array.gen_data\[0\].u_data_ram.u_macro net:u_dc_array.gen_data\[1\].u_data_ram.rdata\[0\]
     bbox = (93.1600, 43.1040) - (93.1840, 43.1520) on Layer M4
   violation type: Metal Spacing
     srcs: inst:u_dc_array.gen_data\[2\].u_data_ram.u_macro net:u_dc_array.gen_data\[3\].u_data_ram.rdata\[0\]
     bbox = (109.1880, 43.1040) - (109.2120, 43.1520) on Layer M4

Both sit where a data SRAM abuts the one below it: the floorplan stacks
each pair of ``fakeram_256x64`` macros with no gap (flow/floorplan.tcl,
``dc_data_h`` 42.0 um, the macro's height), gen_data[0] at y = 1.104 to
43.104 um and gen_data[1] from 43.104 um. The upper macro's lowest pin
(``rdata[0]``) lies 0.048 um above its edge, within M4 spacing of the
lower macro's M4 obstruction, so no route to that pin can clear it.
Run 09's sign-off routing item read the first of the two among its 161
markers (``Metal Spacing/M4 ... at 93.172 43.128 um``). The fix is a gap
of at least one row between the stacked macros, which moves the floorplan
and needs a rebuild from it; it was not made in this run.

Post-route stage
================

From build/rmu/9_post.log (extraction of the routed database in its own
stage, then the post-route stage of commit 45eee17)::

   post: before repair, extracted
   worst slack max -3.39
   worst slack min 3.69
   tns max -12.14
   post: after the clock-tree swap
   worst slack max 1.09
   worst slack min 5.19
   post: 3362 threshold swaps (clock 3339, setup 22, hold 0, slew 1), ...
   post: after repair, extracted
   worst slack max 10.50
   worst slack min 5.19
   tns max 0.00
   tns min 0.00

The flow's worst data-pin transition at SS with the modes' case analysis
is 139.0 ps (``place36029/A``), and its count of pins over 150 ps is 0.
The final stage (fill) and the GDS stage followed; the GDS picture:

.. image:: img/run10_final_gds.png

Own targets
===========

``make check-targets`` on run 10's final database (extracted again by the
script, both corners)::

   targets: slvt                     3.49%        <=25%          PASS
   targets: utilization              55.92%       54.0-58.0%     PASS
   targets: placed_cells             126342       118000-136000  PASS
   targets: core_clk_insertion_ss    350.0ps      <=400ps        PASS
   targets: core_clk_skew_ss         110.6ps      <=125ps        PASS
   targets: core_clk_skew_ff         85.8ps       <=125ps        PASS
   targets: fabric_clk_insertion_ss  126.7ps      <=400ps        PASS
   targets: fabric_clk_skew_ss       42.6ps       <=100ps        PASS
   targets: fabric_clk_skew_ff       29.2ps       <=100ps        PASS
   targets: PASS

Against run 09: core_clk insertion 406.4 -> 350.0 ps and skew 125.6 ->
110.6 ps at SS. The placed count rose by 789; the route stage added 818
buffers (800 for transition, 18 for hold), and the difference of 29 was
not traced.

The cells by unit on run 10's final database (``make pictures``) and the
core clock tree:

.. image:: img/run10_units_small.png

.. image:: img/run10_clock_core_small.png

Sign-off run of stepping A
==========================

``make signoff-a SIGNOFF_A_JOBS=12`` (the sign-off tool with ``--record``
and then the own checks), started at 06:17 UTC on run 10's final
database, beside stepping B's ECO. Items as the tool printed them while
the run went on (build/signoff/rmu; seconds from the run's start)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  bench        16 of 16 items passed, 151 s
   PASS  coverage     3 of 3 items passed, 340 s
   PASS  equiv        6 of 6 items passed, 347 s
   PASS  grid         7 of 7 items passed, 697 s
   FAIL  lvs          7 of 8 items passed, 1075 s
           fail pending/*: nothing fails under the pending row rmu:lvs: remove the row
   PASS  crossings    6 of 6 items passed, 1324 s
   PASS  placement    4 of 4 items passed, 1354 s
   PASS  gatesim      24 of 24 items passed, 1489 s
   PASS  rtl          6 of 6 items passed, 1699 s
   PASS  mutants      2 of 2 items passed, 1775 s
   FAIL  drc          3 of 4 items passed, 1855 s
           fail pending/*: nothing fails under the pending row rmu:drc: remove the row
   PASS  power        4 of 4 items passed, 3579 s
   FAIL  electrical   13 of 14 items passed, 3956 s
           fail pending/*: nothing fails under the pending row rmu:electrical: remove the row
   PASS  parasitics   3 of 3 items passed, 3960 s
   PASS  slack        45 of 45 items passed, 3968 s
   PASS  corners      11 of 11 items passed, 3970 s

lvs, drc and electrical fail only on their own pending rows, which
signoff/pending carried from run 09: their checks found nothing, so the
rows go (run 09: 16 shorts, 6 M4 bends, two scan-enable trunk inputs at
173.3 and 164.7 ps). drc ran its deck on 116 of the die's 578 windows, as
in run 09. The worst slacks in the tool's timing reports
(build/signoff/rmu/timing/MODE/CORNER/setup.rpt and hold.rpt):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Run 09
   * - func
     - SS
     - +10.5
     - +23.3
     - setup +7.3
   * - func
     - TT
     - +201.0
     - +12.5
     -
   * - func
     - FF
     - +272.9
     - +5.2
     - hold +5.0
   * - shift
     - SS
     - +450.1
     - +23.3
     -
   * - shift
     - TT
     - +696.2
     - +12.5
     -
   * - shift
     - FF
     - +831.8
     - +5.2
     -

Later items of the same run::

   PASS  exceptions   3 of 3 items passed, 7586 s
   PASS  constrained  19 of 19 items passed, 7586 s
   PASS  sdc          23 of 23 items passed, 7588 s
   PASS  ir           2 of 2 items passed, 8354 s
   PASS  macros       15 of 15 items passed, 8355 s
   OPEN  clocks       14 of 16 items passed, 7587 s
           fail slew/func/TT: 127.71 ps (at most 60), gen_bank[2].u_tlb_bank.tl_set[0]_reg/CLK; 5 of 20644 pins over [open: ...]
           fail slew/shift/TT: 127.71 ps (at most 60), gen_bank[2].u_tlb_bank.tl_set[0]_reg/CLK; 5 of 20644 pins over [open: ...]

clocks is open on its pending row: 5 of 20,644 clock pins over 60 ps at
TT, worst 127.71 ps on leaf 199 (run 09: 129.47 ps, the same 5 pins).
The tool counts register and gate clock pins; the flow's reading above
counts the leaf-buffer inputs of the branch net too.

The run ended at 09:08 UTC (10,210 s)::

   OPEN  routing      5 of 6 items passed, 10210 s
           fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt:
           inst:u_dc_array.gen_data[0].u_data_ram.u_macro and u_dc_array.gen_data[1].u_data_ram.rdata[0] at 93.172 43.128 um,
           inst:u_dc_array.gen_data[2].u_data_ram.u_macro and u_dc_array.gen_data[3].u_data_ram.rdata[0] at 109.200 43.128 um [open: ...]
   SIGNOFF FAIL rmu (not signed off): 23 passed; failed: drc, lvs, electrical;
   open: routing, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off's routing item reads exactly the router's two markers (run
09: 161). drc, lvs and electrical failed only on the run 09 rows that
signoff/pending still held when the run started; with those rows gone,
the misses of run 10 are routing (2 markers, fixed in the floorplan of
commit 268a413, not yet built) and clocks (5 pins at TT, tree-stage
split of commit c1c0260, not yet built). ``--record`` renewed stepping
A's rows of runs/signoff.csv: power 110.39 mW (run 09: 108.39; leakage
3.06 mW), setup slack 0.010498 ns, hold slack 0.005187 ns, cell area
19,880.9 um2, wire 1,129,931 um; from report.json: IR drop 0.744%,
clock latency 266.2 ps and skew 101.3 ps (the tool's own measures),
port skew 58.6 ps, 126,342 placed cells, utilisation 55.92%.

While the routing item ran, ``drt::check_drc`` on a 20 x 20 um box of
the routed database (outside the repository, one thread) listed 9
markers on router patches (for example an M3 Min Width on a 0.018 x
0.009 um patch above a VIA34 of net ``_008861_`` at (17.217, 59.820)),
and the routing item's partial tiles listed tens each; the item's final
list holds only the two macro markers. Whether the patch markers are
real was not settled here.

The target's own checks were run by hand beside the tool (the target's
shell was stopped, and the tool's process left running, so that a
floorplan change committed meanwhile could not make ``check-floorplan``
rebuild the placed database under it): ``make scan-shift-sim``
``scan_shift: PASS`` (16 chains), ``make four-state-sim`` ``four_state:
PASS``, ``make check-floorplan`` ``check: PASS``, ``make
check-floorplan-bad`` ``check: FAIL, 1 failures`` (as it must), and
``make check-targets`` PASS (above).

Clock pins at TT (the flow's reading)
=====================================

``make clock-slews CLOCK_SLEWS_ODB=final.odb
CLOCK_SLEWS_PARASITICS=build/rmu/9_post_before.spef`` (the route's
extraction, TT alone)::

   clock-slews: tt: 15 of 24384 clock pins over 60 ps, worst 128.2 ps at
   u_pass_pipe.u_de.u_gate.u_icg_clone_42/CLK (clknet_leaf_199_core_clk)

The 15 pins are on the same three nets as in run 09's trial:
``clknet_leaf_199_core_clk`` (6 pins, 122.7 to 128.2 ps),
``clknet_leaf_591_core_clk`` (5 pins, 79.1 to 80.9 ps) and
``clknet_6_33__leaf_core_clk_split1_1`` (4 leaf-buffer inputs, 91.5 to
98.1 ps). Each of them straddles a macro:

- leaf 199: driver at (202.2, 118.0) with five loads beside it, and six
  loads at x = 177.4 to 180.0 um, on the other side of the TLB macro
  ``gen_bank[0].u_tlb_bank.u_way1_ram`` (x 183.3 to 200.1, y 110.7 to
  132.3 um). Its guides run from the west group north along M3 to
  y = 148.2 um, round the macro's north end and back: the macro blocks M1
  to M4, and leaf nets are routed from M2 (see Clock wire layers).
- leaf 591: driver at (128.0, 32.7) with nine loads, and five loads at
  x = 103.7 to 105.8 um, west of the data SRAM column at x 109.2 to
  125.9 um.
- the branch net 6_33: driver at (202.2, 48.1), its four leaf buffers at
  x = 175.0 to 180.2 um, west of ``gen_bank[3].u_tlb_bank.u_way1_ram``
  (x 183.3 to 200.1, y 34.0 to 55.6 um).

The tree stage's sink clusters (12 sinks within 25 um) and its net split
(flow/split_clock_nets.tcl) measure distance on placement estimates,
which do not see macros. A net whose loads lie on both sides of a macro
needs the far group on a copy of its driver on that side. This is not
made yet; it belongs in the tree stage and needs a new tree and route.

Stepping B on run 10
====================

``make eco`` (eco/, unchanged since release 1.0) ran on run 10's
post-route database beside stepping A's sign-off run, 06:17 to 07:09 UTC.
From its stage logs (the flow's STA on OpenROAD's extraction, B's
constraints with 10 ps hold uncertainty and the 110 ps data limit)::

   measure: func  ss data slew over  1439 worst  145.3 ps, clock slew over     6 worst  128.8 ps, hold failing     0 worst    18.3 ps ..., setup failing     0 worst    10.5 ps
   measure: func  ff data slew over   114 worst  139.1 ps, clock slew over     6 worst  133.0 ps, hold failing     0 worst     0.2 ps ...
   slew: 0 added, 286 resized, 0 moved
   route: no net to route; the router was not run
   setup: func ss worst    11.7 ps (stepping A    10.5 ps),     0 endpoints failing (stepping A     0), PASS
   report: func  ss data slew over   392 worst  145.3 ps, ...
   report: func  tt data slew over    91 worst  139.0 ps, ...
   report: func  ff data slew over   104 worst  139.1 ps, ..., hold failing     0 worst     0.2 ps ...
   report: shift ff data slew over   104 worst  139.1 ps, ..., hold failing     0 worst     3.2 ps ...

``make check-eco``::

   eco: touched      286 0.21%              <=4.0%     PASS
   eco: hold_area    2.74%                  <=10.0%    PASS (ECO's own 0.00%)
   eco: fixed        0                      0          PASS (of 24004 macros, flops and clock cells, 1113 ports)
   eco: PASS

``make scan-shift-sim-b``: ``scan_shift: PASS``; ``make
four-state-sim-b``: ``four_state: PASS``.

Against run 09, stepping A now starts with half as many data pins over
B's 110 ps (1,439 against 2,975; the route stage's transition repair
reached the nets under case analysis), but the threshold swaps, which
keep every wire, leave 392 (run 09: 284), worst 145.3 ps. Those drivers
are already on the fastest threshold, so the rest need larger or added
cells and the router on the routed database, which the ECO does not do
yet. B's hold stays above zero under its 10 ps uncertainty (+0.2 ps at
FF, func) with no hold cell. Stepping B's sign-off run was not made on
run 10, because the session had no room for its four hours after
stepping A's; its row in runs/signoff.csv stays run 09's.

Changes made from this run's findings
=====================================

Both are committed after run 10 and were not built through routing in
this run, so ``make`` at the head rebuilds from the floorplan stage.

- Floorplan (commit 268a413): the two data SRAMs of each
  descriptor-cache column stand one row apart (upper macros at y =
  43.392 um, gap 0.288 um). Built to the power grid in a scratch folder;
  the stage passed and the macros sit where intended.
- Tree stage (commit c1c0260, ``split_macro_straddles`` in
  flow/split_clock_nets.tcl): a clock net below the trunk whose loads lie
  behind a macro (the macro, grown by 1 um, spans the whole box between
  the driver and the load across the line that joins them) gets a copy
  of its driver at the centre of those loads. Run on run 07's
  global-route database in a scratch session, it split 46 nets with 47
  copies, leaf 199, leaf 591 and the branch net 6_33 among them, and the
  placement legalized. The trunk nets are left alone: they run on M4 to
  M7 over the macros. Whether the split clears the TT clock pins can
  only be read after routing and extraction (the global-route estimate
  of ``make clock-slews`` routes afresh and did not show leaf 199 in
  run 07).

Next build (started)
====================

``make grt BUILD_DIR=build/next`` was started at 07:45 UTC in a separate
worktree at the head's flow (commits 268a413 and c1c0260), so that the
next route can start from its global-route database. By 09:25 UTC the
floorplan, power grid, placement, scan, tree and shift stages had
finished (tree stage: the macro split took 33 nets with 35 copies after
the branch split's 37 nets and 70 copies; after repair, setup +9.26 ps
and hold +5.23 ps on placement estimates, 0 clock pins over 60 ps at TT
in the stage's report) and the global-route stage was running. Its
stage databases carry content stamps, so a later build in build/rmu can
take them over unchanged.

What was not checked
====================

- Stepping B's sign-off run was not made on run 10. B's pending rows for
  routing and clocks carry A's run 10 figures, since B keeps A's wires
  and clock tree (its ECO swapped 286 data drivers' thresholds and routed
  nothing); B's drc and lvs rows were removed on the same ground (A's
  drc and lvs of run 10 found nothing on those wires), which B's own
  sign-off has not confirmed. B's sign-off hold at 10 ps uncertainty was
  read only by the flow (+0.2 ps at FF).
- The hand-off views (``make views``) were not built for run 10;
  doc/integration.rst keeps run 09's pin map, clock arcs and IR drop.
- drc ran its deck on 116 of the die's 578 windows, as the tool draws
  them; the other windows were not checked.
- The own checks of the ``signoff-a`` target were run by hand, one by
  one, not by the target (see above); ``make signoff`` was not run from
  a clean checkout for run 10.
- The floorplan gap (commit 268a413) and the tree-stage macro split
  (commit c1c0260) are not routed: whether they clear the two router
  markers and the TT clock pins is not known.
- Whether the router patch markers that ``drt::check_drc`` listed in a
  probe box, and that the routing item's final list does not hold, are
  real was not settled.
- The leaf sizing for M2 and M3 wire (specification, section 9.3) was
  not derived.
