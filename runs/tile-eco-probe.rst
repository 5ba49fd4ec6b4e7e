Tile hold and slew ECO on the routed database, probe
====================================================

``flow/scripts/eco.tcl`` was tried on a copy of the routed tile
(7_2_route.odb of run tile-signoff), outside the make chain, with three
threads::

    ECO_HOLD_MARGIN=10 make LEVEL=lsq_tile NUM_CORES=3 BUILD=<scratch> run-script SCRIPT=flow/scripts/eco.tcl

It extracts the routed tile, times it at SS and FF in one session, repairs
slew with ``repair_design``, puts buffers in front of register pins that
miss hold by the margin, legalises only the new cells, destroys the wires
of their nets and routes again from an incremental global route.

The first try, with a 10 ps margin, found 1,022 pins, most of them input
port registers such as ``g_load_input[0].addr[1]`` at -12.3 ps of hold at
FF. Sign-off read the same endpoint at +2.0 ps (its sta.tsv for func/FF),
and the flow read -12.3 ps in a session with the fast corner alone too. The
port budget counts from the register nearest the mean clock arrival, and
the flow's extraction picks another register (``alloc_offset_s1[0]``) than
sign-off's (``g_store_entry[3].u_entry/data[16]``). The try was stopped, and
paths that start at an input port are now left out of the ECO.

The second try, with a 5 ps margin, found 93 register pins and added 97
buffers, and repair_design 2 more for 2 slew violations; 194 nets lost their
wires. The detailed router then reported 1,394,957 markers after its first
pass over the whole tile (15 minutes), printed 35 lines of
``Error2: bp.y() >= ep.y()`` and stopped with a segmentation fault. No ECO
database was written.

The ECO is therefore not part of the flow. The tile's hold misses (-8.0 ps,
18 scan hops) and slew misses (7 pins) stay open in signoff/pending. Not
tried yet: destroying every wire and routing again from the kept guides.
