Sign-off of the top after the threshold-swap ECO
================================================

The top of run top-eco-setup (22 LVT cells swapped to SLVT on the routed
database of run top-spine-rebuild, no wire changed) was signed off in full
again, on the same feed points and the same tile::

    signoff run signoff/lsq_top.toml -j 12 --record --out <scratch>/signoff_top3

The run took 28 minutes and ended ``SIGNOFF FAIL lsq_top (not signed off):
26 passed; failed: slack; open: electrical, levels``. slack failed only on
its pending row::

    fail pending/setup/func/SS: nothing fails under the pending row lsq_top:slack:setup/func/SS: remove the row

and the row was removed. With it gone, what is left stands in
signoff/pending: 41 slew pins (worst 376.5 ps at SS on net10458) and the
tile level.

=============================  ==================  ==================
Figure                         Before the ECO      After the ECO
=============================  ==================  ==================
Setup WNS at SS (func)         -50.2 ps            +0.5 ps
Hold WNS (worst corner)        +0.2 ps             +0.2 ps
Slew pins over 320 ps (SS)     42, worst 384.4     41, worst 376.5 ps
Deck markers judged            0                   0
lvs shorts and opens           0 and 0             0 and 0
Top IR drop at virus power     0.731%              0.731% (5.12 mV)
Virus power (TT)               64.31 mW            64.31 mW
=============================  ==================  ==================

Flat timing
-----------

scripts/flat_timing.tcl ran on the netlists and parasitics that this run
and the tile's run of record (tile-signoff-record) wrote, one session for
each mode and corner at two threads. The four sessions first shared one
output folder and one of them failed on a Liberty file that another was
writing at the time (``syntax error`` in the folder's liberty copy), so
each runs in a folder of its own::

    func SS    setup -4.9 ps (out of the tiles -4.9, into them +164.5), hold -11.6 ps
    func FF    setup +174.1 ps, hold -11.3 ps (into the tiles +30.1, out of them +7.5)
    shift SS   setup +409.3 ps, hold -11.6 ps
    shift FF   setup +773.9 ps, hold -11.3 ps

On the first top, flat timing read -93.4 ps at SS, with -93.2 ps into the
tiles behind a 1.55 ns slew. Paths into the tiles now have 164.5 ps to
spare. Paths out of the tiles read 5.4 ps worse flat than on the views,
against 23 ps on the first top, where the tiles' clock pins had 170 ps of
slew. The hold misses are the earlier tile's own scan hops (-10.4 ps at
FF, which the rebuilt tile of run tile-hold-restitch no longer has) and
two ``rob_flush`` input ports (-11.3 ps at FF), which sign-off reads at
+0.2 ps with its own reference register for the port budgets.
