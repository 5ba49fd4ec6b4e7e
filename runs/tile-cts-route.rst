Tile clock tree, routing and GDS, first run
===========================================

The placed bank tile was taken through the new stages ``cts``, ``route``
and ``final`` (``make LEVEL=lsq_tile NUM_CORES=6 -o place route``, then
``final``), on the ``build/lsq_tile/5_place.odb`` of the run in
``tile-place.rst`` (22,433 cells, setup WNS +19.8 ps with ideal clocks).
Both SS and FF are loaded in every stage: setup is repaired at SS and hold at
FF, and the port budgets are read again from the SDC once the tree is built.

Clock gates and the enable check
--------------------------------

The first tree, with the RTL's ``ICGx1_ASAP7_75t_R`` gates, missed the clock
gating check of the search input gates, whose enables come straight from
``load_valid`` and ``store_valid``::

    g_load_input[1].u_gate/u_icg/ENA   WNS -105.2 ps before repair
    ICGx1_ASAP7_75t_R   library setup time   -66.8 ps
    g_store_input[0].u_gate/u_icg/ENA  -80.7 ps after repair_timing

Every gate is now swapped for ``ICGx4_ASAP7_75t_L`` ahead of the tree, which
took the check to -63.0 ps before repair and -30.2 ps after it. The rest of
that miss is structural: an input gate's clock pin is about 100 ps ahead of
the registers' mean arrival, against which the port delay of 941 ps counts.

Gate and buffer spread
----------------------

Global placement had put the twenty entry gates in the north quarter of the
tile, while each entry's registers run its full height. The tree builder
then moves each gate to the middle of its registers, so that all twenty
ended within 22 by 20 um of the tile's centre. The same tree was built with
and without moving the gates beforehand (464 tree cells, at most 19 in a
5.4 um square in both). The gates are now set out on a 4 by 5 grid over the
entry registers and held there (FIRM) while the tree is built. The
most-populated squares are then no longer the gates but the latency
balancing chains: 11 of the 32 ``BUFx12f`` delay buffers stand in the
square at the clock entry (x 0 to 5.4, y 54 to 59 um), and five with the
bank gate and the root buffers in the square at x 21.6 to 27, y 48.6 to 54.

=====================================  ==============  ==============
Tree cells per 5.4 um square           Gates free      Gates on grid
=====================================  ==============  ==============
Tree cells (gates, clock and delay)    464             458
Squares holding a tree cell            110 of 190      120 of 190
Most in one square                     19              19
Entry gates, extent                    22 x 20 um      31 x 76 um
=====================================  ==============  ==============

The first column is from a tree-only session without repair, the second from
the stage's database (``6_cts.odb``).

Port paths after the tree
-------------------------

Hold at FF needed buffers on most port inputs and on scan shift paths
between entries on different gates, and each ``BUFx2`` hold buffer adds
about 36 ps at SS. The port budgets are measured from the mean arrival over
the registers, 288 ps at SS and 172 ps at FF in run B. The 5% derates on
that latency are not removed by reconvergence, so the tile's 235 ps share of
an input path loses about 29 ps at SS, and the hold check about 17 ps at
FF. The worst setup path after the stage is an input with five hold
buffers::

                          941.0 1286.4 ^ input external delay
         1    3.1   28.6   12.5 1299.0 ^ store_commit_index[21] (in)
         1    5.0   35.5   36.2 1335.2 ^ hold5562/Y (BUFx2_ASAP7_75t_L)
         1    4.3   31.3   36.2 1373.9 ^ hold3714/Y (BUFx2_ASAP7_75t_L)
         1    5.3   37.6   37.8 1413.5 ^ hold5563/Y (BUFx2_ASAP7_75t_L)
         1    5.4   38.0   39.5 1455.8 ^ input2222/Y (BUFx2_ASAP7_75t_L)
         1    1.2   13.6   28.2 1486.9 ^ hold5564/Y (BUFx2_ASAP7_75t_L)
         1    3.2   24.1   27.7 1514.8 ^ hold3715/Y (BUFx2_ASAP7_75t_L)
                               -96.4   slack (VIOLATED)

The stages compared below differ in the settings listed, and all ran on the
same placement.

=====================================  ========  ========  ========  ========  ========
Clock tree stage                       A         B         C         D         E
=====================================  ========  ========  ========  ========  ========
Clock gate                             ICGx1 R   ICGx4 L   ICGx4 L   ICGx4 L   ICGx4 L
Entry gates                            free      free      free      grid      grid
Sink clusters (size, diameter)         16, 20    16, 20    24, 30    24, 30    24, 30
Hold margin                            10 ps     10 ps     0         5 ps      5 ps
Setup repaired again after hold        no        no        yes       yes       yes
Legalized before that repair           no        no        no        no        yes
Hold buffers                           3,503     3,763     2,106     3,625     3,123
Setup WNS at SS                        -80.7     -90.5     -57.3     -96.4     -30.5
Setup TNS at SS                        -7,965    -10,422   -1,058    -14,026   -182
Hold WNS at FF                         -3.7      +8.3      -1.5      +2.2      +1.8
Hold WNS at SS                         +7.7      +26.7     +9.0      +17.0     +17.0
=====================================  ========  ========  ========  ========  ========

