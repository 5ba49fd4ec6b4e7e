Top on the routed tile views, detailed route stopped
====================================================

The top was built again from its floorplan on the views written from the
routed tile (run tile-signoff), with twelve threads::

    make LEVEL=lsq_top NUM_CORES=12 final

=====================  ==========================================================
Stage                  Result
=====================  ==========================================================
place                  setup +0.4 ps, hold +5.7 ps (ideal clocks), 20,374 cells, 65.16%
cts                    setup +1.0 ps SS, hold +8.9 ps FF, spine mean 576.4 ps SS, 4,569 hold buffers
groute                 setup -52.1 ps SS (TNS -1,258 ps), hold +7.1 ps FF, 0 overflow, 25,240 cells, 65.6%
route                  stopped in its 8th pass, 332 markers left
=====================  ==========================================================

Against run top-groute, on the clock-tree views, the spine's mean clock
arrival fell from 604 to 576 ps at SS and the worst setup path from
-79.3 to -52.1 ps. It is the same path, ``disp_valid[1]`` to
``u_control.u_store_queue.tail_bank_q[0]``: the reference register's clock
is taken late at 667.4 ps, the capturing register's early at 541.8 ps.

The detailed router's markers fell from 12,108 to 2,178, 1,770, 419, 364,
341 and 332 in its first seven passes, then stalled. Its report after the
fifth pass put every marker on the pin edge of the west column, the
mirrored tiles, and none on the east column::

    M6 256   M5 29   M4 23   M7 21   V6 10   V5 2      all at x = 50.2 um
    Metal Spacing M6 107, Short M6 93, EOL keep-out M6 34, EOL spacing M6 22
    first: Metal Spacing, inst:u_tile0 net:net11955, (50.2200, 88.8960) - (50.2290, 88.9280) on M6

The tile's LEF covers the whole tile on M1 to M6 with one obstruction, and
its pins lie on the edge that faces the spine. The east column's pin edge
(x = 100.224 um) lies 27, 36 and 48 nm from the nearest M3, M5 and M7 track
outside the tile. The west column's pin edge (x = 50.220 um) lay exactly on
an M5 track and 9 nm from an M3 track, so the vias that reach its pins
touched the obstruction. The run was stopped, and the floorplan now moves
the west column east to the position within 0.6 um whose outside track gaps
come closest to the east column's: 0.056 um, with gaps of 25, 40 and 44 nm.
Rows narrower than 1 um, such as the sliver this leaves at the core's west
edge, are removed, since the grid generator could not join their rails
(PDN-0179).
