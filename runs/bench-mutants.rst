Tile mutant survivors and the repeated search
=============================================

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and the bench (one bench for both levels, with the tile tested
as ``dut.u_tile0`` and its seven neighbours) must catch 26 and 14 of them. On
commit d6e6096 the tile's draw passed with three survivors, which had also
survived the same draw on 8a6e128::

    PASS  mutants      2 of 2 items passed, 359 s
            note: survivor 19 (all): rtl/lsq_tile.sv:90: bank_enable stuck at 1
            note: survivor 22 (all): rtl/lsq_pkg.sv:47: the value after 'tag_older = (a[TAG_W-2:0] < b[TAG_W-2:0]);'
                  inverted, in the logic of g_load_entry[0].u_entry.alloc_flushed
            note: survivor 98 (control): rtl/lsq_tile_load_entry.sv:91: g_load_entry[0].u_entry.test_mode stuck at 0
                  in 'alloc | write_any | test_mode', in the logic of g_load_entry[3].u_entry.payload_enable

Each survivor was read in the command's mutated netlist and judged against
the ports of the block and of the tile. The outcome is listed below.

=====  =======  ==================================  ===================================  ==========
No.    Draw     Change                              Seen at the block's ports            Outcome
=====  =======  ==================================  ===================================  ==========
98     control  Load entry 3 keeps its payload      Yes, with ``test_mode`` high         Caught
                gate shut with ``test_mode`` high
19     all      Bank clock gate never closes        No                                   Survives
22     all      Age compare of allocation slot 1    No                                   Survives
                inverted in ``alloc_flushed``
=====  =======  ==================================  ===================================  ==========

1. Mutant 98
------------

The interface specification (section 11) states that every clock gate is
open while ``test_mode`` is high. No run raised ``test_mode``, so a gate
enable that lost its test term was never seen. An entry's address, mask and
data flops sit behind the entry's own gate, and with the gate open they load
the entry's write word, which is zero when no search writes the entry. One
capture cycle therefore clears the word of every executed entry. In the
mutant, load entry 3 of each tile keeps its word.

The ``core_reset`` run now ends with two capture cycles (commit f5d6810).
Each starts from empty queues, allocates 60 stores and then 96 loads,
executes every store at one word and every load at another, waits four idle
cycles, raises ``test_mode`` for exactly one clock edge with ``scan_en`` low
and waits four more. The oldest store then searches the loads' word, which
checks all 96 load entries, and in the next cycle the youngest load
searches the stores' word, which checks every store but the oldest. Neither
may find a match. The reference model clears the words at the capture, and a
core reset follows, since the run holds no reference for the state after a
capture. The first pass starts from store position 32 and the second from 0,
so that between them every one of the 64 store entries is checked.

The check was seen to fail on the command's mutant and on three changed
copies of the tile, each with the test term removed from one entry (store
position 0, store position 32 and load position 95)::

    98:    BENCH FAIL core_reset: cycle 11498 (core cycle 11577, 13616000 ps): store port 0: expected valid 1 hit 0
           tag 000, seen valid 1 hit 1 tag 05f; store SQ 32 tag 020 addr 0bee00000100 mask ff presented in cycle 11494
    SQ 32: BENCH FAIL core_reset: cycle 12406 (core cycle 12493, 14693000 ps): load port 0: expected valid 1 hit 0
           retry 0 data 0000000000000000, seen valid 1 hit 1 retry 0 data 0bee000000000020; load LQ 95 tag 09b
    SQ 0:  BENCH FAIL core_reset: cycle 11499 (core cycle 11578, 13617000 ps): load port 0: expected valid 1 hit 0 ...
    LQ 95: BENCH FAIL core_reset: cycle 11498 (core cycle 11577, 13616000 ps): store port 0: expected valid 1 hit 0
           tag 000, seen valid 1 hit 1 tag 0bb

