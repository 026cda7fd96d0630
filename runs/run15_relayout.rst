==================================================================
Run 15: stepping A laid out again on the mended request FIFO
==================================================================

Run 15 lays stepping A out from synthesis on the RTL of commit 580da7f,
whose request FIFO keeps a close that its write side has seen until it
sees the open (one flop added, ``await_release``). Every flow file is as
in run 12 (stepping A's sign-off of release 1.2), and the outline is the
one fixed at the freeze. Stepping B's ECO, with its second round (commit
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
global route   from 01:39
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

What was not run or checked here
================================

The run had not reached detailed routing when this record was written.
Stepping A's sign-off, its own checks and stepping B's ECO on this
database have not run. The figures above are the flow's own STA, not the
sign-off's.
