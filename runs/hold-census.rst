Hold-buffer census of both levels by script
===========================================

The census of run top-hold-census was taken by hand. ``make census``
(``scripts/hold_census.tcl``) now takes it on one database of either level
from ``6_cts.odb`` on, and its report states the rule of each class. Each
hold buffer takes the first class whose rule holds: the ``scan_en`` tree,
then a scan hop (every sink through repeaters is a scan input), then an
input port path, then other. The path through a buffer is walked back
through repeaters and through gates whose fan-in is input ports and ties
alone. It is an input port path when it starts at a port, or at a gate with
an input fed in that way. The census stops with an error on whatever it
cannot read or classify.

It was run on the tile's ``6_cts.odb``, ``7_1_groute.odb`` and
``6_final.odb`` and on the top's ``6_cts.odb`` and ``7_1_groute.odb`` of the
build of 23 December, with the synthesized counts read from that build's
``reports/synth_cells.txt`` (tile 21,947, top 15,678). Each database took
under 6 s. The top's clock tree database gave::

    hold_buffers         3889
    hold_buffer_area     283.5 um2
    cells                24853 (placed, no fill, decap, tap or tile)
    tile_instances       8
    dummy_clock_loads    25
    scan_en_sinks        2245 (2237 flop SE, 0 clock gate SE, 8 tile scan_en)
    scan_en_depth        10 buffers, to u_ring.ring_register\[4\]$_SDFFE_PN0P_/SE

The figures of each database are listed below.

===================  ========  ========  ==========  =======  =====  ===========  ======  ======  =======
Database             Hold      Scan hop  Input port  scan_en  Other  Hold area    Cells   Dummy   scan_en
                     buffers             paths                       (um2)                loads   depth
===================  ========  ========  ==========  =======  =====  ===========  ======  ======  =======
lsq_tile 6_cts       18        18        0           0        0      1.3          23,181  142     22
lsq_tile 7_1_groute  18        18        0           0        0      1.3          23,186  142     22
lsq_tile 6_final     56        22        34          0        0      4.1          23,227  142     22
lsq_top 6_cts        3,889     164       3,718       4        3      283.5        24,853  25      10
lsq_top 7_1_groute   3,900     175       3,718       4        3      284.3        24,872  25      10
===================  ========  ========  ==========  =======  =====  ===========  ======  ======  =======

Every hold buffer is a BUFx2 (LVT). The cells, hold buffers and dummy loads
agree with the stages' own summaries (tile ``groute_summary.txt`` 23,186 and
18, ``final_summary.txt`` 23,227, 56 and 142; top ``cts_summary.txt`` 3,889
hold buffers, ``groute_summary.txt`` 3,900). The top's global route summary
counts 24,880 cells, the census's 24,872 and the eight tile instances.
Between the two top databases only the scan hops grow, by 11. The tile's
``scan_en`` tree is the same at every stage, 230 buffers over 2,787 flop SE
pins and 21 clock gate SE pins. The top's has 126 buffers, 4 of them hold
buffers, against 215 buffers and a depth of 75 in run top-hold-census.

Of the top's input port paths, 2,825 start at a port and 891 at a gate with
a port-fed input. In the three of these gates that were read, an AO21 ahead
of an enable register's D pin, the other inputs carry the register's own
QN through a NOR2, so the gate's fan-in is not ports alone. A first version
of the census asked for ports alone and put these 891, and 4 such gates in
the tile's ``6_final``, under other. The top's three of class other start at
two ``u_control.u_resize`` registers and one gate without a port-fed input.

The census was shown to stop on bad inputs in ``tests/cases/check_scripts.sh``:
a missing database, a tile without ``scan_en`` and a hold buffer behind a gate
with an open input each end with exit 1 and their message. The top's
``6_final.odb`` did not exist when the census was run.
