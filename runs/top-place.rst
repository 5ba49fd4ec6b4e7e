Top placement, first full run
=============================

The top was taken from RTL to placement with ``make LEVEL=lsq_top place``,
on views of the placed tile (run tile-place). The floorplan check passed
on the placed database::

    pass  tile_orientation           banks 0-3 MY west, 4-7 R0 east, pins toward the spine
    pass  channel_0_1                5.016 um, blocked, 0 cells inside
    pass  pin_side                   0 of 959 signal pins off their edge or layers, 0 ports with no edge
    pass  chain_0                    0 flops, 4 tile segments, clock none, ends at scan_out[0]
    pass  chain_6                    250 flops, 0 tile segments, clock ring_clk, ends at scan_out[6]
    CHECK PASS

Setup misses the placement target of -59 ps. Every failing path starts at
an input port and runs unregistered through the control unit::

    Startpoint: dc_store_ready (input port clocked by clk)
    Endpoint: u_control.u_drain.read_offset_q[1]$_SDFF_PP0_
      530.0  530.0 v input external delay
             1233.4   data arrival time  (17 cells after the port)
             -116.6   slack (VIOLATED)

``dc_store_ready`` leaves 611 ps of the cycle after its 530 ps budget and the
uncertainty, and the drain's read pointer logic behind it takes about 700 ps.
``rob_flush`` reaches the tail pointers of both queues with up to -21 ps. The
other 13 failing endpoints are the same two kinds. Repair could not close
them with SLVT (2.1% of cells). Registering ``dc_store_ready`` and
``rob_flush`` at the pins, or moving logic behind the register, is an RTL
change and was not made here.

The table gives the figures of this run, at SS with 5% derates and 35 ps
uncertainty, ideal clocks and placement parasitics, on the tile's timing
views written from its placed database.

==============================  ====================================
Figure                          Value
==============================  ====================================
Die                             150.444 x 430.380 um
Spine cells (flat synthesis)    15,450 (2,020 flops)
Placed cells, spine             18,338
SLVT share                      2.1%
Area (cells, taps, tiles)       41,102.1 um2, 64.73% of the core
Setup WNS, TNS                  -116.6 ps, -753.8 ps (15 endpoints)
Hold WNS (ideal clocks)         +11.4 ps
Slew violations                 1 (381 ps against 320 ps)
Scan chains of the spine        881 and 881 flops (clk), 250 (ring_clk)
Bumps                           27, 3 columns by 9 rows at 50 um
==============================  ====================================

Global placement ran its routability iterations without reaching their
target (the lowest weighted congestion it reached was 1.18), so routing
of the top may overflow; global routing was not run. Not run either: clock
tree, routing, shift-mode timing, the fast corner, the sign-off command and
the IR analysis.

``signoff run signoff/lsq_top.toml --early build/lsq_top/5_place.odb`` on
this database gave SIGNOFF PARTIAL with sdc (23 items), constrained (19),
exceptions (3) and placement (taps) passed.
