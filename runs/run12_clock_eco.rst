==================================================================
Run 12: clock ECO on run 11's routed database
==================================================================

Run 12 is run 11's post-route database (runs/run11_floorplan_gap.rst)
with the clock ECO stage routed, then the final and GDS stages again.
Nothing before the post-route stage ran: every earlier stage printed
``inputs unchanged, skipped``.

Clock ECO (flow/clock_eco.tcl, commit 6cf4cc9; in the ``make gds`` chain
since commit d47093f)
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

========================  ============  ==========  =========
Step                      Violations    Elapsed     Peak
========================  ============  ==========  =========
Pin access                              11 min 40 s 3.9 GB
Iteration 0               102           21 min 44 s 44.4 GB
Iteration 1               16            21 min 10 s
Iterations 2 to 5         15, 2, 2, 0   1 min 21 s
Whole router                            44 min 17 s 44.4 GB
========================  ============  ==========  =========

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

The whole sign-off of both steppings runs as ``make signoff`` from a
clean clone of main, its build folder seeded with a copy of build/rmu;
its figures follow in this record when it ends.

What was not run or checked
===========================

- The clock ECO's effect on power and IR drop is not measured outside
  the sign-off.
