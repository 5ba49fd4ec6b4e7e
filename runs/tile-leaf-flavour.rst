Tile input setup closed by slower leaf flavours in the routed ECO
=================================================================

Run on the routed tile of the clean build of commit aa2c04b
(``7_2_route.odb`` and its SPEF, copied), with the ECO step of commit
e86919e, then the swap, final and stream steps and
``signoff run signoff/lsq_tile.toml -j 3`` (3 threads for every step; the
clean builds run at 12).

The miss
--------

The clean build's routed tile misses input setup at SS by 4.2 ps on the
input registers behind the valid ports' enable fanout (runs
tile-input-budget and tile-input-skew). Read on its final database with
its SPEF at both corners (``find_timing_paths``):

===============================  =========  ==========
Paths                            SS setup   FF hold
===============================  =========  ==========
data inputs to registers         -4.2 ps    +11.4 ps
registers to outputs             +5.4 ps    +37.0 ps
all                              -4.2 ps    +6.1 ps
===============================  =========  ==========

Grouped by clock leaf, the input paths under 20 ps of setup sit on 41 of
the port branch's leaves, and 34 of those clock no output register under
40 ps of setup. Their registers' launched paths have 170 to 870 ps to
spare.

The fix
-------

A buffer of its own for such registers adds 15 to 30 ps, too much
(run tile-input-skew). The RVT flavour of the same leaf buffer has the
same footprint and pins and adds about 5 ps at SS, so it needs no new
wire. Tried by hand on the final database, 24 leaves swapped from
``BUFx8_ASAP7_75t_L`` to ``BUFx8_ASAP7_75t_R`` gave input setup +1.3 ps,
output setup +5.5 ps, hold +1.9 ps at FF and +0.2 ps at SS.

The ECO stage (``flow/scripts/eco.tcl``, ``ECO_LEAF_FLAVOUR = 1`` in the
tile's configuration) now does this ahead of its hold step: each leaf
buffer that drives register clock pins only, with a register that has
less than 2 ps of setup at SS, and whose registers launch no path with
less than 20 ps, takes the slower flavour. The hold step then pads what
is left under its 5 ps margin. The leaf buffers are swapped before the
ECO's snapshot, so their wires stay.

Result
------

From the ECO's and the final stage's reports:

=========================  =================  =================
Figure                     clean build        this run
=========================  =================  =================
slower leaves              --                 26
setup at SS, ECO input     -5.6 ps            -5.6 ps
setup at SS, after leaves  --                 +2.9 ps
ECO hold buffers           7                  40
hold buffers in all        24                 57
final setup at SS          -4.2 ps            +0.9 ps
final hold at SS / FF      +8.2 / +6.1 ps     +7.2 / +6.1 ps
utilization                70.4%              70.4%
router markers             0                  0
=========================  =================  =================

Sign-off (``signoff run signoff/lsq_tile.toml``) passed every check but
two: slack failed only on the pending row of the old miss, under which
nothing failed any more (``setup_slack_func_SS_ns`` 0.000808, hold
0.006069 at FF and 0.007229 at SS, shift setup 1.766 ns), and record
failed because runs/signoff.csv still held the figures of run
tile-hold-restitch (power 5.998 mW, before the virus run kept the queues
full; this run reads 10.511 mW, and IR drop 3.65 mV, 0.522%). The pending
row and the top's levels row were removed in commit e86919e.

Not checked here
----------------

- The run's steps were run one by one at 3 threads, not by ``make``.
  The clean build of commit e86919e runs the same steps as one command.
- No top was built on this tile; flat timing at FF of the tile's input
  hold with the slower leaves is to come from the clean build.
- The leaf buffers' RVT flavour is left out of every repair
  (``DONT_USE_CELLS``); only this step places it, on clock leaves.
