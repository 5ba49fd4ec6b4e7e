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

Not covered
-----------

- Case 1 is tested at the one cycle that the fault needs, not one or two
  cycles either side of it.
- Case 3 leaves the pointers in bank 7 only, not in banks 5 or 6.
- A cancel with misses outstanding is tested toward a forced size only, not
  after a stall overflow. The stall count's clear at a period end with misses
  outstanding has no directed test.
- The reference model never requires a retirement or a disable. The directed
  tests carry those checks.
- Gate-level simulation of the new tests runs in the sign-off of the new
  layout, not here.
