IR maps at every tile instance
==============================

The top's M9 pairs follow the bump columns, not the tiles, so the mirrored
west column and the east column see the top's via stacks at different
places in the tile's frame. Until this run the tile's own drop was run on
one pattern of stack sites for each net, the one that leaves the widest
gap (u_tile4 for VDD, u_tile0 for VSS), and the tile's run of record
(tile-signoff-record) still held the 84 sites of the grid before run
top-pdn-rebuild. scripts/power_sources.py now also writes one sources file
for each instance and the top's own stack sites outside the tiles, and
``make ir-maps`` runs the sign-off command's power and ir checks on the
tile once for each instance. Each run reads a configuration that make
generates from signoff/lsq_tile.toml with only its sources file swapped
(build/ir/lsq_tile_u_tileN.toml), and writes to
build/signoff/lsq_tile_u_tileN. The top's run is that of run
top-signoff-eco, on the databases of commit bc27aca: the top after the
threshold-swap ECO and the tile of run tile-signoff-record that it is
built on::

    make -j3 IR_THREADS=1 ir-maps

1. Run time
-----------

One run was timed alone first, then the eight were run three at a time
with one thread each. The times are listed below.

================================================  ==============  ==================
Run                                               Wall time       Each run
================================================  ==============  ==================
u_tile0 alone, ``--only ir -j 3``                 10 min 38 s     20 min CPU, 1.7 GB
Seven more, ``--only ir``, three at a time        71 min          1,284 to 1,479 s
All eight, ``--only power,ir``, three at a time   54 min          1,003 to 1,188 s
================================================  ==============  ==================

Of the run alone, 7 minutes went to building the virus bench in Verilator,
23 s to its simulation, 57 s to power and about 20 s to the solve of each
net. The first set asked for ir alone, so its reports had no power check,
from which scripts/ir_sum.py reads the power corner, and the sum stopped::

    ir_sum: FAIL build/signoff/lsq_tile_u_tile0/report.json has no power check

The make rule now asks for ``power,ir`` and all eight were run again. The
voltage files of u_tile0 from both sets are byte for byte the same.

2. The tile's own drop
----------------------

The four instances of a column share one pattern of sites in the tile's
frame, so the eight runs give two results for each net. They are compared
below with the tile's run of record.

=========================================  ===============  ===============
Feed sites                                 VDD              VSS
=========================================  ===============  ===============
Old grid, 84 a net (tile-signoff-record)   2.30 mV          2.44 mV
West column, u_tile0 to u_tile3 (MY)       2.45 mV, 0.350%  2.48 mV, 0.354%
East column, u_tile4 to u_tile7 (R0)       2.22 mV, 0.318%  2.65 mV, 0.378%
=========================================  ===============  ===============

Every run is within the tile's share of 0.6% (4.2 mV). The worst cell of
every run is ``clkbuf_leaf_30_bank_clk_regs`` at (3.024, 96.39), in the
north-west corner of the tile's frame. Its drop is set by the nearest stack
column there: at x = 4.754 um on the west column and 2.098 um on the east
for VDD, and at 2.154 and 4.698 um for VSS. The widest-gap choice took the
column with the smaller drop for both nets, because the widest gap lies
under no hot spot.

3. Combined sum
---------------

``scripts/ir_sum.py --instance-runs`` adds each instance's own worst drop to
the top's drop at that instance, which the top's run gives as the voltage of
the one supply node that it makes of each tile's pins. Static drop is linear
in the current, so the figure at 1.25 times virus power is 1.25 times the
sum, against 3%. The sums are listed below.

