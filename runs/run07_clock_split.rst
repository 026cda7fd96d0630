=============================================
Run 07: branch-net split, trunk drivers, ECO
=============================================

Run 07 takes the frozen RTL (commit ad07798) from synthesis through the
flow of commits 67e9342 to 450674c. It differs from run 06 in four
places:

* Tree stage: the branch-net split (flow/split_clock_nets.tcl) runs
  inside the stage, ahead of timing repair, as tried on run 06's
  shift-stage database.
* Global-route stage: each clock net with a load over 65 ps at SS gets a
  BUFx24 driver half way to the middle of its loads, before the first
  global route (below).
* Route-fix and post-route stages: the nets on every SE pin lose their
  wires before the first router attempt, and a DRT-1231 stop clears the
  named terminal on every instance of its master.
* Post-route stage: the global router follows the repairs in incremental
  mode (``global_route -start_incremental`` before the repair,
  ``-end_incremental`` after the wires of changed nets are destroyed)
  instead of a second full global route, which crashed in run 06.

Synthesis to the placed database repeat run 06 exactly (115,050 placed
cells, cell area 17,881 um2, utilization 52.21%, setup +30.1 ps and hold
-3.9 ps with ideal clocks). The flow ran at 8 threads throughout. Every
figure below is from the logs of this run in build/rmu/ unless a line
names another source.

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
   * - Tree, before repair
     - -52.9 ps
     - 
     - -79.6 ps
     - 372 gates, 2,102 copies, 803 enable buffers (as run 06); the split
       cut 43 nets and added 90 driver copies in two passes
   * - Tree, after repair
     - +3.2 ps
     - 0
     - +3.2 ps
     - 331 resizes and 5 setup buffers (+26.6 ps at the repair's end);
       1,305 hold buffers (run 06: 37), +10.0 ps at the repair's end; the
       figures left are after legalization;
       core_clk latency 154.3 to 396.9 ps at SS, setup skew 157.7 ps with
       40 ps of uncertainty (run 06: 409.5 ps, 169.7 ps)
   * - Shift hold
     - 
     - 
     - +10.0 ps (shift)
     - -207.7 ps in shift before repair; 18 hold buffers
   * - Global route, before repair
     - -53.8 ps
     - -1.69 ns
     - -47.5 ps
     - two trunk drivers sized and moved; no overflow
   * - Global route, after repair
     - +18.9 ps
     - 0
     - +9.3 ps
     - 949 transition buffers and 162 resizes; 27 setup buffers and 125
       resizes; 557 hold buffers; setup skew 183.5 ps with 40 ps of
       uncertainty, largest latency 429.3 ps at an SRAM clock pin

Clock transitions at TT
=======================

The counts below come from scripts/clock_pin_slews.tcl (``make
clock-slews``), which reads the transition of every input pin on a CLOCK
net in a session with the typical corner alone. The stages' own
``report_slew_at`` still counts clock-buffer inputs against the 150 ps
data limit that OpenSTA gives them, and reported 0 clock pins over 60 ps
at both stages.

The split cut the branch level as in the trial, but each driver copy
hangs on its original's input net, so two trunk nets took the load:
``clknet_5_21_0_core_clk`` drove 13 BUFx16f from a BUFx12f standing at
its region's corner, at (288.8, 64.3) um, with its loads over x 291 to
313 um and y 22 to 58 um.

.. code-block:: text

   clock-slews: tt: 19 of 21645 clock pins over 60 ps, worst 91.3 ps at
     clkbuf_6_42__f_core_clk_split1_3_split2_1/A (clknet_5_21_0_core_clk)

A trial on the shift-stage database (TT alone, placement estimates)
compared two answers for the nets with a load over 50 ps:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Variant
     - Pins over 60 ps
     - Worst
   * - Tree stage as built
     - 20
     - 91.5 ps
   * - Driver sized to BUFx24
     - 19
     - 83.7 ps
   * - Driver sized to BUFx24 and moved half way to the middle of its
       loads (taken)
     - 1
     - 60.5 ps (root buffer input)

The wire from the corner, not the driver's strength, sets the edge, so
the global-route stage sizes and moves such drivers before it routes. At
the stage's limit (65 ps at SS) it took the two trunk nets
``clknet_5_16_0`` (79.2 ps) and ``clknet_5_21_0`` (99.1 ps).

.. code-block:: text

   clock-slews: tt: 5 of 24384 clock pins over 60 ps, worst 66.6 ps at
     u_line_slots.gen_slot\[9\].u_gate.u_icg_clone_37/CLK (clknet_leaf_460_core_clk)

At global route, then, 5 pins remain over 60 ps (run 06: 94, worst
185.4 ps): four gate-copy clock inputs on ``clknet_leaf_460`` (62.1 to
66.6 ps) and the root buffer's input (62.2 ps), which the port's own
transition sets.

Routing
=======

Detailed routing ran at 8 threads with jemalloc (build/rmu/9_route.log):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Run 07
     - Run 06
   * - Violations after iterations 0 to 3
     - 48,920, 9,322, 6,822, 182
     - 48,099, 8,980, 6,863, 209
   * - Of the last, at x of 300 um or more
     - 0
     - 12
   * - By layer (last)
     - M2 102, M3 64, M4 7, V3 5, M1 3, V2 1
     - M2 117, M3 73, M4 12, vias 5, others 2
   * - By type (last)
     - end-of-line keep-out 65, shorts 43, metal spacing 38, recheck 20,
       end-of-line spacing 10, cut spacing 5
     - end-of-line keep-out 79, shorts 61, metal 33
   * - Wire, vias
     - 1,128,525 um, 1,640,786
     - 1,120,610 um, 1,638,050
   * - Antenna violations
     - 0
     - 0
   * - Time, peak memory
     - 2 h 25 min, 46.2 GB
     - 94 min, 43.1 GB

The peak of 46.2 GB came in the second iteration, with 47 GB in the
machine and 16 GB of swap. The route took half as long again as run 06's
at the same thread count on a machine of the same kind; the logs do not
say why.

The route-fix stage left the chain before this run's route ended (run
06's twelve further iterations took 209 violations to 381), so the
post-route stage reads the routed database directly and its own router
pass works on the 182 markers.

Post-route stage
================

From build/rmu/9_post.log (flow/post_route.tcl of commit 1efb3f5): a full
global route of the routed database, extraction at the three corners,
repair, then the router.

* Extracted, before repair: setup -4.79 ps at SS (TNS -18.6 ps, 5
  endpoints), hold -0.27 ps at FF (run 06: -25.88 ps and -0.95 ps). The
  failing endpoints are four enables of the gate copies of line slot 3
  (``u_icg_clone_23`` to ``_27``, -3.8 to -4.8 ps) and ``dl_pass[49]_reg``
  (-1.4 ps). Routing cost 24 ps of setup against the global-route
  estimate (+18.9 ps), where run 06 lost 49 ps.
* Repair: 3 resizes took setup to +7.3 ps; 18 delay cells took hold to
  +5.0 ps; 43 cells added, resized or moved, 92 nets changed, 50 of them
  unrouted. The retry cleared the wires of 1,302 scan-enable nets ahead
  of the router.
* The detailed router then assigned tracks to every net of the design
  (698,628 vertical and 524,620 horizontal wires) and stood at 4,613,896
  markers at 90% of its first iteration, 40 minutes in. The stage was
  stopped there.

The first reading was that the full global route at the start of the
stage gave every net a fresh guide, so the stage was changed to hold the
global router in incremental mode alone from before the repair, as an ECO
round does, and run again on the same routed database (commit 9f5497a). The second attempt repaired exactly as the first (43 cells, 92
nets, 1,302 scan-enable nets cleared), and its router again assigned
tracks to all 698,628 vertical wires; at the end of the session its first
iteration had stood at 10% for over 20 minutes. So the full global route
is not the cause. What both attempts share, and run 06's route fix did
not, is the clearing of every scan-enable net's wires (1,302 nets) after
global routing and ahead of the router; whether that is the cause was not
established, and the post-route stage has not finished on any run.

The post-route stage was stopped, so for a sign-off reading of the routed
design the routed database itself (9_route.odb, 182 router markers, no
post-route repair) was taken through the final and GDS stages by hand
with flow/stage.sh, as build/rmu/9_post.odb. That database is not what
``make gds`` builds, and the next ``make`` rebuilds 9_post.odb and
everything after it, since their stamps do not match.

Sign-off reading
================

``signoff run signoff/rmu.toml --only routing,antenna,drc,lvs`` on that
GDS (build/signoff/rmu07_layout, not recorded):

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   FAIL  lvs          6 of 7 items passed, 581 s
           fail shorts: 16 shorts: VDD to _010387_ to _017883_ to _022732_,
           VSS to _010020_ to _012518_ to _019221_, net26495 to net34865,
           net26520 to net34961, _051801_ to _082660_ and 11 more

The 16 shorts are among the router's 43 short markers, which no
post-route pass removed. The drc item of the same reading:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2450 s
     fail rule/M4.AUX.3: 6 of 'M4 may not bend' at (283.33, 79.39) in rmu,
     (283.33, 79.39) in rmu, (283.33, 83.69) in rmu and 3 more
     note: the deck ran on 116 of the die's 578 windows

A second reading, ``--only slack,clocks,electrical``
(build/signoff/rmu07_timing, not recorded), on the same database:

.. code-block:: text

   FAIL  slack        42 of 45 items passed, 2981 s
     fail setup/func/SS: -0.004787 ns, u_line_slots.update_valid_reg/QN to
       u_line_slots.gen_slot[3].u_gate.u_icg_clone_25/ENA; 5 of 45182
       endpoints miss, by 0.01862 ns in all
     fail hold/func/FF: -0.000272 ns, bank_fill_ppn[4]_reg/QN to
       gen_bank[3].u_tlb_bank.u_way1_ram.u_macro/wd_in[21]; 1 of 45169
     fail hold/shift/FF: the same path
   FAIL  electrical   7 of 13 items passed, 2977 s
     fail slew/func/SS: 2 pins over; worst scan_enable_trunk_40/A 0.18 ns
       (at most 0.15), scan_enable_trunk_31/A 0.1715 ns; the same two pins
       at every corner and mode

Against run 05's sign-off, setup went from -100.5 ps (997 endpoints) to
-4.8 ps (5), func hold from -14.2 ps (15) to -0.27 ps (1), the shift-mode
removal miss of -118.1 ps is gone, and no clock pin is over the 150 ps
limit (run 05: 17). The sign-off and the flow's own extraction agree
within 0.01 ps on setup and hold. The post-route repair (+7.3 ps, +5.0 ps
in the flow) would close the slack class if its routing finished. The
clocks item had not reported when this record was written.

Left open by run 07
===================

* The post-route stage (above): no run has a repaired, rerouted database.
* 182 router markers and the 16 LVS shorts among them.
* Setup -4.8 ps and hold -0.27 ps at the extracted routed database.
* Clock insertion (429.3 ps at an SRAM clock pin at global route) and
  skew (183.5 ps with 40 ps of uncertainty) over the own bars; 1,305 hold
  buffers at the tree stage against 37 in run 06, not diagnosed.
* Two scan-enable trunk inputs over 150 ps (electrical); six M4 bends
  in the drc windows; the clocks item of the sign-off reading.

Layout
======

.. image:: img/run07_units.png

The routed database (build/rmu/9_route.odb) with cells coloured by unit
over the macros (``make pictures PICTURE_ODB=build/rmu/9_route.odb``). The
core_clk tree of the same database, by depth (depth 10; 848 buffers,
19,668 flops, 2,378 gates, 21 macros):

.. image:: img/run07_clock_core_small.png

Not checked in run 07: drc beyond the sampled windows, IR drop, power, equivalence, the scan shift and four-state simulations,
and the targets check.
