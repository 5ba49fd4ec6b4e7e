IR hot spots S1 and T1 cleared with timing closed
=================================================

The build of run tile-ir-north-pair (the tile with its north M6 pair, the
top with the spine's edge pairs) passed the tile's sign-off but not the
top's: one M6 short between ``u_tile1`` and ``tile_fwd_data[450]``, and
flat hold 1.1 ps under 0 at FF. This run mends both and takes the whole
configuration through ``make signoff``.

Changes
-------

- The tile changes of run tile-ir-north-pair and the top settings of run
  top-ir-spine-edges (edge pairs, split of nets of 24 loads or more, a
  3 ps swap target, 24 ps kept on paths out of the tiles) are in the
  committed configuration.
- FF input hold margin of the top's ECO: 16 ps (was 11). On that build the
  tiles' registers led the spine's by 2.4 to 11.6 ps at FF (7.0 ps on
  average; 2.4 ps in the release build), and flat timing, whose port
  reference is a tile register, read ``agu_store_addr[1]`` to
  ``u_search.g_store_pins[0].addr[1]`` at -1.1 ps where the ECO had kept
  11 ps on the views. The top's clock tree is the same as in that build.
- ``flow/lsq_top/eco_repair.tcl``, last in the top's ECO stage, after the
  threshold swaps. It reads the ECO route's marker report, takes every
  short whose sources include a tile, removes its nets' wires, gives each
  such net one guide box on every signal layer (the bounding box of its
  old guides, two gcells wider on each side and one gcell taller), and
  routes again. The stage fails if a short against a tile is left.
- ``scripts/ir_maps.py`` can take fixed full scales (``IR_MAP_ARGS``), so
  that the maps below use the release maps' scales.

The short
---------

``tile_fwd_data[450]`` runs from ``u_tile2/fwd_data[66]`` down to a spine
gate at (52.8, 142.0) um. Its global route follows the gcell column from
x = 50.16 to 50.73 um, which straddles ``u_tile1``'s pin edge at
x = 50.276 um, and changes layer (M7 to M6 and down to M3) within that
column. The tile's obstruction covers M1 to M6 up to its edge. In the ECO
route, the router left an M6 shape of that net 47 nm inside the
obstruction.

- On the database of run tile-ir-north-pair, a first version of the step
  routed the net again on its kept guides and left 0 markers.
- In this run's first attempt, the ECO itself (with the 16 ps margin)
  had already routed the net again on its kept guides, because the route
  stage had left it in its marker report. It ended with the same short at
  (50.229, 212.096) um. The repair on the kept guides ended with it too,
  after its passes, and the stage failed as written (4,623 s). That
  attempt was stopped there.
- The widened guides, tried on that attempt's database, routed the net
  with 0 markers in two passes.
- The rerun, with that step, is the build below.

Command
-------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a worktree of
commit e5cde5e, with an empty ``HOME``, in the build folder of run
tile-ir-north-pair. All stages of the tile and the top's stages up to the
detailed route were kept, since their inputs were unchanged. The run
began at the top's ECO and ended after 6,029 s with ``make signoff:
SIGNOFF PASS at both levels and every own check passed``. Then came
``make -j2 IR_THREADS=2 ir-maps IR_MAP_ARGS="--top-scale-mv 10
--tile-scale-mv 4"``: eight instance runs of 312 to 380 s, all exit 0.
Last came ``make picture-route``.

Results
-------

=============================  ======================  =====================
Figure                         this build              release 1.0 build
=============================  ======================  =====================
tile sign-off                  PASS, 27 checks         PASS, 27 checks
tile setup (SS)                +1.85 ps                +0.81 ps
tile hold (SS / FF)            +5.35 / +6.03 ps        +7.2 / +6.07 ps
tile IR drop (VDD)             0.500% (3.50 mV)        0.522% (3.65 mV)
top sign-off                   PASS, 29 checks         PASS, 29 checks
top setup (SS)                 +3.73 ps                +1.85 ps
top hold (FF)                  +6.40 ps                +5.08 ps
top IR drop (VSS)              1.085% (7.60 mV)        1.386% (9.70 mV)
top routed cells, hold         25,189; 4,141           25,175; 4,192
buffers
top ECO                        191 hold pins, 241      --
                               buffers; 12 nets split
                               (65 buffers); 64 swaps
                               (3 reverted)
flat func SS setup / hold      +3.7 / +21.1 ps         +5.0 / +8.6 ps
flat func FF hold              +5.8 ps                 +2.5 ps
flat shift SS setup, FF hold   +403.0 ps, +5.8 ps      +405.0 ps, +2.5 ps
virus power at TT              tile 10.56 mW, block    10.51 mW, 109.3 mW
                               109.7 mW
combined sum, worst            9.73 mV at u_tile1      10.13 mV at u_tile1
                               VSS, 1.390% (1.737% at  VSS, 1.447% (1.808%
                               1.25 x)                 at 1.25 x)
=============================  ======================  =====================

The release column is run clean-signoff-pass and run ir-maps-pass.
Flat timing's worst hold at FF is now on a path out of a tile
(``u_tile1/fwd_data[124]`` to ``u_search.fwd_data[124]``), not on an
input port.

The final stage's ``router_markers`` reads 1 for the top. The final
stage counts the ECO route's marker report, written before the repair
step. The repair step's own report (``eco_repair_drc.rpt``) holds 0
markers, and sign-off's routing check found 0 shorts and 0 violations.

Combined sum
------------

As ``ir_sum.py`` printed it. Each instance is fed at its own sites::

    instance   net   top_mV  tile_mV  sum_mV  sum_pct x1.25_pct  tile worst at
    u_tile0    VDD     5.17     3.60    8.77    1.253     1.566  place1252 (25.866, 18.09)
    u_tile1    VDD     5.45     3.60    9.06    1.294     1.617  place1252 (25.866, 18.09)
    u_tile2    VDD     5.24     3.60    8.84    1.263     1.579  place1252 (25.866, 18.09)
    u_tile3    VDD     5.26     3.60    8.87    1.267     1.583  place1252 (25.866, 18.09)
    u_tile4    VDD     5.60     3.50    9.10    1.300     1.624  place1252 (25.866, 18.09)
    u_tile5    VDD     5.57     3.50    9.07    1.295     1.619  place1252 (25.866, 18.09)
    u_tile6    VDD     5.75     3.50    9.25    1.322     1.652  place1252 (25.866, 18.09)
    u_tile7    VDD     5.45     3.50    8.95    1.279     1.599  place1252 (25.866, 18.09)
    spine      VDD     7.04             7.04    1.006     1.257  top's own run, at place11720
    u_tile0    VSS     6.38     3.10    9.48    1.355     1.693  place1252 (25.866, 17.82)
    u_tile1    VSS     6.62     3.10    9.73    1.390     1.737  place1252 (25.866, 17.82)
    u_tile2    VSS     6.15     3.10    9.25    1.322     1.652  place1252 (25.866, 17.82)
    u_tile3    VSS     5.79     3.10    8.90    1.271     1.589  place1252 (25.866, 17.82)
    u_tile4    VSS     5.53     3.17    8.70    1.243     1.553  place1252 (25.866, 17.82)
    u_tile5    VSS     5.90     3.17    9.07    1.295     1.619  place1252 (25.866, 17.82)
    u_tile6    VSS     6.37     3.17    9.54    1.363     1.704  place1252 (25.866, 17.82)
    u_tile7    VSS     6.20     3.17    9.37    1.338     1.673  place1252 (25.866, 17.82)
    spine      VSS     7.60             7.60    1.085     1.357  top's own run, at input14584
    ir_sum: PASS worst sum 9.73 mV at u_tile1 VSS, 1.390 % of 0.700 V
    (power corner TT), limit 2.4 % (16.80 mV); 1.737 % at 1.25 x virus
    power, limit 3 %

Maps before and after
---------------------

Both pairs use the same full scales, 10.0 mV for the top and 4.0 mV for
the tiles:

- before, from run ir-maps-pass: ``runs/ir_top_1.0.png`` and
  ``runs/ir_tiles_1.0.png``;
- after, from this run: ``runs/ir_top.png`` and ``runs/ir_tiles.png``.

.. image:: ir_top_1.0.png
.. image:: ir_top.png
.. image:: ir_tiles_1.0.png
.. image:: ir_tiles.png

Given a full scale under the largest drop (``--top-scale-mv 5`` on this
run's files), ``ir_maps.py`` stopped with ``ir_maps: FAIL the top map's
largest drop, 7.60 mV, is over its given scale of 5.0 mV`` (exit 1).

Hot spots after the change
--------------------------

Read from ``build/ir/hot_spots.txt``. Cells within 5.4 um (top) or
2.7 um (tile) of each spot are counted.

- S1, the spine's east edge, is cleared. In the release build its drop
  was 9.70 mV VSS and 9.20 mV VDD at x = 97.74 um. The top's VDD maximum
  is now 7.04 mV at (90.18, 193.86) um, among 83 logic cells (280 uW)
  and 4 clock cells (24 uW), 2.5 um from a stack.
- The top's VSS maximum, 7.60 mV, lies in the south pin band at
  (129.06, 1.62) um. It sits under ``hold19493`` among 222 logic cells
  (154 uW) and 2 clock cells, 47.6 um from the nearest bump point. Two
  more VSS maxima lie in the same band: 7.02 mV at (149.58, 2.70) um
  and 6.17 mV at (4.86, 1.62) um. This band holds the input buffers and
  the input ports' hold buffers, with the block's corners 47 to 59 um
  from a bump. It is the spot that now sets the top's figure. It was
  not treated in this run.
- T1, the tile's north rows, is cleared. In the release tile its drop
  was 3.97 mV VDD at the north end of the pin edge. The tile's maximum
  is now 3.60 mV VDD at (25.65, 18.09) um in the tile's frame (3.50 mV
  in the east column), under ``place1252``. Within 2.7 um of it lie 94
  logic cells (223 uW), 20 flops (35 uW) and 4 clock cells (17 uW),
  4.7 um from a stack. The second spot, 3.42 mV at (25.65, 29.43) um, is
  logic too: 110 cells, 143 uW, and no clock cell.
- Clock buffers bunched over the entry flops, the risk that the
  specification names, are not the cause of any of the maxima listed.
  At the tile's worst spot the clock cells draw 17 of the 275 uW nearby.
  The clock buffers were therefore not spread in this run.

Hand-off views and release bars on this build
---------------------------------------------

After the maps, in the same checkout (at commit ca9ae69, whose flow
files are those of e5cde5e), three things ran side by side:

- ``make views NUM_CORES=8`` and then ``make views-check NUM_CORES=8``:
  the top's abstract was written again (124 s) and every other stage was
  kept.
- ``signoff run signoff/lsq_tile.toml --release -j 3``, with its own
  output folder.
- ``signoff run signoff/lsq_top.toml --release -j 3``, with its own
  output folder.

As printed::

    views_readback: files    PASS 11 files in build/views
    views_readback: lef      PASS lsq_top BLOCK 150.444 by 430.380 um, 961 pins as in the database (M4 4, M5 476, M6 3, M7 476, M9 2)
    views_readback: pins     PASS 959 signal ports in the netlist, abstract and the three models; lsq_tile netlist 994 ports
    views_readback: gds      PASS top cell lsq_top 150.444 by 430.380 um (as the database's die), 8 lsq_tile instances, 111 cells of the tile equal to build/lsq_tile/6_final.gds, 167 cells in all
    views_readback: sdc      PASS both modes read without an unmatched object and write back line for line as handed off; func setup +3.69 ps at SS, hold +6.40 ps at FF, shift setup +403.01 ps at SS, hold +6.40 ps at FF
    views_readback: liberty  PASS TT read, 959 ports timed, not compared; SS 1914 checks, model less flat at most +34.6 ps (hold at dc_store_valid), optimism left unexplained at most +3.7 ps (setup at scan_out[1]); FF 1914 checks, model less flat at most +18.1 ps (hold at dc_store_valid), optimism left unexplained at most +4.8 ps (setup at scan_out[1])
    views_readback: PASS, report build/checks/views/readback.rpt
    SIGNOFF PASS lsq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lsq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed 26 of 26 items on the tile and 27 of 27 on the
top, against the rows of this run in ``runs/signoff.csv``. The runs took
about 21 and 41 minutes; the longest checks were the tile's mutants
(1,305 s) and the top's deck (2,479 s). The handed-off SDC reads func
setup at SS 0.04 ps under sign-off (+3.69 against +3.73 ps). In release
1.0 that gap was 1.46 ps (run views-clean).

This build is not named a release: the integration notes
(doc/integration.rst) give the pin latencies, port slacks and supply
figures of release 1.0, and they were not computed again on it.

Not checked here
----------------

- The integration notes' figures on this build.
- The top's south pin band spot has no fix.
- Every instance run takes u_tile0's virus activity, as in runs ir-maps,
  ir-maps-clean and ir-maps-pass.
- Only the build folder of run tile-ir-north-pair ran this command. A
  clean checkout has not rebuilt it from synthesis.
