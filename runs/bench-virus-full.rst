Virus run kept full
===================

The bench run ``test=virus`` is the power workload of both sign-off
configurations. After bring-up with all eight banks forced live and 400
cycles of fill, it measures a window of 3,000 cycles with three load and two
store searches in every cycle. The queues must stay full in that window. Up
to commit bc27aca they did not, and the last recorded sign-off held these
figures for both levels::

    bench_virus_load_occupancy       87.4     (of 96)
    bench_virus_load_occupancy_min   64
    bench_virus_store_occupancy      53.9     (of 64)
    bench_virus_store_occupancy_min  38

Cause
-----

The virus committed at random (in 30% of cycles, one to four loads and one
to four stores) and dispatched one to four ops at random, 38% of them
stores, whenever ``disp_ready`` was high. ``disp_ready`` needs four free
entries in each queue, so a burst of commits in one queue while the other
was full stopped all dispatch, and the first queue kept draining. Commit
3d8375f added the lowest occupancy of each bank and the toggle rates of the
search buses to the run's output, on the unchanged stimulus::

    virus: lowest occupancy per bank (bank:loads/stores of 12/8): 0:0/0 1:0/0 2:0/0 3:0/0 4:0/0 5:0/0 6:0/0 7:0/0
    virus: toggle rate per bit and cycle: load address 0.446, store address 0.451, store data 0.509

Every bank was empty of loads and of stores at some cycle of the window,
and the buses toggled at about the rate of random data.

Fix
---

The stimulus now refills as fast as entries are committed and drained, and
no faster than ``disp_ready`` allows (commits 8a6e128 and d6e6096, both in
the testbench only):

- The oldest ops are committed only until each queue has room for one full
  request of four, and about four stores more are kept committed but not
  yet drained.
- ``dc_store_ready`` is raised only while the store queue has fewer than four
  free entries, so a committed store leaves exactly when its entry is needed.
- Nothing is committed or drained while an allocation index is still on its
  way back, so the count of entries held never falls behind the requests.
- Loads and stores are dispatched evenly interleaved in the ratio 92 to 56,
  the uncommitted loads and stores that the two queues hold at a request.
  Commits free ops in program order, so an uneven mix would run one queue
  down.
- Each port alternates by cycle between a search word and its complement
  (bits 4 to 44), and the store data alternate likewise (bits 8 to 63).
  A search goes, where it can, to an op whose address already has the
  port's phase, or to a new op, which takes it. An executed op keeps its
  address, and virus stores write whole words.
- Half the store re-searches go to the four youngest stores.

With these rules each queue is short by at most the four entries that
``disp_ready`` requires before every request. Those four entries run
around the queue and lie within one bank at some cycle, so 8 of 12 loads
and 4 of 8 stores are the highest bank minimums that a workload can hold
while it keeps allocating. The counts are of entries whose indices have
been returned to dispatch, which the bench sees two cycles after the
request, so they are a lower bound on the entries held.

Three trial versions on the way failed:

- Slots chosen by the larger free count kept the program-order clump of
  loads left from the fill. The load queue then ran down to 60 whenever that
  clump came up for commit.
- With stores of partial masks, a load that a committed store only partly
  covers stays in retry until that store drains. The drain waited for room,
  and the commit waited for the load, so no op was committed or drained in
  the whole window.
- Re-searches that moved an executed store to a new word failed on the
  first cycle in which a load searched the store's old word::

      BENCH FAIL virus: cycle 1044 (core cycle 1076, 1267000 ps): load port 0: expected valid 1 hit 0 retry 0
      data 0000000000000000, seen valid 1 hit 1 retry 0 data 555555555555551c; load LQ 38 tag 03e
      addr 0aaaaaaaaaa6 mask ff presented in cycle 1040: no matching store

  The RTL forwards the old word of a store that is searched in the same
  cycle as the load, while the interface specification leaves such a store
  out of the matches. No other run moves an executed op. The case is left
  as it is and is not resolved here.

