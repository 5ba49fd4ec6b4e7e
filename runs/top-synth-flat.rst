Top synthesis, hierarchical against flat
========================================

The first top placement stopped at its constraint check, before global
placement::

    Error: place.tcl, 8 15 unconstrained endpoints, such as
    {u_control/u_drain/g_commit_next[1].u_next/_174_/Y} ...
    u_control/u_load_queue/_1597_/Y ...

Each named pin is the output of a gate that drives nothing. Hierarchical
synthesis keeps every output of a kept module, so logic behind outputs that
the parent leaves unconnected (here in the commit and queue advance units)
stayed in the netlist and ended in dangling pins. The top is now synthesized
flat (``SYNTH_HIERARCHICAL = 0``), which removes that logic. The tile stays
hierarchical; its netlist had no such pin.

=========================  ==================  ==================
Figure                     Hierarchical        Flat
=========================  ==================  ==================
Spine cells (synthesis)    18,413              15,450
Spine flops                2,020               2,020
Unconstrained endpoints    15                  0
=========================  ==================  ==================

Both syntheses mapped to LVT and used the same RTL. Whether the removed
logic is dead in the RTL itself was not examined; the RTL's owners may want
to look at the unused outputs of the advance units.
