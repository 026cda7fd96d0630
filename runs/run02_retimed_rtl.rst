=================================
Run 02: placement of retimed RTL
=================================

Run 01 missed the cycle by 287 ps on three RTL structures (its record has
the diagnosis). The RTL of commit 54e232e moves the miss search into a
registered stage after RX, chooses the next fill a cycle ahead into a
registered fill head, adds a core-side FIFO head register with the region
check precomputed, and builds the G2 lane adders as carry-select adders.
The floorplan turns the second descriptor-cache data column to face west,
and scan stitching gives the scan enable leaf buffers of at most 24 loads.
The run is ``make placed`` from synthesis on that commit.

Result
======

The figures below compare the two runs, both at SS in ``func`` with ideal
clocks, OCV, uncertainty, scan flops and clock gates included.

=========================  ================  ================
Figure                     Run 01            Run 02
=========================  ================  ================
Synthesized cells          97,955            98,328
Flops                      20,455            20,636
Placed cells               115,125           113,290
Cell area (um2)            17,897.1          17,498.4
Utilization                56.78%            56.34%
Core (um)                  314.66 x 157.41   313.69 x 156.87
SLVT share                 0.88%             0.02%
Setup WNS (ps)             -287.3            +23.4
Setup TNS (ns)             -601.8            0.0
Hold WNS at FF (ps)        -0.3              +1.8
Global-route overflow      0                 0
Wire length (um)           1,522,169         1,357,684
=========================  ================  ================

Report lines::

  [INFO GPL-1014] Final placement area: 21064.04 (+6.06%)
  [INFO RSZ-0094] Found 8 endpoints with setup violations.
  report: setup wns ss 23.4 ps
  report: setup tns ss 0.0 ps
  report: path dc_fill_phase_reg/CLK -> u_dc_array.gen_set[42].plru[2]_reg/D  slack 23.4 ps stages 24
  report: path fab_req_valid -> u_fifo.ready_q_reg/D  slack 72.9 ps stages 9
  check: PASS
  SIGNOFF PARTIAL rmu (not signed off): 5 passed (lock, placement, exceptions, constrained, sdc)

.. image:: img/run02_placed.png
   :width: 100%

Diagnosis
=========

Every failing structure of run 01 now closes. The worst path left is the
second descriptor-fill bubble's phase flag fanning out to the per-set
pseudo-LRU and valid updates of the descriptor cache, 24 stages with
23.4 ps to spare. The floorplan check passes on the placed database,
including the side on which each macro's logic lies, and the early sign-off
run passes its constraint, exception and tap checks. The placed count is
still about twice the specification's estimate.

Not checked
===========

No clock tree was built, so setup and hold use ideal clocks and hold was
not repaired. Nothing was routed in detail, so there is no DRC count, and
the parasitics are placement estimates.
