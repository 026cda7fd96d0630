==================================================================
Run 13: stepping B's ECO with its new nets routed
==================================================================

Run 13 is stepping B's ECO (eco/, ``make eco``) once more on run 12's
routed database of stepping A (build/rmu/9_clock_eco.odb, the input
that ``make`` builds; nothing of stepping A ran again). Stepping A's
sign-off figures stay those of run 12 (runs/run12_clock_eco.rst).

Causes being fixed
==================

Run 12's ECO left three misses that its record traced:

- None of the 269 nets that the slew step created (kept driver to new
  buffer) had a wire after the route step, so the sign-off's parasitics
  item found 269 nets without parasitics.
- 208 data pins over 110 ps at SS after routing, all on the nets of 13
  of the slew step's BUFx4f buffers and one moved driver (a read of the
  routed database's violators by driver, a script outside the
  repository): the slew step had sized those buffers on pin loads alone.
- Hold -1.2 ps at FF on 2 endpoints that threshold swaps could not fix
  (a flop's QN straight into another flop's SI).

What was read to find the causes (scripts outside the repository, on
run 12's databases):

- The global router's incremental mode (OpenROAD 26Q2) reroutes a net
  marked dirty only when one of its pins lands in another routing cell
  than the one it read when the incremental session began. The route
  step marked nets by moving each touched instance by 1 dbu and back
  inside the session, so no pin changed cell; a net that the router
  did not reroute kept its old guides, and a net made in an earlier
  step had none. On run 12's legalized database that form left all 269
  slew nets without guides; moving each touched instance 10 um aside
  before the session starts and back inside it left 0 of them without
  guides (55 s a trial).
- The timer drops a net's extracted parasitics as soon as one of its
  pins is disconnected or connected. On stepping A's database a 19-load
  net read 5.19 fF of wire before a buffer took over its loads and
  0.00 fF after; ``set_load`` of the old figure on the net gave the
  5.19 fF back.

The changes (commits 1c0a389 to 648cad9):

- eco/route.tcl: each touched instance is moved 10 um aside before the
  incremental global router starts and back inside its session, so that
  every net on it is routed anew; the router, not the script, destroys
  the old wires. The step fails if any signal net of two or more pins
  has no guides after global routing or no wire after detailed routing.
  ``make check-eco-route-bad`` runs the step with the instances left in
  place (``ECO_ROUTE_SHIFT=0``) on a copy of the legalized database and
  must see it stop: on run 13's database it stopped with ``route: 514
  nets without guides after global routing: eco_slew_buf_0_net ...``
  (503 slew buffers' and 11 hold cells' nets).
- eco/report.tcl, ``insert_cell``: a step that reconnects a net reads
  its extracted wire capacitance first and sets it back as the net's
  wire load; the new short net gets 0.5 fF. A lumped load leaves out the
  wire's resistance, so the slew step's target is now 95 ps (from 100),
  its buffer starts at BUFx6f (from BUFx4f), and it has 16 passes.
- eco/hold.tcl: after the threshold swaps, an endpoint still under the
  2 ps margin at FF or SS gets a delay cell in front of it, at its flop,
  where its setup slack keeps 60 ps. The cells are named holdN, the name
  that ``make check-eco`` counts as a hold buffer. The first tries used
  the kit's HB delay cells: HB1xp67 left two outputs at 122.1 ps and
  HB4xp67 at 131.7 ps at SS on a single scan-input load, over the
  110 ps limit, so the cell is a BUFx2 at the R threshold.

How the run was made
====================

``make -j 2 eco ECO_THREADS=8`` in build/rmu_b from 01:30 UTC (the
extraction stage printed ``inputs unchanged, skipped``); the hold step
ran three times as its cell changed (HB1xp67, HB4xp67, BUFx2), and the
run that counts started at 01:55 UTC. The route step started at
02:07 UTC with 8 threads and jemalloc.

ECO steps before routing
========================

The measure step on stepping A's database against B's limits (func;
shift has the same transitions)::

   measure: func  ss data slew over  1228 worst  145.1 ps, hold failing     0 worst    10.6 ps, setup failing     0 worst    10.1 ps
   measure: func  tt data slew over   144 worst  129.5 ps, hold failing     0 worst     3.1 ps, setup failing     0 worst   204.8 ps
   measure: func  ff data slew over   138 worst  131.3 ps, hold failing     3 worst    -4.4 ps total      -6.0 ps, setup failing     0 worst   277.0 ps

(clock columns cut: 0 clock pins over at every corner.) The slew step::

   vt: slew: 277 drivers of data pins over their limit at ss swapped to the fastest threshold; 425 data pins over after
   slew: pass 1: 1926 drivers over 95 ps, 1926 changed
   slew: pass 2: 188 drivers over 95 ps, 188 changed
   slew: pass 3: 76 drivers over 95 ps, 76 changed
   slew: pass 4 to 8: 37, 30, 16, 12, 8 drivers, all changed; pass 9 found none
   slew: 1790 drivers resized, 503 buffers added; 0 data pins over 110 ps at ss on the extracted wires
   slew: func  ss data slew over     0 worst    0.0 ps, ..., setup failing     0 worst    11.3 ps

The 95 ps target reaches far more drivers than the 110 ps limit does
(1,926 in the first pass, against 424 pins over 110 ps after the swaps),
so the ECO is larger than run 12's (269 buffers, 900 resizes at a
100 ps target).

