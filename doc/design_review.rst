=================================
Jararaca-RMU Design Review
=================================

1 Result
========

Each fault was shown by a concrete failing case, worked through step by step,
and fixed. Rows 1 to 12 come from the first review of the plan and rows 13 to
17 from a second review of the fixed plan, and the plan was fixed for them
before design work. Row 18 is the counterexample that the model check of the
miss handling found, and its rule was changed in the design. The results are
given in the following table. The column "Covered by" names the bench run,
flow run or model run that must show the fault fixed. It states no result, and
the results are given in the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Two descriptor misses to one set (SPN 0x105 and 0x205) each copy the
       tag word at lookup. The second fill writes back the tag that the first
       replaced, and a stale page then hits with another page's descriptor and
       a clean ECC check.
     - serious
     - A descriptor fill takes two consecutive bubbles, reading the tag word
       and then writing the merged word.
     - ``+test=misses``
   * - 2
     - An XOR bank hash puts lanes 0 and 7 of a one-page stride from VPN 5 in
       bank 5. 322 of 512 alignments conflict, for 0.51 lines per cycle.
     - serious
     - Bank is VPN[2:0]. Even page strides are stated to conflict.
     - ``+test=workload``, ``+test=conflicts``
   * - 3
     - A parked line waits on a walk, and an invalidate at the FIFO head stops
       all issue, so the walk's fill and the line's replay can never issue.
     - serious
     - Only FIFO issue stops. Fills and replays go on until nothing is in
       flight or parked.
     - ``+test=config``
   * - 4
     - Merged lines each take a slot, so 17 lines on one missing page leave 7
       slots and hits fall below one per cycle. A slot is held 9 cycles, not
       8, so ``MISS_DEPTH`` + 8 slots give 8/9 of the rate.
     - serious
     - 2 x ``MISS_DEPTH`` + 10 slots, 10 of them kept for issue.
     - ``+test=misses``, ``+test=workload``
   * - 5
     - Lines whose lanes all miss while every entry is busy replay on every
       pass and take every issue slot.
     - minor
     - Such a line waits for a registered entry release.
     - ``+test=misses``
   * - 6
     - The credit counters leave reset two or three edges after
       ``core_rst_n`` rises. Credits returned at once are lost, and the first
       miss never issues.
     - serious
     - Outputs ``el_link_up`` and ``tbl_link_up``. Partners send credits only
       after link-up.
     - ``+test=credits``
   * - 7
     - Arrays behind clock gates whose enables are low in reset miss their
       synchronous reset. A descriptor from before a core reset can hit after
       it, and the arrays stay unknown at power-up.
     - serious
     - Every gate enable includes the domain's synchronized reset, and the
       minimum reset length covers a gated edge.
     - ``+test=reset_core``, four-state reset simulation
   * - 8
     - ``fab_req_ready`` comes from a synchronously reset flop, so it is high
       at the first edge of a fabric reset and for some cycles into a core
       reset, and can rise before the core has left reset.
     - serious
     - Ready is gated by both domains' asynchronous reset levels and rises
       only after the core's release is synchronized back.
     - ``+test=reset_both``
   * - 9
     - A fabric reset with write pointer 5 and read pointer 3 moves the write
       pointer back to 0. The core sees a non-empty FIFO and replays old
       words, configuration writes included.
     - serious
     - A reset of one domain never resets a Gray pointer. The read pointer
       follows the synchronized write pointer, and the pointers reset only
       while both resets are asserted.
     - ``+test=reset_both``
   * - 10
     - XB ended at the bank's address flops, which the macro samples a cycle
       later, giving 9 cycles of latency and no spare.
     - serious
     - XB ends at the macro address pins, which sample at the end of cycle 5.
     - Placed timing of the XB paths at the slow corner, and
       ``+test=workload`` (latency figure)
   * - 11
     - A macro clock pin loads 25 fF, and on a leaf shared with flops its
       transition reaches about 147 ps at the slow corner. An ``ICGx1``
       reaches 60 ps at about five flops.
     - serious
     - Each macro clock pin has a leaf buffer of its own (``BUFx12f`` class).
       Clock gates were first built to drive buffered subtrees; since run 05
       each gate is cloned into copies (``ICGx5``) of at most 12 flops that
       drive them directly (specification, section 9.3).
     - Clock transition after the clock tree is built
   * - 12
     - The depth range is about 4,000 cells below to 8,000 above the planned
       depth, the estimate left out clock and repair buffers, and the cell
       area gives about 58% on the first outline.
     - minor
     - Counts are ``placed_cells``, buffers included. The depth and the
       outline are set from measured figures.
     - Cell count at the first synthesis and placement in the run table
   * - 13
     - An element that is not aligned to its size crosses a 4 KB page and is
       sent with one translation.
     - serious
     - A descriptor whose PV base is not a multiple of its element size is a
       descriptor fault, with every lane faulted.
     - ``+test=faults``
   * - 14
     - After a fabric reset alone, old lines leave under tags that the
       transaction layer reuses.
     - serious
     - Ready stays low until every line taken before the reset has left,
       because the FIFO's read side reopens only once no line slot is
       occupied. The channel side finishes or discards those tags before
       reuse.
     - ``+test=reset_fabric``
   * - 15
     - Gating ready asynchronously can corrupt the FIFO write pointer when a
       reset edge falls near a clock edge.
     - serious
     - The write enable comes from reset levels synchronized into
       ``fabric_clk``, the asynchronous gating acts on the ready pin only,
       and the flush discards words written meanwhile.
     - ``+test=reset_both``
   * - 16
     - A TLB miss waiting for a free entry is starved by descriptor misses
       that take every released entry.
     - serious
     - Waiting lines form a queue, and a free entry is reserved for the
       oldest waiter until that line's next pass reaches RX (row 18).
     - ``+test=misses``, ``+test=model_cases``
   * - 17
     - Two lines can search and allocate in one cycle, a descriptor miss at
       DE and a TLB miss at RX.
     - serious
     - Descriptor misses are carried to RX and search there, one search per
       cycle.
     - ``+test=misses``
   * - 18
     - With an entry reserved for waiting line X until X has searched again,
       line Y fills X's translation while X is woken. X's replay hits and
       completes without a search, and the entry stays reserved for a line
       that no longer waits.
     - serious
     - The reservation ends when the line's next pass reaches RX, whatever
       the outcome, and in the next cycle the lowest free entry is reserved
       for the next waiter.
     - ``+test=model_cases``, ``make model`` (the variant with the old rule
       must fail)

The run ``+test=model_cases`` repeats the counterexamples of the model check,
which are given in the model-check chapter.
