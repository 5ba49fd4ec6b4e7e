Tile placement, first full run
==============================

The bank tile was taken from RTL to placement with ``make LEVEL=lsq_tile
abstract``: synthesis mapped to LVT, the floorplan sized the outline at 62%,
the grid, the scan swap and the placement stage followed, and the timing
views were written from the placed database. The floorplan check then passed
on the placed database::

    pass  utilization                62.22 % synthesized cells over core (target 62 +- 0.5)
    info  placed_utilization         68.07 % of the core after scan, taps and repair
    pass  chain_0                    1393 flops, 0 tile segments, clock clk, ends at scan_out[0]
    CHECK PASS

The worst setup path runs from a result register to an output port. The
tile keeps 235 ps on that side of its boundary, which leaves 200 ps after the
35 ps of uncertainty::

    viol_rob_tag[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   100.0   100.0 ^
    output2751/Y (BUFx2_ASAP7_75t_L)                    43.1    178.8 v
    output external delay                             -941.0    200.0
    slack (MET)                                                   19.8

The figures below are from this run, on the RTL of ``lsq_tile.sv`` and its
four submodules as first delivered. Timing is at SS with 5% derates and
35 ps uncertainty, with ideal clocks and placement parasitics.

==============================  ================
Figure                          Value
==============================  ================
Synthesized cells               21,783 (2,787 flops)
Synthesized cell area           2,906.6 um2
Die                             49.140 x 98.280 um
Core utilization (synthesis)    62.22%
Signal pins, west edge          994 on M4 and M6
Scan chains                     2 of 1,393 and 1,394 flops
Placed cells                    22,433
Placed area with taps           3,179.6 um2 (68.07% of the core)
SLVT share                      0.0%
Setup WNS, TNS                  +19.8 ps, 0 ps
Hold WNS (ideal clocks)         +13.1 ps
Slew, capacitance, fanout       0 violations
==============================  ================

Not run: clock tree, routing, shift-mode timing, the fast corner, the
sign-off command and the IR analysis. The first designs/lsq_tile.json named
only three of the tile's seven RTL files, so this run used a copy of the
checkout whose file list named all seven.

``signoff run signoff/lsq_tile.toml --early build/lsq_tile/5_place.odb``
on this database gave SIGNOFF PARTIAL with sdc (20 items), constrained
(19), exceptions (3) and placement (taps) passed.
