=================================
Jararaca-RMU Specification
=================================

1 Design
========

The remap unit turns shadow physical addresses into gathered physical element
addresses for one DDR5-6400 channel of a CXL memory-expansion controller. The
controller has four channels with one unit each. A shadow-line request names a
64-byte line of a 4 KB shadow page. The page's descriptor gives a
pseudo-virtual (PV) base, an element size and a stride, so each of the line's
eight lanes maps to one PV address. Each PV address is translated by a banked
TLB, and the line leaves as eight 48-bit element requests. Misses in either
cache go to one table walker, which reads 64-byte table lines from memory.

The unit is one flat block in ASAP7 with 21 SRAM macros, clocked at
800 MHz. It holds about 98,400 cells after synthesis and is planned at
127,000 placed cells (section 11.5). On hits without
bank conflicts it sustains one line (eight translations, 51.2 GB/s) per core
cycle, which matches the channel, with a hit latency of 8 core cycles against
a limit of 9. The top
module and the sign-off level are both named ``rmu``. Everything seen at the
ports and registers is specified in the interface specification, which this
document refers to by section.

2 Sizes
=======

The main sizes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Shadow and physical addresses
     - 48 bits, 4 KB pages, 64-byte lines
   * - PV address
     - 39 bits, 4 KB pages, 27-bit VPN
   * - Descriptor
     - 57 bits and 7 SEC-DED check bits
   * - Descriptor cache
     - 256 sets, 4 ways, pseudo-LRU
   * - TLB
     - 8 banks of 128 sets and 2 ways, LRU
   * - Miss table, ``MISS_DEPTH``
     - 12 entries, accepted from 12 to 24
   * - Line slots
     - 2 x ``MISS_DEPTH`` + 10, so 34
   * - Walk cache
     - 16 entries in flops, round-robin
   * - Request FIFO
     - 16 words of 64 bits in flops, asynchronous
   * - Credits per link
     - 32

``MISS_DEPTH`` sets how many walks are outstanding, not the hit rate. It is
the sizing parameter of the design and was set to 12, the lowest accepted
value, at the first synthesis (section 11.6).

3 Ports and address mapping
===========================

The ports form four groups by prefix, and each group sits on one edge. The
groups are given in the following table, and each port is listed in the
interface specification, section 2.

.. list-table::
   :header-rows: 1
   :widths: 12 44 12 32

   * - Prefix
     - Use
     - Edge
     - Clock
   * - ``fab_``
     - Request words, valid/ready
     - west
     - ``fabric_clk``
   * - ``el_``
     - Element beats and credits, link-up
     - east
     - ``core_clk``
   * - ``tbl_``
     - Table reads and responses, credits, link-up
     - east
     - ``core_clk``
   * - ``evt_``
     - Event pulses
     - south
     - ``core_clk``

The request words and registers are given in the interface specification,
sections 3 and 4. A request's shadow page number (SPN) selects its descriptor
after a region check. The descriptor cache is indexed by SPN[7:0]. Each lane's
PV address is the descriptor's base plus the element index times the stride
and element size, and its VPN selects the TLB bank from its low three bits, so
any eight consecutive pages fall in eight banks. Unit and odd page strides
therefore never conflict at any alignment. Strides of an even number of pages
do conflict, and no bank function avoids both cases. The PV table is a radix
tree of three levels. The formulas and the outcome of every case are given in
the interface specification, sections 6 to 8.

4 Hit pipeline
==============