D ended with 26,706 cells and 3,558.1 um2 of cell area, and E with 26,147
cells and 3,531.9 um2, both without taps and fill. Times are in ps, with
placement parasitics. B and D are the stage as run by
make with the scripts of their time, and the routed tile below comes from D.
A, C and E ran in separate sessions. C differs from D in the free gates and
the zero hold margin, and which of the two cost D its 1,500 more hold
buffers was not separated.

Much of D's setup miss came from legalizing the hold buffers. Its last
``repair_timing -setup`` ended at -30.2 ps, on the gating check, and the
legalization after it moved cells by 42,818 um in total (28.9 um at most)
and raised the HPWL by 22%::

    total displacement      42818.4 u
    max displacement           28.9 u
    delta HPWL                   22 %

The stage then reported -96.4 ps. E legalizes after the hold repair,
repairs setup on the legalized placement (it removed 610 buffers and resized
810 cells) and repairs hold once more (47 buffers). Its remaining misses are
the four input gates' enable checks (-30.5 to -16.9 ps) and input paths of
up to -8.1 ps. The present ``cts.tcl`` is E, which has not yet been routed.

Global routing
--------------

The routing stage did not get past global routing. Its first run, with
timing-driven maze routing, was still in its 30th extra congestion
iteration after 22 minutes and was stopped::

    [INFO GRT-0102] Start extra iteration 30/50

The second, with timing-driven routing off and the overflow allowed through
to the detailed router, disabled the tree's non-default rules one clock net
at a time and ran further iterations after each::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_g_store_input\[0\].store_clk

The stage was still in global routing after 21 minutes, with five rules
dropped, and was stopped. A separate session on the same ``6_cts.odb``, with
the non-default rules of all 81 clock nets removed first and five
iterations, finished in 40 s and shows the overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              113612         78948           69.49%             8 /  1 / 3000
    M3              166234        133553           80.34%             0 /  6 / 1315
    M4              126663         81180           64.09%             8 /  1 / 2563
    M5              122800         84294           68.64%             0 /  5 / 944
    M6               77520         31016           40.01%             5 /  0 / 552
    Total           606829        408991           67.40%            21 / 13 / 8374

The overflow lies almost entirely in the west 16.2 um of the tile, beside
the pins, in two bands: y 0 to 32 um, where the load search inputs enter,
and y 65 to 97 um, where the store inputs and data enter. The table below
sums the overflow of the congestion report's cells in 5.4 um columns (the
report's cells add up to 8,209).

===================  ======  ======  ======  ======  ========
Column (x, um)       0-5.4   5.4-11  11-16   16-22   22-49
===================  ======  ======  ======  ======  ========
Overflow             1,182   4,689   2,267   71      0
===================  ======  ======  ======  ======  ========

The east two thirds of the tile have no overflow. The port registers
(50 to 60 flops in each 5.4 um square of the west column), their hold
buffers and the 994 pins share this strip. The same global routing on the
placed tile and on the tree of stage E, listed below, shows that the tree
and its hold buffers brought the overflow.

=====================================  ==========  ==========  ==========
Global routing, 5 iterations           Placed      Tree D      Tree E
=====================================  ==========  ==========  ==========
Usage                                  51.1%       67.4%       65.4%
Overflow                               0           8,374       2,910
Overflow west of x = 16.2 um           0           8,138       2,803
Overflow in the report's cells         0           8,209       2,807
Wire length                            226,944 um  294,714 um  286,259 um
=====================================  ==========  ==========  ==========

Fewer hold buffers on the port paths, or more room for them beside the
west edge, is the next thing to try.

Not run
-------

Detailed routing, antenna check, fill, the final extraction and the GDS
were not reached on the tile, so ``6_final.odb`` and ``6_final.gds`` do not
exist, and the sign-off command was not run on a routed tile. ``final.tcl``
was run once on the unrouted ``6_cts.odb`` (with the routing and antenna
checks left out) to check the script, and ``stream.py`` once on a DEF of the
placed tile, which gave a GDS of 68 cells with the kit's layouts as
instances. The present ``route.tcl`` was started in a separate session on
the tree of stage E. Global routing took 30 iterations and left 2,905 of
overflow at 70.0% usage, ``repair_design`` added 69 buffers on 40 nets for
slew, and the session was stopped in the first incremental reroute, 19.5
minutes in. Neither E nor that script has been run through by make.

``signoff run signoff/lsq_tile.toml --early build/lsq_tile/6_cts.odb`` on
tree D gave SIGNOFF PARTIAL, with lock, placement (taps, 26,706 cells),
exceptions (3), constrained (19) and sdc (20) passed, with ideal clocks and
no parasitics.
