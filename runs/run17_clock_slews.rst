==================================================================
Run 17: stepping A's clock pins held to 60 ps at every corner
==================================================================

Run 17 rebuilds stepping A from synthesis on the RTL of commit 580da7f
with the flow of run 15 up to the post-route stage, and runs the clock
ECO stage of commit ea9d5a0, which judges every pin on a clock path at
SS, TT and FF, then its second form (commit cae449c) and the clock swap
stage of commit 3faed1b. Its final database is SIGNOFF PASS rmu, with 0
of 24,897 clock pins over 60 ps in both modes at SS, TT and FF (worst
58.3 ps). Stepping B is not rebuilt in this run.

Why the run was made
====================

The SDC of both modes sets ``set_max_transition -clock_path 60`` on
every clock, which holds the inputs of the tree's own buffers as well as
the sinks, at every corner (requirements: 60 ps on clock nets;
specification section 8.1). Run 15's final database was read to have 6
pins over it at SS, in both modes: clkbuf_leaf_452_core_clk/A at
64.88 ps and clkbuf_leaf_498_core_clk/A at 62.66 ps the worst. The
sign-off command's electrical item passed them, and nothing in the flow
read them:

- the stages' own transition report (flow/load.tcl) counts each pin by
  the limit that OpenSTA gives it, and OpenSTA gives the inputs of
  clock-tree buffers the data limit (150 ps);
- the clock ECO stage read sinks alone (flop, gate-copy and macro clock
  pins), at TT alone, and found its worst at 36.0 ps;
- ``make clock-slews``, which reads every clock pin, had been run at TT.

How the run was made
====================

The build folder was empty at the start (the build machine had been
replaced). ``make route`` from 04:09 UTC on 29 December 2026, then
``make gds`` from 07:54 UTC, at the flow's pinned 8 threads. Every stage
up to the post-route stage printed the figures of run 15 (placed
database 115,326 cells, setup +29.8 ps on placement estimates; the
route stage's repairs 709 slew violations, 970 buffers, 122 setup
endpoints, 41 hold buffers, +24.52 / +8.73 ps before detailed routing;
router markers 50,937, 9,923, 7,554, ... 0; post-route 4,753 threshold
swaps). The only change in that part of the flow is the wording of the
stage transition report's line (commit 19f170a), which changes no
database.

=============  ===============  ======================================
Stage          UTC              Note
=============  ===============  ======================================
synthesis      04:09 to 04:12
placement      04:15 to 04:26
tree           04:26 to 04:43
global route   04:43 to 06:03
route          06:03 to 07:53   0 markers after 8 iterations
post-route     07:54 to 08:07
clock ECO      08:07 to 09:03   first form (commit ea9d5a0)
final, GDS     09:03 to 09:04
clock ECO      09:09 to 09:54   second form (commit cae449c)
final, GDS     09:54 to 09:55
clock check    15:22 to 15:27   func mode, pass (a later session)
sign-off       15:27 to 16:56   slack failed (hold at FF); stopped
clock swap     16:41 to 16:48   commit 3faed1b
final, GDS     16:49 to 16:50
clock check    16:50 to 16:59   both modes, pass; bad case fails
sign-off       16:57 to 18:42   SIGNOFF PASS rmu, 28 passed
=============  ===============  ======================================

Run 15's database, every clock pin at SS
========================================

``make check-clock-slews-bad`` reads build/rmu/9_post.odb (the
post-route database, which run 15's clock ECO wrote unchanged as its
output) with its extraction at SS, in a session with that corner alone,
and must fail::

   clock-slews: ss: 6 of 24893 clock pins over 60 ps, worst 64.9 ps at clkbuf_leaf_452_core_clk/A (clknet_6_50__leaf_core_clk), list in 9_post_clock_slews_ss.rpt
   clock-slews: ss: FAIL, 6 clock pins over 60 ps
   check-clock-slews-bad: the check fails on the post-route database, as it must

