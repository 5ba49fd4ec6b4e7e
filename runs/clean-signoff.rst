One make signoff from a clean checkout
======================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on a fresh clone of
commit e86919e, with ``build/`` an empty folder and ``HOME`` an empty
folder, started 2026-12-22 03:57:51 UTC. The command and its timing are
in the launcher's log; the figures below are copied from it and from
the two sign-off reports that it wrote (``build/signoff/lsq_tile`` and
``build/signoff/lsq_top``).

Earlier attempts
----------------

=========  =========  ==========================================================
Commit     Elapsed    How it ended
=========  =========  ==========================================================
3a06307    --         tile final stopped (DPL-0033): the swap step had taken
                      larger cells; swaps of another width now stop the apply
                      step (commit 981c1ea)
981c1ea    --         stopped with the machine during the top's detailed route
aa2c04b    5,299 s    the top's ECO stopped in 95 s on its report of the
                      reference register (``key "clk" not known``): the
                      top's SDC also picks one for ``ring_clk``, and the
                      script took the first of the two in no fixed order;
                      fixed in commit e86919e
=========  =========  ==========================================================

Stages
------

==================  =========  =============================================
Stage               Time       Result
==================  =========  =============================================
tile synth          55 s       21,947 cells
tile place          97 s       setup +0.8 ps (ideal clocks)
tile cts            141 s      setup -1.2 ps SS, hold -2.2 ps FF, 17 hold
                               buffers
tile groute         125 s      setup -3.3 ps SS, hold -4.7 ps FF
tile route          753 s      0 markers
tile eco            429 s      26 slower leaves, 40 hold buffers; setup
                               -5.6 ps before, +0.9 ps after
tile final          62 s       setup +0.9 ps SS, hold +7.2 SS / +6.1 FF,
                               57 hold buffers, 0 markers
tile views          79 s       LEF, netlist, Liberty and SPEF at SS, TT, FF
top synth           29 s       15,678 cells
top pdn             51 s
top place           208 s      setup +0.8 ps, hold +9.2 ps (ideal clocks)
top cts             120 s      setup +3.8 ps SS, hold +7.9 ps FF, 4,156
                               hold buffers
top groute          561 s      setup +0.7 ps SS, hold +7.0 ps FF
top route           1,543 s    2 markers (shorts on M6 at tile pins)
top eco             1,309 s    3 slew nets split, 1 hold buffer, 29
                               threshold swaps; setup -45.6 ps on the
                               extraction before, -11.5 ps after
top final           83 s       setup -11.5 ps SS, hold +1.6 ps FF, 4,158
                               hold buffers, 2 markers
==================  =========  =============================================

Sign-off
--------

The tile: ``SIGNOFF PASS lsq_tile: 27 passed; not applicable: frozen,
macros, antenna, rebuilt, levels, faults, record``. Setup +0.8 ps at SS
(func), hold +6.1 ps at FF and +7.2 ps at SS, shift setup +1,765.8 ps,
clock slew 45.1 ps, power 10.511 mW at TT over the virus window, IR drop
3.65 mV (0.522%, against 0.6%), SLVT 1.5% of 23,167 cells, 0 judged DRC
markers, LVS traced clean, mutants 93.3% (control 100%).

The top: ``SIGNOFF FAIL lsq_top (not signed off): 27 passed; failed:
routing, slack``. The two misses, as the tool printed them::

    FAIL  slack        29 of 30 items passed, 74 s
          fail setup/func/SS: -0.011542 ns (at least 0), u_tile4/fwd_young[0]
          to u_search.fwd_data[52]$_DFF_P_/D; 1 of 9642 endpoints miss
    FAIL  routing      5 of 6 items passed, 463 s
          fail rules/Short/M6: 2 in .../routing/violations.txt: inst:u_tile2
          and tile_fwd_data[470] at 50.252 249.040 um, inst:u_tile7 and
          tile_fwd_data[1512] at 100.245 86.096 um

Everything else passed: drc (0 judged markers), lvs, electrical (no slew
pin over the limit), clocks, crossings, levels (the tile passes), IR drop
9.749 mV (1.393%, against 1.8%), power 109.3 mW at TT over the virus
window (84.1 mW in the eight tiles), hold +1.7 ps at FF, SLVT 1.3% of
25,141 cells.

The two shorts were left by the top's detailed route (64 passes) and the
ECO's route did not touch those nets. The setup miss is a path from
``u_tile4/fwd_young[0]`` whose threshold swaps stopped at -11.5 ps with
LVT cells still on it (``OR4x1`` at 113.8 ps, ``AO32x1`` at 78.5 ps).
Both are taken up in run top-eco-markers.

Own checks
----------

Floorplan of both levels, SLVT share (block 1.4% of 210,477 cells), scan
shift (tile 2 chains of 1,393 and 1,394 flops; top 7 chains through the
tiles), four-state reset (tile 6, top 9 control outputs known in all 40
cycles after reset), the combined IR sum and the bad-input cases (21)
passed. The IR sum, each instance at the one tile run of record::

    ir_sum: PASS worst sum 10.12 mV at u_tile1 VSS, 1.446 % of 0.700 V
    (power corner TT), limit 2.4 % (16.80 mV); 1.808 % at 1.25 x virus
    power, limit 3 %

Flat timing (``scripts/flat_timing.tcl`` on the signed-off netlists and
SPEF of both levels):

=============  =========  =========  ==============  ==============
Mode, corner   Setup      Hold       Across edges    Across edges
                                     into tiles      out of tiles
=============  =========  =========  ==============  ==============
func SS        -16.8 ps   +1.6 ps    +222.2 / +22.2  -16.8 / +58.7
func FF        +189.7 ps  -3.6 ps    +453.8 / +6.8   +370.5 / +19.1
shift SS       +397.6 ps  +1.6 ps    +5,692.2 / 22.2 +5,478.6 / 58.7
=============  =========  =========  ==============  ==============

(setup / hold in the edge columns.) The flat setup miss is the top's
path out of ``u_tile4``, 5.3 ps worse flat than on the views. The flat
hold miss at FF is on the top's input ``rob_flush_load_index[6]`` into
``u_control.u_load_queue.tail_bank_q[2]`` (and two more pins of the same
queues), which the top's ECO left unpadded because their setup was under
four times the delay of a buffer (hold 1.6, 2.4 and 4.8 ps on the top's
own SPEF). Flat, the input delay counts from another reference register,
``u_tile6/alloc_rob_tag_s1[34]`` (on one of the tile's slower leaves),
and the pin reads 5.2 ps worse.

Result
------

``make signoff`` exits 1 after 8,261 s (``make signoff: FAIL in
signoff_top verdict_top``). The tile is signed off (SIGNOFF PASS); the top is not (SIGNOFF FAIL on slack and routing). Flat timing misses setup at SS and hold at FF, which the flat script of this commit printed without failing; the script now judges them.