The expected outcome rests on the entry structure of the specification
(section 4.1, fields written through per-entry clock gates). The interface
specification gives no outcome in test mode beyond the open gates.

2. Mutant 19
------------

The mutant holds the tile's registered bank enable at 1, so the bank clock
gate never closes. The two designs differ only while the registered enable is
low with the core reset and ``test_mode`` low, that is in a disabled bank.

- Every event valid of the tile's input stage loads ``valid &
  bank_enable_in``. It was cleared at the last open edge, because that edge
  is the one that first takes ``bank_enable_in`` low. In the mutant it keeps
  loading zero. The other input fields act only through these valids.
- The entries change only through allocation, retirement, commit, drain,
  flush and search writes, all qualified by those valids, and their payload
  gates stay shut. Entry state is the same in both.
- The outputs of a gated bank hold the results of the last open edge, whose
  inputs were taken one cycle earlier. The spine lowers ``bank_enable_in``
  three cycles after the live mask (``lsq_resize``), and the live size falls
  only once no entry of either queue lies in the bank, so every entry is
  invalid by then and no drain read names the bank. All those results are
  zero, and the mutant, which keeps computing from zero valids, gives zero
  too.
- On an add, the spine raises ``bank_enable_in`` one cycle before the live
  mask, and the tile's gate opens a cycle after that. In the mutant the input
  stage takes the events of that one cycle as well. The bank is still empty
  and receives no allocation before its wrap point moves, so these events
  give zero results, which ``live_s2`` masks in any case.

The mutant therefore changes no output of the block, and no output of the
tile under any input sequence that the spine produces. At the tile's own
ports it shows only when the bank is disabled while it holds entries or
events, which is why the command's proof at tile level does not drop it.
The bench drives the block's ports alone, so no test can reach it.

3. Mutant 22
------------

The mutant inverts the age compare of allocation slot 1 in ``alloc_flushed``,
the squash of an entry that is allocated in the same tile cycle as a flush.
The inverted value reaches only ``alloc_killed = |(alloc_select &
alloc_flushed)`` in the 20 entries (checked in the mutated netlist), and
``alloc_flushed[1]`` still carries the term ``flush_valid_s1``.
``alloc_select[1]`` needs ``alloc_valid_s1[1]``. The tile takes
``alloc_valid`` and ``flush_valid`` on the same edge with the same
``bank_enable_in`` mask, and the spine drives both from registers fed in one
cycle by the same pins (``lsq_control``):

- ``tile_alloc_valid <= (load_slots | store_slots) & {ALLOC_SLOTS{!rob_flush}}``
- ``tile_flush_valid <= running && rob_flush``

An allocation and a flush therefore never reach a tile in one cycle, as the
interface specification (section 4) requires by dropping a request made with
``rob_flush``. ``alloc_killed`` is zero in every state that the block can
reach, and any change confined to the logic of ``alloc_flushed`` is not
observable at the block's ports. At the tile's ports it shows only for an
allocation and a flush together, which the spine never sends.

Mutants 19 and 22 stay as survivors. The command keeps mutants by module
only (``[[mutants.keep]]``, simulated with no mutant inside), which would
take the whole tile out of the draw, so neither is excluded. The draw passes
with them (28 of 30 against 26).

4. Search repeated in the same cycle
------------------------------------

In the trials of run bench-virus-full, a store searched again at a new word
forwarded its old word to a load of that word in the same cycle, while the
reference model expected no hit. The ``forward`` run now has the case and its
counterpart for a load (commit d80bac3), behind ``+repeat_search``, which no
normal run sets::

    bench +test=forward +seed=3 +repeat_search +max_errors=20

