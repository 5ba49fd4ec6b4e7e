Resize control mends
====================

Four directed tests were added to the testbench for the allocation and
resize control of the spine. Each was run on the RTL of commit 92c2459
(before) and on the mended RTL (after), with the bench built by Verilator as
``signoff`` builds it and one run per test.

Cases and causes
----------------

============================  ==============  =====================================================
Test                          Run             Case
============================  ==============  =====================================================
``retire_dispatch``           resize          Four stores at positions 48 to 51 in the cycle before
                                              a retirement's store wrap point (48) counts for
                                              ``disp_ready``, store head at 4
``retire_full_size``          resize          Eight banks, load average 12, stall count far over a
                                              threshold of 4 at the period end
``retire_empty_queue``        resize          Empty queues left at load position 91 and store
                                              position 60, then no input for twelve periods
``add_during_misses``         stall           Four banks, full load queue, three D-cache misses
                                              outstanding, 40 refused requests; forced sizes of 6
                                              and a forced cancel with misses outstanding
============================  ==============  =====================================================

The causes, one for each case in the same order:

1. The free count for ``disp_ready`` was taken under ``wrap_ready`` and the
   cycle's allocations were subtracted from it. In the cycle after a wrap
   point moves down the allocator still wraps at the old point, so those
   allocations lay above the new point and were subtracted twice. The count
   is now formed from the tail that each request size leaves
   (``lsq_control_queue``, ``room_after``).
2. A retirement started only while the bare stall count was at or under the
   threshold, also at eight banks, where no add can be made. It now starts
   unless an add or a cancel is made in the same cycle.
3. The disable rule needed, with equal laps, the tail at or below the bank's
   start. An empty queue's pointers move only with an allocation, so they
   could stand in the retiring bank for ever. An empty queue now meets the
   rule wherever its pointers stand.
4. The add request, automatic and forced, had no miss term. No bank is now
   added and no retirement cancelled while the miss count is above zero.

Results
-------

Before the mend::

    BENCH FAIL retire_dispatch: cycle 2307 (core cycle 2339, 2752000 ps): dispatch at a retirement's wrap
    point: disp_ready low after stores 48 to 51, with positions 0 to 3 free
    BENCH FAIL retire_full_size: cycle 4466 (core cycle 4498, 5290000 ps): eight banks, stall count over the
    threshold: no retirement at the first update period end (status of cycle 4286, 2190 cycles after the
    update: live size 8, retiring 1)
    BENCH FAIL retire_empty_queue: cycle 4045 (core cycle 4077, 4795000 ps): empty queues at load position 91
    and store position 60: live size 8 retiring 1 after twelve update periods, expected 1 and 0
    BENCH FAIL add_during_misses: cycle 2828 (core cycle 2860, 3365000 ps): stalls with three misses
    outstanding: disp_ready high after 7 refused requests

After the mend each of the four prints ``BENCH PASS``. In case 2 the status
before the mend is of a cycle after the second period end, at which the
retirement had only just started with eight banks live. Had it started at
the first period end, the drained bank would have been disabled by then.

The reference model takes the same rules: an empty queue meets the disable
rule, and neither an add nor a forced step is allowed or required while a
miss is outstanding. Its ``disp_ready`` rule already counted from the tail
that the allocations leave. With the model mended and the RTL not, the
existing ``random_resize`` run also fails, since it meets an add with misses
outstanding.

The bench still has twelve runs. ``+test`` takes a list of tests run in
order, each later one from a core reset alone, so the ``stall`` and
``resize`` runs now carry the new tests. On the mended RTL,
``signoff run signoff/lsq_top.toml --only design,bench,mutants,coverage``
passed: twelve runs in 13.8 s together (11.9 s before), 565 of 565 lines and
193 of 193 branches, 30 of 30 mutants and 20 of 20 in control logic caught.
Case 4 also failed on two copies of the mended RTL with one of the miss
terms taken out (the add's, then the cancel's).

Cases around the mends
----------------------

Eleven further tests, added after the layout of run resize-signoff, cover
the cycles and positions around the four cases. All pass on the mended RTL.
Each was also run on wrong variants of the RTL, listed with the result.

==============================  =======  ==========================================  ===========================
Test                            Run      Drives and expects                          Wrong variant, result
==============================  =======  ==========================================  ===========================
``retire_dispatch_two_early``,  resize   The request of ``retire_dispatch`` in       Old free count: pass.
``_one_early``, ``_one_late``,           P+1, P+2, P+4 or P+5. ``disp_ready`` is     Allocator taking the new
``_two_late``                            checked in every cycle from P+1 to P+7,     point from P+5:
                                         then the store indices                      ``_one_late`` fails
``retire_empty_bank6``,         resize   Empty queues at load 79 and store 53, and   Before the mends: fail
``retire_empty_bank5``                   at load 66 and store 44                     (live 7 and 6, retiring)
``cancel_during_misses``        stall    Five banks, bank 4 retiring, a stall        Cancel's miss term taken
                                         overflow with three misses outstanding:     out, and before the
                                         no cancel until they complete, then a       mends: fail
                                         cancel and no add
``stall_clear_during_misses``   stall    Refusals from P-19 to P+5 with two misses   No clear while misses are
                                         outstanding leave a count of exactly 5:     outstanding, a clear one
                                         no add after the misses complete until      cycle late, and before
                                         the seventh refusal                         the mends: fail
==============================  =======  ==========================================  ===========================

The four dispatch tests pass on the RTL before the mends too. The fault
shows only in P+3, the one cycle in which the allocator's wrap point and
the one that ``disp_ready`` counts with differ, and ``retire_dispatch``
covers that cycle. The other tests catch every variant tried. The bench
still has twelve runs, 13.9 s together, and ``signoff run
signoff/lsq_top.toml --only design,bench,mutants,coverage`` passed with
them: 565 of 565 lines, 193 of 193 branches, 30 of 30 mutants and 20 of
20 in control logic caught.

Not covered
-----------

- The reference model never requires a retirement or a disable. The
  directed tests carry those checks.
- The layout of run resize-signoff was signed off with the first four
  tests. The later eleven ran at gate level afterwards, on that build's
  netlists: ``signoff run signoff/lsq_top.toml --only design,bench,gatesim``
  and the same for ``lsq_tile`` passed (gatesim 24 of 24 items at each
  level, the synthesized and the final netlist from three random starts
  and from all ones).
