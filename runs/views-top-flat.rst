The top's models written flat
=============================

Run views-top-early left ``make views-check`` failing on 10 scan port
checks of the top's models, up to +8.4 ps optimistic on ``scan_out`` setup
at SS, because the top's models were written on the tiles' Liberty views,
which take an ideal edge at every tile pin. This run writes the top's late
and early models from the top's netlist and the tile's, linked as one
design, and reads them back.

Change
------

- ``flow/scripts/abstract.tcl`` still extracts the routed level and writes
  its netlist, abstract and port limits. At a level with tiles it writes
  the limits to a file and leaves the Liberty model to the next session.
- ``flow/scripts/flat_model.tcl`` (new, run in sta once per corner) links
  the top's netlist with the tile's, reads each level's extraction (the
  tile's on every instance), the functional constraints as the views take
  them, and writes the model with ``write_timing_model``, then adds the
  port limits (``flow/scripts/view_lib.tcl``, the procedures moved out of
  ``abstract.tcl``).
- ``flow/scripts/early_model.tcl`` reads the same flat design at a level
  with tiles, and then holds the model's min insertion arcs equal to the
  measured ones too.
- ``flow/scripts/flat_open.tcl`` (new) holds the flat reading for both.

Faults found on the way
-----------------------

- ``open.tcl`` calls ``set_thread_count``, which sta lacks; the flat
  scripts define an empty one, since sta takes ``-threads``.
- The first flat models read every output 11.5 ps late at SS and 5.5 ps at
  FF (setup pessimistic, hold optimistic by as much, 772 failed checks).
  The parasitics had been read before the constraints, and a port load set
  after the parasitics is timed wrongly until they are read again (as
  'signoff help timing' warns): the SDC's 4 fF stayed on every output
  beside the table's own load index. The SDC and ``set_load 0`` on the
  outputs now come before the parasitics. The spine's output arcs then
  equal those of the models written on the tiles' views to 0.01 ps
  (``dc_store_valid`` 901.27 ps at 1.44 fF, SS).

Result
------

On the routed top of run top-port-window (its third sign-off's build,
commit 5fcd425's flow), in a scratch checkout that held the top's database
and the tile's views: ``abstract.tcl``, ``flat_model.tcl`` and
``early_model.tcl`` at each corner (each flat session about 3 to 3.5
minutes), the six models copied into that build's hand-off folder, then
``make views-check``::

    views_readback: liberty  PASS TT read, 959 ports timed, not compared; SS 1914 checks, model less flat at most +0.3 ps on setup (fwd_data[102]), +0.0 ps on hold (disp_store[1]); FF 1914 checks, model less flat at most +0.3 ps on setup (fwd_data[102]), +0.0 ps on hold (agu_load_addr[114])

The files, LEF, pins and SDC steps passed. The GDS step failed, on the
scratch folder alone: it held no tile GDS to compare the merged top with.

The clock insertion arcs now count every register of the block. From the
early model's report, rising edge, ps:

======  ================  ==================  ====================  ======================
Corner  ``clk`` arcs      ``ring_clk`` arcs   ``clk`` registers,    ``clk`` registers,
                                              0.95 and 1.05         ``BUFx2`` on the pin
======  ================  ==================  ====================  ======================
SS      503.3 to 613.6    253.3 to 267.0      478.2 to 644.3        514.5 to 686.2
TT      385.9 to 469.6    202.7 to 213.4      366.6 to 493.0        388.6 to 518.2
FF      319.7 to 390.9    174.9 to 183.9      303.7 to 410.5        318.3 to 427.3
======  ================  ==================  ====================  ======================

The arcs written on the tiles' views ran from 164.9 ps at FF, a tile's
clock pin; the early script held every arc equal to the measured clock
pins to 0.1 ps.

Not done here
-------------

- The views of the release build are made by ``make views`` after its
  sign-off; the figures above are of run top-port-window's top.
- The integration notes' sections 3 to 7 were not recomputed.
