Sign-off of the rebuilt top
===========================

The top of run top-spine-rebuild was signed off in full once, on the feed
points generated from it, with the tile of run tile-signoff-record as its
macro (the tile it was built on)::

    python3 scripts/power_sources.py --top build/lsq_top/6_final.odb --tile build/lsq_tile/6_final.odb
    signoff run signoff/lsq_top.toml -j 12 --record --out <scratch>/signoff_top2

The run took 32 minutes and ended ``SIGNOFF FAIL lsq_top (not signed off):
24 passed; failed: drc, clocks; open: slack, electrical, levels``. drc and
clocks failed only on pending rows under which nothing failed any more::

    fail pending/rule/M7.W.2: nothing fails under the pending row lsq_top:drc:rule/M7.W.2: remove the row
    fail pending/rule/M9.W.5: nothing fails under the pending row lsq_top:drc:rule/M9.W.5: remove the row
    fail pending/slew/func/TT: nothing fails under the pending row lsq_top:clocks:slew/func/TT: remove the row

Those four rows were removed. The deck ran its 258 rules on 141 of the
die's 704 windows with 0 markers outside the rules that stock blocks break
too, and lvs traced the GDS with 0 shorts and 0 of 28,466 nets open, with
no removal step after routing. The grid is right by construction (design
review P1 to P3).

=============================  ================  ==========================
Figure                         First top         Rebuilt top
=============================  ================  ==========================
Setup WNS at SS (func)         -70.4 ps          -50.2 ps (42 endpoints)
Hold WNS (worst corner)        +5.4 ps           +0.2 ps
Slew pins over 320 ps (SS)     83, worst 663.4   42, worst 384.4 ps
Clock pins over 60 ps at TT    11, worst 76.2    0
Deck markers judged            456               0
Virus power (TT)               64.03 mW          64.31 mW
Top IR drop at virus power     1.036%            0.731% (5.12 mV)
Wire length                    899,234 um        875,023 um
=============================  ================  ==========================

The remaining misses stand in signoff/pending. Setup: the worst path runs
from ``u_tile7/fwd_young[0]`` through weak gates of the cross-bank pick's
select (run top-spine-rebuild). Slew: the worst pins hang on net10458, a
BUFx10 with 80 loads in the spine, which global route read under the
limit. Levels: the tile that this top is built on fails its own sign-off.

Own checks
----------

The checks ran on the netlists that sign-off wrote, with the tile run of
record (tile-signoff-record)::

    floorplan  CHECK PASS, scan_en at most 8 cells deep (75 before)
    vt_share   PASS, SLVT 2.5% tile, 1.0% spine, 2.3% block
    ir_sum     PASS worst sum 6.36 mV at u_tile1 VSS, 0.908 % of 0.700 V (power corner TT), limit 2.4 % (16.80 mV)

The combined sum rose from 0.809% because the tile's own drop is that of
its old feed sites, added to the new grid's drop at the tile pins; the
tile's IR has not been run on the sites of the new grid.