The hold step in func (shift needed nothing: +2.7 ps at FF before)::

   hold_func: func  ff ... hold failing     5 worst    -4.4 ps total      -7.5 ps
   vt: hold pass 1 to 4: 15, 14, 13, 11 endpoints under 2 ps; 4, 3, 2, 0 swaps
   hold: delay pass 1: 11 endpoints under 2 ps, 11 delay cells
   hold_func: func  ss data slew over     0 ..., hold failing     0 worst    17.1 ps, setup failing     0 worst    11.3 ps
   hold_func: func  ff data slew over     0 ..., hold failing     0 worst     2.5 ps

Setup at SS func +11.3 ps (stepping A 10.1 ps), TT +204.8 ps. The legal
step freed the 1,992 changed instances, locked 132,716 and moved 1,159
(7.7 um at most).

Route step
==========

``route: 1992 touched instances, 4086 nets to route`` and ``route: every
routable net has guides``: the incremental global router routed every
net on a touched instance, the 514 new ones with the rest. The detailed
router:

=======  ==========================  ===============  ====================================
Attempt  Pin access to iteration 1   Markers 0 / 1    End
=======  ==========================  ===============  ====================================
1        02:07 to about 03:20 UTC    39,350 / 2,890   DRT-1231 at the start of iteration 2
2        about 03:28 to 04:40 UTC    42,225 / 5,772   DRT-1231 at the start of iteration 2
3        04:43 to about 05:56 UTC    45,113 / 8,657   DRT-1231 at about 70% of iteration 2
                                                      (06:00 UTC); the run was stopped
=======  ==========================  ===============  ====================================

The pins that stopped it: attempt 1, SE of
u_line_slots.gen_slot[25].fwd_vpn[6]_reg and SI of
u_line_slots.gen_slot[7].wait_entry[3]_reg; attempt 2, SI of
u_line_slots.gen_slot[6].desc_known_reg; attempt 3, SI of
u_line_slots.gen_slot[3].fwd_vpn[14]_reg, the pin of run 12's first
stop.

Peak memory 44.1 GB in iteration 0. Each stop costs the whole attempt:
the retry destroys the named pins' nets' wires and starts the router
again from pin access, and the two first iterations walk the whole die
(about 17, 31 and 27 minutes at 8 threads). The pins named by DRT-1231
belong to flops that the ECO did not touch, in the line slots, and the
errors come as the router rips up nets around its markers; why those
pins have no access point then was not traced (the legal step's moved
cells next to them are the likeliest cause, not shown).

The route step's iteration counts are far above run 12's (15,875 and
1,235 in its second attempt), with 4,086 nets routed anew against
2,193: the smaller slew target made the ECO twice run 12's size, and
every changed net now has new global routes where run 12's reused
stepping A's guides.

Each attempt starts from the wires that the one before left, and its
first iterations end higher than the attempt before (iteration 1:
2,890, 5,772, 8,657), so the restarts themselves add work: the router
is not converging on this ECO, and the step was stopped at 06:00 UTC
when the third attempt met DRT-1231 as well (a fourth would have
started from pin access again). The pins that DRT-1231 named lie in the
dense line-slot rows; a read of the legalized database around them (a
script outside the repository) found one resized buffer 0.6 um from
one of the three flops and no moved cell beside the other two, so the
ECO's legalization is not shown to be the cause.

Before and after
================

The ECO steps' own STA (func; SS for transitions and setup, FF for
hold under B's 10 ps uncertainty). Stepping A's column is the measure
step on its routed database; run 13's is the steps' reading before
routing, on stepping A's extraction with lumped wire loads on the
changed nets; run 12's B column is B's own extraction after routing
(runs/run12_clock_eco.rst).