The full-queue stimulus of 8a6e128 let tile mutant 11 survive
(``g_violation[1].u_violation.match[7]`` stuck at 0 in ``young_match``).
That mutant needs a violation picked below the head offset of the head's
bank, which only a search by one of the youngest stores finds in a full
queue. The re-searches of d6e6096 catch it, as the stimulus of bc27aca
did::

    8a6e128 +signoff_mutant=11:  BENCH PASS
    d6e6096 +signoff_mutant=11:  BENCH FAIL virus: cycle 1089 (core cycle 1121, 1319000 ps): store port 1:
                                 expected valid 1 hit 1 tag 0cd, seen valid 1 hit 1 tag 000

The run now fails below the floors above, when fewer than one store in
eight cycles drains, when the window holds no forward hit or no violation,
and when any of the three buses toggles on fewer than 90% of its bits a
cycle. The floors, the drain check and the toggle check were each seen to
fail once on a changed copy (commits at random, no drain, no phase change)::

    BENCH FAIL virus: cycle 4367 (core cycle 4399, 5173000 ps): virus: queues ran down to 17 loads and 60 stores
    BENCH FAIL virus: cycle 4367 (core cycle 4399, 5173000 ps): virus: 0 stores drained in 3000 cycles
    BENCH FAIL virus: cycle 4367 (core cycle 4399, 5173000 ps): virus: search address or store data toggling on fewer than 90% of the bits a cycle

Results
-------

The figures below are from the bench of commits 3d8375f (before) and
d6e6096 (after). The after figures were also given by ``signoff run
signoff/lsq_tile.toml --only lock,design,bench,mutants,coverage -j 3
--record`` and the same on ``lsq_top``.

===================================  ==============  ==============
Figure                               Before          After
===================================  ==============  ==============
Load occupancy, mean and lowest      87.4, 64        92.1, 92
Store occupancy, mean and lowest     53.9, 38        60.1, 60
Lowest load entries in a bank        0 of 12         8 of 12
Lowest store entries in a bank       0 of 8          4 of 8
Drains per cycle                     0.303           0.260
Toggle rate, load address            0.446           0.950
Toggle rate, store address           0.451           0.956
Toggle rate, store data              0.509           0.937
Load, store results per cycle        3.000, 2.000    3.000, 2.000
Run length (cycles, ns)              4,399, 5,173.2  4,399, 5,173.2
===================================  ==============  ==============

In the window, 5,722 of the 9,000 load results were forward hits and 1,940
of the 6,000 store results were violations. Every bank's lowest count is
the same, 8 loads and 4 stores. The other eleven runs print the same output
as before, because their random draws are unchanged.

Both sign-off runs passed lock, design, bench (12 runs), coverage and
mutants, and recorded the twelve bench figures in runs/signoff.csv::

    lsq_tile  coverage  lines 141 of 141, branches 18 of 18
    lsq_tile  mutants   28 of 30 caught (all), 19 of 20 (control)
    lsq_top   coverage  lines 562 of 562, branches 191 of 191
    lsq_top   mutants   30 of 30 caught (all), 20 of 20 (control)

The tile's survivors (19, 22 and 98) also survived the same draw on
8a6e128. The hit and violation check, now counted in the window alone, was
not seen to fail.

Not run
-------

The power and IR checks were not run, since the routed databases are being
rebuilt. The virus power and IR figures in the README (tile 6.00 mW, top
64.31 mW) come from the earlier stimulus, and the power figures in
runs/signoff.csv were not renewed. The new stimulus is expected to change
them. Note that ``[power]`` in both configurations sets no window, so the
power check takes the activity of the whole run, including bring-up and
fill (the window starts at 1,645.2 ns of 5,173.2 ns). The sign-off command
has no activity check apart from power (``--only activity`` is refused), and
gatesim was not run on the new stimulus.
