Setup ECO on the routed top
===========================

The rebuilt top (run top-spine-rebuild) read setup -50.2 ps at SS on its
extraction and at sign-off (run top-signoff-rebuild), on 42 endpoints of
the cross-bank pick's forward data. Two ECOs were tried on a copy of its
routed database (7_2_route.odb), each with the SPEF extracted in a session
of its own (flow/scripts/extract.tcl).

First try: resizing and buffering
---------------------------------

flow/scripts/eco.tcl with a setup step added ahead of its hold step
(``repair_timing -setup -skip_buffering -skip_gate_cloning``) mended the
estimate from -50.2 ps to +0.2 ps with 5 upsized cells, 15 threshold
swaps and 3 pin swaps, split 2 slew nets and added 3 hold buffers. It then
routed 88 nets again (0 markers). The extraction of the result read
-54.9 ps, on ``u_tile3/fwd_young[1]`` to ``u_search.fwd_data[98]``, where a
BUFx10 net now had 93.5 ps of wire delay and 282.6 ps of slew. The
incremental global route of the ECO does not choose layers by resistance,
so the rerouted nets lost the upper layers that the stage had given them.
This try was dropped, and the setup step is not in eco.tcl.

Second try: threshold swaps only
--------------------------------

A threshold swap keeps the footprint and pins, so no wire has to change.
flow/lsq_top/eco_setup.tcl finds the swaps with
``repair_timing -setup -sequence "vt_swap"``, and flow/lsq_top/eco_apply.tcl
applies them to the routed database in a session of its own::

    make LEVEL=lsq_top NUM_CORES=12 run-script SCRIPT=flow/scripts/extract.tcl
    make LEVEL=lsq_top NUM_CORES=12 run-script SCRIPT=flow/lsq_top/eco_setup.tcl
    make LEVEL=lsq_top NUM_CORES=12 run-script SCRIPT=flow/lsq_top/eco_apply.tcl
    make LEVEL=lsq_top NUM_CORES=12 ROUTED_ECO=1 run-script SCRIPT=flow/scripts/final.tcl
    make LEVEL=lsq_top NUM_CORES=12 ROUTED_ECO=1 run-script OPENROAD_RUN="$PYTHON_EXE" SCRIPT=flow/scripts/stream.py

The split is needed twice over. Swapping a cell in a session that holds
global routes, without an incremental route open, crashed in
``grt::GlobalRouter::addDirtyNet`` (signal 11). With the incremental route
open, the end of it left the swapped cells' nets without their detailed
wires, and final.tcl stopped on "the design has unrouted nets". The swaps
were first found and applied by scratch versions of the two scripts; the
committed eco_setup.tcl was run again on the same database and gave the
same 22 swaps::

    setup_before           -50.2 ps
    setup_after            0.7 ps
    swaps                  22

All 22 are LVT cells swapped to their SLVT twins (INVx1, AND2x2, AO32x2
and the like on the pick's select and merge). The final stage then read
the ECO database (``ROUTED_ECO=1``), with the detailed router's marker
report of the route stage, since the wires are the route stage's::

    setup_wns_slow         0.7 ps
    hold_wns_slow          8.9 ps
    setup_wns_fast         164.7 ps
    hold_wns_fast          0.4 ps

The ECO is not yet a stage of the make chain for the top: the top's
stamps predate the merge of the tile's ECO stage, and ``make`` would have
rebuilt the top from its floorplan. The top's slew misses (42 pins) need
buffers, and so a route, which this ECO avoids.
