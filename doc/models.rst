=========================================
Okavango-LSQ protocol models
=========================================

The queue protocol of Okavango-LSQ (allocation, search, commit, flush, drain
and resizing) is checked by two Murphi models in ``model/`` with the Rumur
model checker. ``lsq_messages.m`` holds the interface messages against the
entry states. ``lsq_pipeline.m`` holds the queue pointers, the entry tables and
the search pipeline cycle by cycle. ``make -C model all`` generates each
verifier with ``rumur``, compiles it with ``cc -O2 -mcx16``, runs it and fails
on any error, uncovered ``cover`` statement, crash or a run longer than 300 s.
Products go to ``build/model/``.

1. Message model
================

The spine keeps the pointers and the resize state at the pins and sends every
entry write to the tiles through an ordered pipe of two messages, which stands
for the two cycles between a port and the entries. The tiles apply the writes
in order and send search completions back to the core. The core holds a ROB of
two ops with four ROB tags and drives dispatch, searches, commit and flush. The
D-cache acknowledges drained stores in order and raises miss start and done.

Every entry is in one of the states FREE, ALLOCATED, EXECUTED, COMMITTED
(stores) and DRAINING (stores). The table below gives the state each message
expects. Any other state is an error.

==================  ===========================================  ==========
Message             Expected entry state                         Next state
==================  ===========================================  ==========
Allocate            FREE, bank clocked                           ALLOCATED
Search              ALLOCATED with the op's tag, bank clocked    EXECUTED
Load retire         EXECUTED with the op's tag, at the head      FREE
Store commit        EXECUTED with the op's tag, at commit point  COMMITTED
Flush               any, squashes ALLOCATED and EXECUTED only    FREE
Drain               COMMITTED, at the drain point                DRAINING
Drain acknowledge   DRAINING, at the head                        FREE
Bank disable        every entry of the bank FREE                 (gated)
Completion          op in the ROB and ISSUED                     DONE
==================  ===========================================  ==========

2. Pipeline model
=================

Each rule of the pipeline model is one clock cycle. In a cycle the model takes
one control input (dispatch of a load, a store or an op without an entry,
commit of the oldest op, flush from any ROB op, drain of the oldest committed
store, D-cache acknowledge, retire step, add step or an idle cycle), or one load
search, or one store search, or a load search and a store search together.
Searches compare against the entries as they stand at the start of the cycle,
and every write of the cycle acts at its end. The cross-bank picks use age-rank
registers that hold the heads of the previous cycle. A retiring bank is
disabled at the end of the first cycle in which both queues meet the disable
rule. A queue meets it when it is empty (head equal to tail), when its laps are
equal and its tail is at or below the retiring bank's start, or when its laps
differ and its recorded wrap point is at or below that start. The message
model's disable rule uses the same test.

The model keeps these tables: load and store entries (valid, ROB tag, executed,
address, store data, committed, sent), head, tail and recorded wrap point of
both queues, the store commit and drain pointers, the wrap point in banks, the
live mask, the retiring bank, the rank registers, the ROB with the lap and index
that dispatch returned for each op, and a reference memory that drained stores
write.

3. Size
=======

Both models run at the smallest size at which allocation wraps, a retiring
bank holds live entries while the other bank takes new ones, and ROB tags are
reused while committed stores wait. The sizes are given in the table below.

=======================  ================  ================
Constant                 lsq_messages.m    lsq_pipeline.m
=======================  ================  ================
Banks                    2                 3
Entries per bank         1 load, 1 store   2 loads, 2 stores
ROB ops                  2                 2
ROB tags                 4                 4
Addresses                none              1
Store data values        none              2
Pipe depth (messages)    2                 none
Load and store ports     1 each            1 each
=======================  ================  ================

The first pipeline model was larger and was cut until it finished. The runs of
the cut are listed below.

======================================================  ============  =========  ===============
Configuration                                           States        Seconds    Outcome
======================================================  ============  =========  ===============
3 banks of 2, ROB 3, 2 addresses, free store data       12,460,000    300        time-out
2 banks of 2, ROB 2, 1 address, free store data         12,926,080    346        two covers not
                                                                                 reachable
As above, with the liveness property                    12,920,000    over 332   stopped in the
                                                                                 liveness proof,
                                                                                 12,526,283 left
2 banks of 2, ROB 2, 1 address, data from position      1,182,336     31         pass
3 banks of 2, ROB 2, 1 address, data from position      6,534,752     226        pass
======================================================  ============  =========  ===============

The first run used an earlier form of the model with a separate search phase
in each cycle. The two covers that could not be reached were a full load queue at one and at
two live banks, which a ROB of two ops cannot fill. They were removed.

