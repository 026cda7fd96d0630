=================================
Jararaca-RMU Integration Notes
=================================

1 Block
=======

The remap unit ``rmu`` is delivered as one flat hard block for each channel
of the controller. It has two clocks, two asynchronous resets, a valid/ready
request link on the west edge, and two credit-based links to the channel side
on the east edge. Its function and ports are given in the specification and
the interface specification. These notes give what chip integration must
provide and what it receives.

The die is 330.21 x 166.32 um. Measured figures in these notes come
from run 15, the signed-off build of stepping A on the current RTL: the
clock insertion delays from the views that ``make views-a`` built from
its final database, and the IR drop from its whole sign-off run. The pin
map is run 09's (release 1.0); run 15 keeps the outline and pin
placement fixed at the freeze, and its floorplan check passed. Stepping
B keeps A's pins, clock trees and supply grid (its ECO changes data
cells and the wires of their nets, not clock cells). Both steppings are
signed off (README; stepping B in run 16).

2 Clocks
========

2.1 Clock pins
--------------

The clocks that the block needs are given in the following table. Both are
plain clocks at the pin, with no divided or generated clock inside the block.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Port
     - Frequency
     - Source and use
   * - ``core_clk``
     - 800 MHz
     - The channel's core clock, shared with the element and table partners.
       It enters at the centre of the north edge.
   * - ``fabric_clk``
     - 1.0 GHz
     - The CXL transaction layer's clock, asynchronous to ``core_clk``. It
       clocks only the request FIFO's write side and scan chain 15, and
       enters on the west edge.

In ``shift`` mode both pins carry the 100 MHz scan clocks (``scan_clk`` and
``scan_fabric_clk``). Both clocks must run whenever either reset is asserted.
Either clock may stop while both reset pins are high, and the 16-cycle bound on
``fab_req_ready`` after a reset (interface specification, section 12.3) counts
only cycles in which both clocks run.

2.2 Insertion delay
-------------------

The block's clock trees are built and routed, so the chip clock tree must
balance their insertion delay against the partners' clocks. The insertion
delays of run 15 (stepping A) are given in the following table, measured in ``func`` mode
on its final database with the extracted parasitics of section 7. The mean is
the average arrival of the rising edge at the block's registers. The minimum
and maximum are the rising-edge clock-tree arcs of the Liberty model, which is
what a chip-level timer reads. The pin capacitance is the model's.

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 18 18 20

   * - Clock
     - Corner
     - Mean (ps)
     - Minimum (ps)
     - Maximum (ps)
     - Pin cap. (fF)
   * - ``core_clk``
     - SS
     - 232.1
     - 176.3
     - 268.6
     - 11.5
   * - ``core_clk``
     - TT
     - 183.6
     - 139.6
     - 212.9
     - 11.7
   * - ``core_clk``
     - FF
     - 158.2
     - 119.9
     - 184.1
     - 12.0
   * - ``fabric_clk``
     - SS
     - 90.0
     - 53.5
     - 102.7
     - 5.9
   * - ``fabric_clk``
     - TT
     - 71.1
     - 42.3
     - 82.0
     - 6.1
   * - ``fabric_clk``
     - FF
     - 61.8
     - 36.9
     - 72.0
     - 6.4

The spread of ``core_clk`` (92 ps between the arcs at SS) is the
tree's skew as the model gives it; the project's targets check reads
89.6 ps of skew and 311.2 ps of insertion at SS on the same database,
within the specification's own bars of 125 ps and 400 ps. Each corner's
model is written in an OpenROAD session of its own with only that
corner's libraries loaded: with several corners loaded, a fast model
can take the slow corner's clock-to-output and hide hold misses at the
top. The clock-to-output of ``fab_req_ready`` at the smallest load and
input transition reads 273.6 ps at SS, 196.4 ps at TT and 152.4 ps at
FF in the three models. Sign-off extracts the layout with its own tools
and reads clock arrivals of 259.5 ps (``core_clk``) and 107.2 ps
(``fabric_clk``) at SS on the same database, so the views' means are
about 27 ps and 17 ps early against the sign-off's.
Stepping B's views, built by ``make views-b`` from run 16's final
database in the same way, give ``core_clk`` arcs within 0.4 ps of A's
(175.97 and 268.60 ps at SS against 176.33 and 268.61 ps) and
``fabric_clk`` arcs within 0.1 ps, mean register arrivals of 232.0 ps
(``core_clk``) and 90.1 ps (``fabric_clk``) at SS against A's 232.1 and
90.0 ps, and a pin map (``rmu_b_pins.rpt``) equal to A's line for line.