The six pins and their neighbours (build/rmu/9_post_clock_slews_ss.rpt)::

   clkbuf_leaf_452_core_clk/A          clknet_6_50__leaf_core_clk   64.9
   clkbuf_leaf_498_core_clk/A          clknet_6_46__leaf_core_clk   62.7
   clkbuf_leaf_500_core_clk/A          clknet_6_46__leaf_core_clk   62.6
   clkbuf_leaf_499_core_clk/A          clknet_6_46__leaf_core_clk   61.8
   clkbuf_leaf_497_core_clk/A          clknet_6_46__leaf_core_clk   61.2
   clkbuf_leaf_452_core_clk_macro1/A   clknet_6_50__leaf_core_clk   60.6
   clkbuf_4_6_0_fabric_clk/A           clknet_0_fabric_clk          59.6
   clkbuf_4_7_0_fabric_clk/A           clknet_0_fabric_clk          59.4
   clkbuf_4_4_0_fabric_clk/A           clknet_0_fabric_clk          59.4
   clkbuf_4_5_0_fabric_clk/A           clknet_0_fabric_clk          59.2
   clkbuf_leaf_506_core_clk/A          clknet_6_46__leaf_core_clk   58.7

The flow's extraction reads the same pins and values as the sign-off's
reading given above (64.9 and 62.7 ps against 64.88 and 62.66 ps). All
six are leaf-buffer inputs on two branch nets, each driven by one
BUFx16f (SLVT after the post-route stage) from the branch's corner:
clknet_6_50__leaf_core_clk (12 loads; clkbuf_leaf_452 stands about
27 um east and 19 um south of the driver) and
clknet_6_46__leaf_core_clk (13 loads spread up to 20 um east and 9 um
north of the driver). The edge there is the wire's: the driver is
already the largest buffer of the tree's list at the fastest threshold.

Clock ECO, first form: copies at the far loads' centre
======================================================

