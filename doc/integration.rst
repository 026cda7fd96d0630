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

2 Clocks
========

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

3 Resets and start-up
=====================

3.1 Sequencing
--------------

Both resets are active low and asserted asynchronously, and the block
synchronizes their release. At power-up both are asserted together with both
clocks running, for at least the minimum length given in the interface
specification, section 12.1, and may then be released in either order. When
the two resets overlap, the overlap must also meet that minimum.

The element and table partners on the channel side must be reset with the core
domain. They ignore the block's outputs while ``core_rst_n`` is low and drop
every request that they hold from before it, so no response to a read from
before a core reset reaches the block after it.

3.2 Link-up and credits
-----------------------

The block holds no credits after a core reset. ``el_link_up`` and
``tbl_link_up`` rise together once the core domain has left reset. Each
partner sends its first credit only after it sees its link-up high, and may
send it in the next cycle. A partner may grant up to 32 credits, one for each
cycle in which ``el_credit`` or ``tbl_req_credit`` is high. Credits sent
before link-up may be lost. To sustain one line per cycle on hits, the element
partner needs at least 10 credits plus one for each cycle of its own credit
return latency.

After link-up the block is disabled until software writes its registers over
the fabric link (DESC_ROOT, PV_ROOT, REGION_BASE, REGION_LIMIT and then
ENABLE). Line requests before that complete with every lane faulted.

3.3 Fabric reset alone
----------------------

A fabric reset alone drops the words still in the request FIFO, while lines
already inside the block run to completion and leave on the element link with
their old tags. ``fab_req_ready`` stays low until every such line has left.
The transaction layer may reuse a tag after ready rises, so the channel side
must finish or discard every line with that tag before it accepts the new
one. A configuration write still in the FIFO at the reset is dropped and must
be sent again.

4 Pins and power
================

The pin sides and layers are given in the specification, section 9.2. Signals
use M1 to M7, and M8 and M9 carry power. The supply pins ``VDD`` and ``VSS``
are the straps of the block's M9 mesh, which the chip grid joins from above.

The static IR drop inside the block, measured from its supply pins at the
workload's power, is at most 3% per rail. Because drops at the chip level and
in the block add, the chip grid must keep the drop down to the block's supply
pins within the chip's own share of its budget. The block's measured drop and
power are given in the run records.

5 Timing at the ports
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

Every input is taken as driven by ``BUFx4_ASAP7_75t_R``, and every output
drives 4 fF. Every port is registered close to its pin. The block's Liberty
model includes the clock insertion delay to those registers, and the chip
clock tree balances it against the partners' clocks. ``fab_req_ready`` is
budgeted like the link's inputs, because the partner samples it over the same
wire. The event outputs are one-cycle pulses on ``core_clk``.

6 Hand-off views
================

``make handoff`` builds the views of each stepping from the routed database.
The views are given in the following table. Stepping A is written to
``build/handoff/rmu/`` and stepping B to ``build/handoff/rmu_b/``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - File
     - Content
   * - GDS
     - ``rmu.gds``
     - Layout with the kit's cells and macros merged
   * - LEF
     - ``rmu.lef``
     - Abstract with pins, obstructions and supply pins
   * - Liberty
     - ``rmu_ss.lib``, ``rmu_tt.lib``, ``rmu_ff.lib``
     - Timing models at the slow, typical and fast corners
   * - Netlist
     - ``rmu.v``
     - Final netlist with scan chains and clock tree
   * - SPEF
     - ``rmu_rcmax.spef``, ``rmu_rcmin.spef``
     - Parasitics extracted from the routed layout
   * - SDC
     - ``rmu_func.sdc``, ``rmu_shift.sdc``
     - Constraints of each mode

The SRAM macros have a typical Liberty view only and are timed with a 10%
derate, so the block's timing models rest on estimates for every path through
a macro.

7 Scan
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