========  ====  ========  =========  ========  =========  ==========
Instance  Rail  Top (mV)  Tile (mV)  Sum (mV)  Sum (%)    1.25 x (%)
========  ====  ========  =========  ========  =========  ==========
u_tile0   VDD   3.32      2.45       5.78      0.825      1.032
u_tile1   VDD   3.51      2.45       5.97      0.852      1.066
u_tile2   VDD   3.37      2.45       5.82      0.831      1.039
u_tile3   VDD   3.15      2.45       5.61      0.801      1.001
u_tile4   VDD   3.35      2.22       5.57      0.796      0.995
u_tile5   VDD   3.56      2.22       5.78      0.826      1.033
u_tile6   VDD   3.70      2.22       5.93      0.847      1.059
u_tile7   VDD   3.51      2.22       5.73      0.819      1.024
spine     VDD   5.05      --         5.05      0.721      0.902
u_tile0   VSS   3.75      2.48       6.23      0.891      1.113
u_tile1   VSS   3.92      2.48       6.40      0.914      1.142
u_tile2   VSS   3.66      2.48       6.14      0.877      1.096
u_tile3   VSS   3.43      2.48       5.91      0.844      1.055
u_tile4   VSS   3.26      2.65       5.90      0.843      1.054
u_tile5   VSS   3.49      2.65       6.14      0.877      1.096
u_tile6   VSS   3.75      2.65       6.40      0.914      1.143
u_tile7   VSS   3.65      2.65       6.30      0.899      1.124
spine     VSS   5.12      --         5.12      0.731      0.914
========  ====  ========  =========  ========  =========  ==========

::

    ir_sum: PASS worst sum 6.40 mV at u_tile6 VSS, 0.914 % of 0.700 V (power corner TT), limit 2.4 % (16.80 mV); 1.143 % at 1.25 x virus power, limit 3 %

With the one tile run of record, as ``make own-checks`` still runs it, the
worst sum was 6.36 mV (0.908%) at u_tile1 VSS. The limit holds at every
instance with 10.4 mV to spare at virus power. tests/cases/check_scripts.sh
has two more cases: a set of instance runs in which u_tile6's own run adds
3.5 mV over a top that passes with one tile run, which fails at 18.50 mV,
and a missing instance run.

4. Maps
-------

Both pictures are drawn by scripts/ir_maps.py from the voltage files of the
runs above, with the worst cell of each bin shown. The four bins of
greatest drop on each map, at least 20 um (top) or 8 um (tile) apart, are
marked with white crosses. The pictures are listed below.

=================  ============================================================  ==============
File               Content                                                       Full scale
=================  ============================================================  ==============
runs/ir_top.png    VDD and VSS of the top, fed at the bump strap points (black   5.5 mV, 0.786%
                   marks), spine cells in 1.08 um bins, each tile filled with
                   the drop of its supply node
runs/ir_tiles.png  VDD (upper row) and VSS of each instance's own run, drawn as  3.0 mV, 0.429%
                   placed (west column mirrored), with its stack sites as black
                   dots, in 0.54 um bins
=================  ============================================================  ==============

.. image:: ir_top.png

.. image:: ir_tiles.png

5. Hot spots
------------

For each marked bin, ir_maps sums the power of the cells around it (within
5.4 um at the top, 2.7 um in the tile) by kind, from each run's
power/instances.tsv. The mean density is 1.30 uW/um2 in the tile (6.30 mW
over 4,830 um2) and 0.53 uW/um2 in the spine (13.9 mW over about
26,100 um2). A scratch odb query, not kept, read the supply straps and
rails near each spot. The hot spots are listed below, tile positions in the
tile's frame, with each cluster's power against the level's mean for its
area. Nothing was changed in the grid or the design.

====  ===========================  ================  =========================================================
Spot  Place                        Drop (mV)         Cells within the radius
====  ===========================  ================  =========================================================
T1    tile (3.0, 96.4)             2.22 to 2.65      leaf buffer over store search 1 registers, 71 uW (2.4 x)
T2    tile (8.9, 89.9)             1.86 to 1.93 VDD  two leaf buffers over store search 1 registers, 108 uW (3.6 x)
T3    tile (24.6, 48.9)            1.80 to 1.82 VDD  clock root, ten BUFx12f and the bank ICGx4, 78 uW (2.6 x)
T4    tile (3.0, 61.3)             1.55 to 1.68 VSS  delaybuf_15 to 26 beside the clock pin, 115 uW (3.8 x)
T5    tile (14.3, 71.0)            1.70 to 1.71 VSS  17 repeaters of the load-search ROB tags, 98 uW (3.3 x)
S1    spine edges, x = 52.9, 97.6  4.27 to 5.12      clock drivers at the ends of the rows, 39 to 174 uW
S2    spine (138.8, 8.1)           4.25 VSS          four leaf buffers over 42 S0 registers, 272 uW (5.6 x)
====  ===========================  ================  =========================================================

