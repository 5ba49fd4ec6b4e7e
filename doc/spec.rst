==========================
Okavango-LSQ specification
==========================

1. Design
=========

Okavango-LSQ is the resizable load-store queue of one core of a 64-core server
CPU. It holds 96 loads and 64 stores in age order, in eight banks of 12 load and
8 store entries, and runs three load searches and two store searches every
cycle at 850 MHz. It is built in ASAP7 as eight instances of one bank tile and a
spine that holds the queue control, the cross-bank picks, the store drain, the
resize controller and the configuration ring. The block is about 188,000 placed
instances and contains no macros.

The ports, and everything seen at them, are specified in the *Okavango-LSQ
interface specification*. This document describes how the block is built and
gives the figures its implementation is held to.

The queue depth is set by ``LQ_PER_BANK`` in the design package. It is planned
at 12 and accepted from 8 to 16, and ``SQ_PER_BANK`` is ``(2 * LQ_PER_BANK) / 3``.
After the first synthesis the parameter takes the value whose tile comes nearest
22,000 cells. Capacity follows it and throughput does not.

2. Names
========

The names below are used by the limits, the constraints and every flow script.

=========================  ====================================================
Item                       Name
=========================  ====================================================
Hardened levels            ``lsq_tile``, ``lsq_top``
Tile instances             ``u_tile0`` to ``u_tile7``, numbered by bank
Core clock and reset       ``clk`` (1176 ps), ``rst_n``
Ring clock and reset       ``ring_clk`` (5000 ps), ``ring_rst_n``
Modes                      ``func``, ``shift``
Test ports                 ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
Tile bank number           ``bank_id[2:0]``, a tile input tied at the top
Sizing parameter           ``LQ_PER_BANK`` (12), ``SQ_PER_BANK`` (8)
=========================  ====================================================

3. Pipeline
===========

A search passes four register stages, which is the most the architecture allows
from a load address at the spine's input to its forwarded data at the output.
For a search presented in cycle m, each stage does its work in the cycle listed
and ends on its own registers.

=====  =====  ======================  ============================================
Stage  Cycle  Registers               Work
=====  =====  ======================  ============================================
S0     m      spine, south band       ``agu_`` inputs captured at the pins
S1     m+1    tile inputs             search broadcast up the spine to every tile
S2     m+2    tile results            address compare, mask overlap, age
                                      qualification, in-bank pick, data select,
                                      write of the search's own entry
S3     m+3    spine, south band       live-bank mask, cross-bank pick, 8:1 data
                                      mux, same-cycle retry
=====  =====  ======================  ============================================

The result leaves on ``fwd_`` or ``viol_`` in cycle m+4. The tile search takes
the whole S2 cycle, from registered search inputs to a registered per-bank
result.

Allocations, commits, flushes and D-cache acceptances follow the same timing.
Each is captured at the pins in its cycle m, reaches the tile inputs at the end
of m+1 and changes the entries at the end of m+2. It is therefore seen by every
search presented in m+1 or later and by none presented earlier, as the interface
specification requires in section 5.1. A load and a store searched in the same
cycle compare against the entries at the same time and cannot see each other
there. The spine compares each such pair directly and gives the load a retry
when the store is older and shares a byte with it. An op searched again sees
only its new search excluded: its entry, as an earlier search wrote it, still
takes part in the other searches of that cycle.

ROB tags are 9 bits, an 8-bit index with a wrap bit on top, and the age rule is
the package function ``tag_older``. The rule holds only between ops that are
both in the ROB, so it is used only to qualify a match. A committed store is
older than every search whatever its tag says, and a flush never squashes it,
because its ROB slot may already be reused.

