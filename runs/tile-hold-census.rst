Hold-buffer census of the tile by script
========================================

The census of run top-hold-census was taken by hand. ``make census``
(``scripts/hold_census.tcl``) now takes it on one database of either level
from ``6_cts.odb`` on, and its report states the rule of each class. Each
hold buffer takes the first class whose rule holds: the ``scan_en`` tree,
then a scan hop (every sink through repeaters is a scan input), then an
input port path (a fan-in of input ports alone), then other. The census
stops with an error on whatever it cannot read or classify.

It was run on the tile's ``6_cts.odb``, ``7_1_groute.odb`` and
``6_final.odb`` of the build of 23 December, with the synthesized count
read from that build's ``reports/synth_cells.txt`` (21,947). Each stage took
under 2 s. The final database gave::

    hold_buffers         56
    hold_buffer_area     4.1 um2
    cells                23227 (placed, no fill, decap, tap or tile)
    dummy_clock_loads    142
    scan_en_depth        22 buffers, to g_load_entry\[4\].u_entry/addr\[7\]$_DFF_P_/SE

The figures of each stage are listed below.

===========  ========  ========  ==========  =======  =====  ===========  ======  ======  =======
Stage        Hold      Scan hop  Input port  scan_en  Other  Hold area    Cells   Dummy   scan_en
             buffers             paths                       (um2)                loads   depth
===========  ========  ========  ==========  =======  =====  ===========  ======  ======  =======
6_cts        18        18        0           0        0      1.3          23,181  142     22
7_1_groute   18        18        0           0        0      1.3          23,186  142     22
6_final      56        22        30          0        4      4.1          23,227  142     22
===========  ========  ========  ==========  =======  =====  ===========  ======  ======  =======

Every hold buffer is a BUFx2 (LVT). The cells, hold buffers and dummy loads
agree with the stages' own summaries (``groute_summary.txt`` 23,186 and 18,
``final_summary.txt`` 23,227, 56 and 142). The ``scan_en`` tree is the same
at every stage, 230 buffers over 2,787 flop SE pins and 21 clock gate SE
pins, and no hold buffer is on it. The clock tree stage put in 18 hold
buffers and the ECO 38 (``eco_summary.txt``). The tile of run
top-hold-census had 2,501, of which 1,435 were on input port paths.

The four of class other are ECO buffers ahead of the AO21 gates that feed
``g_store_input[1]`` registers (``addr[12]``, ``addr[16]``, ``addr[36]`` and
``mask[6]``). Each gate's fan-in holds an input port and, through a NOR2,
the register's own QN, so it is not ports alone, and the report lists them
as mixed logic.

The census was shown to stop on bad inputs in ``tests/cases/check_scripts.sh``:
a missing database, a tile without ``scan_en`` and a hold buffer behind a gate
with an open input each end with exit 1 and their message. The top's rules
(tile ``scan_in`` and ``scan_en`` pins, tile outputs) have not been run on a
top database, since none of this build existed when the census was run.
