Tile clock tree with hold muxes on the search fields
====================================================

The tile with hold muxes in place of its search-port clock gates (commit
067aa80 and later) was taken through ``make LEVEL=lsq_tile cts NUM_CORES=8``
with the committed ``flow/scripts/cts.tcl``. Placement gave 22,605 cells and
+1.9 ps of setup slack with ideal clocks. The clock tree stage reported::

    setup_wns_slow         -8.7 ps
    setup_tns_slow         -134.2 ps
    hold_wns_slow          -52.1 ps
    setup_wns_fast         88.5 ps
    hold_wns_fast          -36.8 ps
    tree_cells             410
    hold_buffers           3166

=======================  =====================  =====================
Figure                   Gated inputs (run D)   Hold muxes
=======================  =====================  =====================
Setup WNS at SS          -96.4 ps               -8.7 ps
Setup TNS at SS          -14,026 ps             -134.2 ps
Hold WNS at FF           +2.2 ps                -36.8 ps
Hold WNS at SS           +17.0 ps               -52.1 ps
Hold buffers             about 3,600            3,166
=======================  =====================  =====================

With the gates gone, the setup misses of the gating checks are gone and setup
is within 9 ps at SS. Hold is now missed at both corners after the stage's
hold repair, and its paths were not examined in this session. Global routing
was not run on this database.
