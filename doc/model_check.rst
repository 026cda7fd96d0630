============================================
Jararaca-RMU Model Checking of Miss Handling
============================================

1 Models
========

The miss, merge, fill, linger and replay rules of the unit, with serializing
configuration packets, are checked in two Murphi models with the Rumur checker
(Debian package ``rumur``). The message model treats the line slots, the miss
table, the walker and the two caches as agents that exchange messages in any
order. The pipeline model follows the RTL cycle by cycle, with the stage
registers, the miss table, the fill head, the line slots, the wait queue with
its reservation and both caches. Both are run by ``make model`` outside CI,
and their sources are in ``murphi/``.

The sizes are the smallest at which requests collide. They are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Message model
     - Pipeline model
   * - Miss-table entries
     - 2
     - 2
   * - Line slots
     - 3
     - 3
   * - Pages (each with a descriptor and a translation key)
     - 2
     - 2
   * - Descriptor cache
     - 1 set x 2 ways
     - 1 set x 2 ways
   * - TLB
     - 1 bank x 2 ways
     - 1 bank x 2 ways
   * - Lanes per line
     - 1
     - 1
   * - Request FIFO
     - 1 word
     - 2 words
   * - Miss-table search and linger
     - none (untimed)
     - cycle 4, linger 6 (cycle 8, linger 10 at full depth)
   * - Walk latency
     - any
     - 1 or 2 cycles
   * - Table updates with invalidate
     - translations
     - descriptors and translations

Three slots and two entries let two walks be open while a third line waits in
the queue, and two pages give four keys for two entries. A descriptor maps its
shadow page to the PV page of the same number, so a line needs the descriptor
and the translation of one page number.

2 Message model
===============

A line is issued from the FIFO into a free slot and looks up its descriptor,
then its translation. A lookup reads the cache and either resolves the key or
sends a search to the miss table. The miss table answers each search with one
message, and the walker and the caches answer the miss table. Every receiver
checks its own state against the message, and a message that its state does
not expect stops the check with an error.

The messages are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Message
     - From, to
     - Expected state of the receiver
   * - Search, Pass
     - slot, miss table
     - any (Pass only ends a reservation)
   * - Merged
     - miss table, slot
     - slot searching
   * - Forward
     - miss table, slot
     - slot searching, entry filling or lingering
   * - Full
     - miss table, slot
     - slot searching
   * - Wake
     - miss table, slot
     - slot parked on the same entry
   * - Retry
     - miss table, slot
     - slot queued
   * - WalkStart
     - miss table, walker
     - walker idle for that entry
   * - TableRead, table response
     - walker, table, walker
     - walker reading for that entry
   * - WalkDone
     - walker, miss table
     - entry walking
   * - Fill, FillDone
     - miss table, cache, miss table
     - entry filling

A slot inbox is ordered and two deep. An entry lingers after its fill until
every line that missed before the fill has searched, which is the untimed form
of the linger time. A serializing packet takes effect when no slot is busy and
every entry is free. Software rewrites the table word when it sends the
invalidate, so every copy of the old word is marked stale at that moment.

3 Pipeline model
================

3.1 Cycle
---------

The pipeline model is one rule per core cycle, with the cycle's inputs (an
arrival on the FIFO and one walk response) as rule parameters. Every step of
the rule reads the registers as they stood at the start of the cycle, as the
RTL does. Issue takes, in order, the second bubble of a descriptor fill, the
fill head, the lowest ready slot (a forwarded value or a wake-up from the
queue), and the FIFO head. A serializing packet at the head takes effect at
issue when the unit is quiet.

The miss table is searched in the cycle after RX, and the slot is written in
the same cycle. A walk result is broadcast to the slots parked on its entry in
the next cycle, and in that cycle the fill head is loaded with the
lowest-numbered entry that holds a result and is not already the head. The
parked slots turn ready with the broadcast, but they cannot issue before the
bubble, because the fill head takes issue from the following cycle on. One
reservation is held at a time. In a cycle with lines in the queue, a free
entry and no reservation, the lowest free entry is reserved for the line at
the head of the queue, and that line is woken in the next cycle. The
reservation ends when the holder's next pass is searched.

3.2 Timing
----------

