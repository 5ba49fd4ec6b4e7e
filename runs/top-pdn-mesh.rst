Top power grid with M8 in the spine grid
========================================

The first top grid put the M8 pairs into the same pdngen grid as the spine's
M1, M2, M5, M6 and M9 straps. pdngen stopped::

    [WARNING PDN-0178] Remaining channel (50.3240, 23.7080) - (100.1200, 115.2200) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Without the M8 straps the same grid was built, so pdngen took the parallel
M8 straps as the next layer above M6 and searched for a gap in the M6
straps between the tiles. The M8 pairs are now a second core grid
(``mesh``) of their own, joined to M9 by ``add_pdn_connect``. The run then
built the spine grid, the feeds of all eight tiles and the mesh, with 1,363
M8-to-M9 via sites and 1,183 M6-to-M9 stacks on VDD.

==========================  ==================  ==================
Figure                      Before              After
==========================  ==================  ==================
pdngen                      PDN-0179, stopped   all grids built
check_power_grid            not reached         VDD and VSS connected
Bumps                       not reached         27 (3 x 9 at 50 um)
==========================  ==================  ==================

The grid has not been through DRC, IR analysis or routing; the cut pitch of
0.114 um on the stacked vias is taken from the kit notes and is unchecked.
