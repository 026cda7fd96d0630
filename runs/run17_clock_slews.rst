==================================================================
Run 17: stepping A's clock pins held to 60 ps at every corner
==================================================================

Run 17 rebuilds stepping A from synthesis on the RTL of commit 580da7f
with the flow of run 15 up to the post-route stage, and runs the clock
ECO stage of commit ea9d5a0, which judges every pin on a clock path at
SS, TT and FF. Stepping B is not rebuilt in this run.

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
clock ECO      08:07 to CLOCK_ECO_END
final, GDS     FINAL_TIMES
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

Clock ECO
=========

flow/clock_eco.tcl now reads every input pin on a clock net at SS, TT
and FF (the largest of the three), against 57 ps: the limit less 3 ps
for the new wires, which the stage does not extract. Each net with a pin
over gets a copy of its driver at the centre of its far loads (those
nearer the slow pins' centre than the driver), fed from the driver's own
input net, as the stage did for leaf nets since run 12. A net driven by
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

CLOCK_ECO_ROUTE
