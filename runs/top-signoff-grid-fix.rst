Top sign-off after the grid short was removed
=============================================

The top's final stage was run again with flow/lsq_top/final_fix.tcl (commit
b6b6b8d), which removed 366 supply vias, 122 VSS stacks from M6 to M9 whose
M7 and M8 landings lay in a VDD M8 pair (build/lsq_top/reports/final_fix.txt).
Setup, hold and the router's markers are unchanged (-70.4 ps at SS, 0
markers). The feed points were generated again (12 VSS points fewer, at the
removed stacks), and the top was signed off in full once more::

    make LEVEL=lsq_top NUM_CORES=12 final
    python3 scripts/power_sources.py --top build/lsq_top/6_final.odb --tile build/lsq_tile/6_final.odb
    signoff run signoff/lsq_top.toml -j 10 --record --out build/signoff/lsq_top

The run took 50 minutes and ended ``SIGNOFF FAIL lsq_top (not signed off):
24 passed; failed: drc, slack, clocks, electrical, levels``. Routing and lvs
now pass. Slack, clocks and electrical give run top-signoff's figures. The
deck, on the same 141 of 704 windows, found::

    fail rule/M7.W.2: 443 of 'Max. horizontal width of M7 : 640nm' at (122.58, 1.58) and 442 more
    fail rule/M9.W.5: 13 of 'Max. width of M9 : 2000nm' at (125.22, 15.19) and 12 more

Both are the grid's own shapes (stack landings 1.6 um wide on M7, bump
squares 16 um wide on M9) and stand in signoff/pending. The pending rows
were written while this run was going, so it reports its misses as failed
rather than open.

=============================  ================
Figure                         Top
=============================  ================
Setup WNS at SS (func)         -70.4 ps
Hold WNS (worst corner)        +5.4 ps
Virus power (TT)               64.03 mW
Top IR drop at virus power     1.036% (7.25 mV), limit 1.8%
Combined IR sum                0.809% (5.66 mV at u_tile7 VSS), limit 2.4%
=============================  ================

The combined sum is ``python3 scripts/ir_sum.py`` on this run and the
tile's run of record (tile-signoff-record)::

    ir_sum: PASS worst sum 5.66 mV at u_tile7 VSS, 0.809 % of 0.700 V (power corner TT), limit 2.4 % (16.80 mV)

The tile's own drop is that of run tile-signoff-record, fed at the stack
sites generated before the west column moved 0.056 um; fed at the sites
generated after it (``signoff run signoff/lsq_tile.toml --only ir``), the
tile's drop was the same, 0.348% (2.439 mV).
