Top synthesis with the tile as a black box
==========================================

The top is synthesized with ``SYNTH_BLACKBOXES = lsq_tile``, so that the
eight tiles enter its netlist as instances of the hardened block. The first
floorplan run could not read that netlist::

    [ERROR STA-0171] build/lsq_top/1_synth.v line 129680, syntax error

The slang front end had left the generate loop variables of ``lsq_top`` as
parameters on each tile instance (``lsq_tile #(.j(...), .p(...), .s(...))
u_tile0``), which OpenSTA's Verilog reader does not accept. A black box
takes no parameters, so ``flow/scripts/synth.sh`` now drops the parameter
list from the instances of every black box before the netlist is copied to
``build/lsq_top/1_synth.v``. The floorplan then read the netlist and found
all eight tiles.

=========================  ================  ================
Figure                     Before            After
=========================  ================  ================
Floorplan stage            failed, STA-0171  passed
Spine cells (synthesis)    18,413            18,413
Spine flops                2,020             2,020
Tile instances             8                 8
=========================  ================  ================

The synthesis figures are from LVT-only mapping (see run tile-synth-vt)
on the RTL of the first full top, with a file list that named every module;
the spine is 1.5 times the planned 12,000 cells.
