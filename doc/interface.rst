=================================
Jararaca-RMU Interface
=================================

1 Function
==========

The remap unit (module ``rmu``) turns shadow physical addresses into gathered
physical element addresses for one DDR5 channel. The transaction layer sends
64-byte shadow-line requests on the fabric link. The unit finds the descriptor
of the line's 4 KB shadow page, forms one pseudo-virtual (PV) address for each
of the line's eight lanes, translates each PV address, and sends the eight
48-bit physical element addresses to the channel scheduler on the element
link. Descriptors and PV table entries that are not cached are read from
memory over the table port. Configuration writes and invalidates arrive
in-band on the fabric link.

This document gives everything that can be seen at the ports. The testbench
and the reference model are written from it alone. Cycle numbers count core
cycles of one pass, with cycle 0 the cycle in which the request word is read
from the request FIFO.

2 Ports
=======

The ports of ``rmu`` are listed in the following table. Every output is driven
from a flop, except ``fab_req_ready``, which is a flop output gated by the
asynchronous reset levels (section 12). Widths of vectors are in bits.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 800 MHz
   * - ``fabric_clk``
     - in
     - 1
     -
     - Fabric clock, 1.0 GHz, asynchronous to ``core_clk``. The unit is
       specified at these two frequencies only.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - Fabric domain reset, active low
   * - ``fab_req_valid``
     - in
     - 1
     - fabric
     - Request word valid
   * - ``fab_req_ready``
     - out
     - 1
     - fabric
     - The unit can take a word
   * - ``fab_req_data``
     - in
     - 64
     - fabric
     - Request word (section 3)
   * - ``el_req_valid``
     - out
     - 1
     - core
     - Element beat valid, one cycle per beat
   * - ``el_req_mask``
     - out
     - 8
     - core
     - Lanes carried by the beat
   * - ``el_req_fault``
     - out
     - 8
     - core
     - Lanes of the beat that faulted
   * - ``el_req_tag``
     - out
     - 12
     - core
     - Tag of the line request
   * - ``el_req_size``
     - out
     - 2
     - core
     - Element size as log2 of bytes
   * - ``el_req_addr``
     - out
     - 384
     - core
     - Physical address of lane k in bits [48k+47:48k]
   * - ``el_link_up``
     - out
     - 1
     - core
     - Element link up
   * - ``el_credit``
     - in
     - 1
     - core
     - One element credit for each cycle high
   * - ``tbl_req_valid``
     - out
     - 1
     - core
     - Table read request, one cycle per request
   * - ``tbl_req_data``
     - out
     - 64
     - core
     - Table read address and identifier (section 10)
   * - ``tbl_link_up``
     - out
     - 1
     - core
     - Table link up
   * - ``tbl_req_credit``
     - in
     - 1
     - core
     - One table credit for each cycle high
   * - ``tbl_rsp_valid``
     - in
     - 1
     - core
     - Table response, one cycle per response
   * - ``tbl_rsp_id``
     - in
     - 5
     - core
     - Identifier of the request answered
   * - ``tbl_rsp_err``
     - in
     - 1
     - core
     - The read failed
   * - ``tbl_rsp_data``
     - in
     - 512
     - core
     - The 64-byte table line, word w in bits [64w+63:64w]
   * - ``evt_ecc_corrected``
     - out
     - 1
     - core
     - Event pulse (section 11)
   * - ``evt_ecc_uncorrectable``
     - out
     - 1
     - core
     - Event pulse
   * - ``evt_parity``
     - out
     - 1
     - core
     - Event pulse
   * - ``evt_fault``
     - out
     - 1
     - core
     - Event pulse
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode. It bypasses the reset synchronizers.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs, tied low in the RTL and connected when the chains
       are stitched

The top module has no parameters. The miss-table depth ``MISS_DEPTH`` is a
local parameter of the package ``rmu_pkg``. It is 12, from an accepted range
of 12 to 24, and the testbench takes it from the package. The testbench holds
``scan_en``, ``test_mode`` and ``scan_in`` at 0.

