Top timing on a tile view with its clock tree
=============================================

The tile views of run tile-place were written from the placed tile, whose
clock had no tree, and carried a 2,702 ps clock path that made the tile
outputs arrive at -2,562 ps at the top (run top-place-control-fix). A slow
view was therefore written from the tile after clock tree synthesis
(``build/lsq_tile/6_cts.odb``, propagated clocks, placement parasitics) and
the placed top of run top-place-control-fix was timed again with it, with no
new placement. The view's clock path is now 250 to 346 ps::

    timing_type : min_clock_tree_path   values("249.77142") rise
    timing_type : max_clock_tree_path   values("311.81512") rise

With the top's clocks still ideal, the tile outputs now arrive later than the
spine's registers by the tile's whole insertion delay, so the paths out of
the tiles read pessimistic and the paths into them optimistic::

    u_tile4/fwd_hit[2]  ->  u_search.fwd_data[184]$_SDFF_PN0_/D   -125.20
    u_tile4/fwd_data[13] -> u_search.fwd_data[13]$_SDFF_PN0_/D     457.24
    u_search.g_load_pins[1].addr[2] -> u_tile4/load_addr[47]       340.81
    wns max -125.20
    tns max -17426.16

=====================================  ================  ================
Figure                                 Placed tile view  Tile view at CTS
=====================================  ================  ================
Tile clock path (max, rise)            2,702.1 ps        311.8 ps
Worst path out of a tile               not valid         -125.2 ps
Worst path into a tile                 not valid         +340.8 ps
Top setup WNS                          +0.8 ps           -125.2 ps
=====================================  ================  ================

The worst path is the cross-bank pick: a tile's hit flag selects the bank
whose 64-bit word each load port takes, and that select fans out over the
word. The plan has the top's clock tree reach the tile clock pins early by
the tile's insertion delay, which this run does not model; with a balanced
tree the path gains up to about 300 ps, an estimate that no run supports.
The views in the flow are still written from the placed tile. The next run
writes them after the tile's clock tree, and the top's placement should model
the tile insertion delay, or be judged after its own tree.