flow/clock_eco.tcl of commit ea9d5a0 reads every input pin on a clock net at SS, TT
and FF (the largest of the three), against 57 ps: the limit less 3 ps
for the new wires, which the stage does not extract. Each net with a pin
over gets a copy of its driver at the centre of its far loads (those
nearer the slow pins' centre than the driver), fed from the driver's own
input net, as the stage did for leaf nets since run 12, and the changed
nets go through the incremental global router (not resistance-aware)
and the detailed router. A net driven by
a block port is named and not split. From build/rmu/9_clock_eco.log::

   clock_eco: 18 of 24893 clock pins over 57.0 ps at ss/tt/ff, on 5 nets, worst 64.9 ps at clkbuf_leaf_452_core_clk/A
   clock_eco: core_clk is driven by a port, not split (over: clkbuf_0_core_clk/A 58.3 ps)
   clock_eco: clknet_5_16_0_core_clk (BUFx12f_ASAP7_75t_SL): 6 of 8 loads to clkbuf_5_16_0_core_clk_eco (over: clkbuf_6_32__f_core_clk_split1_3/A 57.3, clkbuf_6_32__f_core_clk_split1_1/A 57.1 ps)
   clock_eco: clknet_6_46__leaf_core_clk (BUFx16f_ASAP7_75t_SL): 9 of 13 loads to clkbuf_6_46__f_core_clk_eco (over: ... 8 pins, 57.7 to 62.7 ps)
   clock_eco: clknet_6_50__leaf_core_clk (BUFx16f_ASAP7_75t_SL): 3 of 12 loads to clkbuf_6_50__f_core_clk_eco (over: clkbuf_leaf_452_core_clk_macro1/A 60.6, clkbuf_leaf_452_core_clk/A 64.9, clkbuf_leaf_224_core_clk/A 58.3 ps)
   clock_eco: clknet_0_fabric_clk (BUFx16f_ASAP7_75t_SL): 6 of 16 loads to clkbuf_0_fabric_clk_eco (over: 4 pins, 59.2 to 59.6 ps)
   clock_eco: clkbuf_5_16_0_core_clk_eco placed at 191.484 30.510 um
   clock_eco: clkbuf_6_46__f_core_clk_eco placed at 323.136 75.330 um
   clock_eco: clkbuf_6_50__f_core_clk_eco placed at 218.700 107.730 um
   clock_eco: clkbuf_0_fabric_clk_eco placed at 11.556 84.240 um

("6 of 8 loads" counts the moved loads against the net's loads before
the split.) The core_clk port net reads 58.3 ps at the root buffer's
input; its edge comes from the SDC's driving cell (BUFx4 at the port),
so the stage leaves it to the check below.

The detailed router stopped once on DRT-1231 at
u_pass_pipe.g2_pass[181]_reg/SE (as in run 16's ECO routes), and its
second attempt ended at 0 markers (207, 17, 14, 2, 2, 0; 56 minutes for
the stage, 47.4 GB peak). Final and GDS stages followed (09:04 UTC).

``make check-clock-slews`` on that database, with its own extraction::

   clock-slews: ss: 5 of 24897 clock pins over 60 ps, worst 98.8 ps at clkbuf_5_16_0_core_clk_eco/A (clknet_3_4_0_core_clk)
   clock-slews: tt: 3 of 24897 clock pins over 60 ps, worst 96.6 ps at clkbuf_5_16_0_core_clk_eco/A (clknet_3_4_0_core_clk)
   clock-slews: ff: 4 of 24897 clock pins over 60 ps, worst 98.3 ps at clkbuf_5_16_0_core_clk_eco/A (clknet_3_4_0_core_clk)
   check-clock-slews: FAIL

The split nets' own pins fell to 23 to 38 ps at SS (clkbuf_leaf_452 at
23.2 ps, clkbuf_leaf_498 at 33.3 ps, the fabric branch buffers at 22 to
23 ps). The misses moved to the input nets that fed the copies:

====================================================  ==========
Pin at SS (first form)                                ps
====================================================  ==========
clkbuf_5_16_0_core_clk_eco/A (clknet_3_4_0)           98.8
clkbuf_5_17_0_core_clk/A (clknet_3_4_0)               94.2
clkbuf_5_16_0_core_clk/A (clknet_3_4_0)               82.6
clkbuf_6_47__f_core_clk_split2_1/A (clknet_5_23_0)    61.3
clkbuf_6_47__f_core_clk/A (clknet_5_23_0)             60.9
====================================================  ==========

clknet_3_4_0_core_clk is a trunk net: driver at (219, 73) um, loads at
(219, 81), (202, 76), (219, 38) and (209, 48), and the copy of
clkbuf_5_16_0 stood at (191, 31), beyond every other load; its pins
read 29.8 to 39.8 ps at SS before the ECO. The copy
was cut for two pins at 57.3 and 57.1 ps, under the limit and over the
target. clknet_5_23_0 (driver at (294, 69)) fed the copy of
clkbuf_6_46__f at (323, 75), 18 um beyond its nearest load. The
incremental global router of the stage was not resistance-aware, which
the global-route stage has been since run 15 for the clock detours that
it found there. The sign-off run started on this database was stopped
in its first items, and no figure of it is used.

Clock ECO, second form: copies half way, routed resistance-aware
================================================================

Commit cae449c sets each copy half way from the driver to its far loads'
centre (``CLOCK_ECO_REACH``, 0.5), as the tree stage's split does, and
routes the changed nets with ``global_route -end_incremental
-resistance_aware``. The split nets' own pins had 22 to 37 ps of margin
in the first form, which leaves room for the longer copy nets. The
stage's selection is unchanged (the same 18 pins on 5 nets); the copies
now stand at::

   clock_eco: clkbuf_5_16_0_core_clk_eco placed at 202.176 37.530 um
   clock_eco: clkbuf_6_46__f_core_clk_eco placed at 313.524 78.300 um
   clock_eco: clkbuf_6_50__f_core_clk_eco placed at 217.512 117.450 um
   clock_eco: clkbuf_0_fabric_clk_eco placed at 14.580 84.240 um

The detailed router stopped again on DRT-1231 at
u_pass_pipe.g2_pass[181]_reg/SE, an untouched scan-enable pin, in its
first attempt; the stage destroyed the wires of that pin's net
(scan_enable_leaf_net_867) and its second attempt ended at 0 markers
(122, 17, 13, 2, 2, 0; 45 minutes for the stage, 47.6 GB peak). Final
and GDS stages followed (09:54 to 09:55 UTC, build/rmu/final.gds).

``make check-clock-slews`` on that database, with its own extraction
(15:22 UTC, in a later session on the same build folder)::

   clock-slews: ss: 0 of 24897 clock pins over 60 ps, worst 58.3 ps at clkbuf_0_core_clk/A (core_clk), list in 9_clock_eco_clock_slews_ss.rpt
   clock-slews: ss: PASS
   clock-slews: tt: 0 of 24897 clock pins over 60 ps, worst 47.2 ps at clkbuf_6_33__f_core_clk_macro1/A (clknet_5_16_0_core_clk_eco), list in 9_clock_eco_clock_slews_tt.rpt
   clock-slews: tt: PASS
   clock-slews: ff: 0 of 24897 clock pins over 60 ps, worst 47.0 ps at clkbuf_6_0__f_core_clk/A (clknet_5_0_0_core_clk), list in 9_clock_eco_clock_slews_ff.rpt
   clock-slews: ff: PASS
   check-clock-slews: PASS

That reading was in func mode alone. The check now reads shift mode too
(each mode and corner in a session of its own, and the lines name the
mode): its reading in ``make signoff-a`` is given under Sign-off below.

Worst pin at SS on each net that the stage changed or fed
(build/rmu/9_clock_eco_clock_slews_ss.rpt):

================================  ====  ==========  ===========  ==========
Net                               Pins  Worst (ps)  Before pins  Before (ps)
================================  ====  ==========  ===========  ==========
core_clk (port, not split)        1     58.3        1            58.3
clknet_3_4_0_core_clk (trunk)     5     50.6        4            39.8
clknet_5_16_0_core_clk            2     16.0        8            57.3
clknet_5_16_0_core_clk_eco        6     52.3        new
clknet_5_23_0_core_clk            5     39.1        4            32.8
clknet_6_46__leaf_core_clk        4     22.4        13           62.7
clknet_6_46__leaf_core_clk_eco    9     34.9        new
clknet_5_25_0_core_clk            5     32.3        4            27.1
clknet_6_50__leaf_core_clk        9     41.0        12           64.9
clknet_6_50__leaf_core_clk_eco    3     33.3        new
fabric_clk (port)                 2     45.0        1            32.5
clknet_0_fabric_clk               10    47.5        16           59.6
clknet_0_fabric_clk_eco           6     23.6        new
================================  ====  ==========  ===========  ==========

("Before" is the post-route database at SS, build/rmu/9_post_clock_slews_ss.rpt,
read in func mode by ``make check-clock-slews-bad`` of commit ea9d5a0.)
Each net that feeds a copy gains one load, and its worst pin rises: the
trunk clknet_3_4_0_core_clk from 39.8 to 50.6 ps with the copy at
(202, 38) um, against 98.8 ps with the copy at (191, 31) um in the first
form. The worst pin of the block at SS is the root buffer's input on the
core_clk port net, 58.3 ps, 1.7 ps under the limit and unchanged by the
ECO; its edge is set by the SDC's driving cell at the port and the root
buffer's pin, and no stage of the flow changes it.

Sign-off run on the clock ECO's database: hold at FF
====================================================

``make signoff-a`` from 15:27 UTC on that database (the sign-off run at
8 jobs) failed slack, 43 of 45 items passed::

   FAIL  slack        43 of 45 items passed, 2778 s
         fail hold/func/FF: -0.002931 ns (at least 0), u_fifo.gen_entry[2].word[56]_reg/QN to u_fifo.gen_entry[13].word[7]_reg/SI; 13 of 45620 endpoints miss, by 0.01544 ns in all
         fail hold/shift/FF: -0.002931 ns (at least 0), u_fifo.gen_entry[2].word[56]_reg/QN to u_fifo.gen_entry[13].word[7]_reg/SI; 13 of 45620 endpoints miss, by 0.01544 ns in all

Every other item it reached passed (lock, size, structure, design,
bench, equiv, placement, coverage, grid, lvs, crossings, rtl, gatesim,
drc, mutants, power, electrical, parasitics, corners, macros,
constrained, exceptions, clocks, sdc). The run was stopped at 16:56 UTC
in its routing item, since the final database under it had been
written again by then (below); none of its figures other than these is
used.

The misses are scan paths (a flop's QN straight to the next flop's SI)
and two SRAM inputs at 0.0 ps. The worst in the sign-off's func/FF
report were u_fifo.gen_entry[2].word[56] to gen_entry[13].word[7]
(-2.9 ps), gen_entry[12].word[8] to gen_entry[15].word[8] (-2.1 ps) and
bank_fill_ppn[27] to bank_fill_ppn[25] (-1.3 ps). In the last, the
capturing flop hangs on the copy clkbuf_5_16_0_core_clk_eco, whose
output came 18.2 ps later at FF (127.5 ps) than the original driver's
(109.3 ps), while the launching flop stayed on the original driver: the
copy's input net is longer, and it drives 6 loads over a longer net.
The fabric-clock misses follow the split of clknet_0_fabric_clk in the
same way. The post-route stage's hold repair ran before the clock ECO
and did not see these arrivals.

Clock swap stage
================

Commit 3faed1b adds a stage after the clock ECO (flow/clock_swap.tcl,
``make clock-swap``): the post-route stage's threshold-swap repair
(flow/vt_swap.tcl) again, on the clock ECO's own extraction
(9_clock_eco.spef), with the same margins: hold at FF to 5 ps where a
swap keeps 30 ps of setup slack through the cell, setup at SS to 3 ps
where a swap keeps 10 ps of hold slack, then the data-pin transition
swaps at SS, TT and FF. Swaps keep footprints, pins and wires, so the
extraction holds for the result and no router runs. The final stage
reads its database (9_clock_swap.odb), and so does stepping B's ECO.
From build/rmu/9_clock_swap.log (16:41 to 16:48 UTC)::

   clock_swap: before repair, extracted
   worst slack max 8.33
   worst slack min -2.93
   tns max 0.00
   tns min -17.55
   vt: hold pass 1: 37 endpoints under 5 ps, 31 swaps
   vt: hold pass 2: 7 endpoints under 5 ps, 1 swaps
   vt: hold pass 3: 6 endpoints under 5 ps, 0 swaps
   vt: slew: 0 drivers of data pins over their limit at ss swapped to the fastest threshold; 0 data pins over after, list in 9_clock_swap_slew_ss.rpt
   vt: slew: 0 drivers of data pins over their limit at tt swapped to the fastest threshold; 0 data pins over after, list in 9_clock_swap_slew_tt.rpt
   vt: slew: 0 drivers of data pins over their limit at ff swapped to the fastest threshold; 0 data pins over after, list in 9_clock_swap_slew_ff.rpt
   clock_swap: 32 threshold swaps (setup 0, hold 32, slew 0), list in 9_clock_swaps.txt; no cell added or moved, no wire changed
   clock_swap: after repair, extracted
   worst slack max 8.33
   worst slack min 1.80
   tns max 0.00
   tns min 0.00

The flow's hold reading before the swaps (-2.93 ps, 17.55 ps in all)
matches the sign-off's (-2.931 ps); its total counts every endpoint,
the sign-off's 15.44 ps counts its 13. The swaps put 27 SDFHx1 flops,
3 BUFx3, a BUFx4f and a NOR2x1 from L to R. Six endpoints stay under
5 ps: four fabric-clock D pins of u_fifo.gen_entry[4..7].word[48] at
1.8 to 2.7 ps, and u_line_slots.gen_slot[4].desc[38]_reg/SI at 2.3 ps,
whose paths have no cell left that a swap can slow within the setup
guard.

``make gds`` then wrote the final database and GDS (16:49 to 16:50
UTC), and ``make check-clock-slews``, now in both modes, read the swap
stage's database on the clock ECO's extraction (16:50 to 16:54 UTC)::

   clock-slews: func/ss: 0 of 24897 clock pins over 60 ps, worst 58.3 ps at clkbuf_0_core_clk/A (core_clk), list in 9_clock_swap_clock_slews_func_ss.rpt
   clock-slews: func/ss: PASS
   clock-slews: func/tt: 0 of 24897 clock pins over 60 ps, worst 47.2 ps at clkbuf_6_33__f_core_clk_macro1/A (clknet_5_16_0_core_clk_eco), list in 9_clock_swap_clock_slews_func_tt.rpt
   clock-slews: func/tt: PASS
   clock-slews: func/ff: 0 of 24897 clock pins over 60 ps, worst 47.0 ps at clkbuf_6_0__f_core_clk/A (clknet_5_0_0_core_clk), list in 9_clock_swap_clock_slews_func_ff.rpt
   clock-slews: func/ff: PASS
   clock-slews: shift/ss: 0 of 24897 clock pins over 60 ps, worst 58.3 ps at clkbuf_0_core_clk/A (core_clk), list in 9_clock_swap_clock_slews_shift_ss.rpt
   clock-slews: shift/ss: PASS
   clock-slews: shift/tt: 0 of 24897 clock pins over 60 ps, worst 47.2 ps at clkbuf_6_33__f_core_clk_macro1/A (clknet_5_16_0_core_clk_eco), list in 9_clock_swap_clock_slews_shift_tt.rpt
   clock-slews: shift/tt: PASS
   clock-slews: shift/ff: 0 of 24897 clock pins over 60 ps, worst 47.0 ps at clkbuf_6_0__f_core_clk/A (clknet_5_0_0_core_clk), list in 9_clock_swap_clock_slews_shift_ff.rpt
   clock-slews: shift/ff: PASS
   check-clock-slews: PASS

and its bad case on the post-route database (16:57 to 16:59 UTC)::

   clock-slews: func/ss: 6 of 24893 clock pins over 60 ps, worst 64.9 ps at clkbuf_leaf_452_core_clk/A (clknet_6_50__leaf_core_clk), list in 9_post_clock_slews_func_ss.rpt
   clock-slews: func/ss: FAIL, 6 clock pins over 60 ps
   clock-slews: shift/ss: 6 of 24893 clock pins over 60 ps, worst 64.9 ps at clkbuf_leaf_452_core_clk/A (clknet_6_50__leaf_core_clk), list in 9_post_clock_slews_shift_ss.rpt
   clock-slews: shift/ss: FAIL, 6 clock pins over 60 ps
   check-clock-slews-bad: the check fails on the post-route database in both modes, as it must

Shift mode reads the same pins and values as func mode, before and
after the ECO.

Sign-off run on the final database
==================================

``make signoff-a`` from 16:57 UTC on the final database of 16:49 UTC
(flow of commit 3faed1b; the sign-off run at 8 jobs, 16:57 to 18:42
UTC)::

   SIGNOFF PASS rmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from build/signoff/rmu/report.json and the run's lines:

=============================  ==============================================
Figure                         Run 17 (run 15 for comparison)
=============================  ==============================================
Setup, SS func                 +8.332 ps, bank_fill_vpn[2]_reg/QN to
                               gen_bank[2]'s way-0 SRAM addr_in[0] (+6.133)
Setup, shift SS; func TT, FF   +235.7 ps; +194.7 ps, +267.0 ps
Hold, FF (both modes)          +2.301 ps, rx_pass[92]_reg/QN to
                               u_line_slots.gen_slot[4].desc[38]_reg/SI
                               (+5.478)
Hold, SS and TT                +18.4 ps, +10.1 ps
Clock slew item, TT            35.276 ps worst of 20,645 sinks (35.3)
Skew, port skew                81.0 ps, 49.3 ps (81.2, 51.2)
Electrical                     13 of 13; worst data pin 147.3 ps at FF,
                               _106313_/A2 (net38336's load)
Power                          112.44 mW: leakage 3.11, clock 20.20,
                               macros 74.10 (112.45)
IR drop                        0.740%, 5.18 mV on VSS (0.740%)
Cell area                      20,119.5 um2 (20,118.3)
=============================  ==============================================

The final layout (build/rmu/final.png, written by the GDS stage at
16:50 UTC):

.. image:: img/run17_final_gds.png
   :width: 100%

The sign-off's clocks item reads the sinks at TT; the clock-tree buffer
inputs at SS are read by ``make check-clock-slews`` above, which runs
in the same ``make signoff-a``. The own checks of ``make signoff-a`` on
the same database passed (18:42 to 18:57 UTC): scan shift (16 chains, 0
errors), four-state reset (PASS), ``make check-targets`` (PASS: 128,994
placed cells, 56.37% utilization, SLVT 4.70%; core_clk 310.6 ps
insertion and 89.3 ps skew at SS, 64.9 ps skew at FF; fabric_clk
131.2 ps and 44.6 ps at SS), ``make check-floorplan`` (PASS) and its bad
case (fails on 66 misplaced pins, as it must), ``make check-clock-slews``
(PASS, 0 of 24,897 clock pins over 60 ps in both modes at SS, TT and FF)
and its bad case (fails in both modes, 6 pins, as it must).

What this run does not cover
============================

- Stepping B was not built on this database. Run 16's stepping-B
  database was built on run 15's, whose clock tree it keeps, so the six
  pins over 60 ps at SS are expected there too; they were not read, as
  run 16's build folder is gone. ``make eco`` now starts from
  9_clock_swap.odb; stepping B's ECO took most of two sessions in run 16
  and its sign-off run 1 h 18 min.
- Hold at FF now has 2.3 ps of margin in the sign-off (run 15: 5.5 ps).
  The swap stage's guard leaves six endpoints under its 5 ps target,
  with no cell on their paths that a swap can slow within the setup
  guard; closing them to 5 ps would need delay cells and a routed
  change.
- The worst clock pin of the block at SS is the root buffer's input on
  the core_clk port net, 58.3 ps, 1.7 ps under the limit. The clock ECO
  does not split a net driven by a port, and its edge follows the SDC's
  driving cell at the port.
- Each clock-ECO route stopped once on DRT-1231 at an untouched scan
  enable pin (u_pass_pipe.g2_pass[181]_reg/SE) and went through on its
  second attempt; the cause of the missing access point was not found.
