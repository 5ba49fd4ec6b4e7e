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

=====================================  ================  ================  ================
Figure                                 Placed tile view  Tile view at CTS  Same, balanced
=====================================  ================  ================  ================
Tile clock path (max, rise)            2,702.1 ps        311.8 ps          311.8 ps
Worst path out of a tile               not valid         -125.2 ps         -124.9 ps
Worst path into a tile                 not valid         +340.8 ps         +218.9 ps
Top setup WNS                          +0.8 ps           -125.2 ps         -124.9 ps
=====================================  ================  ================  ================

The worst path is the cross-bank pick: a tile's hit flag selects the bank
whose 64-bit word each load port takes, and that select fans out over the
word. A second timing of the same database modelled the balanced tree that
the plan asks for, with ``set_clock_latency -0.312`` on the tiles' clock pins.
The worst path did not move::

    -0.31   -0.31   clock network delay (ideal)
    181.51  181.20 ^ u_tile4/fwd_hit[2] (lsq_tile)
           1242.57   data arrival time
           -124.89   slack (VIOLATED)

The tile's output leaves 181 ps after the clock edge, so the miss lies in the
spine: about 1,060 ps of pick logic, fanout and wire from the north end of
the east column (bank 4) to the S3 registers in the south band. The pick
logic is placed in clusters in the middle of the spine (the layout picture)
rather than along it at each tile row, as the plan intends. This is the
boundary figure of the placed top, against the placement target of -59 ps,
and it is missed. The fix belongs to the cross-bank pick's RTL and to the
placement of its merges along the spine. The views in the flow are still
written from the placed tile, and must be written after the tile's clock
tree.