The picks order entries by queue position and not by ROB tag. From the head
banks the spine decodes, one cycle ahead of S2, a registered order between every
pair of banks (their distances from the head's bank). In the head's bank,
entries below the head offset are the youngest once the tail has wrapped into
that bank, so the tile receives the head's offset and flags a result taken from
below it. The S2 to S3 cycle therefore holds neither a tag compare nor a rank
compare, only the pairwise order gated by the hit and young flags.

4. Tile
=======

4.1 Entry array
---------------

Each load entry holds the physical address bits 47:3, the byte mask, the ROB tag
and its state (valid, executed). A store entry holds the same fields, a
committed bit and 64 bits of data. At 12 loads per bank this is about 1,800 entry
flops. The address, mask, tag and data fields change only on allocation and on
the op's own search, so they are written through per-entry clock gates.

A search writes its own entry only when the entry is valid and holds the
search's ROB tag, so a search of a squashed op writes nothing. An allocation or
search addresses a tile when the bank field of its index equals ``bank_id``.

4.2 Load-search compare
-----------------------

Each of the three load searches is compared with the eight store entries. A
store matches when it is valid and executed, its address equals the load's, its
mask shares a byte with the load's, and it is committed or its tag is older than
the load's. The tile picks the youngest match by position, selects its 64-bit
data and reports whether its mask covers every byte of the load.

4.3 Store-search compare
------------------------

Each of the two store searches is compared with the twelve load entries. A load
matches when it is valid and executed, its address equals the store's, its mask
shares a byte with the store's and its tag is younger than the store's. The tile
reports a hit and the ROB tag of the oldest match by position.

4.4 Flush, commit and drain read
--------------------------------

A flush clears every valid, uncommitted entry whose tag is equal to or younger
than the flush tag. Load retirement clears the valid bits of the named entries,
and store commit sets their committed bits. The drain read port returns the
address, mask and data of one named store entry. That entry is cleared when the
D-cache accepts the store, so it stays forwardable until then.

4.5 Tile control
----------------

The tile registers every port. Its reset and its bank enable arrive on
registered inputs. The bank clock gate sits at the tile's clock root behind the
``lsq_clock_gate`` wrapper, and its enable is registered on the free-running
clock. The gate is forced open while the core reset is asserted and while
``test_mode`` or ``scan_en`` is high, so a disabled bank is still reset and
scanned. The input registers and the entries are behind the gate and hold while
the bank is disabled.

5. Spine
========

5.1 Allocation and pointers
---------------------------

Dispatch allocates up to four entries per cycle (interface specification,
section 4). The loads of a request take
consecutive load entries from the load tail in slot order, and its stores do the
same from the store tail. The indices go back to dispatch two cycles after the
request. This unit also keeps the head, tail and wrap points of both queues
(section 7), turns the commit counts into the indices of the oldest loads and
the oldest uncommitted stores, and restores the tails on a flush.

5.2 Cross-bank pick
-------------------

The unit masks the eight bank results with the live mask of the cycle in which
the search reached S1 and picks, for each load port, the youngest hit and, for
each store port, the oldest hit. A bank is chosen when it hits and no other
hitting bank goes before it, by the young flags first and then the registered
pairwise order, so each port's select is one-hot after two gate levels. The
select also carries the conditions that are known at S2 (valid, no same-cycle
retry, and the chosen store's cover), so the merged word is zero when there is
no result. Each tile row ANDs its two banks' words with their selects and ORs
them into the word that comes down from the row above, so one merged result per
port runs down the spine to the south band instead of eight. The unit also holds the six
same-cycle comparisons between load and store searches (section 3).

5.3 Port registers and broadcast
--------------------------------

The south band holds the S0 input registers and the S3 output registers, and the
north edge holds the ``disp_`` and ``rob_`` registers, about 900 flops in all.
About 600 broadcast nets run from them up the spine to the tile inputs through
buffer trees, and about 360 merged result wires run back down. An idle search
port holds its fields, at the S0 registers and again at the tile's input
registers, so that the broadcast nets stay quiet. The hold is a mux on each
register rather than a clock gate, because a gate's enable would follow a
valid pin that arrives late in the cycle (530 ps at the block, 941 ps at the
tile).

5.4 Store drain
---------------

Committed stores drain from the store head in order, one per cycle while
``dc_store_ready`` stays high. The drain reads the next committed stores through
the tiles' drain read port ahead of the handshake, so it meets the interface
specification's limit of eight cycles from becoming the oldest committed store
to being presented (section 6). The entry is freed when the D-cache accepts it.

5.5 Resize controller
---------------------

The controller samples occupancy, averages it, counts allocation stalls and
outstanding D-cache misses, and drives the live mask and the bank enables.
Section 8 gives its rules.

5.6 Configuration ring
----------------------

The ring register, its shadow registers and the ring's reset synchronizer run
on ``ring_clk``. Configuration crosses to the core clock, and status crosses
back, each on a four-phase request and acknowledgement through two-flop
synchronizers (``lsq_sync``). Section 9 gives the details.

6. Unit sizes
=============

The planned sizes of the units are listed below. They are estimates and will be
replaced by the figures of the first synthesis.

============================  =====  ============================================  ======
Unit                          Level  Content                                       Cells
============================  =====  ============================================  ======
Entry array                   tile   12 load and 8 store entries, entry gates      7,000
Load-search compare           tile   3 searches against 8 stores, 64-bit select    6,000
Store-search compare          tile   2 searches against 12 loads                   4,500
Flush, commit and drain read  tile   squash by tag, valid clear, drain read        2,000
Tile control                  tile   bank clock gate, port registers               2,500
Allocation and pointers       spine  4 allocations, pointers, commit, flush        3,000
Cross-bank pick               spine  order, 3 forward and 2 violation picks        4,500
Port registers and broadcast  spine  about 900 registers, broadcast buffers        1,500
Store drain                   spine  in-order drain, one store per cycle           1,200
Resize controller             spine  sampling, stall count, misses, live mask      1,500
Configuration ring            spine  ring register, shadows, crossings             1,800
============================  =====  ============================================  ======

The first syntheses measured 21,783 cells for the tile (run tile-synth-vt,
mapping B) and 15,450 for the spine's own logic (run top-synth-flat), against
these estimates. The planned figures were the tile at about 22,000 cells and the
spine at about 13,500, above
the 12,000 first estimated for it, because that figure left out the port
registers and broadcast buffers. The cell limits are 44,000 for the tile and
24,000 for the spine's own cells, twice the first estimates, and serve as
ceilings.

7. Queue organization
=====================

7.1 Banks and positions
-----------------------

Each queue is circular over the live banks. Bank b holds load positions
``b * LQ_PER_BANK`` onward and store positions ``b * SQ_PER_BANK`` onward, and an
index is ``{bank, offset}``. The live banks are always 0 to N-1, with N between
1 and 8, and bank N-1 is the tail bank. Banks 0 to 3 stand in the west column
from south to north and banks 4 to 7 in the east column from north to south, so
bank b+1 always sits beside bank b.

7.2 Pointers
------------

Each queue keeps the registers listed below.

====================  ======================================================
Register              Content
====================  ======================================================
Head                  lap bit and index of the oldest entry
Tail                  lap bit and index of the next allocation
Tail wrap point       bank boundary at which the tail wraps
Head wrap point       index at which the tail last wrapped
Commit (stores only)  lap bit and index of the oldest uncommitted store
====================  ======================================================

The queue holds the positions from the head up to the tail, across a wrap when
the laps differ. The pointers follow these rules:

* While the head and the tail are in one lap, a tail at or past its wrap point
  wraps to position 0 on its next allocation, toggles its lap bit and records
  the position at which it wrapped as the head's wrap point. With the head at
  position 0 that allocation would land on the head, so the queue is full
  instead.
* While the tail is a lap ahead, it advances only while it is below both the
  head and its wrap point. Otherwise the queue is full.
* The head never wraps while it is in the tail's lap, and it advances only up to
  the tail. It wraps only when the tail is a lap ahead, and then only at the
  recorded head wrap point.
* When the tail wraps while the queue is empty, the head, and for stores the
  commit and drain positions, wrap with it. Otherwise the head would be left at
  a position it can never advance from.

The head does not use the tail's wrap point. A retirement may move that point
below entries that the tail has already allocated, and the head must still
drain them before it wraps.

7.3 Flush
---------

Each flush carries the ROB tag of the oldest squashed op and, separately for
loads and for stores, a valid bit with the lap and index of the oldest squashed
entry. A queue whose bit is set restores its tail to that lap and index. A queue
whose bit is clear keeps its tail, because the oldest squashed op may own no
entry of that queue. In the tiles, the flush clears entries by tag alone
(section 4.4).

A flush that moves the tail back into the head's lap leaves the recorded head
wrap point stale. That is harmless, since the head does not wrap in the tail's
lap and the tail records a new point at its next wrap.

8. Resizing
===========

The resize controller follows the scheme of Ponomarev, Kucuk and Ghose
("Reducing Power Requirements of Instruction Scheduling Through Dynamic
Allocation of Multiple Datapath Resources", MICRO-34, sections "Sampling and
Downsizing Strategies" and "Upsizing Strategy"). One decision covers both
queues, because a bank holds entries of both. The conditions below are stated
exactly in section 7 of the interface specification.

8.1 Sampling
------------

The occupancy of each queue is sampled every SP cycles and summed over an
update period of UP cycles. SP is 2 to the power ``sample_log2`` and UP is 2 to
the power ``update_log2``, so the average is the sum shifted right by the
difference of the two fields.

8.2 Retire
----------

At the end of an update period the tail bank N-1 starts to retire when N is
above one, no bank is retiring, no size is forced, no D-cache miss is
outstanding, both averages plus ``margin`` fit in N-1 banks, and no add is made
in the same decision. A stall count over the threshold at eight banks adds
nothing and so does not hold the retirement back. Both tail wrap points move to
the start of bank N-1. The allocator takes them up three cycles after the
decision, so no entry is allocated there from then on (interface specification,
section 7.7). Entries already in the bank stay in use and drain normally. The
bank is disabled, and N falls by one, once neither queue holds an entry in it
and no allocation can reach it. An empty queue meets this wherever its pointers
stand, because its next allocation lands below the bank.

The live size does not go below one bank, so an idle core keeps bank 0 and its
first allocation does not wait for an add.

8.3 Add
-------

Every cycle in which dispatch presents a request and ``disp_ready`` is low
counts one stall. When the count exceeds ``overflow_threshold``, no size is
forced and no D-cache miss is outstanding, one bank is added:

* If a bank is retiring, its retirement is cancelled and both wrap points move
  back to that bank's end. No other bank is enabled.
* Otherwise, when N is below 8, bank N is enabled and both wrap points move to
  its end.

The count clears at each add and at each period end's decision. After an add
it holds while either tail is a lap ahead of its head, because such a tail
cannot reach the new bank until its head wraps. One overflow therefore adds
exactly one bank.

8.4 Forced size
---------------

A nonzero ``force_size`` replaces the retire and add rules. At the end of each
update period with no miss outstanding the controller takes one step toward the
forced size. It starts a retirement when N is above the forced size and no bank
is retiring, and it adds a bank as in section 8.3 when N is below it.

8.5 Miss monitor
----------------

The miss count rises on ``dc_miss_start`` and falls on ``dc_miss_done``, holds
when both arrive in one cycle, and saturates at 0 and 255. While it is above
zero the size holds. No retirement starts, no bank is added and no retirement
is cancelled, whether the size is automatic or forced. A bank that is already
retiring is still disabled once it drains.

The stall count goes on counting refused requests while misses are
outstanding, and it is still cleared at each period end's decision. An
automatic add is therefore made in the first cycle after the misses have
completed in which the count exceeds the threshold, and a forced add waits for
the next period end with no miss outstanding.

8.6 Disabled banks
------------------

A disabled bank is clock-gated at its tile's clock root, so its input registers
hold their last values and its compare logic does not toggle. There is no power
switch. The spine masks each bank result with the live mask of the cycle in
which the search reached S1, so the stale result registers of a disabled bank
cannot reach an output.

9. Configuration ring
=====================

The ring register is 102 bits long and runs on ``ring_clk``. Its fields, their
reset values, legal ranges and the effect of a write outside them are given in
the table of section 8.1 of the interface specification. The configuration
fields (``sample_log2``, ``update_log2``, ``overflow_threshold``, ``force_size``,
``margin``) are kept in shadow registers, and the status fields are loaded from
a snapshot of the core's counts.

An update sends the shadows to the core, which applies them whole. A transfer
that changes the corrected sample or update period restarts the counters and
clears the sums. The other fields act from the first cycle in which the
transfer is in force, so an overflow add can follow at once, while a
retirement or a forced step waits for the next period end. The transfer itself
does not stop a retirement in progress.
Each transfer in either direction is a four-phase request and acknowledgement.
The sender holds the data from its request until the acknowledgement, so the
receiver captures a stable word once its synchronized request is seen. The word
sent to the core is held in a register that the ring reset does not clear,
because a ring reset can drop the request while the core is capturing the word.

10. Clocks and constraints
==========================

10.1 Clocks and corners
-----------------------

The block has two clocks, listed below by mode.

============  =====  ========  ================================================
Clock         Mode   Period    Notes
============  =====  ========  ================================================
``clk``       func   1176 ps   850 MHz core clock
``ring_clk``  func   5000 ps   200 MHz, asynchronous to ``clk``
``clk``       shift  10 ns     100 MHz scan shift
``ring_clk``  shift  10 ns     100 MHz scan shift, own chains
============  =====  ========  ================================================

Clock uncertainty is 35 ps for setup and 8 ps for hold in every mode, and
on-chip variation is a 5% derate (0.95 early, 1.05 late) on cells and nets.
Setup is closed at SS, 0.63 V and 100 C. Hold is closed at FF and also checked
at SS. SLVT cells may make up at most 25% of the cells, and LVT is unrestricted.
Every level has one constraint file per mode. In ``func``, ``scan_en`` and
``test_mode`` are held low by case analysis, and in ``shift`` both are held
high.

10.2 Port budgets
-----------------

The external delays at the top's ports are listed below. Each is measured
against the mean clock arrival at the block's registers, with a
``BUFx2_ASAP7_75t_R`` driver on every input and a 4 fF load on every output.

=====================  =====  ===============  ===============  ==============
Ports                  Edge   Input (func)     Output (func)    Clock
=====================  =====  ===============  ===============  ==============
``agu_``               south  530 ps                            ``clk``
``dc_``                south  530 ps           470 ps           ``clk``
``fwd_``, ``viol_``    south                   470 ps           ``clk``
``disp_``, ``rob_``    north  640 ps           640 ps           ``clk``
``ring_``              west   2.5 ns           2.5 ns           ``ring_clk``
``rst_n``, test ports  south  530 ps           470 ps           ``clk``
=====================  =====  ===============  ===============  ==============

Scan chain 6 runs through the ring registers, so ``scan_in[6]`` and
``scan_out[6]`` take the ``ring_`` budget on ``ring_clk`` in both modes.

Outputs toward dispatch take the 640 ps of its inputs because they cross the
same distance, and outputs toward the D-cache take the 470 ps of the forward
data. In ``shift`` every port has 4.0 ns in each direction.

10.3 Tile budget
----------------

The tile registers every port, so each path across its edge runs from a
register in one level to a register in the other. The cycle on such a path is
split 20% inside the tile and 80% outside. The tile's own constraints set an
input and an output delay of 0.8 x 1176 = 941 ps at its boundary, which leaves
235 ps inside the tile on each side for the pin-to-register wire, a buffer and
the setup or clock-to-output time. The top gets 941 ps for the broadcast from
S0 to the tile inputs and for the merge and mux from the tile results to S3. In
``shift`` the same split gives 8 ns outside and 2 ns inside. Timing across the
boundary is checked flat by a script of the project.

Every tile input has a minimum input delay of 50 ps in both modes, measured
from the clock at the tile's reference register. The top must deliver no
edge earlier. Hold padding on a path across the edge belongs to the top,
because the top's paths into the tiles have setup to spare (+164.5 ps at SS
in the flat timing of run top-signoff-eco) while the tile has 235 ps for the
pin, its buffer and the setup time. The top's hold repair works on the
tile's timing views, whose input hold arcs carry the tile's own clock and
data delays, so the top pads its paths up to the budget. The flat timing of
both levels at FF is the check that it holds.

One clock branch of the tile's tree clocks both the input and the output
registers, and it is balanced to the registers' mean at the tree stage.
On routed clock parasitics it comes about 30 ps earlier against the mean
than the tree stage estimates, which shortens input setup and lengthens
output setup. The routed-database ECO therefore gives a clock leaf buffer
the slower RVT flavour of the same cell where one of its registers misses
setup and every path that its registers launch keeps 20 ps; the leaf's
capture edge comes about 5 ps later and its wires stay (run
tile-leaf-flavour). These leaf buffers are the tile's only RVT logic cells
(26 in that run); fill and decap cells of all three flavours fill the rows.

The top's earliest arrivals were read at FF by
``scripts/tile_input_arrival.tcl`` and turned into input delays with the
tile's clock pin (20.4 ps, late) and reference register (170.8 ps, early) at
FF on the routed tile of run tile-signoff. The table below gives them for two
tops, each built before the top carried the 50 ps budget on its control
inputs.

=================================================  ================  ================
Inputs                                             top-signoff-      top-signoff-eco
                                                   grid-fix
=================================================  ================  ================
Search (``load_`` and ``store_`` search fields)    68.5 ps           45.9 ps
Control (allocation, commit, flush, heads, reset)  16.8 ps           33.9 ps
=================================================  ================  ================

10.4 Clock crossings
--------------------

The only crossings between ``clk`` and ``ring_clk`` are the two ring transfers
of section 9. Their request and acknowledgement pass through two-flop
synchronizers, and their data words are held by the sender. Every crossing path
is bounded by a maximum data-path delay of one core period (1176 ps) instead of
being cut. The bound is shorter than the synchronizer's latency of two receiving
cycles, so a held word has settled before the request that announces it is
seen.

10.5 Tile timing views
----------------------

The top is built and timed on Liberty views of the routed tile, one for each
of SS, TT and FF, written from the tile's final database and its extracted
parasitics with each corner in a session of its own. The views are written
without drivers on the tile's ports, because the model writer adds a port
driver's delay to every arc of the model and the top then counts its own
driver a second time. At SS this moved the tile's setup arcs 6 to 36 ps lower
and its hold arcs 6 to 35 ps higher (run tile-views-boundary).

An input pin's capacitance is the extracted wire of its net inside the tile
together with the pins of its port buffer and loads. The setup and hold arcs
are single values that hold only for an edge at the pin no slower than the
tile's own limit. Each input pin therefore carries a ``max_transition``, the
tightest slew limit of its loads less the slew that the tile's wire adds to
an ideal edge. Each output carries a ``max_capacitance``, its driver's limit
less the tile's own wire and loads on that net. A slow edge or an overload at
a tile pin is then a violation of the top's own, which its repair must clear.
The ranges in the views of run tile-views-boundary are listed below.

======  ====================  ==================  ======================
Corner  Input capacitance     ``max_transition``  ``max_capacitance``
======  ====================  ==================  ======================
SS      0.89 to 8.10 fF       310.8 to 319.8 ps   83.6 to 92.0 fF
TT      0.92 to 8.29 fF       310.6 to 319.8 ps   83.6 to 92.0 fF
FF      0.97 to 8.59 fF       310.1 to 319.8 ps   83.6 to 92.0 fF
======  ====================  ==================  ======================

The clock-to-output arcs are written for an ideal edge at ``clk``, so the
views do not follow the slew that the top's tree delivers to a tile. Timing
across the boundary is therefore also checked flat (section 10.3).

10.6 Top clock tree
-------------------

The top's ``clk`` tree enters at the south edge and runs up the spine to
its root buffer at the middle of the die. From the root, one tree reaches
the eight tile clock pins, each through a driver beside the pin, and a
second tree, behind a chain of delay buffers, reaches the spine's
registers. A third branch, tapped from that delay chain, clocks the
spine's input port registers.

The insertion follows from the tiles. A tile's own tree puts its registers
254.4 to 307.5 ps behind its clock pin at SS and 153.6 to 190.3 ps at FF
(the view's clock tree paths), and the tile pins are reached 303 to 307 ps
(SS) and 190 to 199 ps (FF) after the block's clock pin. The tree builder
balances the spine's registers against the tiles' through the delay
chain. Buffers at the register tree's root, and above the port branch's
root once it is built, then keep the tiles' registers 10 ps or more ahead
of the spine's mean at SS, where the forward results leave the tiles. The
lead has no upper bound of its own. In the tree stage of run
top-port-window it is 19.7 ps at SS, and the spine's mean insertion is
604.6 ps at SS and 372.8 ps at FF.

The port budgets count from one register near the mean. In a hold check
that register's clock is taken early (0.95 derate) and the capturing
register's clock late (1.05 derate), and no common path is credited
between an input delay's reference and the capture. With an insertion of
r, a register clocked exactly at the mean therefore sees 2 x 0.05 x r of
pessimism, 37.5 ps at FF and 60.5 ps at SS, and a setup check sees the
same. The arrival window of each class follows from its setup budget at SS
and hold at FF. In the table below, c is the register's offset from the
mean, d the data delay between port and register, B the budget, T = 1176
ps, and the uncertainties are 35 ps (setup) and 8 ps (hold). The figures
use the port buffer's 11.7 ps at FF, a hold time of about 8 ps and a
clock-to-output of about 35 ps at FF.

==================  ===========================================  ==========================================
Class               Hold at FF                                   Setup at SS
==================  ===========================================  ==========================================
Input port          c <= d - 8 - t_hold - 2 x 0.05 x r - m, and  c >= B - T + d + t_setup + 35 +
registers           c >= -58.8 ps at every corner (sign-off's    2 x 0.05 x r, binding for d over about
                    window), so about -25 ps at FF               380 ps at c = -50 ps and B = 640 ps
Output port         c >= 8 + 2 x 0.05 x r - t_cq - d,            c <= T - B - 35 - 2 x 0.05 x r - t_cq
registers           about -10 ps for d of 20 ps                  minus d, with B = 470 or 640 ps
Tile pins           tile registers 10 ps or more ahead of the    the same
                    mean at SS
==================  ===========================================  ==========================================

An input register clocked at the mean needed about seven hold buffers on
every bit (3,718 of the 3,889 hold buffers after the tree stage's repair,
run top-port-clock). The input port registers are therefore found by
query, as the registers with under 10 ps of hold from an input port before
any repair, and moved to their own branch: a leaf buffer for at most 16 of
them in each 20 um square, a branch buffer for each 110 um square and a
trunk buffer for each half of the spine. Its root taps the delay chain
about 80 ps (FF) ahead of the register tree's first buffer.

Sign-off bounds how far the branch may lead. It holds every register on a
port path within 5% of the period of the mean arrival, 58.8 ps, at each
corner. Cell delays at SS are about 1.6 to 1.9 times those at FF, so the
window binds at SS: a branch 49.3 ps ahead at FF had its earliest register
123.9 ps ahead at SS on the routed top, and 545 of the 1,466 registers on
port paths lay outside the window (run top-port-window). Each branch is
therefore delayed until its earliest register sits no more than 46.8 ps
ahead of the mean at SS, the window less 12 ps for the difference between
the tree stage's estimate and the routed extraction. That difference was
17 ps on the routed top (run top-port-window), so the routed ECO measures
the window again on the route's extraction, and a branch whose earliest
register lies more than 54.8 ps ahead at SS gets delay buffers at its
input, each counted at the tree stage's own branch delay at SS.

The FF advance that this leaves depends on what the branch's delay is made
of. A lead that comes from fewer cells shrinks at FF by the cells' corner
ratio, and a wire delay, which is the same at every corner, shrinks it
further. The branch's unbuffered wires from the middle of the die to the
pin bands first left it only 8.7 ps ahead at FF for 34.7 ps at SS. With a
repeater for each 45 um on every load further than 60 um from its driver
on the root, trunk and branch nets (8 repeaters), the branch sits 22.6 ps
ahead at FF and 36.3 ps at SS, its earliest register 30.7 ps and 46.0 ps
ahead (tree stage of run top-port-window). A register stays on the main
tree when its setup at SS has no room for its advance there and 20 ps
more, which keeps the setup window above. Registers on output paths stay
on the main tree, within 32 ps of the mean at SS on that tree stage. One
early by more than the output hold window allows, or a port register that
also drives an output, is padded by hold repair.

The branch launches earlier into the paths that leave the port registers,
most of them the search broadcast into the tiles. On the nearest tiles
(``u_tile0`` and ``u_tile7`` in the south, ``u_tile3`` and ``u_tile4`` in
the north) the broadcast wire is short, and those paths take part of the
hold buffers that the port paths no longer need. Hold is repaired at SS
and FF alike, because the branch's offset and the delays scale
differently between the corners.

Flat timing takes its port reference from the mean over every register of
the block, the tiles' own included, and the tiles hold about 92% of them,
so that reference follows the tiles' lead. The ECO measures the distance,
with its sign, by which that mean lies ahead of the views' reference, from
the tiles' clock lead and register count, and adds it to its input hold
margin where it is ahead, with an allowance of 6 ps.

The queue tail and allocation registers take several input ports each
(dispatch, flush valid and flush index), and their D pins have little
setup room, so the ECO pads their misses up the path, where the setup
allows. One pad delays only the branch of the path that was read. On the
top of run top-port-window the flush index branch was padded while the
flush valid path stayed at 11.2 ps at FF, 14.5 ps under its margin, and
flat timing missed hold there by 5.5 ps. The ECO therefore reads each
endpoint's worst path from an input port apart from its worst path
overall, and repairs hold in rounds, timing again after each, until a
round adds nothing (at most eight). On that top six rounds left no pin
under its margin, and every input path met hold in flat timing (run
top-eco-rounds).

The tiles' late views hold each output's latest clock-to-output delay,
which is optimistic for hold, and flat timing of that top read two paths
out of ``u_tile1`` 6.9 ps under the ECO's figure, at -0.6 ps at FF. The
top's ECO and its threshold swaps therefore time min paths on the tiles'
early views (``read_liberty -min``), whose tables lie 7.9 to 10.7 ps below
the late ones at FF (run views-hold-model). Sign-off times the tiles on
their late views.

In ``shift`` the same tree runs at 10 ns. Sign-off holds ``scan_en`` by
case analysis in both modes, so its tree is not timed there. The flow frees
it during repair, and builds it as a buffered tree ahead of repair (a leaf
for each 30 um square of SE pins, a branch for each 110 um square and a
port buffer), kept through the clock tree, routing and the ECO, so that
hold repair pads only the port's own net. Scan hops between the branch and
the main tree see the offset between them and are padded by hold repair.

11. Resets
==========

Each domain has its own reset. ``rst_n`` and ``ring_rst_n`` may change at any
time and pass a two-flop synchronizer in their own domain in both directions,
and the logic behind them uses the synchronized reset synchronously, because no
ASAP7 scan flip-flop has an asynchronous reset. Registers therefore take their
reset values at the third rising edge of their clock after the pin falls. The core reset
reaches each tile on a registered tile input, one cycle behind the spine. An
allocation takes two cycles to reach the tile entries, so none can arrive
before the tile has left reset. The bank clock gates are open during reset
(section 4.5).

While a domain is in reset its ports accept nothing. For the core this means
``disp_ready``, ``disp_alloc_valid``, ``fwd_valid``, ``viol_valid`` and
``dc_store_valid`` are low. For the ring, ``ring_so`` is held low and commands
are ignored. The timing of reset release and the state after it are given in
section 9 of the interface specification.

A reset of one domain alone has the following effects:

* Core reset alone. Both queues are emptied and every search in flight is
  dropped without a result. N returns to 8 with the wrap points at the end of
  bank 7, every count clears and the working configuration takes its reset
  values. The ring register and shadows are untouched. The core side of both
  handshakes returns to idle, which ends any transfer in flight. After the core
  leaves reset the ring transfers its shadows to the core once, so ``applied``
  reads 1 and the core runs with the configuration last written through the
  ring.
* Ring reset alone. The ring register and shadows take their reset values and
  the ring side of both handshakes returns to idle. The core keeps its working
  configuration and its traffic. A configuration transfer in flight is applied
  whole if the core has already seen its request, and otherwise not at all.
  Until the next update the shadows then read back their reset values while the
  core runs with the last configuration it applied.

12. Floorplan
=============

12.1 Tile
---------

The tile is a 2:1 rectangle at 62% utilization. At 12 loads per bank its cells
need about 2,550 um². The estimate counts about 2,750 scan flops at 0.36 um²
(``SDFHx1_ASAP7_75t_R``) and about 19,000 other cells at an average near
0.08 um². At 62% the tile then needs about 4,100 um², and a 2:1 outline of that
area is about 45 um by 91 um. Rounded up to whole rows (0.27 um) and sites
(0.054 um), at exactly 2:1 and with its height on the 5.4 um power grid, the
first outline is 45.9 um by 91.8 um. That is 850 sites by 340 rows, 17 grid
pitches high, and 4,214 um² or about 60.5% at the estimated cell area.

The first synthesis gave 2,906.6 um² of cells, so the outline is set to a die of
49.14 um by 98.28 um with a core of 48.06 um by 97.20 um (run tile-place). The
utilization target is held as synthesized cell area over core area, 62.2%.
Scan swap, taps and repair bring the placed cells to 68.1% of the core.

The pins are on the west long edge, on M4 and M6. They are ordered by
interface, so that each search bus enters beside its compare rows and each
result leaves beside its pick. The tile has about 1,000 signal pins against
about 1,900 M4 and 1,400 M6 tracks along 91.8 um. The east column places the
tile as R0 and the west column as MY, so every tile's pins face the spine. The
tile's clock buffers and entry clock gates are spread over the entry array to
avoid bunching them where the power virus draws the most current.

12.2 Top
--------

The top is an inverted T. A south band of about 20 um across the die width
holds the S0 and S3 registers, the store drain and the south pins. The spine
runs up the middle, about 50 um wide, between the two columns of four tiles.
Its width is set by its routing rather than its cells, because about 600
broadcast wires and 360 merged result wires cross every horizontal cut. The
``disp_`` and ``rob_`` pins are on the north edge and the ring pins on the west.
Channels between the tiles of a column are 5 um wide and hold no cells.

The first die estimate follows from these figures. Its width is 2 x 45.9 + 50 =
142 um and its height is 20 + 4 x 91.8 + 3 x 5 = 402 um, and a margin of about
1 um on each side gives about 144 um by 404 um.

12.3 Layers
-----------

Routing layers are assigned as listed below.

============  ==================================================================
Layer         Use
============  ==================================================================
M1 to M6      tile routing, tile power rails (M1, M2) and straps (M5, M6)
M7            spine routing and its long vertical buses over the tile columns,
              via stacks down to the tiles' M6 power pins
M8, M9        top power grid
============  ==================================================================

12.4 Long spine wires
---------------------

A tile column is about 410 um tall, so the search broadcasts that run up the
spine and the merged results that run down it are among the longest nets of
the block. Unrepeated, such a net is slow and breaks the kit's 320 ps slew
limit. The spacing of its repeaters follows from a stage of one
``BUFx6f_ASAP7_75t_L`` at SS driving a wire of length L into the next buffer
(1.16 fF). The buffer's delay and output slew come from its Liberty tables at
the total load, and the wire adds an Elmore delay of 0.69 R (C/2 + Cin) and a
slew of 2.2 R (C/2 + Cin), taken in quadrature with the buffer's. The layer
values are those fitted to the extraction of the first routed top (run
top-layer-rc), per um of routed length:

======  ==========  ==========
Layer   R (ohm)     C (fF)
======  ==========  ==========
M2      48.4        0.186
M3      34.3        0.182
M5      19.2        0.212
M7      12.2        0.211
======  ==========  ==========

The table below gives, for each stage length, the slew at the next buffer's
input and the stage delay per um.

======  ==============  ==============  ==============  ==============
Layer   100 um          150 um          200 um          400 um
======  ==============  ==============  ==============  ==============
M2      120 ps, 0.84    250 ps, 0.94    429 ps, 1.05    1,641 ps, 1.56
M3      89 ps, 0.70     179 ps, 0.76    304 ps, 0.84    1,144 ps, 1.16
M5      70 ps, 0.62     130 ps, 0.64    211 ps, 0.68    757 ps, 0.87
M7      58 ps, 0.55     98 ps, 0.53     151 ps, 0.55    498 ps, 0.66
======  ==============  ==============  ==============  ==============

The 400 um entry on M2 is what the first routed top had on its load-index
broadcast (1.55 ns at a tile input). Repeaters stand at most 150 um apart on
every net of the spine. At that spacing the slew stays under half the limit
on M5 and M7 and 140 ps under it on M3, so a wire that the router has to
detour still meets it, and the delay per um is within 4% of its minimum on M5
and M7. The long vertical nets belong on M5 and M7, where the spine's 410 um
cost about 220 to 260 ps against 290 to 390 ps on M2 and M3. Global routing
therefore routes the tenth of the nets with the least slack first and
assigns their layers by resistance.

13. Power grid and IR drop
==========================

13.1 Grid
---------

Supply comes from bumps on a 50 um square grid, VDD and VSS alternating in a
checkerboard, and the array is centred on the die. At the first die estimate
this gives bump columns at x = 22, 72 and 122 um and eight rows at y = 27 to
377 um. The rows sit on half pitches about the centre, because whole pitches
would put the outer bump footprints over the die edge. The bump pad is above
M9 and is not drawn in the block. Under each bump's 16 um footprint the supply
is fed at its own net's M9 straps, whose pieces there are the block's supply
pins, and the other net's straps pass under it uncut. No M8 or M9 shape is
wider than the 2 um that the deck allows.

M9 VDD and VSS pairs run north-south at a pitch of 10.8 um, and each bump
column is centred between two pairs, so two straps of each net pass under
every bump. Where a tile strap would end more than 5.4 um from a strap of
either net, one more pair is placed half a pitch further out. V6 to V8 stacks
are placed at every crossing of an M9 strap with an M6 strap of its own net,
in the tiles and in the spine, so no tile strap runs more than 5.4 um from a
feed. Each stack lands on M7 at 0.544 um, within the deck's 0.64 um and an odd
multiple of the 0.032 um minimum width, because M7 carries the spine's buses.

M8 pairs run east-west in the gaps between the M6 pairs and lie over no M6
strap. The tiles' M6 straps and the spine's are not in step (each tile row is
0.696 um further off the spine's pattern), so an M8 strap over one net's M6
strap in a tile would lie over the other net's in the spine. No via stack
therefore passes through an M8 strap of either net. The tile's own grid is M1
and M2 rails, M5 straps and M6 straps, with its supply pins on M6.

13.2 IR budget
--------------

The limit is a static drop of 3% of nominal on each of VDD and VSS at 1.25 times
the power-virus power. Static drop is linear in current, so the limit at virus
power is 3% / 1.25 = 2.4%. The drops of the two levels add, and the budget is
shared between them as listed below.

=========  ==========================================================  =======
Level      Path                                                        Share
=========  ==========================================================  =======
Top        bumps to the via stacks on the tiles' pins and to the       1.8%
           spine's cells
Tile       from the stack sites to the tile's cells                    0.6%
Sum        at every tile instance                                      2.4%
=========  ==========================================================  =======

The tile's own IR run is fed only at the sites where the top's stacks land on
its M6 pins, so the M6 run between stacks counts in the tile's share. The M9
pairs follow the bump columns and not the tiles, so the mirrored west column
and the east column see their stacks at different places in the tile's frame.
The tile is therefore run once for each instance, fed at that instance's own
sites. A script of the project adds each instance's own drop to the top's drop
at that instance's pins and checks the sum against 2.4%.

The power-virus workload is the bench run ``test=virus``. All banks are live
and full, and five searches are issued every cycle with addresses and data
toggling. Its activity gives the virus power for the IR runs, and the run also
reports the sustained load and store results per cycle.

14. Scan
========

Scan is full in both domains, with separate chains for ``clk`` and
``ring_clk``. The tile has two chains. The top links the tile chains in series
along each column, and the spine adds chains of its own, as listed in section
11 of the interface specification. No chain ends on a synchronizer's first
stage.

The stock scan commands do not serve ASAP7, so the project's own odb script
swaps the flops for ``SDFHx1_ASAP7_75t_R`` and stitches the chains.
``SDFHx1_ASAP7_75t_R`` has only an inverting output, so each chain inverts at
every stage, and the scan shift simulation expects the data inverted once per
flop. Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the ``lsq_clock_gate``
wrapper, and their test enable is high during shift and in test mode. The
tile's clock tree stage sizes them to ``ICGx4_ASAP7_75t_L``, whose enable
setup is shorter. A whole chain may come out true or inverted, and the scan
shift simulation reads each chain's parity from the netlist.

At the top, ``scan_en`` reaches about 2,250 SE pins of the spine and the
tiles over the whole die. It is distributed as a buffered tree: a leaf
buffer for each 30 um square of SE pins, a branch buffer for each 110 um
square of leaves, and a port buffer. The tree is kept as built through
repair, so that hold delay goes only on the port's net, ahead of every SE
pin alike. Left to repair, the net was buffered along one trunk and its far
pins lay 75 buffers from the port.

15. Model checking
==================

The queue protocol is model-checked with two Murphi models, one of the
interface messages against the entry states and one of the search pipeline with
commit, flush and resize, cycle by cycle. Both are described, with what they
leave out, in *Okavango-LSQ protocol models*. Their findings, and the decisions
their writing required, are folded into sections 7 and 8 of this specification,
and each counterexample is replayed by a bench test. Besides confirming the three
rule changes of section 7, the pipeline model found two faults in the rules as
first written: a tail wrapping an empty queue left the head behind (now the head
wraps with it, section 7.2), and a bank gated as soon as the pointers allowed
lost an allocation write still in flight (now the gate closes only after every
write presented up to the disable decision has acted, section 8.6).

16. RTL freeze
==============

The RTL is frozen at commit a176a0e. The last two changes before the freeze
came from placement and clock tree reports: the one-hot cross-bank pick (the
boundary path of run top-tile-view-cts at -125.2 ps) and the one-hot
allocation count (``disp_valid`` to the queue's record registers at -23.6 ps
in run top-cts-views). A later RTL change needs a reason from a report, a
review or a failing test.

The outlines at the freeze, as measured in the floorplan stages, are given
below.

=============  ========================  ======================================
Level          Outline                   Source
=============  ========================  ======================================
Die (top)      150.444 um x 430.380 um   top floorplan, commit a176a0e
Tile           49.140 um x 98.280 um     tile floorplan, run tile-signoff
Tile core      48.060 um x 97.200 um     62.2% synthesized cells over the core
=============  ========================  ======================================
