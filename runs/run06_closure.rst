======================================================
Run 06: east pins, clock leaves by budget, post-route
======================================================

Run 06 takes the frozen RTL (commit ad07798) through the flow of commit
0793bde (flow changes of commit 65c20d9, post-route stage of commit
0793bde) from synthesis to the GDS, and through the whole sign-off run.
It answers run 05's record class by class:

* East edge: the ports of the east edge spread over the whole edge on M4
  and M6 (``place_pins -min_distance 0.288 -corner_avoidance 2.0``; pins at
  y = 2 to 164 um on M4 and 2 to 142 um on M6), with a soft placement
  blockage 3 um wide along that edge. A hard blockage stopped the detailed
  placer (DPL-0033).
* Clock leaves: gate copies of at most 10 registers in 30 um (ICGx5) and
  BUFx12f leaf buffers of at most 12 sinks in 25 um, from the 60 ps budget
  at TT (specification, section 9.3). The typical corner is loaded in the
  tree, route and post-route stages, and each writes a TT transition report.
* Routing: per-layer global-route adjustments (M2 0.45, M3 0.35, M4 0.25,
  M5 to M7 0.15) from run 05's first-iteration markers (46,000 on M2,
  19,000 on M3, 8,000 on M4, under 1,000 above); detailed routing pinned at
  8 threads with jemalloc.
* Setup: 25 ps of setup margin in the tree and global-route repairs, and a
  post-route stage that extracts the routed database, repairs setup by
  sizing and hold by delay cells, and routes the changed nets again.
* Hold in shift: a stage after the tree (``7_shift``) repairs hold in the
  shift constraints.

The flow ran at 8 threads throughout. Every figure below is from the logs
of this run in build/rmu/ unless a line names another source.

Stages
======

Slack is at the slow corner (setup) and the fast corner (hold) in
``func``: on placement estimates up to the tree, on global-route estimates
after it.

.. list-table::
   :header-rows: 1
   :widths: 26 13 13 13 35

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Notes
   * - Placed, ideal clocks
     - +30.1 ps
     - 0
     - -3.9 ps
     - 115,050 cells, cell area 17,881 um2, utilization 52.21%, SLVT 0.15%
   * - Tree, before repair
     - -55.2 ps
     - 
     - -90.9 ps
     - 372 gates, 2,102 copies (at most 10 registers and 30 um each); 803
       buffers on 104 enable nets
   * - Tree, after repair
     - +29.6 ps
     - 0
     - +7.0 ps
     - 37 hold buffers (run 05: 5,009); core_clk latency 154.6 to 409.5 ps
       at SS, setup skew 169.7 ps with 40 ps of uncertainty
   * - Shift hold
     - 
     - 
     - +10.1 ps (shift)
     - -207.7 ps in shift before repair; 22 hold buffers
   * - Global route, before repair
     - -40.0 ps
     - -0.78 ns
     - -20.5 ps
     - no overflow
   * - Global route, after repair
     - +23.3 ps
     - 0
     - +10.0 ps
     - 671 transition buffers and 131 resizes; 27 setup buffers and 113
       resizes; 768 hold buffers

The tree stage's own transition report (``report_slew_at`` in
flow/load.tcl) counted 0 clock pins over 60 ps at every stage. It sorts
pins by the limit that OpenSTA gives them, and OpenSTA gives the inputs of
the tree's own buffers the 150 ps data limit, not the 60 ps clock-path
limit, so those pins are counted only when over 150 ps (13 at global
route, all on one net). The count below reads every input pin of every
net marked CLOCK in the database; it is a trial script outside the flow,
and the stage report keeps this weakness until the next flow change.

Clock transitions at TT
=======================

At global route, 94 of 24,294 clock input pins were over 60 ps at TT,
worst 185.4 ps at ``clkbuf_leaf_522_core_clk/A``. All but 11 of them are
leaf-buffer inputs on the tree builder's last branch level:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Net
     - Pins over 60 ps
     - Driver and loads
   * - ``clknet_6_42__leaf_core_clk``
     - 18
     - BUFx16f at (290, 49) um; 18 leaf buffers over x 291 to 324, y 10 to
       38 um; 24.4 fF of wire
   * - ``clknet_6_58__leaf_core_clk``
     - 14
     - BUFx16f at (305, 133) um; 17 leaf buffers over x 297 to 323, y 114
       to 142 um, and one dummy load
   * - ``clknet_6_56``, ``6_32``, ``6_59``, ``6_0``, ``6_33``, ``6_1``,
       ``6_34``
     - 51
     - the same pattern
   * - ``clknet_leaf_455``, ``leaf_460``
     - 10
     - leaf nets with gate copies (ICGx5 clock inputs)
   * - ``core_clk`` (root buffer input)
     - 1
     - the port's net

On placement estimates the same nets were already over (56 pins, worst
141 ps at TT), and the edges grew by about a third at global route. The
cause is the wire: a BUFx16f has a 41 ps edge at its own output here, and
the far leaf buffers stand up to 64 um of wire away. The leaf-size
derivation of the specification (section 9.3) covers the leaf buffers and
gate copies, and not the branch level above them.