The element fields ``el_req_mask`` to ``el_req_addr`` are all 0 while
``el_req_valid`` is low. ``tbl_req_data`` is defined only while
``tbl_req_valid`` is high. The inputs ``tbl_rsp_id``, ``tbl_rsp_err`` and
``tbl_rsp_data`` are read only while ``tbl_rsp_valid`` is high.

Some port bits carry no information. Bits [63:52] and [5:0] of
``tbl_req_data`` are always 0, bit 52 because the identifier stays below 16
while ``MISS_DEPTH`` is 16 or less. Bits [61:59] and [55:54] of
``fab_req_data`` belong to no operation's field, and bits [62:57] of each word
of ``tbl_rsp_data`` are ignored in a descriptor and in a PV table entry alike,
so none of these bits is read.

3 Fabric link and request words
===============================

A word is transferred at a rising edge of ``fabric_clk`` at which
``fab_req_valid`` and ``fab_req_ready`` are both high. The unit places no
other rule on ``fab_req_valid``. Words are handled in the order of transfer.
The request FIFO holds 16 words, and its head register on the core side one
more.

The request word carries one of four operations in bits [63:62]. The fields of
each operation are given in the following table. Bits not listed for an
operation are ignored.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Operation
     - Bits
     - Field
   * - Line request (``2'b00``)
     - [53:42]
     - Tag, returned on every beat of the line
   * -
     - [41:0]
     - Line address LA, the shadow byte address [47:6]
   * - Configuration write (``2'b01``)
     - [58:56]
     - Register number (section 4)
   * -
     - [47:0]
     - Value
   * - Invalidate (``2'b10``)
     - [57:56]
     - Kind (section 5)
   * -
     - [35:0]
     - Page number. An SPN for kind 0, a VPN in bits [26:0] for kind 1,
       ignored for kinds 2 and 3.
   * - Reserved (``2'b11``)
     -
     - Removed from the FIFO with no effect. It does not serialize.

The unit never compares tags. The channel side must not have two lines with
one tag outstanding, and the testbench keeps the tags of outstanding lines
distinct.

4 Registers
===========

The registers are written by configuration words and cannot be read. A write
replaces the whole register with the bits of the value that the register uses.
The registers are given in the following table. A core reset returns every
register to 0, so the unit is disabled after it.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 62

   * - No.
     - Name
     - Value bits
     - Meaning
   * - 0
     - DESC_ROOT
     - [47:3]
     - Byte address of the descriptor table. Bits [2:0] are taken as 0.
   * - 1
     - PV_ROOT
     - [47:12]
     - Byte address of the level-2 PV table. Bits [11:0] are taken as 0.
   * - 2
     - REGION_BASE
     - [35:0]
     - First SPN of the region
   * - 3
     - REGION_LIMIT
     - [35:0]
     - Last SPN of the region, inclusive
   * - 4
     - ENABLE
     - [0]
     - The unit translates when 1
   * - 5
     - ERR_INJECT
     - [3:0]
     - One-shot error injection flags
   * - 6, 7
     -
     -
     - No register. The write has no effect but still serializes.

A write to a register flushes no cache. Software invalidates the descriptors
after it changes DESC_ROOT, REGION_BASE or REGION_LIMIT, and the translations
after it changes PV_ROOT.

The ERR_INJECT flags are given in the following table. Each flag is cleared by
the fill that uses it. A code-word bit is a bit of the stored 64-bit SEC-DED
word, whose bits [56:0] hold the descriptor and bits [63:57] the check bits.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Bit
     - Effect
   * - 0
     - The next descriptor written into the cache is stored with code-word
       bit 0 inverted. Every later read of it corrects the error.
   * - 1
     - The next descriptor written into the cache is stored with code-word
       bits 0 and 1 inverted. Its next read finds a two-bit error. When bits 0
       and 1 are both set, the two-bit error is stored and both are cleared.
   * - 2
     - The tag written with the next descriptor is stored with its parity bit
       inverted.
   * - 3
     - The next TLB fill is stored with its parity bit inverted.

5 Serialization
===============

Configuration writes and invalidates serialize. When such a word reaches the
head of the request FIFO, no further word is taken from the FIFO. Fills and
replays go on until no line is in flight or parked, every walk has ended and no
miss-table entry is lingering. The word then takes effect in one cycle and is
removed from the FIFO. Every line request ahead of it has then sent all its
beats under the old state, and every line request behind it sees the new
state.

The invalidate kinds are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Kind
     - Effect
   * - 0
     - The descriptor of one SPN, if it is cached
   * - 1
     - The TLB entry of one VPN, if it is cached. The walk cache is kept.
   * - 2
     - Every descriptor
   * - 3
     - Every TLB entry and the walk cache

The testbench changes the table memory only behind an invalidate that covers
the change: kind 0 or 2 for a descriptor, kind 1 or 3 for a level-0 entry,
and kind 3 for a level-2 or level-1 entry, because of the walk cache.
Otherwise the outcome of a line that uses the changed entry is not specified.

6 Address mapping
=================

6.1 Shadow address
------------------

A line request names line L = LA[5:0] of shadow page SPN = LA[41:6]. Lane j
(0 to 7) of the line is element e = 8 x L + j of the page.

The request is in the region when ENABLE is 1 and REGION_BASE <= SPN <=
REGION_LIMIT, as unsigned numbers. The check uses the registers in force when
the word leaves the FIFO.

6.2 Descriptors
---------------

The descriptor of a page in the region is the 64-bit word at byte address
D = (DESC_ROOT + 8 x (SPN - REGION_BASE)) mod 2^48. It is read as word D[5:3]
of the table line at D[47:6]. The descriptor cache has 256 sets of four ways,
with set SPN[7:0] and tag SPN[35:8].

The descriptor word is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [63]
     - Valid
   * - [62:57]
     - Ignored
   * - [56:41]
     - Stride in elements, signed
   * - [40:39]
     - Element size s, so an element holds 2^s bytes (1 to 8)
   * - [38:0]
     - PV base, a byte address

A descriptor is valid when bit 63 is 1 and the PV base is a multiple of 2^s.
Every element is then aligned to its size, so no element crosses a 4 KB page.

As an example, with DESC_ROOT = 0x8000_0000 and REGION_BASE = 0x100, the
descriptor of SPN 0x105 is at D = 0x8000_0028, which is word 5 of the table
line at byte address 0x8000_0000.

6.3 Element addresses
---------------------

The PV address of lane j is

   PV = (base + e x stride x 2^s) mod 2^39, with the stride sign-extended.

Its VPN is PV[38:12] and its page offset PV[11:0]. The physical address of the
lane is {PPN, PV[11:0]}, where PPN is the 36-bit physical page of the VPN.

As an example, take base 0x1000, size 8 bytes (s = 3) and stride 3. Lane 5 of
line 2 is element e = 8 x 2 + 5 = 21, so PV = 0x1000 + 21 x 3 x 8 = 0x11F8.
Its VPN is 0x1 and its offset 0x1F8, and with PPN 0x12345 the lane's address
is 0x1234_51F8. With a stride of -1 (0xFFFF), size 1 and base 0, lane 1 of
line 0 has PV 0x7F_FFFF_FFFF.

6.4 TLB and PV tables
---------------------

The TLB has eight banks of 128 sets and two ways. A VPN uses bank VPN[2:0],
set VPN[9:3] and tag VPN[26:10]. Any eight consecutive pages therefore fall in
eight different banks.

The PV table is a radix tree of three levels. Each entry is 64 bits, with bit 0
the valid bit and bits [47:12] the physical page of the next table or, at
level 0, the PPN. Other bits are ignored. The entry addresses of a walk are
given in the following table, where E2 and E1 are the entries read at levels 2
and 1.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Level
     - Entry address
   * - 2
     - {PV_ROOT[47:12], VPN[26:18], 3'b000}
   * - 1
     - {E2[47:12], VPN[17:9], 3'b000}
   * - 0
     - {E1[47:12], VPN[8:0], 3'b000}

Each entry is read as word A[5:3] of the table line at A[47:6], where A is its
address. In the example of section 6.3 (VPN 0x1), the level-0 entry is word 1
of the first line of its table.

A walk reads its levels in order, each read after the response to the one
before. The walk cache holds 16 valid level-2 entries (key VPN[26:18]) and
level-1 entries (key VPN[26:9]), and a walk starts below the deepest level
that it finds there, so a walk takes one, two or three reads. The walk cache
is looked up only when a walk starts, so walks that are open together under
one level-2 or level-1 entry each read that level.

7 Outcomes of a line request
============================

Each lane of a line request ends in exactly one outcome. The outcomes and
their causes are given in the following table. A faulted lane has its bit set
in ``el_req_mask`` and ``el_req_fault`` and an address of 0.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Outcome
     - Cause
     - Result
   * - Translated
     - Valid descriptor and valid entries at every level of the lane's walk
     - Address {PPN, PV[11:0]}, ``el_req_size`` = s
   * - Region fault
     - Not in the region (section 6.1)
     - One beat with mask 8'hFF, fault 8'hFF, size 0 and every address 0. No
       descriptor-cache lookup and no table read.
   * - Descriptor fault
     - Valid bit 0, PV base not a multiple of 2^s, or ``tbl_rsp_err`` on the
       descriptor read
     - One beat as for a region fault. The descriptor is not cached, and a
       request to the page after its entry has stopped lingering (section 14)
       reads it again.
   * - Translation fault
     - An invalid entry at any level of the walk, or ``tbl_rsp_err`` on any of
       its reads
     - Every lane with that VPN is faulted, with ``el_req_size`` = s. Nothing
       is cached from the walk.

Storage errors never change an outcome. They are handled as given in the
following table, and each is reported on an event output (section 11).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Error
     - Handling
   * - One-bit error in a descriptor
     - Corrected on every read. The stored word is not rewritten.
   * - Two-bit error in a descriptor
     - The way is invalidated and the lookup is a miss, so the descriptor is
       read again from the table.
   * - Parity error in a descriptor-cache tag
     - The way is invalidated. The lookup is a hit only if another way with
       clean parity matches, and otherwise a miss.
   * - Parity error in a TLB word
     - As for a tag parity error

Parity is checked on every valid way that a lookup reads, and every way that
fails is invalidated. SEC-DED is checked only on the way that hits, with its
tag equal and its parity clean. Fills check neither.

8 Beats, passes and conflicts
=============================

8.1 Beats
---------

A line leaves as one to eight beats. Every lane of the line is carried by
exactly one beat, so the masks of a line's beats are disjoint and their union
is 8'hFF. Every beat carries at least one lane, and ``el_req_fault`` is a
subset of ``el_req_mask``. The address of every lane that is not in
``el_req_mask`` is 0. Beats of one line and of different lines may leave in
any order, and the consumer gathers them by tag and mask.

8.2 Passes
----------

A line goes through the pipeline once for each pass. In each pass the lanes
that are still pending are sorted by TLB bank. In each bank, the
lowest-numbered pending lane wins, together with every pending lane that has
the same VPN. Lanes with one VPN are merged and served by one lookup. The other
lanes of the bank stay pending for a later pass. A lane is resolved in a pass
when its lookup hits, when it uses a translation forwarded by a walk, or when
it faults. A pass sends one beat that holds every lane that it resolved, and a
pass that resolves no lane sends no beat. Lanes that miss stay pending until
the walk that they wait on has ended.

When every translation of a line is in the TLB, the number of passes, and so of
beats, is the largest number of different VPNs among the line's lanes in any
one bank. The pass counts of common strides are given in the following table,
where a stride of k pages means that stride x 2^s = k x 4096.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Stride
     - Passes
   * - Less than one page, or any odd number of pages
     - 1
   * - 2 pages (or 6, 10, ... pages)
     - 2
   * - 4 pages (or 12, 20, ... pages)
     - 4
   * - A multiple of 8 pages
     - 8

Outside this case, the way the lanes of a line are split into beats is not
specified.

9 Element link
==============

9.1 Credits and link-up
-----------------------

After a core reset the unit holds no element credits. ``el_link_up`` is low
while the core domain is in reset and rises once the core's synchronized reset
has been released, no later than the fourth ``core_clk`` rising edge after
``core_rst_n`` rises. ``el_link_up`` and ``tbl_link_up`` rise at the same edge.

The partner sends no credit before it sees ``el_link_up`` high. A credit is
counted at each ``core_clk`` rising edge at which ``el_credit`` and
``el_link_up`` are both high, so the partner can return its first credit in
the first cycle after link-up. The partner returns each credit without
waiting for other beats. A credit sent before link-up may be lost. At
most 32 element credits may be outstanding. ``el_credit`` is ignored while the
core domain is in reset.

A pass takes one element credit when it issues, and every beat uses the credit
of its pass. A pass that sends no beat returns its credit inside the unit.
The number of beats sent never exceeds the number of credits granted.

9.2 Issue
---------

A line request is taken from the FIFO only when a line slot and an element
credit are free and no serializing word is at the FIFO head. The unit has
2 x ``MISS_DEPTH`` + 10 line slots (34), and a line holds its slot until its
last lane has left.

10 Table port
=============

A table read is a one-cycle pulse on ``tbl_req_valid``. Its request word is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [63:53]
     - 0
   * - [52:48]
     - Identifier, the index of the miss-table entry (0 to ``MISS_DEPTH`` - 1)
   * - [47:6]
     - Byte address of the 64-byte table line
   * - [5:0]
     - 0

A table read takes one table credit. The credit rules of section 9.1 apply to
``tbl_req_credit`` and ``tbl_link_up`` in the same way, with at most 32 table
credits outstanding, except that ``tbl_req_credit`` is registered, so a credit
pulse in cycle k allows a read in cycle k + 3 at the earliest. At most one
read is outstanding for each identifier, so responses need no flow control and
are always accepted. The partner answers each read once, after one cycle or
more, in any order, with at most one response in a cycle. A response carries
the identifier of its read and the whole 64-byte line. ``tbl_rsp_err`` marks a
failed read, whose data is ignored. A response whose identifier has no
outstanding read is dropped.

The table reads that a line causes follow from section 6, with two rules on
their number. A line whose descriptor and translations are all cached causes
no table read. No page is walked twice while a walk for it is open or its
miss-table entry is lingering (section 14). Which reads the walk cache saves,
and the order of reads of different walks, are not specified.

11 Events
=========

Each event output is a one-cycle pulse. Causes in the same cycle give one
pulse. The events and their cycles are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Port
     - Cause
     - Cycle of the pass
   * - ``evt_ecc_corrected``
     - A descriptor lookup corrected a one-bit error
     - 3
   * - ``evt_ecc_uncorrectable``
     - A descriptor lookup found a two-bit error
     - 3
   * - ``evt_parity``
     - A descriptor-cache lookup found a tag parity error
     - 3
   * - ``evt_parity``
     - A TLB lookup found a parity error
     - 7
   * - ``evt_fault``
     - A beat left with at least one faulted lane
     - With the beat

A replay that carries its descriptor does not look up the descriptor cache,
and lanes served by a forwarded translation do not look up the TLB, so neither
reports storage errors.

12 Resets
=========

12.1 Assertion and length
-------------------------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. A reset must stay asserted for at least 20 ns
and at least 16 rising edges of each clock, and both clocks must run
throughout. When the two resets overlap, the overlap must also meet this
minimum. A reset ends when its pin rises, and it may be asserted again at any
time after that. In test mode the synchronizers are bypassed.

No port accepts a transfer while the logic behind it is in reset.
``fab_req_ready`` is low whenever either reset pin is low. ``el_credit``,
``tbl_req_credit`` and ``tbl_rsp_valid`` are ignored while the core domain is
in reset, that is from the fall of ``core_rst_n`` until its synchronized
release. ``el_req_valid``, ``tbl_req_valid``, the link-up outputs and the event
outputs are low from the first ``core_clk`` rising edge after ``core_rst_n``
falls until the reset has ended.

12.2 Effect of each reset
-------------------------

The effect of each reset is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Clears the registers (the unit is disabled), the valid and replacement
       state of both caches, the walk cache, line slots, miss table, walks and
       credits. Lines in the unit are dropped and send no further beat. The
       link-up outputs fall. Words in the FIFO are dropped.
   * - ``fabric_rst_n`` alone
     - Drops the words in the FIFO. Lines already taken from the FIFO, and
       their walks, run to completion. Registers and caches are kept.
   * - Both
     - Everything above. The FIFO pointers return to zero.

A reset of one domain alone never resets a FIFO pointer. The FIFO is emptied
instead, and ``fab_req_ready`` stays low until that has ended. Of the words
transferred before a reset is asserted, those taken from the FIFO form a
prefix, in order and each once, and the others are dropped. No word
transferred before a reset is taken from the FIFO after that reset has ended.
A serializing word that is waiting at the FIFO head is in the FIFO, so it is
dropped and never takes effect.

12.3 After a reset
------------------

``fab_req_ready`` rises no later than 16 ``fabric_clk`` cycles after the last
of these conditions is met: both reset pins are high, and, after a fabric reset
alone, the last beat of every line taken from the FIFO before the reset has
left. Until then no word is transferred on the fabric link. Either clock may
stop while both reset pins are high. The bound counts only cycles in which
both clocks run.

What happens to a request in the first cycle after each reset ends is given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - First cycle after it ends
   * - ``fabric_rst_n`` alone
     - A word offered is not transferred, because ``fab_req_ready`` is low. It
       is transferred when ready rises and is handled with the registers and
       cache contents from before the reset.
   * - ``core_rst_n`` alone or both
     - A word offered is not transferred, because ``fab_req_ready`` is low. A
       credit or table response in that cycle is ignored. Once transferred, a
       line request waits for an element credit, which the partner grants
       after link-up, and faults as out of region unless configuration writes
       ahead of it have enabled the unit.

The element and table partners are reset with the core domain and ignore the
unit's outputs while ``core_rst_n`` is low, so no response to a read from
before a core reset arrives after it.

13 Latency and throughput
=========================

13.1 Hit latency
----------------

A line hits without contention when its descriptor and all its translations
are cached, it needs one pass, the FIFO holds no other word, a line slot and an
element credit are free, and no fill or replay issues in its cycle 0, the
cycle in which it is read from the FIFO's head register. Its ``el_req_valid``
is then high in cycle 8, against a limit of 9 cycles.

The testbench measures ``hit_latency_cycles`` from the ports. It runs
``fabric_clk`` with an offset so that its rising edges never coincide with
those of ``core_clk``. For each uncontended hit it counts N, the number of
``core_clk`` rising edges after the ``fabric_clk`` edge that transferred the
word, up to and including the first edge at which it samples ``el_req_valid``
high for that tag. The latency is N - 4, because the write pointer crosses on
two ``core_clk`` edges, the word is loaded into the head register on a third,
and the edge that ends cycle 8 is counted too. The workload run prints
``FIGURE hit_latency_cycles N`` with the largest latency that it saw. The goal
is at most 9.

13.2 Hit throughput
-------------------

The unit sends one line per core cycle on hits that need one pass, provided the
partner grants at least 10 element credits plus one for each cycle of its
credit return latency. A FIFO that the fabric side keeps supplied at 1 GHz
does not limit this rate.

The testbench measures ``hit_lines_per_kcycle`` over a steady window of W
consecutive core cycles (W at least 2,000). Throughout the window the fabric
side offers a line request at every ``fabric_clk`` edge, every line is a hit
that needs one pass, and the partner, which has granted 32 credits, returns
each credit within four cycles of its beat. With B the number of lines whose
last beat leaves in the window, the workload run prints
``FIGURE hit_lines_per_kcycle`` with floor(1000 x B / W). The goal is at least
1,000.

14 Requests that meet
=====================

The outcome wherever requests meet on one address or resource is given in the
following table. Where the order is free, the testbench accepts every order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Lanes of one line on one page
     - Merged and served by one lookup or one walk. They get the same PPN and
       leave in the same beat.
   * - Lanes of one line on different pages in one bank
     - The lowest lane wins and the others take later passes (section 8.2).
   * - Lines on one page in flight together
     - Each looks up on its own. If the page misses, one walk serves them all.
   * - Misses merging
     - Every line or lane that misses on a page while a walk for it is open or
       its entry is lingering joins that walk. Every waiter gets the walk's
       result, a fault included.
   * - A fill and a lookup to one set
     - A fill takes its own issue bubble and never meets a lookup in the SRAM.
       An entry lingers for 10 cycles from the cycle in which its fill bubble
       issues and still matches, so a lookup that read the set before the
       fill merges and does not start a second walk. No page is held in two
       ways.
   * - Two or three misses to one set in flight
     - Each descriptor fill reads the set's tag word again and writes it back
       with only its own way changed, so every page of the set keeps its own
       tag and descriptor, an invalid way that holds an old tag included.
   * - Two lines missing in one cycle
     - Cannot happen. Descriptor misses are carried down the pipeline and
       search the miss table in cycle 8 with the TLB misses, so one line
       searches in each cycle. A line searches for its descriptor, or else
       for its lowest-numbered missing lane. Other missing lanes search in
       later passes.
   * - Every miss-table entry busy
     - A line that finds no match and no free entry open to it joins a wait
       queue. When an entry is free and no reservation is held, the lowest
       free entry is reserved for the oldest waiting line until that line's
       next pass is searched in cycle 8, whatever its outcome, and then for
       the next waiting line. Other searches can merge into any entry and
       allocate any free entry but the reserved one, so a later line can
       allocate ahead of an older waiter. Hits and lines that merge go on,
       waiters are served oldest first, and no waiting line is starved.
   * - More than 2 x ``MISS_DEPTH`` lines parked
     - Lines are taken from the FIFO only while a line slot is free. Up to
       2 x ``MISS_DEPTH`` parked lines leave the hit rate of section 13.2
       unchanged.
   * - A line request and an invalidate of its page
     - FIFO order decides. A line ahead of the invalidate uses the old entry,
       a line behind it reads the table again.
   * - A configuration write behind parked lines or open walks
     - The write waits until they have completed under the old state
       (section 5).
   * - A credit return and a beat in the same cycle
     - Both count. The order is free.
   * - A credit return and an issue in the same cycle
     - The order is free. The unit never issues beyond its credits and loses
       no credit.
   * - A table response and a search for its page in the same cycle
     - The search merges into the entry, which is open or lingering. No second
       read is made.
   * - A faulted walk and a later miss on its page
     - Faults are not cached. Whether a search during the linger time takes
       the fault or reads the table again is free, and the outcome is the same.
   * - Responses of different reads
     - Any order, at most one in a cycle.
   * - Beats of different lines
     - Any order.

15 What the reference model predicts
====================================

The reference model predicts exactly, for every line, the outcome and address
of each lane, the element size and the tag, and from these the union of the
line's beats. It predicts the number of beats only in the case of section 8.2,
and the event pulses only when their causes are at least one cycle apart. For
table reads it predicts the address of each read from section 6 and checks the
two rules of section 10. The way the lanes are split into beats outside
section 8.2, the order of beats and of table reads, the choice of victim ways,
the walk cache's contents, the identifier of a read and the cycle in which a
serializing word takes effect are not predicted.