Store 01a is executed at word 012345678010 and, two cycles later, searched
again at 012345678011 in the same cycle as load 01b searches 012345678010.
The load's result four cycles later::

    repeat_search: cycle 1036 (+2): fwd_valid 0 hit 0 retry 0 data 0000000000000000, viol_valid 1 hit 0 tag 000
    BENCH FAIL forward: cycle 1038 (core cycle 1070, 1259000 ps): load port 0: expected valid 1 hit 0 retry 0 data
    0000000000000000, seen valid 1 hit 1 retry 0 data 0123456789abcdef; load LQ 10 tag 01b addr 012345678010 mask ff
    presented in cycle 1034: no matching store
    repeat_search: cycle 1038 (+4): fwd_valid 1 hit 1 retry 0 data 0123456789abcdef, viol_valid 1 hit 0 tag 000

Load 020 gets a retry from an older store that covers half its bytes, and is
then searched again at the same word in the same cycle as store 01f, older
than the load, searches that word::

    BENCH FAIL forward: cycle 1054 (core cycle 1086, 1278000 ps): store port 0: expected valid 1 hit 0 tag 000,
    seen valid 1 hit 1 tag 020; store SQ 11 tag 01f addr 012345678012 mask f0 presented in cycle 1050: no younger
    executed load shares a byte
    repeat_search: cycle 1054 (+4): fwd_valid 1 hit 0 retry 1 data 0000000000000000, viol_valid 1 hit 1 tag 020

In both cases the RTL compares the other search against the op's entry as
it stood before the cycle, which still holds the op's earlier word and is
marked executed. It forwards the store's old data, and it reports the
violation with the load's tag while it also gives the load its retry.

The interface specification does not decide the case:

- Section 5.1 makes every entry write of cycle m, a search's own write
  included, act only on searches from m+1 on, and section 5.3 matches a
  store by the address of its entry. Read together, the entry of a store
  searched again still matches at its earlier word in cycle m. That is what
  the RTL does, and what the specification (section 3: searches of one cycle
  "compare against the entries at the same time") and the pipeline model of
  *Okavango-LSQ protocol models* (searches compare against the entries as
  they stand at the start of the cycle) describe.
- Section 5.3 also states that a store search presented in the same cycle as
  the load is not among the matching stores, section 5.4 that loads searched
  in the same cycle as the store are not among the matches, and the table of
  section 10 gives "Load retry, no violation" for a load and an older store
  to one word in one cycle. The reference model reads these as taking the op
  out of the matches altogether.

For a first search the two readings agree, because the entry is not yet
executed. They part only when an executed op is searched again: a store at a
new word or mask, or a load after a retry. Neither protocol model searches an
executed store again, and the pipeline model has one address. The pipeline
model does search a load again after a retry together with an older store of
its word, and marks the load for replay as the RTL does, but its properties
do not compare results with the interface specification. The bench's random
traffic keeps clear of both cases (an executed op keeps its word, and a load
searched again never meets a store search of its word in one cycle).

The RTL is therefore not shown wrong. The RTL was not changed, and the case
stays open until the interface specification states whether the same-cycle
exclusion covers the op's earlier write. Its RTL reading needs no change
to the design, only to the reference model's exclusion.

The case was settled in run bench-repeat-search. The interface specification
now follows the RTL, the reference model's exclusion covers only the new
search, and the ``forward`` run checks both forms without a plusarg.

5. A second draw
----------------

A review draw of the tile (``--seed 2``) on d80bac3 passed with five
survivors::

    note: survivor 8 (all): rtl/lsq_tile_violation.sv:58: 'young_match[j] & ~|(young_match & BELOW)' stuck at 0,
          in the logic of g_violation[1].u_violation.g_pick[10].young_first
    note: survivor 12 (all): rtl/lsq_tile_store_entry.sv:63: bit 3 of 'alloc_select & alloc_flushed' stuck at 0, ...
    note: survivor 26 (all): rtl/lsq_tile_load_entry.sv:57: g_load_entry[0].u_entry.alloc_flushed[0] stuck at 0 ...
    note: survivor 98 (control): rtl/lsq_tile.sv:95: g_load_entry[0].u_entry.test_mode inverted in
          'bank_enable | reset | test_mode', in the logic of bank_gate_enable
    note: survivor 100 (control): rtl/lsq_tile.sv:90: bank_enable stuck at 1

