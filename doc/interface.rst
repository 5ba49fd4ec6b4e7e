=====================================
Okavango-LSQ interface specification
=====================================

1. Function
===========

Okavango-LSQ is the load-store queue of one core. It holds loads and stores in
age order from dispatch to retirement, searches the stores for every executing
load, searches the loads for every executing store, drains committed stores to
the D-cache in order and resizes itself by enabling and disabling banks. With
``LQ_PER_BANK`` at 12 it holds 96 loads and 64 stores in eight banks of 12 loads
and 8 stores.

Every port is synchronous to ``clk`` except the configuration ring, which is
synchronous to ``ring_clk``, and the two reset inputs. A cycle below is a cycle
of ``clk``. All outputs come from registers.

2. Ports
========

Widths use the design package: ``TAG_W`` 9, ``ADDR_W`` 45, ``MASK_W`` 8,
``DATA_W`` 64, ``LQ_INDEX_W`` 7 and ``SQ_INDEX_W`` 6 (at 12 loads per bank), three
load ports and two store ports. Multi-lane ports are packed vectors with lane 0
in the lowest bits.

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

=================  =====  =====  ==============================================
Port               Dir    Width  Description
=================  =====  =====  ==============================================
``clk``            in     1      Core clock, 850 MHz
``rst_n``          in     1      Core reset, active low, asynchronous assertion
``ring_clk``       in     1      Ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``     in     1      Ring reset, active low, asynchronous assertion
``scan_en``        in     1      Scan shift enable
``test_mode``      in     1      Test mode, low in functional operation
``scan_in``        in     7      Scan chain inputs
``scan_out``       out    7      Scan chain outputs
=================  =====  =====  ==============================================

2.2 Dispatch
------------

Dispatch allocates up to four entries per cycle in program order, slot 0
oldest.

========================  =====  =======  =====================================
Port                      Dir    Width    Description
========================  =====  =======  =====================================
``disp_valid``            in     4        Slot holds a memory op
``disp_store``            in     4        Slot is a store (else a load)
``disp_rob_tag``          in     4 x 9    ROB tag of each slot
``disp_ready``            out    1        Requests are accepted this cycle
``disp_alloc_valid``      out    4        Slot of the request two cycles
                                          earlier was allocated
``disp_alloc_index``      out    4 x 8    ``{lap, bank, offset}`` of the entry
========================  =====  =======  =====================================

2.3 Commit and flush
--------------------

The ROB reports commits and flushes on the following ports.

=========================  =====  =====  ======================================
Port                       Dir    Width  Description
=========================  =====  =====  ======================================
``rob_commit_loads``       in     3      Loads retired this cycle, 0 to 4
``rob_commit_stores``      in     3      Stores committed this cycle, 0 to 4
``rob_flush``              in     1      Flush
``rob_flush_tag``          in     9      ROB tag of the oldest squashed op
``rob_flush_load_valid``   in     1      The flush squashes at least one load
``rob_flush_load_index``   in     8      ``{lap, bank, offset}`` of the oldest
                                         squashed load
``rob_flush_store_valid``  in     1      The flush squashes at least one store
``rob_flush_store_index``  in     7      ``{lap, bank, offset}`` of the oldest
                                         squashed store
=========================  =====  =====  ======================================

2.4 Searches
------------

Each load port and each store port accepts one search per cycle.

=======================  =====  ========  =====================================
Port                     Dir    Width     Description
=======================  =====  ========  =====================================
``agu_load_valid``       in     3         Load search
``agu_load_index``       in     3 x 7     ``{bank, offset}`` of the load
``agu_load_addr``        in     3 x 45    Physical address bits 47 to 3
``agu_load_mask``        in     3 x 8     Bytes read within the 8-byte word
``agu_load_rob_tag``     in     3 x 9     ROB tag of the load
``agu_store_valid``      in     2         Store search
``agu_store_index``      in     2 x 6     ``{bank, offset}`` of the store
``agu_store_addr``       in     2 x 45    Physical address bits 47 to 3
``agu_store_mask``       in     2 x 8     Bytes written within the word
``agu_store_data``       in     2 x 64    Store data, byte lanes as in memory
``agu_store_rob_tag``    in     2 x 9     ROB tag of the store
``fwd_valid``            out    3         Result of the load search four
                                          cycles earlier