4. Properties
=============

The properties are Murphi invariants and assertions in the rules. The table
below lists them by kind.

==========  =================================================================
Kind        Property
==========  =================================================================
Ownership   Entries are valid exactly between head and tail of each queue
            (no entry allocated twice, none lost).
            Allocation finds its entry free, in a live bank, outside the
            retiring bank.
            No valid entry lies in a disabled bank, and the live banks are
            0 to N-1 with N at least one.
            A search names an entry that holds its op's tag, and its write at
            the end of the cycle goes to an entry that still does.
            A load retires from the head, a store commits at the commit
            pointer, and the retired or committed entry holds the op's tag.
            The head is never a lap ahead of the tail.
Data        The forward pick with the registered ranks equals the youngest
            older store by true queue order.
            A committed load holds the data of the youngest committed store
            to its address, or the reference memory.
            The violation pick equals the oldest younger executed load.
Order       The drain reads a committed, unsent store. The acknowledge frees a
            sent store at the head. Commit and drain pointers follow the
            queue order.
Deadlock    An empty queue accepts an allocation. An empty ROB leaves the load
            queue empty. With the ROB empty, stores left in the store queue
            can be drained or acknowledged. No bank is left retiring with both
            queues empty.
==========  =================================================================

Together with the ownership invariant, the deadlock invariants show that the
core can always empty both queues by committing and draining, because each
commit and each acknowledge shrinks a queue by one and an empty queue accepts
a dispatch. Rumur's ``liveness`` property states this directly, but its proof
did not finish within the time limit at the model's size (section 3).

The pipeline model also has ``cover`` statements, and a run fails when one is
not reached. They cover: retire and add with both queues in one lap and with a
queue a lap ahead, an add that cancels a retirement, a flush that undoes a wrap
in each queue, a flush from an op that owns no entry of one queue while that
queue loses entries, a full store queue at one live bank and a lap ahead, a
retry from a same-cycle store, and a forward from a committed store.

5. What the models leave out
============================

The models leave out the items below. Each is either covered by a more general
choice in the model or left to the testbench.

* One load port, one store port, one allocation and one commit per cycle, where
  the design has three, two, four and four. Inputs of one cycle act on the
  entries at one stage, so the model takes them one per cycle, except a load
  search and a store search together, which do not see each other.
* A flush and a dispatch are never in one cycle, as the interface drops a
  dispatch request in a flush cycle.
* One address. Every search overlaps every entry, so byte masks, partial overlap
  and address mismatch are not modelled.
* Store data is the parity of the store's queue position, so stores next to
  each other in program order carry different data. Data is not chosen freely.
* Averages, sampling, the stall count, the overflow threshold and the forced
  size field are absent. A retire step may happen in any cycle with N above one
  and no bank retiring, and an add step in any cycle, which includes every
  timing those rules can give. The stall count hold (one overflow adds one
  bank) is not checked.
* The miss monitor appears only in the message model. The pipeline model lets a
  retire step happen with misses outstanding, and both models let an add step
  happen with misses outstanding, which is more than the rules allow.
* The load queue never fills, because the ROB holds two ops. The full-queue
  rule is reached through the store queue, which fills with committed stores.
* ROB tag reuse is not counted by a cover. The model instead drops the tag of a
  committed store, so any use of a stale tag is a read of an undefined value
  and fails the run.
* The tile's registered clock enable, the search input and result registers of
  a gated tile and the ring, resets and scan are not modelled.

6. Findings
===========

The runs refuted five rules and two timings of the first statement of the
protocol. Each is kept in the models behind a switch, and ``make -C model all``
checks that each switch still fails on the property named below. The table
gives the switch and the outcome with the current rules.

==================  ==============  ========================================  =========================
Switch              Model           Property that fails                       Current rule
==================  ==============  ========================================  =========================
``NO_FULL_WRAP``    pipeline        allocation of a live store entry          holds
``NO_EMPTY_WRAP``   pipeline        an empty ROB leaves no load               holds
``OLD_HEAD_WRAP``   pipeline        head never leads the tail                 holds
``OLD_FLUSH_TAIL``  pipeline        entries valid exactly between head and    holds
                                    tail
``OLD_ADD``         pipeline        live banks contiguous from bank 0         holds
``EARLY_DISABLE``   messages        allocation in a gated bank                holds
``LATE_RESULTS``    messages        completion for an op that did not search  holds
==================  ==============  ========================================  =========================

6.1 Tail wrap onto a live entry
-------------------------------