``make model`` runs a shorter pipeline than the RTL, with the search in cycle 4
instead of 8. ``make model-full`` runs the same model at the stage numbers of
the RTL. The hazards keep their order, as the following table shows (cycle 0
is issue, d is the cycle of a walk result, f is the cycle in which the fill
bubble issues, and g is the first cycle with a free entry and no reservation
while lines wait).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Event
     - RTL and full depth
     - ``make model``
   * - Descriptor set read at the macro
     - end of cycle 0
     - end of cycle 0
   * - TLB read at the macro
     - end of cycle 5
     - end of cycle 1
   * - Miss-table search and slot update
     - cycle 8
     - cycle 4
   * - Slot free or ready for issue
     - cycle 9
     - cycle 5
   * - Result broadcast, fill head loaded
     - d + 1
     - d + 1
   * - Earliest fill bubble
     - d + 2
     - d + 2
   * - Descriptor fill written (second bubble)
     - end of f + 1
     - end of f + 1
   * - TLB fill written
     - end of f + 5
     - end of f + 1
   * - Entry matches searches
     - f to f + LINGER
     - f to f + LINGER
   * - Last lookup that reads before the fill
     - issued in f - 1
     - issued in f - 1
   * - Its search
     - f + 7
     - f + 3
   * - Least linger that covers it
     - 7
     - 3
   * - Linger used
     - 10
     - 6
   * - Queue head reserved, woken, first replay
     - g, g + 1, g + 2
     - g, g + 1, g + 2

The lookup issued in f - 1 is the last one that reads the set before the fill
writes it, because the bubble takes issue in f (and in f + 1 for a
descriptor). Both pipelines keep the linger three cycles above the least value
that covers its search.

Lanes, bank conflicts, the crossbar, credits and the walk cache are left out,
so a pass resolves the descriptor and the one translation of its line.

4 Properties
============

The checks of both models are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 56 10 10

   * - Class
     - Check
     - Messages
     - Pipeline
   * - Ownership
     - one entry per key, a walk message only on a walking entry, an entry
       owned by one walk, a slot waiting on at most one entry, a parked slot
       naming its entry, and in the pipeline model a parked slot's entry
       walking or in its broadcast cycle and the fill head holding a result
     - yes
     - yes
   * - Data
     - every value used by a line has the line's kind and page, and it is
       current unless the line entered before the invalidate of that page
     - yes
     - yes
   * - Caches
     - no page in two ways, no stale word without a pending invalidate, and
       in the pipeline model no walk allocated for a page already cached
     - yes
     - yes
   * - Order
     - a line issues only after every serializing packet ahead of it has
       taken effect, and a packet takes effect only with no line open
     - yes
     - yes
   * - Reservation
     - a reservation is held only by a waiter that is woken or replaying, a
       woken waiter is not queued again before it resolves a key, and in the
       pipeline model the reserved entry stays free for its holder
     - yes
     - yes
   * - Queue
     - one entry at a time is reserved for the oldest waiter, and other
       free entries stay open to any search
     - yes
     - yes (section 7.5)
   * - Progress
     - no stuck state (message model), and in the pipeline model no cycle
       that changes nothing, at most 4 passes per line and at most 3
       consecutive cycles with lines open, no pass in the pipeline and no
       walk response
     - yes
     - yes

The two bounds of the pipeline model are the least that pass in
``make model``, where 3 passes or 2 cycles stop the check, and the full-depth
runs pass with them too. The 3 cycles are those in which a queued line waits
for its grant and its wake after the last pass has left the pipeline.

Rumur's liveness check was tried on the message model and did not finish
within the time limit, so progress rests on the deadlock check, the queue
checks, the pass bound and the stall bound. In the message model the
transaction layer may stop at any time, so a deadlock of the unit reaches a
state with a full FIFO and no enabled rule.

5 Results
=========

The models were run with 2 threads, compiled with ``-O2 -mcx16``. The results
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Model
     - States
     - Rules fired
     - Time
   * - Message model
     - 7,288,672
     - 33,614,208
     - 188 s
   * - Pipeline model
     - 8,464,728
     - 21,249,848
     - 110 s
   * - Pipeline, linger 3
     - 6,531,936
     - 16,587,600
     - 88 s
   * - Pipeline, linger 2 (``murphi_no_linger``)
     - 85,664 (stops)
     - 166,135
     - 1 s
   * - Messages, no pass-on (``murphi_no_pass_on``)
     - 898,315 (stops)
     - 3,730,440
     - 19 s
   * - Pipeline at full depth, linger 10
     - 61,465,580
     - 139,352,464
     - 770 s
   * - Full depth, linger 7
     - 48,424,284
     - 110,508,980
     - 607 s
   * - Full depth, linger 6
     - 424,016 (stops)
     - 861,595
     - 4 s

``make model`` took 346 s in all, and ``make model-full`` took 1,392 s. The
run at linger 3 was made by hand with ``LINGER`` set to 3 in the model.
The message model is near the five-minute limit, and a slower machine can time
it out. It was cut to one FIFO word and to translation updates only, because
two words and both kinds did not finish in five minutes (more than 11 million
states). The full-depth runs exceed the limit, so they are kept out of
``make model``.

The least linger that covers the last lookup before a fill is 7 in the RTL's
pipeline. Linger 7 passes at full depth, and linger 6 stops on "second walk
for a cached page". The RTL's linger of 10 leaves 3 cycles of margin.