``fwd_hit``              out    3         Forwarded data are valid
``fwd_retry``            out    3         The load must be issued again
``fwd_data``             out    3 x 64    Forwarded word
``viol_valid``           out    2         Result of the store search four
                                          cycles earlier
``viol_hit``             out    2         A younger load has read stale data
``viol_rob_tag``         out    2 x 9     ROB tag of the oldest such load
=======================  =====  ========  =====================================

2.5 D-cache
-----------

The store drain uses a valid and ready handshake. The miss events feed the
miss monitor.

===================  =====  =====  ============================================
Port                 Dir    Width  Description
===================  =====  =====  ============================================
``dc_store_valid``   out    1      Oldest committed store is presented
``dc_store_ready``   in     1      The D-cache accepts the store this cycle
``dc_store_addr``    out    45     Address bits 47 to 3
``dc_store_mask``    out    8      Byte mask
``dc_store_data``    out    64     Data
``dc_miss_start``    in     1      One D-cache miss starts
``dc_miss_done``     in     1      One D-cache miss completes
===================  =====  =====  ============================================

2.6 Configuration ring
----------------------

The ring ports are synchronous to ``ring_clk``.

=================  =====  =====  ==============================================
Port               Dir    Width  Description
=================  =====  =====  ==============================================
``ring_si``        in     1      Serial data from the previous block
``ring_so``        out    1      Serial data to the next block
``ring_shift``     in     1      Shift the ring register by one bit
``ring_capture``   in     1      Load the ring register from the shadows
``ring_update``    in     1      Copy the ring register into the shadows
=================  =====  =====  ==============================================

3. Queues and indices
=====================

Each queue is circular over the live banks. Bank b holds load offsets 0 to
``LQ_PER_BANK``-1 and store offsets 0 to ``SQ_PER_BANK``-1. An index is
``{bank, offset}``, and its queue position is ``bank * PER_BANK + offset``. The
live banks are always 0 to N-1, with N between 1 and 8, and N is 8 after reset.

Each queue has a head and a tail, each a position with a lap bit, a wrap point
for the tail, which is always a bank boundary, and a recorded wrap point for the
head. The queue holds the positions from the head up to the tail, across a
wrap when the laps differ. Its pointers follow these rules:

* An allocation takes the tail position and advances the tail. When the head
  and tail laps are equal and the tail is at or past the wrap point, the
  allocation instead takes position 0, the lap bit toggles, and the position at
  which the tail wrapped is recorded as the head's wrap point. This wrap needs
  the head above position 0, and otherwise the queue is full.
* When the laps differ, the tail may advance only while it is below both the
  head and the wrap point. Otherwise the queue is full.
* Retiring a load, or the D-cache accepting a store, advances the head by one.
  When the laps differ and the head reaches the recorded wrap point, the head
  moves to position 0 and its lap toggles. While the laps are equal the head
  never wraps.
* When the tail wraps while the queue is empty, the head wraps with it, so
  that head and tail stay equal. The store queue's commit and drain positions
  follow the same rule.

The free entries of a queue are the allocations that these rules allow before
it is full. Dispatch receives the lap and index of every allocated entry and
returns them with a flush.

4. Dispatch
===========

``disp_ready`` is high in cycle m when each queue has at least four free
entries after every allocation requested in cycles before m. In that count an
entry freed by a retirement or a D-cache acceptance in cycle k is free from
cycle k+3 on, a tail restored by a flush in cycle k counts from cycle k+2 on,
and a wrap point moved by the resize controller in cycle k counts from cycle
k+1 on. A request is
accepted in a cycle when ``disp_ready`` is high and any ``disp_valid`` bit is
set. Loads of an accepted request take consecutive load entries from the load
tail in slot order, and stores likewise from the store tail. For a request
accepted in cycle m, ``disp_alloc_valid`` and ``disp_alloc_index`` are given in
cycle m+2. A store slot's index uses the low seven bits, with bit 7 zero. The
index of a slot that is not allocated is zero.