The pipeline never stalls after issue. Every stall and back-pressure decision
is taken at issue from registered counts, so no stall signal crosses the die
in one cycle. The stages are given in the following table, with the cycle in
which each works (cycle 0 is the read of the FIFO's head register).

.. list-table::
   :header-rows: 1
   :widths: 8 8 60 24

   * - Cycle
     - Stage
     - Work
     - Place
   * - 0
     - IS
     - Head register read, issue choice, descriptor cache address
     - west
   * - 1
     - DL
     - Descriptor SRAM read, four tag compares, way select
     - descriptor cache
   * - 2
     - DE
     - SEC-DED check and correction, miss and fault detection
     - descriptor cache
   * - 3
     - G1
     - Line base (PV base plus 8 x line x stride, scaled by size), lane offsets
     - centre
   * - 4
     - G2
     - Eight 39-bit adds, VPNs, banks, lane-pair VPN equality
     - centre
   * - 5
     - XB
     - Per-bank choice and merge, forward crossbar to the TLB macros' address
       pins
     - TLB centre
   * - 6
     - TL
     - TLB SRAM read, two tag compares, PPN select, LRU update
     - each bank
   * - 7
     - RX
     - Return crossbar, physical address, output register, search request
       register
     - east

The SRAMs register address, data and enables at the clock edge, so IS and XB
end at the macro pins, and the tag and lane map are captured in flops on the
same edge. ``el_req_valid`` rises in cycle 8, and the miss table is searched
in the same cycle (section 5.2). The spare cycle is kept for the forward
crossbar, which can be split into a choice stage and a wire stage if placed
timing calls for it. The SRAM-to-compare paths of DL and TL must each fit one
cycle, because the channel scheduler's ordering window allows no further
stage.

The request FIFO has a head register on the core side. A word is loaded into
it from the FIFO storage when the register is empty or is being emptied, and
it is decoded and region checked on the way, so the issue stage starts from
flops. A register write changes the region check, so no word is loaded in the
cycle of the write. The head register adds one core cycle to the crossing,
not to the pipeline.

Issue takes, in this order of priority, the second bubble of a descriptor
fill, a fill bubble for the walker, a ready line slot (a replay), and the FIFO
head. Among ready slots the lowest-numbered one wins. A line from the FIFO
issues only when a line slot and an element credit are free and no replay is
ready, so no parked line starves.

5 Misses, replay and fills
==========================

5.1 Line slots
--------------

A line slot holds a line that is in flight or parked: its request, descriptor,
pending lane mask, one forwarded translation and the miss-table entry that it
waits on. A line owns its slot from issue until its last lane has left. Lanes
that lose a bank conflict leave the pipeline through their slot and replay
with the descriptor attached. A line with only such lanes left is ready at
once. A line with missing lanes waits for its walk, and its conflicting lanes
replay with the pass that the walk wakes. Merged lines share one miss-table
entry, and the slots allow two parked lines for each entry, so the slots do
not bound the open walks before ``MISS_DEPTH`` does.

5.2 Miss table and wait queue
-----------------------------

Descriptor misses found at DE are carried down the pipeline together with the
TLB misses. A line searches for its descriptor, or else for its lowest missing
lane, with the key {type, page number}. The key, the type and the line slot
are registered at the end of RX, and the search takes place in cycle 8, so
there is one search in each cycle. A match merges, and otherwise a free entry
is allocated. Search and allocate form one single-cycle loop, so that
back-to-back misses to one page merge. The outcome is written into the line
slot in the same cycle, together with the slot's lane state from RX, so a
released slot still reaches the issue count in cycle 9.

A line that finds neither a match nor a free entry open to it joins a wait
queue, oldest first, and does not replay until it is woken. One entry at a
time is reserved. In every cycle in which the queue is not empty, no
reservation is held and an entry is free, the lowest free entry is reserved
for the line at the head of the queue, which leaves the queue and is woken in
the next cycle. The reservation ends when that line's next pass is searched,
whatever the outcome (an allocation, a merge, a forwarded result or no miss
at all), so the next waiter can be reserved an entry in the following cycle.
The holder's pass allocates the lowest free entry, which need not be the
reserved one. Other searches can merge into any entry but cannot allocate
the reserved entry, nor the one being reserved in the same cycle, so
descriptor misses cannot starve a waiting TLB miss, and waiting lines never
crowd the FIFO out of issue.

Every other free entry stays open to any search while a reservation is held,
even with more lines in the queue. A later line can therefore allocate ahead
of an older waiter, which keeps its place and takes the next reservation. This
costs order only. No walk is doubled, the queue is served oldest first, and
the pipeline model, which follows this rule cycle by cycle, shows no stuck
cycle and bounds both the passes of a line and the cycles without progress
(model-check chapter, sections 4 and 7.5).

5.3 Walks and fills
-------------------

The walker issues table reads as credits allow, at most one for each entry,
with the entry index as the read's identifier. It selects the 64-bit entry
from the 512-bit response next to the table port, so only 64 bits travel on.
The walk cache holds level-2 and level-1 entries and is looked up only when
a walk starts, so a PV walk takes one to three reads. A descriptor walk is one
read.

The walker's timing is given in the following table. Each step counts from the
cycle of the first event to the cycle of the second, and a walk starts in the
cycle after the search that allocates its entry. The use of table credits is
given in the interface specification, section 10.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - Walk start to the first table read
     - 3
   * - Response to the read of the next level
     - 4
   * - Last response to the walk result
     - 3

A result is written into the cache through a fill bubble, which is claimed at
issue and reaches the SRAM in its own stage, so a fill never meets a lookup.
The next entry to fill is chosen a cycle ahead, the lowest-numbered entry with
a result first, and is held with its page, data and type in a fill register
until its bubble issues, so issue reads only flops. A fill takes the first
invalid way of the set, else the replacement victim. The tag macro has no
write mask, so a descriptor fill claims two consecutive bubbles. The first
reads the set's tag word, and the second writes the merged word with the new
way's tag and data. A TLB fill needs one bubble, because each TLB way is a
macro of its own. The result is broadcast to the waiting slots in the cycle after it
returns, and they capture it as their forwarded translation and become
ready, but they issue only after the fill bubble. A search that
matches an entry whose walk has returned but whose fill has not yet issued
receives the result at once. A replay uses that translation without a lookup,
so every replay that a walk wakes resolves the descriptor or at least one
lane, and no line can livelock.

5.4 Linger and errors
---------------------

An entry starts to linger in the cycle in which its fill bubble issues (the
first bubble for a descriptor). It matches searches and forwards its result in
that cycle and the next 10 (``LINGER``), and it is free from the 12th. A
lookup that read the set before the fill therefore merges instead of starting
a second walk, and no page is ever held in two ways. The last such lookup
searches in the seventh cycle after the fill bubble issues, so a linger of 7
is the least that covers it, and 10 leaves a margin of 3 cycles. A faulted walk
result is never filled, and its entry starts to linger at once.

The invalidations and replacement updates of a lookup apply at the end of
cycle 2 in the descriptor cache and of cycle 6 in the TLB, and a fill's valid
bit wins over an invalidation of the same way in the same cycle. A descriptor
with a two-bit error is dropped and read again. Every valid way with a parity
error on its tag or TLB word raises the event and is invalidated. The lookup
is still a hit if another way with clean parity matches, because a miss there
would fetch the page again into the freed way and hold it in two ways. Faults
are never cached.

6 Serialization
===============

Configuration writes and invalidates serialize. When one reaches the FIFO
head, only issue from the FIFO stops. Fills and replays go on until the unit
is quiet, which means no line slot occupied, no miss-table entry in use
(lingering included), the walker idle, and the word at the FIFO head for a
full cycle. The quiet decision is registered. In the next cycle the
invalidate pins and register writes are driven from flops, and the word is
removed from the FIFO. No walk can therefore race an invalidate or a root
change, and parked lines and open walks cannot deadlock behind the word. The
rules are given in the interface specification, section 5.

7 Memories
==========

The 21 macros are given in the following table. Each sits behind a wrapper
with the kit's pin names.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 18 38

   * - Use
     - Macro
     - Count
     - Size (um)
     - Word
   * - Descriptor tags
     - ``fakeram_256x128``
     - 1
     - 16.72 x 84.0
     - Four ways of tag and parity
   * - Descriptor data
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - Descriptor and check bits, one macro per way
   * - TLB
     - ``fakeram7_128x64``
     - 16
     - 16.72 x 21.6
     - Tag, PPN and parity, one macro per bank and way

The kit ships no simulation model of ``fakeram7_128x64``, so the project's own
model is used in the testbench and the gate simulations. It reads before
write, and its output shows the word addressed in the cycle before.

The macros have a typical Liberty view only, with 218 ps from clock to output
and 50 ps setup and hold. They are timed at every corner with a 10% derate, and
every figure that rests on them is an estimate.

The other arrays are flops: the request FIFO, line slots, miss table, walk
cache, the 512-bit response register, and the valid and replacement bits
(1,792 in the descriptor cache and 3,072 in the TLB). Valid bits in flops let
an invalidate of everything take one cycle, and no sweep follows a reset.

8 Clocks, resets and test
=========================

8.1 Clocks
----------

The clocks of each mode are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 26 18 44

   * - Mode
     - SDC clock
     - Port
     - Period
   * - ``func``
     - ``core_clk``
     - ``core_clk``
     - 1.25 ns
   * - ``func``
     - ``fabric_clk``
     - ``fabric_clk``
     - 1.00 ns, asynchronous to ``core_clk``
   * - ``shift``
     - ``scan_clk``
     - ``core_clk``
     - 10 ns
   * - ``shift``
     - ``scan_fabric_clk``
     - ``fabric_clk``
     - 10 ns

Uncertainty is 40 ps for setup and 5 ps for hold, with 5% OCV. Maximum
transition is 150 ps on data nets and 60 ps on clock nets. The fabric clock
reaches only the request FIFO's write side and scan chain 15. The FIFO crosses
with Gray pointers through two-flop synchronizers, bounded by
``set_max_delay`` of one fabric period.

8.2 Resets
----------

Each reset is asserted asynchronously and released through its own
synchronizer, and all other flops reset synchronously, because ASAP7's scan
flops have no asynchronous reset. Every clock-gate enable includes its
domain's synchronized reset, so gated arrays are cleared too.
``fab_req_ready`` is gated by the asynchronous reset levels of both domains
and rises only after the core's release has been synchronized back into the
fabric domain. The FIFO write enable is built from the reset levels
synchronized into ``fabric_clk``, never from that asynchronous gating, so a
reset edge close to a clock edge cannot corrupt the write pointer.

A reset of one domain alone never resets a Gray pointer or its synchronizer.
It empties the FIFO instead. The fabric reset reaches the FIFO's read side
through a reset synchronizer on ``core_clk``, which asserts at once, so reads
stop before any word written during the reset can appear. While either reset
is seen, the read side is closed, its pointer follows the synchronized write
pointer and the head register is emptied. It opens again (``read_open``) two
cycles after the read pointer last moved, and only once no line slot is
occupied. ``read_open`` is synchronized back into ``fabric_clk``, and ready
stays low until the write side has seen the read side close and open again
and its own synchronized reset levels have released, in either order. A close
that the write side has seen is kept until it sees the open, so neither a
clock pause after the release nor skew on the reset paths can leave ready low.
The pointers return to zero only while both resets are asserted. After a
fabric reset alone, ready therefore stays low until every line taken before
the reset has left, so old tags are out of the unit before the transaction
layer can reuse them. The FIFO synchronizes the raw fabric reset itself, and
the top has no other fabric reset synchronizer. The effects, minimum length
and first cycle after each reset are given in the interface specification,
section 12, and the minimum length is derived in section 11.8.

8.3 Test
--------

The design has full scan with 16 chains, chains 0 to 14 on the core clock and
chain 15 on the fabric clock. ASAP7's ``SDFHx1`` has only a QN output, so every
scan flop inverts and the chains are inverting. Clock gates are
``ICGx1_ASAP7_75t_R`` cells behind a wrapper, with their test enable on
``scan_en``, on the flop arrays and on stage registers. The modes are ``func``
(``scan_en`` 0, ``test_mode`` 0) and ``shift`` (``scan_en`` 1, ``test_mode``
1), each with its own SDC. In test mode the reset synchronizers are bypassed,
so the resets are controlled from their pins.

9 Floorplan
===========

9.1 Outline and placement
-------------------------

The outline is a rectangle of about 2:1 (east-west) at 56% utilization, cells
and macros over the core. The estimate gave about 268 x 134 um (section
11.5). The outline was fixed at RTL freeze from the routed design of run 04,
which held 30,134 um2 of cells, taps and macros. The fixed outline is given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Width x height
     - Area
   * - Core
     - 328.05 x 164.16 um
     - 53,853 um2
   * - Die (1.08 um margin)
     - 330.21 x 166.32 um
     - 54,920.5 um2 (``die_area_um2``)

Data flows from west to east, as sketched below.

::

    west                                                         east
    +------+-----------------+--------+-----------------------+--------+
    | FIFO | DC tag  DC data | G1 G2  |  TLB banks 0-3  XB    | RX out |
    | IS   | (3 columns of   | line   |  TLB banks 4-7        | walker |
    | cfg  |  84 um, south)  | slots  |  (2 x 4 bank pairs)   | tbl    |
    +------+-----------------+--------+-----------------------+--------+

The descriptor cache is three columns of about 84 um (the tag macro, data ways
0 and 1, data ways 2 and 3), flush with the south edge, so a corridor of about
45 um stays free on the north side for the slot and fill buses. The two data
macros of a column stand one row (0.27 um) apart: each macro's M4 obstruction
covers all of it and its lowest pin lies 0.048 um above its bottom edge, so
abutted macros leave that pin within the 0.072 um spacing of wide M4 (run 10
record). Each TLB bank is a
pair of macros mirrored to face a shared channel that holds the bank's
compare, valid and LRU flops. The bank pairs form two columns of four around
the crossbar channel. Macro pins, all on one vertical edge in M4, face the
logic that uses them, orientations are R0 or MY, and a macro lies flush with a
core edge wherever the rows beside it would be narrower than 14 um.

9.2 Pins and layers
-------------------

The pin sides and layers are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Pins
     - Edge
     - Layers
   * - ``fab_`` ports, ``fabric_clk``, ``fabric_rst_n``, ``scan_in[15]``,
       ``scan_out[15]``
     - west
     - M4, M6
   * - ``el_`` and ``tbl_`` ports
     - east
     - M4, M6
   * - ``core_clk`` (centre), ``core_rst_n``
     - north
     - M5
   * - ``evt_`` ports, ``scan_en``, ``test_mode``, other scan ports
     - south
     - M5

Signals are held to M1 to M7. The router starts at M2, because M1 holds the
cell pins and rails.

9.3 Power grid and clock tree
-----------------------------

Power uses followpin rails on M1 and M2, straps on M5 and M6, and a mesh on M8
and M9, with the macros joined by a macro grid. The supply pins of the block
are on the M9 mesh.

The core clock enters at the centre of the north edge, and its tree is built
with clock wires estimated on M5. The SRAM clock pins are taken off the tree
builder's macro tree and placed on the register tree, because the macros need
50 ps of hold. Each macro clock pin loads 25 fF, so it gets a leaf buffer of
its own (``BUFx12f`` class) at the pin to hold the 60 ps transition. The
leaf buffer is fed from the net that feeds the leaf buffer of the nearest
register of the same clock, so the macro is clocked with the registers that
drive it.

Synthesis gives each enable one clock gate, the ``ICGx1`` behind the
wrapper, and the largest clock 193 flops. Before the trees are built, the
flow clones each gate until every copy drives at most 10 flops within a box
of 30 um half-perimeter, places each copy at the centre of its group, sizes
it to ``ICGx5`` and takes its test enable from the nearest scan-enable leaf
buffer. Only the two root nets get trees. The copies are sinks of the
register tree, balanced with the flops, so a gate clock leads its flops by
the gate's own delay instead of a subtree's. The enable nets gain fanout
and are buffered by transition repair before the trees are built.

The clock limit of 60 ps applies at every corner and to every pin on a
clock path: the clock pins of flops, gate copies and macros, and the inputs
of the tree's own buffers (the SDC's ``set_max_transition -clock_path``).
The tree is built to about 50 ps at the typical corner, so that routing
keeps a margin, and the slow corner reads the largest edges. After routing,
the clock ECO stage splits every clock net with a pin over 57 ps at SS, TT
or FF on the routed extraction, giving its far loads a copy of the net's
driver. A copy moves its loads' arrivals, so the clock swap stage then
repairs hold and setup again by threshold swaps on the ECO's extraction,
and ``make check-clock-slews`` reads every clock pin of the result on that
extraction in func and shift mode at the three corners. The leaf
drivers are sized from the Liberty tables of the typical corner at an input
edge of 10 ps, with 0.17 fF/um of wire (the kit's clock wire estimate on
M5), 0.49 fF for a flop clock pin and 2.27 fF for an ``ICGx5`` clock pin.
The loads that give a 50 ps edge and the leaf sizes that follow from them
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Leaf driver
     - Load at 50 ps
     - Leaf size
   * - ``ICGx5`` gate copy
     - 30 fF
     - 10 flops (4.9 fF) and the wire of a 30 um half-perimeter box, about
       60 um (10 fF), 15 fF in all, a 33 ps edge
   * - ``BUFx12f`` leaf buffer
     - 64 fF
     - 12 sinks within 25 um, at most 27 fF if all are gate copies, and
       about 70 um of wire (12 fF), 39 fF in all, a 36 ps edge
   * - ``BUFx8`` leaf buffer
     - 45 fF
     - not used for leaves, because 12 gate copies and their wire leave it
       no margin