6 Rules decided
===============

The models fixed the following rules, which the architecture left open. Each is
stated in the words that the specification uses.

1. A reservation ends when its line's next pass is searched, whether the line
   allocates, merges, receives a forwarded result or completes without a
   miss. In the following cycle, if an entry is free, the lowest free entry
   is reserved for the next line in the wait queue, which is replayed. One
   reservation is held at a time, and every other free entry stays open to
   any search, so a later line can allocate ahead of a waiter. The
   specification states this rule, which the RTL implements, and the
   pipeline model shows its progress (section 7.5).
2. The wait queue is ordered by the cycle in which each line searched. A line
   woken from the queue replays with a full lookup.
3. An entry starts to linger in the cycle in which its fill bubble issues
   (the first bubble for a descriptor). It matches searches in that cycle and
   the next 10, and it is free for allocation from the cycle after. The last
   lookup that reads before the fill searches in the seventh cycle after the
   bubble, so the least linger that covers it is 7 cycles. The
   specification, section 5.4, counts one cycle less for the same linger,
   and its least value of 8 is the same bound.
4. The waiters of an entry turn ready with the result broadcast in the cycle
   after the walk result, and they issue after its fill bubble. A search that
   matches an entry whose walk has returned, but whose fill has not issued,
   receives the result at once.
5. The next fill is chosen a cycle ahead, the lowest-numbered entry with a
   result, and ready replays are taken in order of slot index. A descriptor
   fill blocks issue for its two cycles, and no other fill or replay is
   placed between them.
6. A fill takes the first invalid way, else the replacement victim, and it
   does not look for the page in the other ways. The linger rule is what
   keeps a page out of two ways. For the same reason a lookup that finds a
   parity error on one way, which the models leave out, is still a hit when
   another way with clean parity matches.
7. Software writes the table word before it sends the invalidate. A line
   ahead of the invalidate in the FIFO may see the old or the new word, and
   every line behind it sees the new word.

The serialization rule also waits for lingering entries. In ``make model``
the pipeline model passes without that wait and reaches the same 8,464,728
states, because the last waiter
of an entry leaves its slot no earlier than the last cycle of the linger. The
wait is kept, because it costs at most the linger time and does not depend on
that ratio.

7 Counterexamples
=================

7.1 Reservation left with a completed line
------------------------------------------

With the reservation held "until that line has searched again", the message
model stops on "reservation held by a replaying waiter" after 37 steps:

.. code-block:: text

   both entries walking, line X misses translation Q and joins the queue
   entry 0 lingers out, is reserved for X, and X is woken
   entry 1 lingers out with the queue empty, so it is free
   line Y misses translation Q at RX and allocates entry 1
   Y's walk returns and fills Q into the TLB
   X replays, hits Q in the TLB and completes without a search
   entry 0 stays reserved for a line that no longer exists

The rule was changed to rule 1 of section 6 (``PASS_ON``), and the model
passes. The variant ``tests/cases/murphi_no_pass_on.m`` keeps the failing rule.

Bench scenario: hold every walk open with a slow table partner. Send line X
to a TLB page Q that misses, so that it waits in the queue. Answer two walks
in consecutive cycles, and send line Y to page Q so that it reaches RX after
X is woken and before X's replay reaches the TLB, with Y's table read
answered at once. X must complete, and then ``MISS_DEPTH`` lines to distinct
missing pages must have ``MISS_DEPTH`` table reads outstanding at once.

7.2 Linger shorter than the stale-lookup window
-----------------------------------------------

With a linger of 6 cycles at full depth, the check stops on "second walk for
a cached page" after 424,016 states:

.. code-block:: text

   cycle f-1  line B (page 0) issues and reads the descriptor set
   cycle f    first descriptor fill bubble for page 0, entry 0 lingers
   cycle f+1  second bubble writes page 0 into way 1
   cycle f+6  last cycle of the linger
   cycle f+7  B is searched with its descriptor miss, finds no entry
              and allocates a second walk for page 0

With a linger of 2 in ``make model``, where the search is in cycle 4, the
same case stops after 85,664 states:

.. code-block:: text

   cycle f-1  line B (page 0) issues and reads the descriptor set
   cycle f    first descriptor fill bubble for page 0, entry 0 lingers
   cycle f+1  second bubble writes page 0 into way 0
   cycle f+2  last cycle of the linger
   cycle f+3  B is searched with its descriptor miss, finds no entry
              and allocates a second walk for page 0

Without the check, the second fill puts page 0 into the other way. A linger
of 7 passes at full depth, and the RTL uses 10. The variant
``tests/cases/murphi_no_linger.m`` sets the linger of the shorter pipeline to
2.

