Hold buffers and scan enable on the routed levels
=================================================

The routed databases of runs top-route-shift (``build/lsq_top/6_final.odb``)
and tile-route (``build/lsq_tile/6_final.odb``) were read for their hold
buffers, their clock trees' dummy loads and the scan enable tree. Timing was
read on the top with its extracted SPEF, in the functional constraints with
``scan_en`` left free as the flow's repair stages leave it.

1 Census
--------

A hold buffer is an instance named ``hold*``. Its kind is found by walking
through repeaters to the net's source and sinks: a scan hop ends only on
scan inputs (the chain input ports are counted here too), an input port path
starts at a port or at logic fed from a port, and ``scan_en`` is the scan
enable tree. The spine's hold buffers are all LVT BUFx2, the tile's 2,351
LVT BUFx2 and 150 SLVT buffers from x2 to x12f. Dummy loads are the clock tree builder's ``clkload*`` cells,
which drive nothing.

===================  ========  ==========  ========  =======  =====  ===========  ======  ===========
Level                Hold      Input port  Scan hop  scan_en  Other  Hold area    Dummy   Routed cell
                     buffers   paths                                 (um2)        loads   utilization
===================  ========  ==========  ========  =======  =====  ===========  ======  ===========
lsq_tile, each       2,501     1,435       1,062     4        0      186.6        157     74.2%
lsq_tile, eight      20,008    11,480      8,496     32       0      1,492.8      1,256   --
lsq_top (spine)      5,712     5,427       269       12       4      416.4        20      65.7%
Block                25,720    16,907      8,765     44       4      1,909.2      1,276   --
===================  ========  ==========  ========  =======  =====  ===========  ======  ===========

The 1,276 drivers without load that the flat timing check counts are these
dummy loads, 157 in each tile and 20 in the spine. The top's utilization
counts the tiles as placed cells; the spine's own cells (3,104.9 um2) fill
12.5% of the core outside the tiles, and hold buffers are 13.4% of them.

The spine's input port paths need their buffers because the S0 registers
are clocked late against the register that carries the port budget. At FF
the budget is measured from ``u_control.u_resize.force_size_q[3]`` (clock at
339.3 ps), and ``u_search.g_load_pins[0].addr[14]`` is clocked at 439.3 ps
from a leaf (``clkbuf_leaf_81_clk_regs``) of 84.5 ps. With a minimum input
delay of 0, each such input needs about 115 ps of delay, here eight hold
buffers in series::

    339.3 v input external delay, agu_load_addr[14]
    456.8   data arrival time (8 hold buffers, input15524, _24211_)
    454.5   data required time (439.3 clock, 8.0 uncertainty, 7.2 hold)
      2.3   slack (MET)

2 Scan enable
-------------

``scan_en`` drives 2,245 pins: the SE pins of 2,237 scan flops and the
eight tiles' ``scan_en``. It passes through 215 buffers, and a sink lies 12
to 75 buffers from the port. The deepest path, to
``u_control.tile_alloc_rob_tag[9]/SE`` at the north end, runs through 12
hold buffers beside the port, then 53 ``load_slew*`` and 10 ``wire*``
buffers up the spine, each a BUFx6f to BUFx12f that drives about ten SE
pins and the next buffer. The stages that built it:

==============================  =========================  =======  ===================
Stage                           Cells on the scan_en tree  Deepest  Made by
==============================  =========================  =======  ===================
Placement (5_place.odb)         177 load_slew, 26 wire     63       repair_design
Clock tree (6_cts.odb)          9 hold                     72       repair_hold, 10 ps
Global route (7_1_groute.odb)   3 hold                     75       repair_hold, 7 ps
==============================  =========================  =======  ===================

The trunk comes from placement. ``buffer_ports`` passes over ``scan_en``,
which the functional constraints hold at 0, and the case is lifted only
afterwards, so that repair_design meets one net of 2,245 pins spread over
430 um. It repairs fanout and slew along the net's Steiner tree, and on a
tree that is a single trunk up the spine each buffer takes the nearby pins
and hands the rest on.

The hold buffers come from the hold check at the south band's S0 registers
against a minimum input delay of 0. At FF, ``u_search.g_store_pins[1]``
registers are clocked at 436.9 ps, 97.6 ps after the budget's reference
register, so their SE pins need about 114 ps of delay. Hold repair placed
it on the port's own net, ahead of every sink::

    339.3 v input external delay, scan_en
    465.7   data arrival time (11 hold buffers, load_slew16678)
    453.4   data required time (436.9 clock, 8.0 uncertainty, 8.5 hold)
     12.3   slack (MET), u_search.g_store_pins[1].addr[13]/SE

The north end is reached 1,696 ps after the clock edge at FF (1,282 ps of
hold slack). Sign-off never times ``scan_en``: it is held at 0 in
``func`` and at 1 in ``shift``.

A tree built ahead of repair_design, not yet in the flow, was tried on ``5_place.odb`` with the placement's 203
``scan_en`` buffers removed. It gave 30 leaf buffers (BUFx6f, one per
30 um square of SE pins), 4 branch buffers (BUFx12f, one per 110 um square)
and a port buffer, and repair_design added repeaters on the branch wires.
The deepest sink was then 7 buffers from the port, with hold at FF met by
75 ps on placement parasitics and ideal clocks. With the tree below the
port buffer kept from repair (``set_dont_touch``, 55 nets) and 80 ps more
hold asked for, hold repair put 11 buffers on the port net and none in the
tree (depth 18). The tree was not taken through the clock tree, routing or
shift timing.

3 Clock slew at TT
------------------

Sign-off reports 11 register clock pins over 60 ps at TT. They hang on two
leaf nets that the clock tree builder drew long. The driver's own output
slew is 40 to 43 ps, and the wire adds the rest.

=========================  ======  =====  ============  ======================  =======  ==========
Leaf net                   Driver  Flops  Spread (um)   Wire (um)               Wire C   Worst slew
=========================  ======  =====  ============  ======================  =======  ==========
clknet_leaf_25_clk_regs    BUFx8   24     14 by 68      102, on M2 and M3       20.0 fF  76.2 ps
clknet_leaf_49_clk_regs    BUFx8   8      0.7 by 123    131, of which 121 M3    23.4 fF  71.6 ps
=========================  ======  =====  ============  ======================  =======  ==========

Three ``u_search.load_ahead_s2`` registers are on the first, four
``u_search.viol_rob_tag`` registers (y 218 to 225 um) and four registers
north of them (y 332 to 341 um) on the second, with the dummy load
``clkload16`` (INVx11) at the buffer. Both nets are routed on M2 and M3 although the
flow asks for M4 and up on clock nets; why was not examined. The tiles' own
clock pins see 161 to 169 ps at TT from ``clknet_1_0_1_clk`` and
``clknet_1_1_1_clk`` (BUFx12f driving four tiles over up to 260 um), which
the sign-off count of register pins leaves out.