The derivation takes the clock wires on M5, the layer that the tree stage
estimates them on, and the clock nets are given M4 to M7 in routing. The
routed database of run 09 holds 46% of its 20.3 mm of clock wire on M2
and M3 instead, and its one slow leaf (``clknet_leaf_199_core_clk``, 92 um
of wire, 65 um of it on M3, for loads within 27 x 7 um) reaches 130 ps at
the typical corner from a 16.5 ps edge at its driver. The cause is in the
global router: it gives the clock layer range only to clock nets that
drive no register (the trunk and branch nets), and routes the leaf nets,
which drive the flops and gate copies, on the signal layers from M2 up. On
run 09's global-route database the guides of the 206 non-leaf clock nets
lie on M4 to M6 apart from the pin-access stacks, while those of the 3,135
leaf nets lie mostly on M2 and M3 (38,578 and 25,239 guide boxes, against
8,007 on M4 and 1,452 on M5). The leaf sizes must therefore be derived and
estimated for M2 and M3 wire, not M5. The nets that miss the limit in run 10
(leaf 199, leaf 591 and one branch net) each have loads on both sides of a
macro, and their wire goes round the macro's end on M2 and M3; the sink
clusters and the branch-net split measure distance on placement estimates,
which do not see macros. A net whose loads straddle a macro needs the far
group on a copy of its driver on that side; the tree stage makes such
copies since commit c1c0260, not yet routed.