Bench scenario: send line A to a shadow page S whose descriptor misses. Send
line B to page S so that it issues in each cycle from 10 cycles before to 10
cycles after A's first fill bubble, one run per offset. Every run must make
exactly one table read at S's descriptor address. Repeat with a TLB page,
counting the reads of the level-0 entry.

7.3 Allocation that overtakes a waiting line
--------------------------------------------

With no reservation on a released entry, the message model stops on
"allocation overtook a waiting line" after 221,147 states: a released entry
wakes the head of the queue without holding the entry for it, and a line
that searched later allocates a free entry while another line still waits
in the queue. The reservation of rule 1 removes it.

Bench scenario: hold every walk open. Send line W to a missing page Q so that
it waits. Answer one walk, and send line V to a different missing page R so
that it reaches RX before W's replay does. The table read for Q must be
issued before the table read for R.

7.4 No linger
-------------

With an entry freed at its fill, the message model stops on "no page in two
ways" after 6,715 states. This is the case of section 7.2 without timing, and
it is covered by the same bench scenario.

7.5 Second waiter without a reservation
---------------------------------------

With the queue rule of section 4 as an invariant ("every free entry held
while lines wait"), the full-depth pipeline model stops after 265,370 states:

.. code-block:: text

   cycle 1   line A (page 1) issues, cycle 4 line B (page 0) issues
   cycle 9   A misses its descriptor and allocates entry 0
   cycle 12  fill bubble for entry 0, which lingers up to cycle 22
   cycle 12  B misses its descriptor and allocates entry 1
   cycle 15  fill bubble for entry 1, which lingers up to cycle 25
   cycle 22  A misses its translation, both entries linger, A waits
   cycle 23  entry 0 is reserved for A, A is woken in 24 and replays in 25
   cycle 25  B misses its translation, entry 0 is reserved, entry 1 is in
             its last linger cycle, so B waits
   cycle 26  entry 1 is free and not reserved while B waits, until A's
             replay is searched in cycle 33

A line that is searched in cycles 26 to 33 with a miss allocates entry 1
ahead of B, even for B's own key, because the RTL has one reservation
register and reserves for B only in cycle 34. This is the queue rule of the
specification, section 5.2: one entry is reserved at a time, for the head of
the queue, and every other free entry stays open to any search. The pipeline
model checks that rule as the RTL has it and leaves the stricter queue check
of section 4 to the message model. With it, no walk is doubled, B is served
next, and every other check of section 4 passes, progress included. In
``make model`` the pipeline model explores 8,464,728 states with no cycle
that changes nothing, at most 4 passes per line and at most 3 consecutive
cycles with lines open and nothing in flight, and the run at the RTL's depth
meets the same bounds over 61,465,580 states (section 5).

Bench scenario (``+test=model_cases``): hold every walk open and make lines
A and B wait in the queue in that order. End two walks a cycle apart and
send line C to a missing page after an offset of 0 to 24 cycles, then end
one more walk and send line D to a missing page after the same offset. At
every offset A's table read must precede B's, B's must precede D's, every
page is read once and every line completes. C's read must precede B's at one
offset at least, which shows a later line allocating while B waits. The RTL
gives that order at 13 of the 25 offsets. The bench fails on two variants of
the miss table kept as patches in ``tests/cases/``: with every free entry
held while lines wait (``queue_every_entry_held.patch``) C never precedes B,
and with the reserved entry open to any search
(``queue_reservation_open.patch``) D is read ahead of B.

8 Left out
==========

The models leave out the following, and the testbench covers these parts:

* lanes, bank conflicts, the crossbar and partial beats (one lane per line)
* element and table credits (always available)
* multi-level walks, the walk cache and invalidate kind 3 (one table read
  per walk), and walks longer than 2 cycles
* faults, SEC-DED and parity errors, and configuration writes other than
  invalidates (a configuration write serializes in the same way)
* resets and the request FIFO's clock crossing
* the cycles that the unit adds before a serializing packet takes effect (it
  waits a full cycle at the FIFO head and registers its decision), which
  only delay the packet while the unit is quiet
* the slot count kept for issue and the hit throughput
* descriptor invalidates in the message model, and a FIFO deeper than one
  word there
* more than 3 slots and 2 entries

9 Running
=========

``make model`` generates, compiles and runs both models into
``build/model/`` (``MODEL_DIR`` moves it). It fails when ``rumur`` is missing,
when a model reports an error, or when it does not finish within
``MODEL_TIMEOUT`` (300 s). It then builds the two failing variants under
``tests/cases/`` and fails unless each of them reports a counterexample. The
message model is checked for stuck states, and the pipeline model for cycles
that change nothing.

``make model-full`` generates the pipeline model at the stage numbers of the
RTL with linger 10 and 7, which must pass, and with linger 6, which must stop
on an error. Its time limit is ``MODEL_FULL_TIMEOUT`` (1800 s) for each run.