3 Resets and start-up
=====================

3.1 Sequencing
--------------

Both resets are active low and asserted asynchronously, and the block
synchronizes their release through a two-flop synchronizer in each domain.
At power-up both are asserted together with both clocks running. A reset
must stay asserted for at least 20 ns and at least 16 rising edges of each
clock, and both clocks must run throughout. When the two resets overlap, the
overlap must also meet this minimum. The resets may then be released in
either order, and either may be asserted again at any time after it has
ended. In test mode the synchronizers are bypassed, so the resets act
directly from their pins.

``fab_req_ready`` is low whenever either reset pin is low. It is gated by the
asynchronous reset levels, so the Liberty model has arcs from ``core_rst_n``
and ``fabric_rst_n`` to it. ``el_req_valid``, ``tbl_req_valid``, both link-up
outputs and the event outputs are low from the first ``core_clk`` rising edge
after ``core_rst_n`` falls until the reset has ended.

The element and table partners on the channel side must be reset with the core
domain. They ignore the block's outputs while ``core_rst_n`` is low and drop
every request that they hold from before it, so no response to a read from
before a core reset reaches the block after it.

3.2 Link-up and credits
-----------------------

The block holds no credits after a core reset. ``el_link_up`` and
``tbl_link_up`` rise at the same edge, no later than the fourth ``core_clk``
rising edge after ``core_rst_n`` rises. Each partner sends its first credit
only after it sees its link-up high, and may send it in the next cycle. A
partner may grant up to 32 credits, one for each cycle in which ``el_credit``
or ``tbl_req_credit`` is high. Credits sent before link-up may be lost. To
sustain one line per cycle on hits, the element partner needs at least 10
credits plus one for each cycle of its own credit return latency.

``fab_req_ready`` rises no later than 16 ``fabric_clk`` cycles after both
reset pins are high and, after a fabric reset alone, the last beat of every
line taken before that reset has left. After link-up the block is disabled
until software writes its registers over the fabric link (DESC_ROOT,
PV_ROOT, REGION_BASE, REGION_LIMIT and then ENABLE). Line requests before
that complete with every lane faulted.

3.3 Fabric reset alone
----------------------

A fabric reset alone drops the words still in the request FIFO, while lines
already inside the block run to completion and leave on the element link with
their old tags. ``fab_req_ready`` stays low until every such line has left.
The transaction layer may reuse a tag after ready rises, so the channel side
must finish or discard every line with that tag before it accepts the new
one. A configuration write still in the FIFO at the reset is dropped and must
be sent again.

4 Pins
======

The pin sides and layers are set by the specification, section 9.2. The pin
map of run 09 (release 1.0) is given in the following table, by edge and
layer, in order along the edge; the floorplan has been the same since run
06. Positions are in um from the die's south-west corner, along y on the
west and east edges and along x on the north and south edges. Each row is a
run of neighbouring pins of one group, with the number of ports in the run.
The map is written by ``make views`` into ``rmu_pins.rpt`` beside the views.

.. list-table::
   :header-rows: 1
   :widths: 10 8 48 10 12 12

   * - Edge
     - Layer
     - Ports
     - Count
     - From
     - To
   * - west
     - M4
     - ``fab_`` ports, with ``scan_out[15]`` at 78.624, ``fabric_rst_n`` at 83.808 and ``fabric_clk`` at 88.416 among them
     - 61 + 3
     - 74.016
     - 92.184
   * - west
     - M4
     - ``scan_in[15]``, then ``fab_`` ports
     - 1 + 5
     - 162.720
     - 164.184
   * - east
     - M4
     - ``tbl_``
     - 200
     - 2.016
     - 59.352
   * - east
     - M4
     - ``el_``
     - 200
     - 59.616
     - 116.952
   * - east
     - M4
     - ``tbl_``
     - 164
     - 117.216
     - 164.184
   * - east
     - M6
     - ``el_``
     - 17
     - 2.048
     - 7.200
   * - east
     - M6
     - ``tbl_``
     - 183
     - 7.488
     - 65.760
   * - east
     - M6
     - ``el_``
     - 200
     - 66.048
     - 129.760
   * - east
     - M6
     - ``tbl_``
     - 39
     - 130.048
     - 142.240
   * - north
     - M5
     - ``core_rst_n``
     - 1
     - 165.024
     - 165.048
   * - north
     - M5
     - ``core_clk``
     - 1
     - 171.648
     - 171.672
   * - south
     - M5
     - ``scan_in[14:0]``
     - 15
     - 2.016
     - 6.072
   * - south
     - M5
     - ``scan_out[14:0]``, ``test_mode``, ``scan_en`` and the ``evt_`` ports, interleaved
     - 15 + 6
     - 162.144
     - 167.928