For the leaf wire on M2 and M3, the bound is the wire path from the leaf
driver to its farthest sink rather than the load alone. The edge at that
sink is about the root sum of squares of the driver's edge and 2.2 times
the Elmore delay, and the Elmore delay is at most the path resistance
times the net's whole capacitance (wire and pins). For 50 ps at the sink
from a 16.5 ps driver edge, the path's resistance times the net's
capacitance must stay under 21.5 ps. The kit's layer estimates, which the
flow loads, give 46.2 ohm/um and 0.185 fF/um on M2, 36.3 ohm/um and
0.154 fF/um on M3 and 19.3 ohm/um and 0.172 fF/um on M5; taking 41.3
ohm/um for a path on M2 and M3:

.. list-table::
   :header-rows: 1
   :widths: 40 18 21 21

   * - Leaf (70 um of wire at 0.17 fF/um)
     - Net load
     - Longest path, M5
     - Longest path, M2 and M3
   * - 12 flops (0.49 fF each)
     - 17.8 fF
     - 62 um
     - 29 um
   * - 12 ``ICGx5`` gate copies (2.27 fF each)
     - 39.1 fF
     - 28 um
     - 13 um

A cluster of at most 25 um keeps the path of a flop leaf near 29 um when
its wire runs without a detour, so flop leaves hold on M2 and M3 with
little margin, and a leaf whose path goes round a macro does not (leaf
199 of run 09: about 60 um of its 92 um on M3, 21 fF, an Elmore bound of
about 46 ps and an edge of about 100 ps by this estimate, 130 ps
measured). A leaf of gate copies alone would need its sinks within about
13 um on these layers. The bound takes every pin at the far end, so it
overstates a leaf whose loads lie along its path; the measured transition
after routing at SS, TT and FF is the check (``make check-clock-slews``,
run records).