A tail in the head's lap at or past its wrap point wrapped to position 0 even
when the head was at position 0. The queue was then full and the allocation
overwrote the oldest entry. This happens at the first fill after reset and at
any full queue of one live bank. The wrap now needs the head above position 0,
and otherwise the queue is full.

6.2 Head left behind at an empty wrap
-------------------------------------

When a queue ran empty with head and tail both at or past the wrap point, the
next allocation wrapped the tail to position 0 of the next lap and recorded the
wrap point at the tail's old position. The head stayed there in the old lap and
never reached the recorded point by advancing, so the next retire freed a
position that held no entry, or a flush of the new entry left head and tail
unequal with the queue empty. This needs no resizing. It happens whenever a
queue drains completely at its wrap point. The model now moves every pointer
that equals the tail before the wrap (the head, and for stores the commit and
drain pointers) to position 0 of the new lap together with the tail.

6.3 Head wrap at the tail's wrap point
--------------------------------------

With the head wrapping at the tail's wrap point while both are in one lap, a
retire step that moved the wrap point below the tail made the head wrap ahead
of the live entries above it, and the head then led the tail by a lap. The head
now never wraps while it is in the tail's lap and wraps only at the recorded
point.

6.4 Flush from an op without an entry
-------------------------------------

Restoring each tail from the oldest squashed op alone left the other queue's
tail in place while the flush squashed its entries by tag. A flush from a load
with a younger store left the store queue with an invalid entry between head
and tail. Each queue now has its own valid bit and the position of its own
oldest squashed entry.

6.5 Add during a retirement
---------------------------

Enabling bank N while bank N-1 was retiring left the retirement in force. The
retiring bank was disabled under a live bank above it, and the wrap point
covered the disabled bank. An add now cancels a retirement and moves both wrap
points back to the retiring bank's end.

6.6 Disable ahead of entry writes
---------------------------------

The disable rule reads the pointers, which change at the pins, while the entry
writes reach the tiles two cycles later. With the bank gated as soon as the
pointers allowed it, an allocation into the retiring bank followed by a flush
of that entry let the bank close while the allocation write and the squash
behind it were still on their way, so both reached a gated bank. The entry
would then stay valid while its bank is off. In the model the disable travels in order behind the entry writes
already sent. In the design the gate of a retiring bank must close only after
every entry write presented up to the cycle of the disable decision has acted.

6.7 Results of squashed searches
--------------------------------

A search result is given four cycles after the search even when a flush has
squashed the op in between, and the flushed ROB tag can already belong to a new
op. A core that matched results by ROB tag alone marked the new op complete
before its search. The core must take results by issue cycle and drop those of
squashed searches, as the interface specifies.

7. Decisions
============

These points were not fixed by the plan and were decided for the models. The
specification must state each of them.

* An allocation reads the head of the start of the cycle, so an entry freed in
  a cycle is allocated in the next cycle at the earliest.
* A search write to an entry squashed in the same cycle is dropped.
* The age-rank registers hold the heads of the previous cycle. The model checks
  that the pick made with them always equals the pick by true order.
* A committed store keeps no usable ROB tag.
* The retiring bank is disabled at the end of the first cycle in which both
  queues meet the rule, and never before the entry writes of earlier cycles
  have acted (6.6).
* The empty-queue wrap of 6.2 moves the head, the store commit pointer and the
  store drain pointer with the tail.

8. Run figures
==============

The figures below are from the last runs of ``make -C model pass`` and
``make -C model counterexamples`` on 4 threads, with the verifiers' own counts.
The machine was shared, so the times vary from run to run, and the pipeline
model used 141 s of its 300 s limit. A failing run stops at its first error,
and with several threads the error found first, and so the trace and the
counts, can differ between runs.

===================================  ===========  ============  =======
Run                                  States       Rules fired   Seconds
===================================  ===========  ============  =======
``lsq_messages``                     2,800,096    10,142,720    5
``lsq_pipeline``                     6,608,832    47,376,032    141
``NO_FULL_WRAP`` (fails)             350          1,216         0
``NO_EMPTY_WRAP`` (fails)            3,457        15,129        0
``OLD_HEAD_WRAP`` (fails)            1,192        4,467         0
``OLD_FLUSH_TAIL`` (fails)           27           43            0
``OLD_ADD`` (fails)                  200          623           0
``EARLY_DISABLE`` (fails)            3,238        8,131         0
``LATE_RESULTS`` (fails)             980          2,068         0
===================================  ===========  ============  =======

The counterexample of each failing run, and the replay of each at full size
for the testbench, are in ``tests/cases/model_counterexamples.rst``. The traces
there come from an earlier run of the same target, and a new run can give
another trace of the same fault.
