========================================
Run 01: first placement of the full RTL
========================================

The first RTL that passed every bench run (commit 838d018, ``MISS_DEPTH``
12) was taken through ``make placed``: synthesis, floorplan, power grid,
timing-driven global placement, scan stitching, detailed placement and
repair at the slow corner. The run shows where the RTL misses its clock
and what the outline and cell count look like at full size.

Result
======

The figures below are taken from the stage logs of this run.

=========================  ====================================
Figure                     Value
=========================  ====================================
Synthesized cells          97,955 (20,455 flops, 372 clock gates)
Placed cells               115,125
Cell area                  17,897.1 um2
Macro area                 9,991.9 um2
Core                       314.66 x 157.41 um
Utilization                56.78%
SLVT share                 0.88% of cells
Setup WNS, SS, func        -287.3 ps
Setup TNS, SS, func        -601.8 ns
Hold WNS, FF, ideal clock  -0.3 ps (not repaired)
Global-route overflow      0 on every layer (35.2% usage)
=========================  ====================================

Report lines::

  [INFO RSZ-0038] Inserted 12793 buffers in 2832 nets.
  [INFO RSZ-0094] Found 3145 endpoints with setup violations.
  [INFO RSZ-0051] Resized 1134 instances: 116 up, 0 up match, 0 down, 1018 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.
  report: setup wns ss -287.3 ps
  report: path u_xbar_fwd.u_rx ... -> u_line_slots.update_desc[30]_reg/D  slack -287.3 ps stages 42
  report: path u_fifo.gen_entry[9] ... -> u_dc_array.gen_data[3]...addr_in[5] slack -267.8 ps stages 35

.. image:: img/run01_placed.png
   :width: 100%

Diagnosis
=========

Three structures in the RTL miss the cycle by 250 to 400 ps, and repair
can't recover them because each is a long chain of logic, not a weak
driver.

* The miss search at RX. The first missing lane is picked from the
  registered bank results, its VPN is selected, compared with every miss
  table key, and the allocate result then feeds the wait-queue tail and
  the line-slot update in the same cycle (42 stages).
* The fill choice into IS. The next fill entry is picked from the miss
  table's result flags by a ripple priority chain, and its set then drives
  the descriptor cache's valid update and macro addresses.
* The FIFO head into IS. The 16:1 FIFO read mux, the word decode and a
  ripple magnitude compare for the region check sit in front of the issue
  select and the descriptor cache address pins.

The descriptor cache data column 2 and 3 had its pins facing east while
its logic lay west (found by the floorplan check), and the first slew
report showed the scan enable tree at up to 525 ps.

Fix
===

The miss search moves to a registered stage after RX, the fill choice is
made a cycle ahead into a registered fill head, and the FIFO gains a core
side head register holding the decoded word and its region check. The
second data column is turned to face west. The scan enable gets leaf
buffers of at most 24 loads. Run 02 takes these changes.

Not checked
===========

Hold was not repaired (ideal clocks), no clock tree was built and nothing
was routed in detail.