The east edge carries 586 ``tbl_`` and 417 ``el_`` ports, and the west edge
66 ``fab_`` ports. Every pin on the west and east edges is on M4 or M6 and
every pin on the north and south edges is on M5. Signals inside the block use
M1 to M7.

5 Power and IR drop
===================

The supply pins ``VDD`` and ``VSS`` are the straps of the block's M9 mesh,
1.6 um wide at a 20 um pitch, 16 for ``VDD`` and 17 for ``VSS``, running
the height of the block. The chip grid joins them from above. M8 and M9
carry power only.

The static IR drop inside the block is limited by the specification to 3% per
rail, measured from the block's supply pins at the workload's power. The block
is flat, so this is the whole of its share, and the drop of the chip grid down
to the block's supply pins must be held within the chip's own share of its
budget. The sign-off run of run 15 measured the drop given in the
following table, with ideal supplies on every M9 pin shape and 112.45 mW
of block power.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 58

   * - Rail
     - Drop
     - Limit
     - Worst point
   * - ``VDD``
     - 0.72% (5.06 mV)
     - 3%
     - ``gen_bank[2].u_tlb_bank.u_way0_ram.u_macro`` (160.964, 70.512)
   * - ``VSS``
     - 0.74% (5.18 mV)
     - 3%
     - ``gen_bank[5].u_tlb_bank.u_way0_ram.u_macro`` (230.408, 95.760)

The block therefore uses about a quarter of its share on each rail. Run
12, on the RTL before the request FIFO's mend, measured 0.72% and 0.75%
at the same two points with 110.30 mW.

6 Timing at the ports
=====================

The port budgets are the specification's and are given in the following
table. An input budget is the time that the outside uses after the clock edge
at the block's clock pin, and an output budget is the time that the outside
needs before the next edge. The minimum input and output delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
     - Mode
   * - ``fab_``
     - ``fabric_clk``
     - 450
     - 450
     - ``func``
   * - ``el_``
     - ``core_clk``
     - 600
     - 500
     - ``func``
   * - ``tbl_``
     - ``core_clk``
     - 600
     - 550
     - ``func``
   * - ``evt_`` and test ports
     - ``core_clk``
     - 50% of the period
     - 50% of the period
     - ``func``
   * - Every port
     - scan clocks
     - 40% of 10 ns
     - 40% of 10 ns
     - ``shift``

In the block's own constraints every input is driven by
``BUFx4_ASAP7_75t_R``, and every output drives 4 fF. Every port is
registered close to its pin. The Liberty model includes the clock insertion
delay to those registers (section 2.2), and the chip clock tree balances it
against the partners' clocks. ``fab_req_ready`` is budgeted like the link's
inputs, because the partner samples it over the same wire. The event outputs
are one-cycle pulses on ``core_clk``.

7 Views
=======

7.1 Contents
------------

The views of each stepping are built from its final database. The views are
given in the following table. Stepping A is written to ``build/views/rmu/``
and stepping B to ``build/views/rmu_b/``, whose files are named ``rmu_b``
in place of ``rmu``.

.. list-table::
   :header-rows: 1
   :widths: 12 24 14 50

   * - View
     - File
     - Corner
     - Content
   * - GDS
     - ``rmu.gds``
     - none
     - A copy of the final GDS, with the kit's cells merged
   * - LEF
     - ``rmu.lef``
     - none
     - Abstract with signal pins, supply pins and obstructions
   * - Liberty
     - ``rmu_ss.lib``, ``rmu_tt.lib``, ``rmu_ff.lib``
     - SS, TT, FF
     - Timing model of ``func`` mode, one file for each corner
   * - Netlist
     - ``rmu.v``
     - none
     - A copy of the final netlist, with scan chains and clock trees
   * - SPEF
     - ``rmu_rcmax.spef``, ``rmu_rcmin.spef``
     - slow, fast
     - Parasitics extracted from the routed layout
   * - SDC
     - ``rmu_func.sdc``, ``rmu_shift.sdc``
     - all
     - Constraints of each mode with propagated clocks

