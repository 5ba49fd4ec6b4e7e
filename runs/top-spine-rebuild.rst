Top rebuilt with planned long nets, a scan enable tree and the new grid
========================================================================

The first routed top missed setup by 70.4 ps at SS (run top-signoff), on
paths from the tiles' forward hits through the cross-bank pick to the
south band's forward data registers. Its long spine nets had been left to
the stock repair: the worst net ran 180 um of wire, mostly on M2 and M3,
for a 95 um span, and a load-index broadcast ran about 400 um from one
BUFx6f into ``u_tile4`` at 1.55 ns of slew (run flat-timing). Global route
had read the same paths as met (+0.6 ps), because the kit's layer values
are 71 ps optimistic against extraction there (run top-layer-rc).

The top was built again from its floorplan with these changes, each from
a report line:

- Repeaters at most 150 um apart (``MAX_WIRE_LENGTH``, repair_design's
  ``-max_wire_length``), the spacing derived in the specification's long
  spine wires section.
- Layers assigned by resistance to the tenth of the nets with the least
  slack in global route (``GROUTE_CRITICAL_NETS = 10``, global_route's
  ``-critical_nets_percentage`` and ``-resistance_aware``).
- The layer values fitted to extraction (flow/scripts/layer_rc.tcl) in
  every stage.
- A tie cell beside each load. Two tie cells drove the tiles' 24
  ``bank_id`` pins across 400 um, at up to 1.7 ns of slew once the tiles'
  views carried their pins' slew limits (run tile-views-boundary).
- ``test_mode`` freed for repair_design, which took it as a constant net
  under case analysis and left it at up to 1.68 ns of slew at the tiles.
- ``scan_en`` built as a tree before repair and kept as built (section 14
  of the specification), in place of the 75-buffer trunk.
- A BUFx12f driver beside each tile's clock pin, which the macro tree had
  reached at 170 ps of slew. The tile balance now steps with BUFx12f
  buffers, since a BUFx4 in front of the driven pin added about 40 ps and
  the loop overshot to +35 to +39 ps. The spine's register tree gets a
  buffer at its root until the tiles lead it by 10 ps or more at SS, as
  the first top's tree gave.
- Smaller clock leaves for the spine's registers (16 within 20 um, from 24
  within 30 um), after two leaves broke the 60 ps clock slew at TT.
- The rebuilt supply grid (run top-pdn-rebuild).

Global route layer choice
-------------------------

The layer choice was judged on the first top's clock tree database before
the rebuild. Global route alone, at three threads, then the estimate with
the kit's layer values::

    default                                   19 min   setup -210.3 ps at SS (u_tile0 to u_search.fwd_data[11])
    10% critical, -resistance_aware           32 min   setup   +1.0 ps at SS (disp_valid[0] to u_control)

Regions for the merge rows
--------------------------

The plan places each row stage of the cross-bank merge beside its own
tile row. Two tries with placement regions failed, and the rebuild runs
without them:

- Regions over the spine beside each tile row, holding the cells that take
  a tile's ``fwd_data`` or ``viol_rob_tag`` pins. The global placer keeps
  every other cell out of a region, so the rest of the spine had only the
  south band and the channels, and it diverged (GPL-0305).
- Strips one strap pitch wide at the spine's centre. A query of the loads
  of those pins found that 716 of 840 cells take pins of tiles in more
  than one row, because synthesis folds the OR chain of the merge into
  gates across rows; only 35, 3, 4 and 82 cells took one row alone. The
  placer diverged at its first iteration (GPL-0304).

Without regions, the placer put the row gates of the first top beside
their rows (the worst path's AO32 for row 3 at y = 356 um, in the row at
331 to 429 um). What is left to place is the cross-row part of the merge,
which needs the merge kept as a hierarchy in synthesis.

Scan enable tree
----------------

