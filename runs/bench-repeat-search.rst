Repeated search settled
=======================

Run bench-mutants left one case open. An op that has executed is searched
again, and in the same cycle a search of the other kind meets the word of its
earlier search. The RTL compares the other search with the op's entry as it
stood before the cycle, while the reference model took the op out of the
matches. With ``+repeat_search`` on commit d80bac3 the ``forward`` run
failed on both forms of the case::

    BENCH FAIL forward: cycle 1038 (core cycle 1070, 1259000 ps): load port 0: expected valid 1 hit 0 retry 0 data
    0000000000000000, seen valid 1 hit 1 retry 0 data 0123456789abcdef; load LQ 10 tag 01b addr 012345678010 mask ff
    presented in cycle 1034: no matching store
    BENCH FAIL forward: cycle 1054 (core cycle 1086, 1278000 ps): store port 0: expected valid 1 hit 0 tag 000,
    seen valid 1 hit 1 tag 020; store SQ 11 tag 01f addr 012345678012 mask f0 presented in cycle 1050: no younger
    executed load shares a byte

Cause
-----

The interface specification gave two readings. Its timing rule (section
5.1) lets every entry write of a cycle, the search's own write included, act
only on searches of later cycles. The exclusion of a same-cycle search
(sections 5.3 and 5.4) and the table row "Load retry, no violation" of
section 10 were written without an op searched a second time in mind. For a
first search both readings agree, because the entry is not yet executed. The
RTL, the specification's pipeline (section 3) and the pipeline model of
*Okavango-LSQ protocol models* follow the timing rule.

Fix
---

The RTL is frozen and was not changed. The interface specification now states
that the exclusion covers only the new search, and that an op searched in an
earlier cycle still matches at the word its entry holds. Section 10 lists the
re-searched load (retry, and a violation with its tag) and the re-searched
store (the load of its earlier word sees that word) as cases of their own
(commit b011525).

The reference model no longer drops an op searched in the same cycle from the
other search's matches. Its search writes already act after the cycle's
prediction, which leaves the new search out (commit f58caf2). The ``forward``
run now always checks both cases, without a plusarg, and adds a load of the
store's new word in the next cycle, which must receive the new data. The
bench still has twelve runs with the same names and ``FIGURE`` lines.

The check was seen to fail on a copy of the tile in which an entry written by
a search of the same cycle is hidden from the other searches, which is the
model's former reading::

    BENCH FAIL forward: cycle 1038 (core cycle 1070, 1259000 ps): load port 0: expected valid 1 hit 1 retry 0 data
    0123456789abcdef, seen valid 1 hit 0 retry 0 data 0000000000000000; load LQ 10 tag 01b addr 012345678010 mask ff
    presented in cycle 1034: youngest matching store SQ 9 tag 01a mask ff
    BENCH FAIL forward: cycle 1055 (core cycle 1087, 1279000 ps): store port 0: expected valid 1 hit 1 tag 021, seen
    valid 1 hit 0 tag 000; store SQ 11 tag 020 addr 012345678012 mask f0 presented in cycle 1051: oldest matching load
    LQ 12
    BENCH FAIL forward: 4 error(s)

In the second case the tags and cycles are one higher than in the earlier
trace, because the added load takes a ROB tag and a cycle.

Results
-------

The figures below are from ``signoff run CONFIG --only
lock,design,bench,mutants,coverage -j 3`` at both levels, on 0a4363d (before,
from run bench-mutants) and f58caf2 (after). Both runs after the fix gave
SIGNOFF PARTIAL with the five groups passed.

=============================  ================  ================
Figure                         Before            After
=============================  ================  ================
Repeated-search case           fails, not run    passes in
                               in sign-off       ``forward``
Run ``forward`` (cycles)       7,287             7,317
Tile mutants, all              28 of 30          28 of 30
Tile mutants, control          20 of 20          20 of 20
Top mutants, all               30 of 30          30 of 30
Top mutants, control           20 of 20          20 of 20
Tile lines, branches           141/141, 18/18    141/141, 18/18
Top lines, branches            562/562, 191/191  562/562, 191/191
Bench time, tile check (s)     14.5              17.0
Bench time, top check (s)      14.6              16.0
=============================  ================  ================

The bench time is the command's ``rtl_simulation_s`` of all twelve runs
against the limit of 40 s. The machine was loaded (load average about 13)
during the runs after the fix, and the ``forward`` run itself took 0.8 to
1.5 s. The tile's survivors are 19 and 22 again, judged not observable in run
bench-mutants. Every virus figure and ``bench_max_cycles`` (27,839) are
unchanged.

Not run
-------

Gate-level simulation was not run. The draw with ``--seed 2`` was not
repeated. The figures were not written with ``--record``. The random traffic
still keeps an executed op at its word and never searches a load again in
the same cycle as a store search of its word, so the case is covered by the
directed part of ``forward`` alone.
