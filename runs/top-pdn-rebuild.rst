Top supply grid rebuilt from its script
=======================================

The first sign-off of the routed top (runs top-signoff and
top-signoff-grid-fix) found three faults in the supply grid above M6. The
deck reported::

    fail rule/M7.W.2: 443 of 'Max. horizontal width of M7 : 640nm' at (122.58, 1.58) and 442 more
    fail rule/M9.W.5: 13 of 'Max. width of M9 : 2000nm' at (125.22, 15.19) and 12 more

and lvs found VSS shorted to VDD through 122 VSS stacks that passed through
VDD M8 pairs, which flow/lsq_top/final_fix.tcl then removed after routing.
pdngen had landed each stack from M6 to M9 on M7 as wide as the 1.6 um M9
strap above it, each bump had a 16 um square of M9, and the M8 pairs stood
at 10.8 um without regard to the nets of the M6 straps below them. The
squares also cut the other net's straps and stacks back, so that tile
straps under them ran up to 16.2 um from a feed.

flow/lsq_top/pdn.tcl now has pdngen draw only the spine's M1, M2, M5 and M6
pattern, and draws the rest itself:

- M9 pairs of 1.6 um straps, 1.0 um apart, at 10.8 um about each bump
  column, with the column centred between two pairs, so that two straps of
  each net pass under every bump. One more pair stands half a pitch further
  out at each end of a tile column (x = 3.622, 46.822, 103.622 and
  146.822 um), 16 pairs in all.
- M8 pairs of 1.6 um straps, 0.2 um apart, one in each gap between the M6
  pairs of the tiles and of the spine, kept 0.1 um clear of every M6 strap
  (79 pairs). The tile rows lie 0.696 um further off the spine's 5.4 um M6
  pattern each, so an M8 strap over one net's M6 strap in a tile would lie
  over the other net's in the spine. In the gaps, no stack passes through
  any M8 strap.
- One V6 to V8 stack at every crossing of an M9 strap with an M6 strap of
  its own net: V6 and V7 arrays of 7 x 4 cuts at a 0.078 um pitch on a
  0.544 x 0.288 um M7 landing, and a V8 array of 14 x 2 cuts at 0.114 um on
  a 1.6 um M8 landing.
- The block's VDD and VSS pins are the pieces of the bump net's own M9
  straps inside each 16 um footprint, two for each bump. No square is drawn
  and the other net's straps pass under the footprint uncut.

flow/lsq_top/final_fix.tcl is deleted, and ``make -n LEVEL=lsq_top final``
shows only final.tcl and stream.py in the final stage. The stage was run
with three threads (217 s, after the floorplan stage, which hashes the
thread count)::

    make LEVEL=lsq_top NUM_CORES=3 pdn

    27 bumps, 3 columns by 9 rows at 50 um
    16 M9 pairs at 3.622 9.022 19.822 30.622 41.422 46.822 59.022 69.822 80.622 91.422 103.622 109.022 119.822 130.622 141.422 146.822 um
    79 M8 pairs, 2506 via stacks
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

A scratch probe, not kept in the repository, read the supply shapes of the
pdn database before and after the change. A stack counts where a V6, a V7
and a V8 of one net share a centre. Its figures are listed below.

================================================  ====================  ==============
Figure                                            Before                After
================================================  ====================  ==============
Widest M7 shape of a supply via or wire           1.542 um              0.544 um
M9 shapes wider than 2 um (wires and pins)        54, 16 um squares     0, widest 1.6
VDD and VSS shapes overlapping on M6 to M9        256, all on M8        0
Stacks in each tile, VDD and VSS                  84 to 88              108 and 108
Stacks outside the tiles, VDD and VSS             344 and 341           392 and 386
Farthest point of a tile M6 strap from a stack    16.2 um               5.4 um
Bump pins                                         27 squares            54 strap pieces
================================================  ====================  ==============

scripts/power_sources.py now takes the feed points from the pins on the M9
straps and fails when a tile strap runs more than half of TILE_FEED_PITCH
from a stack. On the new pdn database and the routed tile it passed::

    top:  204 VDD and 190 VSS points under 14 and 13 bumps
    tile: 108 VDD sites of u_tile4 and 108 VSS sites of u_tile0
    power_sources: PASS, sites of all eight instances

Its widest sampled gap was 5.338 um on VDD and 5.394 um on VSS. With
TILE_FEED_PITCH set to 5.4 in a scratch copy of the settings it failed as it
should (``a VDD strap of u_tile4 runs 5.338 um from the nearest stack, half
of TILE_FEED_PITCH is 2.7``), and tests/cases/check_scripts.sh passed all 15
cases. The committed signoff/lsq_top.sources.toml and
signoff/lsq_tile.sources.toml were not generated again, because they belong
to the routed top of the old grid.

For a deck run, a scratch copy of the pdn database without its unplaced
cells (15,678 removed, the tiles and taps kept) was streamed with
flow/scripts/stream.py and placed as build/lsq_top/6_final.odb and .gds in
this worktree only, and the routed files were put back afterwards::

    signoff run signoff/lsq_top.toml --only drc -j 3 --out /var/cache/lsq/wt_pdn/drc

The run was stopped after 117 of its 141 windows, to keep to the time
available, so it gave no verdict. In the deck's own reports of those
windows, every marker on M6 to M9 and V5 to V8 fell in a class that the
command takes as stock: M8.S.8 (927), V5.M6.AUX.2 (14,362), V6.M7.AUX.2 and
V7.M8.AUX.2 (13,699 each). There was none of M7.W.2, M7.W.3, M9.W.5, M8.W.5
or of the V6 to V8 spacing and enclosure rules. Markers of other classes
(M1 to M5 and the front end, such as M4.W.5 and V0.AUX.1-2) lay inside the
tile columns on layers that this script does not draw, in a layout without
its placed cells and fill, and were not counted by the command.

Not checked here: lvs, the drop at virus power, and the effect on routing
and timing of the narrower M7 landings, since none of them can run before
the top is built again from this grid. The pending rows for M7.W.2 and
M9.W.5 stand until that top's sign-off.