Their likely causes and the proposed fixes are these:

- T1 is the worst spot of every instance (VDD 2.45 mV on the west column
  and 2.22 mV on the east, VSS 2.48 and 2.65 mV). The leaf buffer
  clkbuf_leaf_30 (BUFx8) sits with hold buffers over the input registers of
  store search 1 and the viol_rob_tag outputs, at the north end of the pin
  edge. The tile's 18 M6 pairs start 0.74 um above the core and end
  4.66 um (VDD) and 5.04 um (VSS) below its north edge, so the north rows
  hang from the last strap on M5 alone. Fix: set M6_STRAP_OFFSET so that
  the pairs are centred in the core, with about 2.7 um free at each end.
  The top lands a stack at every crossing, so its stacks follow. Keep leaf
  buffers below the last strap.
- T2 is two leaf buffers (clkbuf_leaf_32 and 33) bunched over the data and
  mask registers of store search 1, among repeaters and hold buffers. Fix:
  placement padding on the leaf buffers of the pin edge, so that there is
  one leaf to an M5 strap span.
- T3 is the clock root: clkbuf_0_bank_clk_regs, clkbuf_0_bank_clk,
  clkbuf_0_clk, delaybuf_8 to 11 and four more BUFx12f, with the bank's
  ICGx4, within 3 um. It was the worst spot on the old grid (2.30 mV), and
  is now 3.8 um (west) and 4.7 um (east) from a stack. Fix: pad the root's
  buffers so that they spread over two or three M5 strap spans.
- T4 is the delay chain delaybuf_15 to 26, twelve BUFx12f within 5 um of
  the clock pin at (0, 57.36). Fix: spread the chain along the pin edge.
- T5 is 17 repeaters of the registered load-search ROB tags, which fan out
  to the age compare of every store entry, bunched beside their input
  registers. Fix: place the repeaters along the store entries that they
  drive.
- S1 is at every tile row on both spine edges, at each tile's clock driver
  and tile_clock_delay (BUFx12f, 16 uW a pair) and at the spine's own clock
  buffers beside u_tile7. Around most of them the power is near the spine's
  mean (39 to 68 uW), and 174 uW beside u_tile7's driver. The spine's rails run from 52.326 to 98.172 um, and its M5 straps from
  55.3 to 93.4 um, so the last 3 um of each row on the west and 4.8 um on
  the east are rail stubs fed from one side. 3.5 um inward the drop is
  2.5 mV. Fix: one more M5 pair at each spine edge inside the rails' ends
  (near 52.6 and 97.9 um) on the 5.4 um pattern, or the drivers placed one
  strap inward.
- S2 is four leaf buffers (clkbuf_leaf_75 to 78) over the S0 registers of
  the store search ports and 392 gates in the south band, 50 um from the
  nearest VSS bump at the die's corner. Fix: spread the leaf buffers and
  the S0 registers along the band.

Each hot spot is a cluster of buffers, most of them clock buffers, over the
registers that the virus run toggles every cycle, or cells at the end of a
supply strap. The worst of them leaves the sum at 0.914%, so no fix is
needed for the limit.

6. Not run or not checked
-------------------------

- ``make own-checks`` and ``make signoff`` still sum with the one tile run
  of record (84 sites of the old grid). ``make ir-maps`` is a target of its
  own and is not part of ``make signoff``.
- Every instance run takes the virus activity of u_tile0, the instance that
  designs/lsq_tile.json names for the tile's power. Each bank's own
  activity was not run.
- The top's run joins all of a tile's pins in one supply node, so the top's
  drop is not resolved along a tile's stack sites. The sum adds the drop of
  that node.
- The maps and the sum belong to the databases of commit bc27aca. The
  rebuilt tile of run tile-hold-restitch is under no top and was not run,
  and the rebuild of both levels needs ``make ir-maps`` again.
- No hot-spot fix was tried, so nothing here was timed.
- scripts/ir_maps.py judges nothing and has no bad-input case. It fails on
  a missing or unparsed file.