The fix, flow/split_clock_nets.tcl, cuts each branch net that drives
buffers below the trunk into groups no wider than 25 um (half-perimeter)
and gives each group beyond the first a copy of the driver on the same
input net, half way to the group's centre, so no level is added. Trials on
the shift-stage database of this run, with the TT count on global-route
estimates (global route without repair):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Variant
     - Nets cut, copies
     - Pins over 60 ps
     - Worst
   * - Run 06 as built (global-route database, after repair)
     - 
     - 94
     - 185.4 ps
   * - Nets whose loads are all leaf buffers, copies at the groups'
       centres, three passes
     - 25, 54 (placement only)
     - 57 (placement, SS)
     - 131.1 ps
   * - Nets that drive buffers below the trunk, dummy loads allowed,
       copies half way (taken)
     - 43, 90
     - 37
     - 118.0 ps
   * - As taken, trunk nets also cut in two with copies beside the
       original
     - 
     - stopped: the second pass found 121 slow nets
     - 

The second row was counted at the slowest loaded corner on placement
estimates, so it is not comparable to the others beyond showing that the
trunk nets above (``clknet_5_16_0``, ``clknet_5_21_0``) take the load of
the copies. In the taken variant those two trunk nets keep 20 pins over
60 ps, the leaf nets with gate copies 15, the root's input 1, and one
branch net 1. The taken variant stands in the tree stage (flow/cts.tcl) from the commit
that adds this record, ahead of timing repair, for the next run; it has
not yet run inside the stage, and run 06 was built without it.

Routing
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Figures (router logs, build/rmu/9_route.log and 9_fix.log)
   * - Route, iterations 0 to 3, 8 threads, jemalloc
     - 48,099 violations after the first iteration (run 05: 71,785), then
       8,980, 6,863 and 209; 94 minutes, peak 43.1 GB; 1,120,610 um of
       wire and 1,638,050 vias; no antenna violation. Of the 209 markers,
       12 stand at x of 300 um or more (run 05: 1,194 of 1,624 after its
       fourth iteration): M2 117, M3 73, M4 12, vias 5, others 2; by type
       end-of-line keep-out 79, shorts 61, metal 33.
   * - Route fix, 12 more iterations
     - The first attempt stopped seven minutes into its first iteration
       with DRT-1231 (no access point) on
       ``u_dc_array.gen_set[188].plru[0]_reg/SE``, and the second on
       ``u_dc_array.gen_set[43].valid[1]_reg/SE``; the stage (commit
       1888b1d) destroyed the wires of each pin's scan-enable leaf net and
       ran again, and the third attempt finished with 381 violations (M2
       234, M3 113, M4 22, vias 10, M5 2; 22 at x of 300 um or more;
       shorts 117). Each attempt took about a quarter of an hour before
       the stop.

The route fix made the count worse (209 to 381) rather than better, and
each DRT-1231 stop costs a first iteration. The retry in
flow/route_retry.tcl now clears the nets on the SE terminal of every scan
flop before the first attempt, and clears a named terminal on every
instance of its master after a stop; that version has not yet run.

Post-route stage
================

From build/rmu/9_post.log (commit 1888b1d's post_route.tcl with the
retry of the same commit): global route of the routed database, then
extraction with the platform's rules at the three corners.

* Extracted, before repair: setup -25.88 ps at SS (TNS -63.39 ps, 7
  endpoints), hold -0.95 ps at FF. At global route after repair the same
  design read +23.3 ps and +10.0 ps, so routing cost about 49 ps of setup
  here against about 72 ps in run 05 (-28.9 to -100.5 ps).
* Repair: setup by sizing alone resized 2 instances and left the 7
  endpoints failing; hold added 14 delay cells; 40 cells added, resized or
  moved (legalization: 1.4 um at most), 81 nets changed, 47 of them losing
  their wires.
* The following full global route stopped with a segmentation fault after
  "checkConnectivity break, net core_rst_n". No 9_post.odb was written,
  so run 06 has no final database, GDS or sign-off run.

The crash comes after the wires of changed nets are destroyed and before
detailed routing, in the global router's connectivity check of a net
whose wires were kept (``core_rst_n``). It was not diagnosed further in
this run.

Left open by run 06
===================

* Post-route stage crash in global routing (above).
* 381 router violations after the route fix.
* Setup -25.9 ps at SS on extracted parasitics (flow STA, not sign-off).
* Clock transitions at TT on the tree's branch level (94 pins over 60 ps
  at global route); the split is in the tree stage for the next run.
* No sign-off run, so drc, lvs, electrical, clocks and slack keep run 05's
  figures in signoff/pending.

Layout
======

.. image:: img/run06_units.png

The route-fix database (build/rmu/9_fix.odb), the latest that run 06
wrote, with cells coloured by unit over the macros (``make pictures
PICTURE_ODB=build/rmu/9_fix.odb``). The core_clk tree of the same
database, by depth (depth 10; 758 buffers, 19,668 flops, 2,378 gates):

.. image:: img/run06_clock_core_small.png

Not checked in run 06: drc, lvs, antenna in the GDS, IR drop, power,
the scan shift and four-state simulations, and the targets check, since
no final database or GDS was written.
