Tile views with limits at the tile's pins
=========================================

Flat timing (run flat-timing) found the worst path into a tile at -93.2 ps
at SS, where the routed top on the tile's views had passed. The load index
broadcast ``place12490`` (BUFx6f) reaches ``u_tile4/load_index[19]`` with
about 1.55 ns of slew. On the views the top saw no fault there, because
``write_timing_model`` puts no ``max_transition`` on the model's input pins
and the model's library has no default. The setup and hold arcs are single
values, so a slow edge at the pin cannot change them either. The top's
repair and its checks were blind to every slow edge at a tile pin.

The views were also written with the SDC's ``BUFx2_ASAP7_75t_R`` driver on
every data input. Only the clock port's driver was left out under
``TIMING_VIEW``. The model writer adds that driver's delay to each arc, and
the top counts its own driver again, so every setup arc was pessimistic and
every hold arc optimistic by 6 to 36 ps at SS.

``flow/scripts/abstract.tcl`` now reads the constraints with every port
driver dropped. After the model is written, it adds a ``max_transition`` to
each input pin, the tightest limit of the pin's loads less the slew that the
tile's own wire adds to an ideal edge, and a ``max_capacitance`` to each
output pin, its driver's limit less the tile's own wire and loads. The input
pin capacitance already held the extracted wire (``bank_enable_in``: 3.93 fF
of wire and 0.63 fF of its BUFx3 input, 4.554 fF in the view), and it is
unchanged. The views were written by::

    make LEVEL=lsq_tile NUM_CORES=2 views

in 168 s, from the routed tile's final database. Each view's
report gives its limits::

    view                       lsq_tile_SS.lib
    max_transition             310.8 to 319.8 ps on 651 pins
    max_capacitance            83.6 to 92.0 fF on 343 pins

The routed top's final database and its SPEF (``6_final.odb`` and
``6_final.spef``, with the setup figures of run top-route-shift) were then
timed at SS in openroad with the SS libraries, the top's functional
SDC, propagated clocks and each view in turn, by a scratch script that is
not kept. Paths into a tile are those through its data inputs, without
``clk``. The pin ``u_tile4/load_index[19]`` is used as the example below.

=======================================  ==========  ============  ===============
Figure at SS                             Old views   New views     Flat timing
=======================================  ==========  ============  ===============
Setup WNS of the top                     -70.4 ps    -70.4 ps      -93.4 ps
Worst setup into a tile                  +60.8 ps    +76.3 ps      -93.2 ps
Worst hold into a tile                   +122.7 ps   +107.4 ps     +99.2 ps
Worst setup out of a tile                -70.4 ps    -70.4 ps      -93.4 ps
Max slew violations                      83          1,762         --
Max slew violations at tile pins         0           1,679         --
Max capacitance violations               0           0             --
``load_index[19]`` capacitance           2.4645 fF   2.4645 fF     --
``load_index[19]`` max_transition        none        318.92 ps     --
``load_index[19]`` setup arc (rise)      -134.2 ps   -149.7 ps     --
``load_index[19]`` hold arc (rise)       164.3 ps    179.1 ps      --
=======================================  ==========  ============  ===============

The worst tile pin on the new views is ``u_tile0/alloc_rob_tag[5]`` at
1,660.9 ps against 318.9 ps, and every tile has between 120 and 389 pins
over its limit. The slack into the tiles on the views is still far from the
flat figure, because the arcs take an ideal edge. It will come closer only
once the top's repair has cleared the slews that the views now report.

At FF the arcs moved less (setup 3.1 to 15.0 ps lower, hold 2.8 to 14.4 ps
higher). The hold margin that the top must meet at the tile inputs has grown
by that much.

The worst path out of a tile is unchanged at -70.4 ps, 23.0 ps better than
flat. Its cause is the clock edge at the tile. The top's tree reaches
``u_tile4/clk`` with 170 ps of slew, and the view's clock-to-output arcs are
written for an ideal edge. In the tile alone at SS, the arrival at
``fwd_hit[1]`` is 388.5 ps with an ideal edge at ``clk`` and 411.0 ps with a
170 ps edge, 22.5 ps later. This is not mended here.

Not checked: the top was neither rebuilt nor repaired on the new views, so
it is not known whether its repair clears the 1,679 pins. The TT and FF
views were not timed at the top, and the top's own views, which the same
script writes, were not written. The error branches of the new limits in
``abstract.tcl`` were not seen to fail.