Run 05 clustered 20 sinks over 40 um on ``BUFx8`` leaves and cut copies by
count alone. Its sign-off run measured 858 of 20,644 clock pins over 60 ps at
the typical corner, up to 194 ps. The worst were copies whose 12 flops lay
up to 70 um apart (a line slot's descriptor flops) and leaves of 20 sinks
over 46 um, which carried 47 fF.

This departs from the plan's buffered subtrees under each gate, which were
built and measured first. Under them the gate clocks led their flops by up
to 290 ps in run 05, against the 100 ps that the enable paths were budgeted
for, and the gate enables failed first. Before repair, on run 05's placed
database (trials of run 05, see its run record):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Clock gates
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - One per enable, buffered subtrees, gates on a macro tree
     - -124.1 ps
     - -62.8 ns
     - -87.5 ps
   * - Copies of at most 20 (``ICGx1``), buffered subtrees, macro tree
     - -174.4 ps
     - -174.5 ns
     - -117.1 ps
   * - Copies of at most 20 (``ICGx1``), buffered subtrees, balanced
     - -125.5 ps
     - -35.2 ns
     - -127.8 ps
   * - Copies of at most 12 (``ICGx5``), on a macro tree
     - -97.3 ps
     - -32.9 ns
     - -65.3 ps
   * - Copies of at most 12 (``ICGx5``), balanced with the flops (built)
     - -68.2 ps
     - -14.6 ns
     - -104.6 ps

A line slot's enable was retimed when its gate clocked about 190 flops and
sat about 176 ps ahead of them (run 04): it is taken from the slot's own
ready and occupied flops and the registered head-valid flag, a superset of
the slot that the picks choose. The chosen slot selects the data in the hold
muxes.

10 Verification
===============

10.1 Testbench
--------------

The specification and a transaction-level SystemVerilog reference model come
before the RTL. The self-checking testbench is written from the interface
specification and checks every element beat and table read against the
model. Its runs are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Content
   * - ``+test=workload``
     - Sustained hits at unit and odd page strides over many alignments. Prints
       both figures and gives the activity for power.
   * - ``+test=conflicts``
     - Two-page and eight-page strides, pass counts, lane merging
   * - ``+test=misses``
     - Misses with merging, two and three misses to one set (one into an
       invalid way that holds an old tag), walks at each level with and
       without walk-cache hits, 2 x ``MISS_DEPTH`` lines parked, all entries
       busy with hits queued behind, a waiting TLB miss among descriptor
       misses, lines missing in consecutive cycles
   * - ``+test=faults``
     - Region, disabled, invalid and misaligned descriptors, invalid PV entries
       at each level, table response errors
   * - ``+test=errors``
     - One-bit and two-bit ECC errors, tag and TLB parity errors through
       ERR_INJECT
   * - ``+test=config``
     - Configuration writes and invalidates in traffic, behind parked lines
       and open walks at each level
   * - ``+test=credits``
     - Credits withheld, link-up, the first credit in the first cycle after
       link-up
   * - ``+test=reset_core``
     - Core reset alone in mid-traffic, then a request to a page cached before
       it
   * - ``+test=reset_fabric``
     - Fabric reset alone in mid-traffic, with lines still in the unit
   * - ``+test=reset_both``
     - Each reset at its minimum length, alone and together, from a random
       start, at each cycle offset of a FIFO transfer. Then each reset with
       ``fabric_clk`` held low for 2 ns from the release, at four release
       points across the ``core_clk`` period, where ``fab_req_ready`` must
       rise within 16 cycles of the restart and a line must complete.
   * - ``+test=random +seed=1``
     - Random mix of all request kinds
   * - ``+test=model_cases``
     - The counterexamples of the model check

The workload run's steady window and the two figures are defined in the
interface specification, section 13. The goals are at least 1,000 for
``hit_lines_per_kcycle`` and at most 9 for ``hit_latency_cycles``.

10.2 Model check
----------------

The miss, merge, fill and replay rules, with serializing configuration, are
model-checked in Murphi before their RTL is written. The models, what they
leave out and what they found are given in the model-check chapter.

10.3 Coverage, mutants and netlists
-----------------------------------

All runs together must reach 90% of the RTL's lines and branches. The runs
must catch 26 of 30 mutants drawn over all modules and 14 of 20 more in
control logic. Every run must also pass on the synthesized and the final
netlists, from three random starts and from all ones.

10.4 Own checks
---------------

The project's own scripts cover what the sign-off command does not measure.
Each is seen to fail once on a bad input kept in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Content
   * - Scan shift simulation
     - Flushes zeros and alternating bits and shifts four random loads
       through every chain of the final netlist in ``shift`` mode
       (Verilator), and compares each ``scan_out`` with the chain's length
       and inversion and every chain flop with its load
   * - Four-state reset simulation
     - A short Icarus run of the final netlist from all-unknown state, with
       both resets held for 25 ns, in which no control output is unknown and
       every one is idle after reset
   * - Floorplan and scan check
     - Holds the placed design and the flow settings to utilization,
       keep-outs, pin sides, macro orientation, chains and routing layers.
       It runs in CI.
   * - Other targets
     - On the extracted routed database: SLVT share of cells (at most 25%),
       utilization (54% to 58%), placed cells as the sign-off command counts
       them (118,000 to 136,000, the band of section 11.5), and the
       insertion delay (at most 400 ps at the slow corner) and skew (at most
       a tenth of the period) of each clock at both corners. For stepping B,
       the hold buffer area and the share of changed instances.

11 Budgets
==========

11.1 Cycle
----------

The slow-corner cycle budget of a flop-to-flop path is given in the following
table. It follows the clock constraint of *Circuit Timing*, section
"Synchronous Design Clock Constraint".

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Period at 800 MHz
     - 1,250
   * - Setup uncertainty
     - -40
   * - Setup of the capturing scan flop
     - -30
   * - Clock to output of the launching scan flop
     - -70
   * - OCV, 5% of the clock and cell delays
     - -40
   * - Left for logic and wire
     - 1,070

11.2 SRAM paths
---------------

In DL and TL the macro launches the path. Its 218 ps from clock to output
with the 10% derate is about 240 ps, which takes the place of the flop's
70 ps in the table above, so the path must arrive within 1,140 ps of the
clock. The compare and select are estimated to end near 650 ps, which leaves
about 490 ps for the wire from the macro pins and for the error of the
estimate. The bank's compare flops sit in the channel between its two macros
to keep that wire short. The measured slack of these paths is given in the
run records.

11.3 Crossbar and miss table
----------------------------

XB ends at the TLB macros' address pins, with 50 ps of macro setup, and its
wires span about 100 um of the long axis. Without repeaters the delay of such
a wire grows with the square of its length, and with repeaters it grows
linearly (*RC delay*, section "Why delay grows with length squared", and
*Interconnessioni: ritardo dei fili, ripetitori, diafonia ed
elettromigrazione*, section "I ripetitori"), so the crossbar is buffered. The
miss-table search and allocate loop compares a 37-bit
key against every entry and allocates in one cycle, and its depth grows with
``MISS_DEPTH``. Both are checked in placed timing at the slow corner, and the
figures are given in the run records.

11.4 Ports
----------

The external budgets are the specification's and are given in the integration
notes, section 5. The time left inside the block for each port group is given
in the following table, as the period less the external budget and the setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Period (ps)
     - External (ps)
     - Inside (ps)
   * - ``fab_`` inputs, ``fab_req_ready``
     - 1,000
     - 450
     - 510
   * - ``tbl_rsp_*``, ``el_credit``, ``tbl_req_credit``
     - 1,250
     - 600
     - 610
   * - ``tbl_req_*``, ``tbl_link_up``
     - 1,250
     - 550
     - 660
   * - ``evt_`` ports, test ports in ``func``
     - 1,250
     - 625
     - 585
   * - ``el_req_*``, ``el_link_up``
     - 1,250
     - 500
     - 710

Every port therefore has at least 510 ps inside the block. Each port is
registered within about 30 um of its pin, so the wire takes a small part of
that time, and the port registers' clocks arrive near the mean of the tree.

11.5 Cells and outline
----------------------

The cell estimate made before the RTL and the outline that follows from it
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Estimate
   * - Flops
     - 17,000, about 6,200 um2 as scan flops
   * - Other cells
     - 35,000 at about 0.11 um2, about 3,850 um2
   * - Cell area
     - about 10,000 um2
   * - Macro area
     - 9,990 um2
   * - Core at 56% utilization
     - about 35,800 um2, 268 x 134 um at 2:1

The estimate of 52,000 placed cells was low by more than half, and it is
replaced by the planned size below, which is measured on the frozen RTL at
``MISS_DEPTH`` 12. The flow's flat synthesis holds 98,387 cells, of which
20,644 are flops. The flops are about a fifth above the estimate, but the
other cells are more than twice the estimate, at 3.8 for each flop instead of
about 2. The outline is set from the measured area, as section 9.1 states.

The cells of each unit are given in the following table. The table is
generated by ``make unit-size``, which reads and maps the RTL as the flow
does but keeps the boundary of each unit that the top module holds. Logic is
then not optimized across units, so the total is 13% above the flat count,
and the table gives each unit's share rather than its exact count in the
netlist.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - SRAM macros
   * - Request FIFO and its synchronizers
     - 2,411
     - 1,079
     - 16
     - 0
   * - Front end, registers and serialization
     - 1,305
     - 276
     - 0
     - 0
   * - Issue and element credits
     - 1,612
     - 296
     - 1
     - 0
   * - Descriptor cache
     - 14,494
     - 1,916
     - 256
     - 5
   * - Stage registers, DL to XB
     - 2,351
     - 780
     - 4
     - 0
   * - Element generators
     - 4,999
     - 482
     - 2
     - 0
   * - Forward crossbar
     - 5,600
     - 1,406
     - 2
     - 0
   * - TLB banks (8)
     - 23,080
     - 3,280
     - 0
     - 16
   * - Return crossbar and beat output
     - 3,652
     - 528
     - 0
     - 0
   * - Miss table and wait queue
     - 9,318
     - 1,740
     - 12
     - 0
   * - Walker, walk cache and table port
     - 7,419
     - 2,597
     - 45
     - 0
   * - Line slots
     - 35,328
     - 6,562
     - 34
     - 0
   * - Event registers
     - 13
     - 4
     - 0
     - 0
   * - Top level (core reset, ties, buffers)
     - 26
     - 2
     - 0
     - 0
   * - Total
     - 111,608
     - 20,948
     - 372
     - 21

The line slots hold a third of the cells, because each of the 34 slots keeps a
193-bit record with its own read and update multiplexers (section 11.6). The
eight TLB banks hold a fifth, because each keeps the valid and LRU bits of
its 128 sets in flops and selects them for every lookup and fill. The
descriptor cache keeps the valid and pseudo-LRU bits of its 256 sets in
flops, each set behind its own clock gate, and holds about an eighth.

The placed count is the sign-off command's ``placed_cells``, which includes
clock and repair buffers and leaves out taps, fill and decap. The cells of
run 05's final database are given by origin in the following table. The
groups are told apart by instance name (``clkbuf_``, ``clkload``,
``_clone_``, ``hold``, and the resizer's ``place``, ``wire``, ``load_slew``
and ``rebuffer``) and by the tie and port-buffer cells.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Origin
     - Cells
   * - Other cells, from synthesis (logic, scan flops, clock gates)
     - 98,371
   * - Tie cells
     - 202
   * - Port buffers
     - 982
   * - Scan-enable tree and scan-out buffers
     - 1,380
   * - Clock tree buffers and dummy loads
     - 624
   * - Clock-gate copies (section 9.3)
     - 1,096
   * - Hold buffers
     - 6,916
   * - Repair buffers for slew, capacitance and setup
     - 17,079
   * - Placed cells
     - 126,650

The planned placed size is therefore 127,000 cells: about 98,400 from
synthesis, 4,300 that the flow adds by construction (ties, port and scan
buffers, the clock tree and the gate copies), and about 24,000 hold and
repair buffers, a quarter of the synthesized count. The own targets check
holds the placed count to 118,000 to 136,000 cells, 7% either side of the
plan. The margin is about a third of the hold and repair buffers, which are
the part that moves from run to run with timing (run 04 held 129,596 cells
after global routing).

11.6 Miss-table depth
---------------------

Each step of ``MISS_DEPTH`` adds one entry and two line slots. The estimate
of section 11.5 allowed about 1,000 cells for each step at a planned depth of
16, and the depth was to be set at the first synthesis to bring the placed
count nearest 52,000. The first synthesis (``yosys`` with ``flow/synth.tcl``)
gave the counts in the following table, where the area includes 9,640 um2 of
macros.

.. list-table::
   :header-rows: 1
   :widths: 20 16 22 20 22

   * - ``MISS_DEPTH``
     - Line slots
     - Cells
     - Flops
     - Area (um2)
   * - 16
     - 42
     - 107,995
     - 22,731
     - 25,810
   * - 12
     - 34
     - 97,955
     - 20,455
     - 24,256

A step therefore costs about 2,500 cells, not 1,000. Both counts are far
above the estimate, so ``MISS_DEPTH`` is set to 12, the lowest accepted value
and the one nearest it.

The synthesized count at 12 is still about twice the first estimate of
52,000 placed cells, before any clock or repair buffer, so the estimate was
corrected from the measured counts (section 11.5), and no function was cut
to meet it. The main cause is the line slots. Each keeps a 193-bit record (request,
descriptor, lane mask, forwarded translation and entry), and each record has
its own read and update multiplexers. Keeping the forwarded translation in
the miss-table entry until its last waiter has replayed would narrow the
slot, and it has not been done.

11.7 Line slots and credits
---------------------------

A line holds its slot for 10 cycles, from issue in cycle 0 until its release,
registered after RX, reaches the issue count in cycle 9. Ten slots therefore
sustain one line per cycle. The other 2 x ``MISS_DEPTH`` slots (24 at a depth
of 12) hold up to two parked lines for each entry, so parked lines do not
lower the hit rate. In the same way an element credit is held from issue until
the partner returns it, so the hit rate needs about 10 credits plus the
partner's return latency, and 32 credits cover a return latency of up to about
20 cycles.

11.8 Reset length
-----------------

A reset must reach the FIFO's write side and give every gated array one
enabled edge. The write side learns of either reset through a two-flop level
synchronizer behind the reset synchronizer, so a reset must span three
``fabric_clk`` edges. After a shorter pulse the read side can flush words that
the write side accepted after it. The read side sees both resets at
assertion and sets no further bound. A gated array needs two ``core_clk``
edges, because the reset asserts at any time and the clock gate's enable
latch can miss the first edge after it. The derived minimum is therefore 3
fabric edges and 2 core edges. The specification keeps 20 ns and at least 16
edges of each clock, which covers it about five times over. At 800 MHz, 16
core edges take 20 ns.

11.9 IR drop
------------

The static drop is at most 3% per rail. The macros are estimated at 2.0 mW
for each 256-word macro and 1.0 mW for each ``fakeram7_128x64``, 26 mW in all,
and the cells at the power of the workload run. The block is flat, so its own
drop is the whole budget inside the block, and chip integration holds the
drop above the block's supply pins in its own share. The measured drop is
given in the run records.

11.10 Flat timing
-----------------

The block is flat, so its own timing is its flat timing, and no separate flat
timing run is needed.

12 Stepping B
=============

Stepping B adopts reliability limits: a hold uncertainty of 10 ps and a
data-net transition of 110 ps, with all other targets unchanged. It is an ECO
script on stepping A's routed database, with no RTL change, and it must meet
these limits:

* setup still met at 800 MHz,
* hold buffers within 10% of cell area,
* at most 4% of instances added, resized or moved.

Macros, pins, flops and the clock tree stay in place, and the result is proved
equivalent to stepping A's frozen netlist. Stepping A is therefore repaired
for transition with a margin toward 110 ps, and its 56% utilization leaves
room for hold buffers beside the flops (*Circuit Timing*, section "Hold-time
Violations"). Stepping B has its own sign-off configuration, ``rmu_b``, which
includes stepping A's limits, tightens them and names what stays frozen. The
measured figures of both steppings are given in the run records.