The first tree grouped the SE pins by 30 um squares alone. At global route
148 SE pins broke the 320 ps slew limit, up to 509.5 ps on
``u_control.u_drain.entry_data[107]``, where one leaf drove about 150 pins
of the south band's registers. That build was stopped in detailed route,
and each square is now split into leaves of at most 24 pins.

Stages
------

The rebuild ran from the floorplan with nine threads, on the views of the
tile of run tile-signoff-record as rewritten by run tile-views-boundary
(commit fc8eb39 for the flow)::

    make LEVEL=lsq_top NUM_CORES=9 final

=====================  ==================================================================
Stage                  Result
=====================  ==================================================================
place                  setup +0.8 ps, hold +9.7 ps (ideal clocks), 20,799 cells, 65.26%;
                       113 scan_en leaves and 8 branches; 13 min
cts                    setup +1.3 ps SS, hold +9.2 ps FF, spine mean 591.1 ps SS, 4,060
                       hold buffers; one register tree delay buffer, tiles 15 to 19 ps
                       ahead of the spine's mean at SS; 6 min
groute                 setup +0.7 ps SS, hold +7.3 ps FF, 0 overflow, 0 slew, capacitance
                       or fanout violations, 25,178 cells, 65.6%, 4,073 hold buffers; 25 min
route                  0 markers after 15 passes (9,433 1,306 743 25 5 5 3 3 3 3 3 2 2 2 0),
                       65 min
final                  setup -50.2 ps SS (TNS -645.9 ps), hold +10.2 ps SS, -1.9 ps FF,
                       46 slew pins over 320 ps (worst 405.8 ps), 0 antenna violations;
                       2 min
=====================  ==================================================================

Against the first top (run top-route-shift), global route began its setup
repair at -41.8 ps rather than -386 ps, and the stage took 25 minutes
rather than 94. The spine holds 4,073 hold buffers against 5,712, and
scan_en reaches its SE pins through at most 8 cells (floorplan check on the
placed top) against 75. The stage figures use the layer values fitted to
extraction, which read the first top 11 ps worse than its extraction (run
top-layer-rc), where the kit's values had read it 71 ps better.

Detailed route took 65 minutes at nine threads, against 62 at twelve for
the first top; its first pass took 20 minutes against 15.

Extraction reads 50.9 ps worse than global route, where the fitted layer
values had read the first top 11 ps worse than its extraction. The worst
path runs from ``u_tile7/fwd_young[0]`` (row 0, east) through the pick's
select to ``u_search.fwd_data[0]``::

    u_tile7/fwd_young[0]      455.1 ps from the tile's clock pin
    place13520 BUFx5          8 loads, 33.8 fF, 97.8 ps slew, 41.2 ps of wire after it
    _17050_ INVx1 (SLVT)      7 loads, 110.0 ps slew
    _17187_ AND2x2            27.9 fF, 141.6 ps slew, 46.7 ps of wire after it
    place10327 BUFx10         24 loads, 42.3 fF, 56.8 ps of wire after it
    _17563_ AO32x2            101.8 ps
    _17564_ OR4x1             114.4 ps, 146.5 ps slew
    slack                     -50.2 ps

The select's weak gates drive long wires (an INVx1 with seven loads, an
AND2x2 into 27.9 fF), which the stage estimates had read as met, so
repair left them. The misses at FF hold are two input ports
(``rob_flush_store_index[4]`` and ``rob_flush_load_index[6]``, -1.9 and
-0.9 ps), and the 46 slew pins sit on nets of up to about 405 ps. Sign-off
of the rebuilt top was started on this database.

The feed points were generated again from the rebuilt top
(``python3 scripts/power_sources.py --top build/lsq_top/6_final.odb --tile
build/lsq_tile/6_final.odb``): 204 VDD and 190 VSS points under 14 and 13
bumps for the top, and 108 stack sites of each net for the tile's own IR
run, against 84 to 88 on the old grid. The tile's IR has not been run on
the new sites.