Mutant 8 is observable. It drops the pick of load offset 10 from the young
part of the head bank on store port 1, where a full load queue has wrapped
into the bank below the head. The ``violation`` run now ends with that case
(commit 0a4363d). With the load head at offset 11 of bank 0 and then of bank
5, a full load queue puts its 11 youngest loads at offsets 0 to 10 of that
bank, each reading one byte of one of two words. A store older than every
load then searches once for each offset and each store port, with a mask that
matches only the young loads from that offset up, and must be given the tag
of the load at that offset. The random part of the run comes first and is
unchanged. The new part was seen to fail on mutant 8 and on mutant 11 of the
first draw::

    8:  BENCH FAIL violation: cycle 5437 (core cycle 5469, 6433000 ps): store port 1: expected valid 1 hit 1 tag 09a,
        seen valid 1 hit 1 tag 000; store SQ 63 tag 039 addr 1ace00000801 mask fc presented in cycle 5433: oldest
        matching load LQ 10
    11: BENCH FAIL violation: cycle 5353 (core cycle 5385, 6334000 ps): store port 1: expected valid 1 hit 1 tag 097,
        seen valid 1 hit 1 tag 000; store SQ 0 tag 03a addr 1ace00000800 mask 80 presented in cycle 5349: oldest
        matching load LQ 7

The other four are not observable at the block's ports. Mutants 12 and 26 lie
in ``alloc_killed`` and mutant 100 is mutant 19 again, so sections 2 and 3
apply. Mutant 98 of this draw keeps the bank gate open whenever
``test_mode`` is low, which is mutant 19 in functional operation. With
``test_mode`` high it closes the gate of a disabled bank, whose capture then
leaves the payload of its entries unchanged. Those entries are invalid, and
allocation loads the payload again before an entry can be executed, so no
search can see the difference.

Results
-------

The figures below are from ``signoff run CONFIG --only
lock,design,bench,mutants,coverage -j 3`` on d6e6096 (before) and 0a4363d
(after) at both levels, and from ``--only lock,design,mutants --seed 2`` on
the tile at d80bac3 (before) and 0a4363d (after).

=============================  ================  ================
Figure                         Before            After
=============================  ================  ================
Tile mutants, all              28 of 30          28 of 30
Tile mutants, control          19 of 20          20 of 20
Tile mutants, seed 2, all      27 of 30          28 of 30
Tile mutants, seed 2, control  18 of 20          18 of 20
Top mutants, all               30 of 30          30 of 30
Top mutants, control           20 of 20          20 of 20
Tile lines, branches           141/141, 18/18    141/141, 18/18
Top lines, branches            562/562, 191/191  562/562, 191/191
Run ``violation`` (cycles)     5,253             5,787
Run ``core_reset`` (cycles)    10,631            12,504
Bench time (tile check, s)     20.6              14.5
=============================  ================  ================

The bench time is the command's ``rtl_simulation_s`` of all twelve runs
against the limit of 40 s (14.6 s in the top's check). The two runs had
different machine loads. With one build on an idle machine, ``core_reset``
took 2.25 s before and 2.85 s after. The other ten runs give the same output
as before, every bench figure is unchanged, and ``bench_max_cycles`` is still
the ``force`` run's 27,839. The remaining survivors of both draws (19 and 22,
and 12, 26, 98 and 100 of seed 2) are those judged not observable above.

Not run
-------

Gate-level simulation was not run, so the capture cycles have not been run on
the synthesized or final netlists. The ``+repeat_search`` case failed and was
part of no sign-off run until run bench-repeat-search settled it. The figures
were not written with ``--record``. No draw of the top other than the standard
one was run.
