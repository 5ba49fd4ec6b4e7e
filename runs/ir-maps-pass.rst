IR maps of the signed-off build
===============================

``make -j2 IR_THREADS=2 ir-maps`` in the checkout of run
clean-signoff-pass (commit 59c05c1), on that run's databases and its top
sign-off run: the tile's IR run once for each instance at the sites where
the top's stacks land on it (``signoff run ... --only power,ir``, 323 to
399 s each, all eight exit 0), the maps ``runs/ir_top.png`` (scale
10.0 mV) and ``runs/ir_tiles.png`` (scale 4.0 mV), kept as
``runs/ir_top_1.0.png`` and ``runs/ir_tiles_1.0.png`` once later maps
took their names, and the combined sum.
Power at TT over the virus window (1,645.2 to 5,173.2 ns): 10.51 mW a
tile, 109.3 mW for the block.

Combined sum
------------

As ``ir_sum.py`` printed it, each instance fed at its own sites::

    instance   net   top_mV  tile_mV  sum_mV  sum_pct x1.25_pct
    u_tile0    VDD     5.61     3.97    9.58    1.369     1.711
    u_tile1    VDD     5.91     3.97    9.87    1.411     1.763
    u_tile2    VDD     5.62     3.97    9.59    1.370     1.712
    u_tile3    VDD     5.24     3.97    9.21    1.315     1.644
    u_tile4    VDD     5.57     3.65    9.22    1.317     1.646
    u_tile5    VDD     5.94     3.65    9.59    1.371     1.713
    u_tile6    VDD     6.21     3.65    9.87    1.409     1.762
    u_tile7    VDD     5.91     3.65    9.56    1.365     1.707
    spine      VDD     9.20             9.20    1.314     1.643
    u_tile0    VSS     6.40     3.54    9.94    1.420     1.775
    u_tile1    VSS     6.58     3.54   10.13    1.447     1.808
    u_tile2    VSS     6.10     3.54    9.65    1.378     1.723
    u_tile3    VSS     5.69     3.54    9.24    1.320     1.649
    u_tile4    VSS     5.42     3.76    9.18    1.312     1.640
    u_tile5    VSS     5.84     3.76    9.60    1.371     1.714
    u_tile6    VSS     6.31     3.76   10.07    1.438     1.798
    u_tile7    VSS     6.20     3.76    9.96    1.422     1.778
    spine      VSS     9.70             9.70    1.386     1.732
    ir_sum: PASS worst sum 10.13 mV at u_tile1 VSS, 1.447 % of 0.700 V
    (power corner TT), limit 2.4 % (16.80 mV); 1.808 % at 1.25 x virus
    power, limit 3 %

Every instance and the spine meet 2.4% at virus power and 3% at 1.25
times it, on each rail. The tiles are the same layout as in run
ir-maps-clean, and the top differs only by the ECO's cells, so the tile
columns equal that run's and the top's drop moved by at most 0.11 mV.

Hot spots
---------

The largest local maxima (``build/ir/hot_spots.txt``) are those of run
ir-maps-clean: on the top, the spine's east edge at x = 97.74 um
(9.70 mV VSS at ``wire15519``, 9.20 mV VDD at ``place11357``), which are
rail ends fed from one side (spot S1 of run ir-maps); in the tile, the
north end of the pin edge (3.97 mV VDD, 3.76 mV VSS at
``clkbuf_leaf_30_bank_clk_regs`` over the store search 1 input
registers), where the rows hang from M5 alone (spot T1). None is cleared
in this layout. The tile's T1 fix was tried in run tile-ir-m6-centre and
not kept.

Not checked here
----------------

- Every instance run takes the virus activity of u_tile0, as in runs
  ir-maps and ir-maps-clean.
