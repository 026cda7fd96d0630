=====================================================
Run 05: fixed outline, clock-gate copies, first GDS
=====================================================

Run 05 takes the frozen RTL (commit ad07798) on the outline fixed at
freeze (core 328.05 x 164.16 um) through every stage of the flow to the GDS
and the whole sign-off run. The tree stage changed twice during the run,
each time on a report, and the stages after it were run again:

* Commit ee9aa6a clones each clock gate into copies of at most 12 flops
  that drive them directly (specification, section 9.3). Run 05's first
  tree, with one gate per enable over a buffered subtree, failed by
  124.1 ps before repair, worst at a miss-table gate enable, and its repair
  had not passed its first iteration after 25 minutes.
* Commit 5325475 feeds each SRAM's leaf buffer from the leaf net of the
  nearest ungated register instead of the net ahead of it. With the gate
  copies, the earlier feed clocked the TLB macros about 270 ps before the
  gated registers that drive them, and the address paths failed by 277 ps
  at global route.

The flow ran at 8 threads, detailed routing at 12 with jemalloc and a cap
of 3 iterations (commit 5325475).

Clock-gate trials
=================

Each trial ran the tree stage of commit 8b40964 from run 05's placed
database up to the report before repair, with the options named. Slack is
at the slow corner (setup) and the fast corner (hold) on placement
estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 14 12

   * - Clock gates and tree options
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - core_clk latency
   * - One per enable, buffered subtrees (run 05 as first built)
     - -124.1 ps
     - -62.8 ns
     - -87.5 ps
     -
   * - Copies of 12 (ICGx5), subtrees, macro tree
     - -520.6 ps
     - -120.9 ns
     - -52.7 ps
     - 189-428 ps
   * - Copies of 12 (ICGx5), subtrees, gates clustered as registers,
       level balancing
     - -172.2 ps
     - -102.7 ns
     - -85.6 ps
     - 178-451 ps
   * - Copies of 12 (ICGx5), root nets only, macro tree
     - -97.0 ps
     - -40.1 ns
     - -42.4 ps
     - 169-383 ps
   * - As above, gates clustered as registers
     - -97.3 ps
     - -32.9 ns
     - -65.3 ps
     - 158-406 ps
   * - As above, gates balanced with registers (taken)
     - -68.2 ps
     - -14.6 ns
     - -104.6 ps
     - 150-438 ps
   * - Copies of 20 (ICGx1), buffered subtrees, macro tree
     - -174.4 ps
     - -174.5 ns
     - -117.1 ps
     - 183-483 ps
   * - Copies of 20 (ICGx1), buffered subtrees, balanced
     - -125.5 ps
     - -35.2 ns
     - -127.8 ps
     - 147-484 ps

The second row left the enable nets unbuffered (a NAND2x1 driving 17 gate
copies across the block, 790 ps); from the third row on, transition repair
runs after the copies are made. The copies of the taken row also take their
test enable from the nearest scan-enable leaf buffer.

Stages
======

Slack is at the slow corner (setup) and the fast corner (hold) in
``func``: on placement estimates up to the tree, on global-route estimates
after it. The tree rows are those of commit 5325475 (gate copies, SRAM
leaves on the register leaf nets).

.. list-table::
   :header-rows: 1
   :widths: 26 13 13 13 35

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Notes
   * - Placed, ideal clocks
     - +7.4 ps
     - 0
     -
     - 115,110 cells, utilization 52.21%
   * - Tree, before repair
     - -61.4 ps
     - -9.25 ns
     - -96.9 ps
     - 372 gates and 1,096 copies; 747 buffers on the enable nets; 303
       setup endpoints failing
   * - Tree, after repair
     - +3.5 ps
     - 0
     - +4.9 ps
     - 20 setup buffers, 5,009 hold buffers (+2.1% area), most on SRAM
       inputs
   * - Global route, before repair
     - -193.0 ps
     - -91.7 ns
     - -48.4 ps
     - no overflow (an equal trial run reported 0 on every layer,
       1,423,218 um)
   * - Global route, after repair
     - -28.9 ps
     - -0.68 ns
     - +3.3 ps
     - 1,652 transition buffers, 356 resizes, 564 hold buffers; setup was
       +0.04 ps before the hold buffers and the incremental route
   * - Detailed route, four iterations
     - 
     - 
     - 
     - 480 transition buffers first; 71,785 violations after the first
       iteration, 17,013, 14,092 and 1,624 after the next three; 59 minutes
       at 12 threads, 45.9 GB peak
   * - Route fix, 12 more iterations
     - 
     - 
     - 
     - 18 violations left (M3 shorts and spacing at the east edge near
       x = 323 to 325 um), 1,195,314 um of wire, 31 minutes

Clock tree
==========

With global-route parasitics (a trial global route of the tree-stage
database), the ``core_clk`` registers are clocked at 300 to 350 ps when
ungated and 350 to 525 ps behind a gate copy: a copy adds about 78 ps at
the slow corner. The tree's leaf buffers (``BUFx8``, up to 21 sinks and
40 fF) have 76 ps edges there, and the gate copies 66 ps.

``scripts/review_runs.tcl`` gives the two flow runs of the review table:

* Finding 10 (paths to the TLB address pins, slow corner): +14.7 ps after the
  tree on placement estimates, -11.9 ps at global route after repair, from
  ``gen_pv[24]_reg`` to ``gen_bank[3].u_tlb_bank.u_way0_ram.u_macro/addr_in[2]``.
* Finding 11 (clock transition, worst corner): on the global-route database
  the worst clock pin is 207.6 ps (a gate copy's clock input in
  ``u_line_slots.gen_slot[27]``), and 3,943 of 22,133 clock pins are above
  60 ps. After the tree on placement estimates it was 126.5 ps and 3,304.
  The limit is 60 ps at the typical corner: the leaves and copies need
  smaller loads (see below and the sign-off run).

Layout
======

.. image:: img/run05_final.png

The routed and filled block, streamed by ``make gds``.