7.2 Building
------------

The views are built by make from the project's root. Each OpenROAD session
runs ``flow/views.tcl`` with two threads and logs to the ``log`` folder
beside the views.

.. code-block:: sh

   make views-a                  # stepping A, from build/rmu
   make views-b                  # stepping B, from build/rmu_b
   make views                    # both
   make views-a VIEWS_FROM=build/run05 VIEWS_DIR=build/views-trial

``VIEWS_FROM`` and ``VIEWS_DIR`` set stepping A's source and view folders,
and ``VIEWS_B_FROM`` and ``VIEWS_B_DIR`` stepping B's. Stepping B's
constraints are ``sdc/rmu_b_func.sdc`` and ``sdc/rmu_b_shift.sdc``. Each view
is made as follows.

* The GDS and the netlist are copies of ``final.gds`` and ``final.v``.
* The LEF is written by ``write_abstract_lef`` on ``final.odb``. The target
  fails unless both ``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``) are
  in it with shapes, and ``make views-bad`` must see that check fail on an
  abstract without ``VSS``. The same session writes the pin map of section 4.
* The SPEF is extracted by ``extract_parasitics`` with the kit's
  ``rcx_patterns.rules`` and written by ``write_spef``. The kit's rules
  hold one process corner, so ``rmu_rcmin.spef`` is a copy of
  ``rmu_rcmax.spef``.
* Each Liberty file is written by ``write_timing_model`` in a session of its
  own, with that corner's cell libraries alone loaded and the SPEF read (the
  slow file for SS and TT, the fast one for FF). With several corners in one
  session, a corner's model takes another corner's clock-to-output delays.
* The Liberty sessions read the ``func`` constraints without
  ``set_driving_cell``. Make deletes that line with ``sed`` into
  ``work/rmu_func_model.sdc`` at build time and stops if any is left, because
  ``write_timing_model`` counts the driving cell into every arc of the model
  and the chip's own drivers would then be counted twice.
* Each SDC is written by ``write_sdc`` after the mode's constraints have been
  read on ``final.odb`` with the clock trees marked as built, so every clock
  is propagated. All three corners and the SPEF are loaded, so the reference
  register of each port budget is the one nearest the mean arrival at every
  corner.

On run 05's database ``make views-a`` took 16 minutes; in run 09, with the
X The extraction and
Liberty sessions held up to 3.0 GB each, and each SDC session, with three
corners loaded, 6.2 GB.

7.3 Limitations
---------------

What each view leaves out is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Not included
   * - GDS
     - The kit ships no layout for the SRAM macros, so the 21 macros are empty
       cells in it.
   * - LEF
     - It is an abstract. The obstructions follow the block's own shapes layer
       by layer, so gaps remain (M7 is covered over about 20% of the die, and
       M8 and M9 only under the mesh). It has no antenna data.
   * - Liberty
     - ``func`` mode only, so ``scan_en`` and ``test_mode`` have no arcs and
       ``shift`` has no model. The setup and hold values are single numbers,
       and the output delays are tables over load alone. It has no power
       data. The SRAM macros are timed from their typical views with a 10%
       derate at every corner, and there is no other SRAM model.
   * - Netlist
     - Taps, fillers and decaps are left out.
   * - SPEF
     - It is OpenROAD's extraction. Coupling below 0.1 fF is grounded, and
       the slow and fast files are the same extraction. Sign-off extracts
       with its own tools.
   * - SDC
     - The port budgets count from a register clock pin inside the block
       (``-reference_pin``), so the files apply to the netlist with its SPEF
       and not to a chip that reads the Liberty model.

8 Scan
======

The block has 16 scan chains. The scan ports and modes are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Ports or mode
     - Use
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - Chains 0 to 14 on ``core_clk``, south edge
   * - ``scan_in[15]``, ``scan_out[15]``
     - Chain 15 on ``fabric_clk``, west edge
   * - ``scan_en``
     - Shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - Bypasses the reset synchronizers
   * - ``func``
     - ``scan_en`` 0 and ``test_mode`` 0
   * - ``shift``
     - ``scan_en`` 1 and ``test_mode`` 1, both clocks at 100 MHz

Every scan flop inverts, because ASAP7's ``SDFHx1`` has only a QN output, so
the test patterns must follow each chain's inversion. The chain lengths and
their inversion are given in the run records.