=====================================  =============  ================  ===================
Figure                                 Stepping A     B run 12, routed  B run 13, unrouted
=====================================  =============  ================  ===================
Data pins over 110 ps, SS / TT / FF    1,228/144/138  208/142/131       0 at SS
Worst data transition, SS              145.1 ps       163.1 ps          under 95 ps
Hold, FF func                          -4.4 ps (3)    -1.2 ps (2)       +2.5 ps
Hold, FF shift                         +1.3 ps        +1.4 ps           +2.7 ps
Setup, SS func                         +10.1 ps       +5.3 ps           +11.3 ps
Cells added                            0              269               514
Cells resized or swapped               0              837               1,513
Nets without a wire                    0              269               not routed
Router markers                         0              488               not converged
=====================================  =============  ================  ===================

Not checked on run 13: ``make check-eco`` (touched share, hold-buffer
area, fixed cells), B's extraction, simulations and sign-off, since no
routed database exists. By the touched lists, 2,027 instances were
added, resized or swapped (about 1.5% of stepping A's 134,194), and the
hold step added 11 BUFx2 cells.

State of the run
================

The route step was stopped in its third attempt, so run 13 has no
routed database: build/rmu_b holds the ECO steps of run 13 up to
legalization (eco_6_legal.odb) and run 12's routed and final databases
(9_post.odb, final.odb), whose stamps no longer match the steps' inputs,
so ``make eco`` starts again from the route step.

.. image:: img/run13_eco_cells_small.png

The cells that run 13's ECO changed, on its legalized database (``make
eco-picture``, scripts/eco_picture.py; full size
runs/img/run13_eco_cells.png): 514 added (503 slew buffers, 11 hold
cells), 1,478 resized, 35 threshold-swapped only; each drawn with a
1.5 um ring so that it shows. They lie all over the die, thickest where
the line slots and the TLB banks' logic are, and along the east edge.

What the run has shown:

- Every net on a touched instance has guides after global routing
  (``route: every routable net has guides``), the run 12 miss that made
  269 nets open. Whether the detailed router gives each a wire is checked
  by the step when it ends, which it did not reach.
- Before routing, with the reconnected nets read on their extracted
  wire loads: 0 data pins over 110 ps at SS, hold at FF +2.5 ps (func)
  and +2.7 ps (shift) under the 10 ps uncertainty, setup +11.3 ps at
  SS. These are the timer's figures on stepping A's parasitics with
  lumped loads on the changed nets, not on B's own extraction.

What was not run or checked
===========================

- Nothing after the route step ran on run 13, so no figure of B's routed
  or extracted database, no ``make check-eco`` figure and no sign-off
  item exists for run 13.
- The lumped wire loads of the reconnected nets leave out the wires'
  resistance; how far that moves the transitions is known only after
  routing and extraction.
- The hold and setup steps read the nets that the slew step reconnected
  without their old wire loads (the loads are set inside the slew
  step's session only): fewer picofarads there make those nets faster,
  which is pessimistic for hold and optimistic for setup.

Next
====

- A smaller ECO: the slew step's 95 ps target reached 1,926 drivers,
  against 424 pins over the 110 ps limit after the threshold swaps. The
  same step with its target at 100 and 105 ps (copies of eco/slew.tcl
  with that one line changed, run outside the repository on the same
  input, 06:33 to 06:42 UTC): 1,003 and 427 drivers in the first pass,
  900 and 365 resize steps, 269 and 132 buffers, 1,103 and 578 cells
  touched, 0 data pins over 110 ps at SS on the same reading at either
  target. A 105 ps target leaves 5 ps for the wire resistance that the
  lumped loads leave out, which only a routed run can judge.
- New global routes only where a pin changed its routing cell or a net
  is new, keeping stepping A's guides for the nets of cells resized in
  place, as run 12 did (1,235 markers after iteration 1 there).
- The DRT-1231 restarts. They cannot be foreseen from a pin-access run:
  the detailed router's ``pin_access`` alone on run 13's legalized
  database (8 threads, about 20 minutes; a script outside the
  repository) gave every one of 482,748 signal pins a preferred access
  point, the four pins that stopped the router included. The stops come
  inside the third iteration, once the router has ripped up nets around
  its markers, so the next step is to read what blocks those pins then
  (the router's own debug output on one of them), or to clear the nets
  of scan pins in the marker regions of iteration 1 before the third
  iteration starts.
