Hand-off views written and read back
====================================

The hand-off views were written from the signed-off databases of run
top-signoff-eco (the top after the threshold-swap ECO) and of the tile that
it is built on (run tile-signoff-record), and each view was read back once
by the tool that will use it.

Views
-----

``make views`` copied both GDS files, the flow's own netlists and
parasitics, and the SDC files of ``constraints/`` as they stand. Those SDC
files source the sign-off installation's ``sdc.tcl`` and pick the register
that their port budgets refer to when they are read, so they are no
hand-off file. In openroad its ``at_mean_arrival`` leaves the tiles out of
that pick. In plain sta it cannot tell them from registers (2,253 register
clock pins, 8 of them the tiles' ``clk``), so on the top's netlist with the
tile as its Liberty view the functional SDC picked
``u_control.tile_alloc_bank[2]`` where the flow's final stage picks
``u_search.load_ahead_s2[46]``, and hold at FF read -0.60 ps instead of
+0.35 ps. scripts/flat_timing.tcl reads the project's SDC in sta as well.
The top's abstract and models had not been written in the main build.

``make views`` now builds both levels to GDS, the top's views and the new
``handoff-sdc`` stage, which reads each mode's SDC on the routed database
with its extraction at SS and FF, as the final stage does, and writes it
back with ``write_sdc``. ``views-files`` then fills ``build/views`` from
files alone, and takes the netlists and parasitics of both levels from the
sign-off run only when its report lists the hashes of the databases in
``build/``.

============  ===============================================  ====================================================
View          Before                                           Now
============  ===============================================  ====================================================
GDS           both levels' ``6_final.gds``                     ``lsq_top.gds``, the tiles merged in
LEF           top abstract, not yet written                    ``lsq_top.lef``
Liberty       top at SS, TT, FF, not yet written               ``lsq_top_SS.lib``, ``_TT``, ``_FF``
Netlist       flow's ``6_final.v`` of each level               sign-off's netlist of each level, no fill or taps
SPEF          flow's ``6_final.spef`` of each level            sign-off's extraction of each level, its names
SDC           copies of ``constraints/``                       ``lsq_top_func.sdc`` and ``lsq_top_shift.sdc``,
                                                               every budget naming its reference register
============  ===============================================  ====================================================

The databases in this worktree were copied from the main build with
``cp -a``, but their stamps had been written by other checkouts: ``make
LEVEL=lsq_tile gds`` would have rerun the tile from synthesis and the top
from its floorplan. ``make views`` was therefore not run as a whole. Its
steps that read only files were run directly, the first two with three
threads in place of the views' fixed four::

    make LEVEL=lsq_top VIEWS_RUN="... -threads 3" views         259 s
    make LEVEL=lsq_top VIEWS_RUN="... -threads 3" handoff-sdc   184 s
    make views-files                                            5 s

    view                       lsq_top_SS.lib
    min_clock_tree_path        243.9 to 259.0 ps
    max_clock_tree_path        271.4 to 576.2 ps
    max_transition             298.0 to 319.9 ps on 573 pins
    max_capacitance            91.3 to 92.1 fF on 386 pins

Read-back
---------

``make views-check FLAT_THREADS=3`` runs ``scripts/views_readback.py``, in
9 min 35 s on three threads::

    views_readback: files    PASS 11 files in build/views
    views_readback: lef      PASS lsq_top BLOCK 150.444 by 430.380 um, 961 pins as in the database
                             (M4 4, M5 476, M6 3, M7 476, M9 2)
    views_readback: pins     PASS 959 signal ports in the netlist, abstract and the three models;
                             lsq_tile netlist 994 ports
    views_readback: gds      FAIL against build/lsq_tile/6_final.gds: 111 cells of the tile with every
                             shape twice, such as AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L ...
    views_readback: sdc      PASS both modes read without an unmatched object and write back line for
                             line as handed off; func setup +0.68 ps at SS, hold +0.35 ps at FF, ...
    views_readback: liberty  PASS TT read, 959 ports timed, not compared; SS 1914 checks, model less
                             flat at most +34.5 ps (hold at dc_store_valid), optimism left unexplained
                             at most +2.9 ps (setup at scan_in[0]); FF 1914 checks, ... +19.0 ps (hold
                             at disp_ready), ... +2.4 ps (setup at scan_in[0])
    views_readback: FAIL in gds, report build/checks/views/readback.rpt

The abstract was read after the tech LEF alone into an empty OpenROAD
design, and its macro, size, pins, directions and pin layers equal those of
``6_final.odb``. The GDS has the one top cell ``lsq_top`` with eight
``lsq_tile`` instances, and its outline is the die.

The GDS read-back fails. Every cell that the top shares with the tile (the
kit's cells and the router's vias, 111 of the tile's 113 cells) holds each
shape twice. ``flow/scripts/stream.py`` read the tile's GDS into the top's
layout, whose kit cells and vias were already filled, and KLayout adds the
shapes of a cell read again to the cell of that name. The stream now reads
the tile's file with ``SkipNewCell`` and marks the empty tile cell as a
ghost cell, so that only the tile cell is filled from it. Streamed again
from the same ``6_final.def``, the top's GDS passes::

    views_readback: gds      PASS top cell lsq_top 150.444 by 430.380 um (as the database's die), 8 lsq_tile instances, 113 cells of the tile equal to build/lsq_tile/6_final.gds, 163 cells in all

A cell-by-cell comparison in a scratch script found the same 163 cells,
the same placements and the same set of shapes in every cell, and the
signed-off GDS differs from the new one only in the 111 cells whose shapes
it repeats. The signed-off GDS stays in ``build/views`` until a top
streamed by the mended script is signed off, so ``make views-check`` fails
and the miss is listed among the README's known weaknesses.

The SDC files were read in OpenSTA on the hand-off netlist and SPEF of the
top with the tile's Liberty views, and each wrote back line for line as
handed off. Each names one reference register a clock for every corner
(``u_search.load_ahead_s2[46]`` for ``clk``), where sign-off, one corner a
session, takes the one nearest the mean at that corner
(``u_control.u_drain.store_addr[41]`` at SS in its reports). The figures
differ from sign-off's by less than 0.5 ps:

======  ======  ==========  ========  ========  ========
Mode    Corner  Setup WNS   Sign-off  Hold WNS  Sign-off
======  ======  ==========  ========  ========  ========
func    SS      +0.68       +0.53     +8.88     +8.47
func    FF      +164.73     +164.25   +0.35     +0.24
shift   SS      +409.30     +409.30   +8.88     +8.47
shift   FF      +773.86     +773.86   +0.35     +0.24
======  ======  ==========  ========  ========  ========

Timing model against flat timing
--------------------------------

Each model was read into OpenSTA in a wrapper netlist of its ports. The
flat side is the hand-off netlists of both levels with the top's SPEF and
the tile's on each of the eight instances (230,122 cells, 1,279 unannotated
drivers, none with a load). Both sides take the same port constraints,
made from the functional hand-off SDC: its clocks, mode and 4 fF loads,
each port's budget set to zero against its clock, and no derate,
uncertainty or driver. ``write_timing_model`` sets the derates aside while
it writes the arcs, and the level above applies its own. A port's slack
then differs between the sides by exactly the difference of its setup or
hold arc, or of its clock-to-output.

The tolerance is what the model leaves out, measured for each port:

- the edge rate at the tile pins, since the tile's view, and so the top's
  model, takes an ideal edge there. The flat netlists are timed again with
  the slew at all 5,288 loads behind the tiles' input pins set to zero,
  and the change is allowed;
- at an output, the earliest clock-to-output. A Liberty arc holds one
  delay, and the model writes the latest, so the level above times hold on
  it. The spread between the latest and earliest flat clock-to-output is
  allowed;
- 5 ps for the rest, the lumped load at a tile pin and the scalar arcs.

The largest gaps at each corner, model slack less flat slack (positive:
the model is optimistic):

=====  ====================  =======================  =======================  ===============================
Check  Ports                 SS                       FF                       Left out
=====  ====================  =======================  =======================  ===============================
setup  inputs outside scan   0.0                      0.0                      nothing
hold   inputs outside scan   0.0                      0.0                      nothing
setup  outputs outside scan  +0.5 (fwd_data[112])     +0.5 (fwd_data[112])     nothing
hold   outputs outside scan  +34.5 (dc_store_valid)   +19.0 (disp_ready)       earliest output
setup  ``scan_in``           +17.0 (scan_in[2])       +13.4 (scan_in[2])       tile pin edges
hold   ``scan_in``           -18.6 (scan_in[3])       -13.3 (scan_in[3])       tile pin edges
setup  ``scan_out``          +6.4 (scan_out[3])       +4.1 (scan_out[1])       tile pin edges
hold   ``scan_out``          +26.3 (scan_out[5])      +14.5 (scan_out[2])      earliest output, tile pin edges
=====  ====================  =======================  =======================  ===============================

Outside the scan ports no gap exceeds 0.5 ps apart from output hold, and
ideal edges at the tile pins change none of them, so those paths stay in
the spine. The scan ports cross the tiles, and the edge rates at the tile
pins explain all but 2.9 ps of their gap at SS and 2.4 ps at FF. The gap
that matters is hold at the outputs: the model reads it up to 34.5 ps at SS
and 19.0 ps at FF more optimistic than flat timing. Hold at the block's
outputs must be timed flat at the level above or given that margin.

The Liberty check was seen to fail once, on a copy of the views whose SS
model had the rising setup arc of ``agu_load_addr[0]`` raised by 40 ps::

    views_readback: liberty  FAIL 1 port checks beyond tolerance or one-sided, such as SS agu_load_addr[0] setup: model 1445.9, flat 1475.9 ps, -29.9 ps beyond 5.0 ps

The SDC check failed on a copy of the functional SDC with one port name
misspelt::

    views_readback: sdc      FAIL .../lsq_top_func.sdc: Warning 366: lsq_top_func.sdc line 16, port 'agu_load_adr[0]' not found.

The other parts fail on the three bad inputs added to
``tests/cases/check_scripts.sh``, an abstract cut off in a pin, a layout
with seven tiles and a folder without views. The script passes 19 of 19.

Not checked
-----------

The TT model was read and timed but not compared, since flat timing runs
at SS and FF. The models are written in the functional mode alone, so
shift has no model to compare. The clock ports' insertion arcs were not
compared with the flat clock latencies. The abstract's pin shapes and
obstructions were not compared with the database beyond their layers, and
the GDS was compared with the tile's GDS and the die, not with the DEF.
The netlists were linked and timed, not compared with the databases, and
the SPEF was read and its annotation counted, not extracted again. The
mended stream's GDS is not signed off.
