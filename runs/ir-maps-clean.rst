IR maps of every tile instance on the clean build
=================================================

``make -j2 IR_THREADS=2 ir-maps`` in the checkout of run clean-signoff
(commit e86919e), on that run's databases and its top sign-off run: the
tile's IR run once for each instance at the sites where the top's stacks
land on it (``signoff run ... --only power,ir``, 372 to 417 s each), the
maps ``runs/ir_top.png`` and ``runs/ir_tiles.png`` (drawn by
``scripts/ir_maps.py``, scale 10.0 mV on the top and 4.0 mV on the tiles)
and the combined sum by ``scripts/ir_sum.py``. Power at TT over the virus
window (1,645.2 to 5,173.2 ns), with the queues kept full: 10.51 mW a tile,
109.3 mW for the block.

Combined sum
------------

As ``ir_sum.py`` printed it (top drop at the instance's supply node plus
the instance's own worst drop; the limit is 2.4% at virus power and 3% at
1.25 times it)::

    instance   net   top_mV  tile_mV  sum_mV  sum_pct x1.25_pct
    u_tile0    VDD     5.61     3.97    9.58    1.369     1.711
    u_tile1    VDD     5.90     3.97    9.87    1.410     1.763
    u_tile2    VDD     5.62     3.97    9.59    1.370     1.712
    u_tile3    VDD     5.24     3.97    9.21    1.315     1.644
    u_tile4    VDD     5.57     3.65    9.22    1.317     1.646
    u_tile5    VDD     5.94     3.65    9.59    1.371     1.713
    u_tile6    VDD     6.21     3.65    9.86    1.409     1.762
    u_tile7    VDD     5.91     3.65    9.56    1.365     1.707
    spine      VDD     9.09             9.09    1.299     1.623
    u_tile0    VSS     6.40     3.54    9.94    1.420     1.775
    u_tile1    VSS     6.58     3.54   10.12    1.446     1.808
    u_tile2    VSS     6.10     3.54    9.65    1.378     1.723
    u_tile3    VSS     5.69     3.54    9.24    1.320     1.649
    u_tile4    VSS     5.42     3.76    9.18    1.312     1.640
    u_tile5    VSS     5.84     3.76    9.60    1.371     1.714
    u_tile6    VSS     6.31     3.76   10.07    1.438     1.798
    u_tile7    VSS     6.20     3.76    9.96    1.422     1.778
    spine      VSS     9.75             9.75    1.393     1.741
    ir_sum: PASS worst sum 10.12 mV at u_tile1 VSS, 1.446 % of 0.700 V
    (power corner TT), limit 2.4 % (16.80 mV); 1.808 % at 1.25 x virus
    power, limit 3 %

Each instance's own drop stays under the tile's 0.6% share (4.2 mV): the
west column reads 3.97 mV on VDD (0.567%), the east 3.76 mV on VSS. The
top's own run reads 9.75 mV (1.393%) against its 1.8% share.

Hot spots
---------

The largest local maxima, from ``build/ir/hot_spots.txt`` (cells within
5.4 um on the top and 2.7 um in a tile):

=======  ====  ===============  ========  ===================================
Map      Net   Place (um)       Drop      Worst cell nearby
=======  ====  ===============  ========  ===================================
top      VSS   97.74, 70.74     9.75 mV   wire15519 (BUFx16f), spine's east
                                          edge, 23.4 um from a bump point
top      VDD   97.74, 192.78    9.09 mV   place11357 (BUFx5), spine's east
                                          edge
tile     VDD   4.59, 95.85      3.97 mV   clkbuf_leaf_30_bank_clk_regs
         (west                            (one of the slower RVT leaves),
         column)                          over the store search 1 input
                                          registers at the north end
tile     VDD   26.19, 19.71     3.69 mV   place1281 (BUFx5) among 98 logic
                                          cells, 5.6 um from a stack
=======  ====  ===============  ========  ===================================

The tile's worst spot is the same as in run ir-maps (T1: the north rows
hang from the last M6 strap on M5 alone); the spine's are at its east
edge, where run ir-maps found rail stubs fed from one side (S1). Neither
fix of run ir-maps has been applied, and the sums above meet the limit
without them.

Not run or not checked
----------------------

- The top here is that of run clean-signoff, before the ECO of run
  top-eco-markers (which changes a few dozen cells' flavour and adds
  three buffers); it was not run again.
- Every instance run takes the virus activity of u_tile0, as in run
  ir-maps.