A request in a cycle with ``disp_ready`` low is ignored and counts as one
allocation stall for the resize controller. A request in the same cycle as
``rob_flush`` is dropped, and its ``disp_alloc_valid`` bits stay low.

5. Searches
===========

5.1 Timing
----------

A search presented in cycle m gives its result in cycle m+4, on ``fwd_valid``
for a load and on ``viol_valid`` for a store, whether or not the op has since
been squashed. Every port accepts one search per cycle, so the block sustains
three load results and two store results per cycle.

Every input presented in cycle m (an allocation's entry write, a search's
entry write, a commit, a flush, a store accepted by the D-cache) acts on the
entries in time for every search presented in cycle m+1 or later, and for none
presented in cycle m or earlier.

A search writes the address, mask and, for a store, the data of its own entry
and marks it executed. The write takes place only when the entry is allocated
and holds the same ROB tag, so a search for an op that has been squashed writes
nothing. A search for an op may be presented no later than the cycle after the
flush that squashes it. A later search can find the flushed tag and entry
already given to a new op, and would write that op's entry.

5.2 Age
-------

ROB tags are 9 bits, an 8-bit index and a wrap bit on top. Tag a is older than
tag b when the wrap bits are equal and the index of a is lower, or when they
differ and the index of a is higher. The rule holds only between ops that are
both in the ROB. A committed store is older than every search whatever its tag,
and a flush never squashes it.

5.3 Load results
----------------

A store matches a load when the store is allocated and executed, its address
equals the load's, its mask shares at least one byte with the load's, and it is
committed or its ROB tag is older than the load's. Of the matching stores the
youngest by queue position is chosen.

The load result is given in the table below. A store search presented in the
same cycle as the load is not among the matching stores. When such a store is
older than the load and shares a byte with it, the load gets a retry instead.
The exclusion covers only the new search. The entry of a store searched in an
earlier cycle holds that search's address, mask and data until the new search
acts (section 5.1), so in that cycle it still matches at its earlier word.

==============================================  =======  =========  ===========
Case                                            fwd_hit  fwd_retry  fwd_data
==============================================  =======  =========  ===========
No matching store                               0        0          0
Chosen store covers every byte of the load      1        0          its data
Chosen store misses a byte of the load          0        1          0
Older store in the same cycle shares a byte     0        1          0
==============================================  =======  =========  ===========

Forwarded data are the chosen store's word as written, with the byte lanes of
memory. Bytes that the load does not read are the store's own. Older matching
stores are not merged.

5.4 Store results
-----------------

A load matches a store when the load is allocated and executed, its address
equals the store's, its mask shares a byte with the store's and its ROB tag is
younger than the store's. ``viol_hit`` is set when some load matches, and
``viol_rob_tag`` gives the tag of the oldest match by queue position. Loads
searched in the same cycle as the store are not among the matches. Such a load
gets a retry when it is younger than the store and shares a byte with it. As
in 5.3, the exclusion covers only the new search, and a load searched in an
earlier cycle still matches at the word and mask that its entry holds. A load
searched again after a retry can therefore get a retry while the store reports
a violation with the load's tag.

5.5 Idle values
---------------

``fwd_hit``, ``fwd_retry`` and ``fwd_data`` are zero while ``fwd_valid`` is
low, and ``viol_hit`` and ``viol_rob_tag`` are zero while ``viol_valid`` is
low. ``dc_store_addr``, ``dc_store_mask`` and ``dc_store_data`` are zero while
``dc_store_valid`` is low.

6. Commit, flush and drain
==========================

``rob_commit_loads`` in cycle m retires that many of the oldest loads and frees
their entries. ``rob_commit_stores`` marks that many of the oldest uncommitted
stores committed. The core commits only executed ops and never more than are
allocated.

