Top routed, streamed and extracted
==================================

The top of run top-route-views, with the west tile column moved 0.056 um
east onto the east column's track gaps (commit 6acd6ab), was built from its
floorplan to its GDS on the routed tile's views, with twelve threads::

    make LEVEL=lsq_top NUM_CORES=12 final

=====================  ==========================================================
Stage                  Result
=====================  ==========================================================
place                  setup +0.8 ps, hold +10.1 ps (ideal clocks), 20,264 cells, 65.13%
cts                    setup -5.2 ps SS, hold +8.7 ps FF, spine mean 575.2 ps SS, 4,497 hold buffers
groute                 setup +0.6 ps SS, hold +7.0 ps FF, 0 overflow, 26,373 cells, 65.7%, 94 minutes
route                  0 markers after 31 passes, 62 minutes, 899,233 um of wire
final                  setup -70.4 ps SS (TNS -891.6 ps), hold -0.1 ps SS, +2.3 ps FF, 0 antenna violations
=====================  ==========================================================

The floorplan check passes on the placed top (``make LEVEL=lsq_top check``,
the tile column 0.056 um from the core's west edge). The tiles' clock pins
arrive 9.5 to 21.2 ps ahead of the spine's mean at SS after the tree.

Global route spent most of its 94 minutes in the first setup repair, which
started from -386 ps at ``u_tile4/load_addr[40]`` after the route and
ended with every path met; the stage before took 23 minutes. The router's
markers fell as follows, with none left on the tiles' pin edges::

    13272 1896 1549 72 22 21 21 4 4 4 4 4 4 4 4 4 4 4 16 4 4 4 2 2 1 1 1 1 1 2 0
    M2 86,817  M3 312,995  M4 131,508  M5 212,686  M6 68,467  M7 86,759 um

The extracted final timing misses setup on paths from the tiles' forward
results to the south band's forward data registers, across the die. The
worst, ``u_tile4/fwd_hit[1]`` to ``u_search.fwd_data[108]``, leaves the
tile at 706.7 ps and crosses about 330 um in three repeater spans whose
inputs see 190 to 297 ps of slew and 62 to 99 ps of wire delay each; global
route had estimated the same path as met. The last span, net11235 from
``place11235`` (BUFx6f) to ``_16061_``, has its pins 0.06 um apart in x and
94.8 um apart in y, but its routed wire in 6_final.def is 180.1 um long
(M2 41.4, M3 92.6, M4 33.6, M5 2.4, M6 9.9, M7 0.2 um), wandering from
x = 53 to 87 um across the spine. Such nets need the upper vertical layers
(the global route runs with ``-critical_nets_percentage 0``) or repeaters at
a shorter spacing; neither change is made yet.

The first GDS of this run placed the four mirrored west tiles one tile
width west of their place: the stream script read the top's DEF without
the tile's LEF, so the reader knew no outline to mirror the tiles in. The
tile's LEF is now read too, and the layout picture
(runs/lsq_top_route.png, made by ``make picture-route``) shows the tiles in
place. The sign-off run was stopped before it had checked the layout and
started again on the corrected GDS.