A flush squashes every uncommitted entry whose ROB tag is equal to or younger
than ``rob_flush_tag``. A queue whose flush valid bit is set restores its tail to
the given lap and index, and a queue whose bit is clear keeps its tail, because
the oldest squashed op may own no entry of that queue. A flush may name only
entries whose allocation indices have already been returned to dispatch.

The oldest committed store that the D-cache has not yet accepted is presented on
``dc_store_valid`` with its address, mask and data, which stay unchanged until a
cycle with ``dc_store_ready`` high. The store is written in that cycle and its
entry is freed. It stays forwardable to every load presented in that cycle or
earlier. A load presented later finds the data in the D-cache. A store is
presented no later than eight cycles after it becomes the oldest committed
store, and the drain sustains one store per cycle while ``dc_store_ready``
stays high.

7. Resizing
===========

The resize controller follows the scheme of Ponomarev, Kucuk and Ghose
("Reducing Power Requirements of Instruction Scheduling Through Dynamic
Allocation of Multiple Datapath Resources", MICRO-34, "Sampling and Downsizing
Strategies" and "Upsizing Strategy").

7.1 Sampling
------------

The sample period SP is 2 to the power ``sample_log2`` cycles and the update
period UP is 2 to the power ``update_log2`` cycles. An update counter advances
every core cycle. It reads 1 in the first cycle after the core leaves reset,
and 0 in the first cycle in which a transfer that restarts the periods is in
force (section 8.2). An update period ends with each cycle in which the
counter, modulo UP, reads UP - 1. The number of allocated entries of each queue,
by the starting pointers of section 7.7, is sampled in every cycle in which the
counter is a multiple of SP, and the samples are summed over the period. At the
end of the period each average is the sum shifted right by
``update_log2 - sample_log2``, and the sum clears.

7.2 Retire
----------

At the end of an update period the tail bank N-1 starts to retire when all of
these hold: no size is forced, N is above one, no bank is already retiring, the
miss count is zero, each queue's average plus ``margin`` is at most the
capacity of N-1 banks, and no add is made in the same decision (section 7.3).
At eight banks a stall count above the threshold adds nothing, so it does not
hold a retirement back. Both tails' wrap points then move to the start of bank
N-1, and allocation stops entering the bank at the cycle given in section 7.7.
Entries already in it stay in use.

The bank is disabled, and N falls by one, once both queues meet the disable
rule. A queue meets it in any of these cases:

* It is empty (head equal to tail, in the same lap), wherever its pointers
  stand. Its next allocation does not enter the bank, because a tail at or past
  the wrap point takes position 0 (section 3).
* Its laps are equal and its tail is at or below the bank's start.
* Its laps differ and its recorded wrap point is at or below the bank's start.

N counts a retiring bank until it is disabled. The miss count does not delay
the disable of a bank that is already retiring.

7.3 Add
-------

Every cycle with a request and ``disp_ready`` low counts one stall. When the
count exceeds ``overflow_threshold``, no size is forced and the miss count is
zero, a bank is added. When a bank is retiring, its retirement is cancelled and
both wrap points move back to its end. Otherwise, when N is below 8, bank N is
enabled and both wrap points move to its end. The count clears at each add and
at the decision after each period end, and stays clear for the three cycles
after an add, in which the new wrap points have not yet reached
``disp_ready``. After an add it holds while either tail is a lap ahead of its
head, so one overflow adds one bank. Section 7.7 gives the cycles.

7.4 Forced size
---------------

A nonzero ``force_size`` replaces the two rules above. At the end of each update
period with the miss count at zero the controller takes one step toward it. It
starts a retirement when N is above the forced size and no bank is retiring,
and it adds a bank as in 7.3 when N is below it.

7.5 Miss monitor
----------------

``dc_miss_start`` raises the miss count by one and ``dc_miss_done`` lowers it by
one. Both in one cycle leave it unchanged. The count saturates at 0 and 255.

While the miss count is above zero the size holds. No retirement starts, no
bank is added and no retirement is cancelled, whether the size is automatic or
forced. A bank that is already retiring is still disabled by the rule of 7.2.
Refused requests go on counting as stalls meanwhile, and the stall count still
clears at the decision after each period end. An automatic add is therefore
made in the first cycle with no miss outstanding in which the stall count
exceeds the threshold, and a forced add at the first period end with no miss
outstanding.

7.6 Disabled banks
------------------

A disabled bank is clock-gated at its tile's clock root and its search input
registers hold. The gate closes only after every entry write presented up to
the cycle of the disable decision has acted, so no write in flight is lost.
Results of a bank are masked with the live banks of the cycle in which the
search reached the tiles, so a disabled bank never affects an output.

7.7 Timing
----------

The cycles of the resize controller at the ports are listed below. P is the
last cycle of an update period, g the cycle of an add or a cancel, and j the
cycle of a refused request. The starting pointers of a cycle c are the tails
after the allocations and flushes of cycle c-1 and the heads after the
retirements, D-cache acceptances and empty-queue wraps of cycle c-2.

===============================  ==============================================
Event                            Cycles
===============================  ==============================================
Averages                         Change at the end of P.
Decision                         In P+1, on the new averages and the stall count
                                 of the requests refused up to P-1.
Stall count clear                At the end of P+1, so a request refused in P
                                 counts in no period.
Retirement                       ``retiring`` is set from P+2. The allocator
                                 takes no entry in the bank from P+4 on, so
                                 requests accepted in P+1 to P+3 may still
                                 enter it. ``disp_ready`` counts the new wrap
                                 points from P+4 on.
Disable                          At the end of the first cycle, from P+4 on,
                                 whose starting pointers meet the disable rule.
Forced add or cancel             Decided in P+1, used by the allocator from P+3
                                 and counted by ``disp_ready`` from P+4.
Overflow add or cancel           A request refused in j that takes the count
                                 over the threshold adds in j+2. The allocator
                                 uses the new wrap points from j+4 and
                                 ``disp_ready`` counts them from j+5.
Stall count after an add in g    Requests refused in g-1 to g+2 are not
                                 counted, so after an overflow add those of
                                 j+1 to j+4.
Add in the cycle of a disable    Cancels the retirement (one event). A later
                                 add enables the disabled bank again (two
                                 events).
Hold after an add in g           A request refused in j is not counted while,
                                 for every cycle i from g to j, a tail is a lap
                                 ahead of its head by the starting pointers of
                                 cycle i+1. The period-end clear also acts
                                 during a hold.
Miss count                       A decision in cycle c reads the miss events up
                                 to c-1.
New threshold or ``force_size``  Acts from the first cycle in which the
                                 transfer is in force. An overflow add is then
                                 decided in any cycle, and a retirement or
                                 forced step at the next period end.
Status snapshot of cycle s       Holds the stall count of the requests refused
                                 up to s-2, the miss count of the events up to
                                 s-1, and ``live_banks``, ``retiring`` and
                                 ``resize_events`` after the decisions up to
                                 s-1. A snapshot of P+1 holds the new averages
                                 with the old stall count.
===============================  ==============================================

8. Configuration ring
=====================

8.1 Ring register
-----------------

The ring register is 102 bits long. ``ring_so`` is its bit 0. In a ``ring_clk``
cycle with ``ring_capture`` high, the configuration fields are loaded from the
shadow registers and the status fields from the latest status snapshot.
Otherwise, with ``ring_shift`` high, the register shifts toward bit 0 and
``ring_si`` enters bit 101. Otherwise, with ``ring_update`` high, the
configuration fields are copied into the shadow registers and sent to the core.

The fields are listed below. Configuration fields are read back from the
shadows. Status fields are written by the core and ignored by an update.

==================  =======  ======  ======  ===========  ======================
Field               Bits     Kind    Reset   Legal        Outside the range
==================  =======  ======  ======  ===========  ======================
sample_log2         3:0      cfg     4       0 to 8       taken as 8
update_log2         8:4      cfg     10      s+1 to 16    taken as the nearest
                                                          legal value
overflow_threshold  24:9     cfg     64      1 to 65535   0 is taken as 1
force_size          28:25    cfg     0       0 to 8       above 8 taken as 8
margin              36:29    cfg     4       0 to 255     none
live_banks          40:37    status  8       1 to 8
retiring            41       status  0
load_average        49:42    status  0
store_average       57:50    status  0
stall_count         73:58    status  0                    saturates at 65535
miss_count          81:74    status  0
resize_events       97:82    status  0                    counts adds, cancels and
                                                          disables, modulo 65536
applied             101:98   status  0                    configuration transfers
                                                          applied by the core,
                                                          modulo 16
==================  =======  ======  ======  ===========  ======================

In the table, s is the value of sample_log2 after its own correction.

8.2 Transfers
-------------

Configuration crosses to the core, and status crosses back, each on a four-phase
request and acknowledgement through two-flop synchronizers. The core applies a
configuration transfer whole. Only a transfer whose corrected ``sample_log2`` or
``update_log2`` differs from the value in use restarts the counters and clears
the sums. The other fields act from the first cycle in which the transfer is in
force (section 7.7), and the transfer itself does not stop a retirement in
progress. A status snapshot holds every status field from one core cycle. The
core takes the next snapshot as soon as the handshake of the last one has
completed.

Let R be the ``ring_clk`` edge that takes ``ring_update``. The transfer is
launched at the first ``ring_clk`` edge after R at which no transfer is in
flight. A transfer is in flight from its launch until the ring has seen the
core's acknowledgement fall. Updates made
while a transfer is in flight are sent after it completes, as one transfer of
the latest shadows. The core takes the fields at a ``clk`` edge given in the
table below and uses them from the cycle that begins there.

In RTL simulation the first stage of a synchronizer takes a change at the first
edge of its clock after it. On silicon it can take it one edge later, because a
crossing path may take up to 1,176 ps and a first stage can resolve late. The
table below gives the resulting figures at the nominal clocks, without the
clocks' insertion delays. The transfer in flight in the second and fourth
rows was launched at R or earlier. The age of a snapshot runs from the end of
its core cycle to the ``ring_clk`` edge that takes ``ring_capture``.

===================================  ========================  ========================
Figure                               First edge                One edge later
===================================  ========================  ========================
Launch, no transfer in flight        R + 1 ``ring_clk``        R + 1 ``ring_clk``
Launch, one transfer in flight       R + 6 ``ring_clk``        R + 6 to 8 ``ring_clk``
Fields taken after the launch        4th ``clk`` edge          4th or 5th ``clk`` edge
In force, no transfer in flight      by R + 1 ``ring_clk``     by R + 1 ``ring_clk``
                                     + 4 ``clk`` (9.7 ns)      + 5 ``clk`` (10.9 ns)
In force, one transfer in flight     by R + 6 ``ring_clk``     by R + 8 ``ring_clk``
                                     + 4 ``clk`` (34.7 ns)     + 5 ``clk`` (45.9 ns)
Snapshots taken by the ring          6 ``ring_clk`` apart      6 to 8 ``ring_clk``
                                     (30 ns)                   apart (30 to 40 ns)
Greatest age of a captured snapshot  9 ``ring_clk`` less 2     12 ``ring_clk`` less 2
                                     ``clk`` (42.6 ns)         ``clk`` (57.6 ns)
===================================  ========================  ========================

9. Resets
=========

Each reset pin may change at any time. It passes a two-flop synchronizer in
its own domain, in both directions, because no ASAP7 scan flip-flop has an
asynchronous reset. The core logic enters reset at the second rising edge of
``clk`` after ``rst_n`` falls, and leaves it at the third rising edge after
``rst_n`` rises, which is the first edge at which it acts normally. Of the
inputs presented in the cycle that ends at that edge, a search gives its result
and every other input is ignored. A dispatch request there meets
``disp_ready`` low and is not counted as a stall. The ring logic follows
``ring_rst_n`` and ``ring_clk`` in the same way, and a command presented in the
``ring_clk`` cycle that ends at the ring's release edge acts. The reset pin must
stay low for at least three cycles of its clock.

The registers take their reset values at the third rising edge of ``clk``
after ``rst_n`` falls. From that edge until the core logic leaves reset,
``disp_ready``, ``fwd_valid``, ``viol_valid``, ``dc_store_valid`` and
``disp_alloc_valid`` are low and the core accepts nothing. Inputs presented
before that edge may still act. ``ring_so`` follows ``ring_rst_n`` in the
same way. When it leaves reset, both queues are empty with head
and tail at position 0 in lap 0, N is 8, the wrap points are at the end of bank
7, the counts are zero and the working configuration holds the reset values.
``disp_ready`` rises in the first cycle after the core logic leaves reset. The
configuration held in the ring's shadows is then transferred to the core once,
so ``applied`` reads 1. An update made before that transfer starts is carried
by it, and ``applied`` still reads 1. A later one is sent after it, so
``applied`` reads 2.

A core reset alone leaves the ring register and shadows unchanged. A ring reset
alone sets the ring register and shadows to their reset values, holds
``ring_so`` low and leaves the core's working configuration unchanged. The core
does not need ``ring_clk``. With ``ring_clk`` stopped, the core runs on its
working configuration, which holds the reset values until a transfer arrives.

10. Requests that meet
======================

The outcome of every case in which requests meet on one address or resource is
listed below. Each follows from the rules above.

==============================================  ===============================
Case                                            Outcome
==============================================  ===============================
Load and older store to one word, same cycle,   Load retry, no violation
load not searched before
Load searched before and older store to its     Load retry, violation with the
earlier word, same cycle                        load's tag
Store searched before at another word, load to  Load sees the store's earlier
that word in the same cycle                     word
Store in cycle m, load to the word in m+1       Load sees the store
Load in cycle m, older store to the word in     Violation with the load's tag
m+1
Load and younger store, same cycle              Neither sees the other
Partial byte overlap with the youngest older    Load retry
store
Two older stores, the younger one partial       Load retry, no merge
Store accepted by the D-cache in cycle m        Loads up to cycle m see it,
                                                later loads do not
Two store ports in one cycle, same word         Both written, a later load
                                                takes the younger by position
Flush and a search presented in the same cycle  The search completes and sees
                                                the entries before the flush
Flush and a search of a squashed op earlier     The result is delivered and is
                                                to be discarded by the core
Search of a squashed op in the cycle after the  Writes nothing, the result is
flush                                           to be discarded by the core
Flush and an allocation request, same cycle     Request dropped
Flush and commit in the same cycle              Commit applies to older ops
Allocation across a bank boundary               Continues at offset 0 of the
                                                next bank
Allocation at the wrap point, head in the same  Wraps to position 0, lap
lap and above position 0                        toggles
Allocation at the wrap point, head a lap        Queue full, no allocation
behind
Allocation after a retirement starts            Never enters the retiring bank
Search of an entry in a retiring bank           Normal result
Add while a bank retires                        Retirement cancelled, no other
                                                bank enabled
Ring update during a resize                     Retirement continues, new
                                                fields act as in section 7.7
Miss start and done in one cycle                Count unchanged
Core reset alone, first cycle after             ``disp_ready`` high, queues
                                                empty, ring unchanged
Ring reset alone, first cycle after             Ring accepts commands, core
                                                configuration unchanged
==============================================  ===============================

11. Test
========

With ``test_mode`` high every clock gate is open. With ``scan_en`` high the scan
chains shift on ``clk`` and ``ring_clk``, with separate chains for each clock.
Chains 0 and 1 pass through the west column of tiles, chains 2 and 3 through
the east column, chains 4 and 5 through the spine's core-clock registers and
chain 6 through the ring registers. ASAP7's scan flip-flops have only an
inverting output, so every chain inverts at each stage.
