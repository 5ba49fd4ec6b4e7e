Early and late timing models for hold
=====================================

The block's Liberty models hold one delay per arc, and
``write_timing_model`` writes the latest. Hold at the block's outputs read
up to 36.0 ps (SS) and 18.6 ps (FF) more optimistic on the model than flat
(run views-clean), and the read-back passed, because it allowed each output
the spread between its latest and earliest flat clock-to-output.

The spread is there at one corner without derates. A kit cell's input pin
has a capacitance range, and min paths take its lower end, so every stage
of the clock tree and of the output path is faster on them. On the routed
tile of main's build at commit dbf5bfd (final database of 15:30 UTC, setup
+1.3 ps and hold +5.0 ps at SS), ``drain_addr[0]`` at SS without derates::

    min  9.41 fF at clk   262.13 ^ drain_addr[0]$_DFF_P_/CLK   362.47 v drain_addr[0] (out)
    max 10.47 fF at clk   276.28 ^ drain_addr[0]$_DFF_P_/CLK   382.35 ^ drain_addr[0] (out)

Fix
---

``flow/scripts/early_model.tcl`` (stage ``early-views``, also run by
``abstract``) writes ``LEVEL_SS_early.lib``, ``_TT_early`` and
``_FF_early`` beside the late views, one corner a session. The session is
set up as ``abstract.tcl`` sets up its own, with the derates at 1 and the
output loads at 0, as ``write_timing_model`` has them while it writes. For
each output, clock edge and transition it takes the earliest and the latest
arrival of the paths that a register launches. The early library is the
late one with each clock-to-output table moved down by the latest less the
earliest arrival, and each input's capacitance set to the load that the min
paths see. Setup and hold checks and the clock tree arcs stay as written,
since the hold checks already come from min paths. The late table read at
the pin's own load must equal the session's latest arrival, and the script
stops otherwise. At a level with tiles the session reads the tiles' early
views with ``read_liberty -min``. The models are read as::

    read_liberty -max lsq_tile_SS.lib
    read_liberty -min lsq_tile_SS_early.lib

``make LEVEL=lsq_tile early-views`` on a copy of that tile, at 4 threads in
135 s::

    view                           lsq_tile_SS_early.lib from lsq_tile_SS.lib
    late tables checked            686 tables, at most -0.00 ps off the latest delay at the pin load (drain_addr[40] cell_rise)
    early input capacitance        653 pins, 0.00 to 2.96 fF less
    early rising_edge              686 tables, 16.8 to 22.3 ps earlier

The early tables are 11.3 to 15.0 ps earlier at TT and 7.9 to 10.7 ps at
FF. ``make LEVEL=lsq_tile views`` on the same copy reported ``inputs
unchanged, kept``, and the eight files of ``build/lsq_tile/views`` kept
their SHA-256 sums, so the top's flow sees the same tile views.

Read-back
---------

``scripts/views_readback.py`` now reads both models of each corner and
fails on any port whose setup or hold slack on the models exceeds flat
slack by more than 2 ps. The allowances for the earliest clock-to-output,
the edges at the tile pins and a 5 ps rest are gone. ``VIEWS_LEVEL=lsq_tile``
checks the tile alone. The tile's folder held the six models, the functional
SDC written by ``make LEVEL=lsq_tile handoff-sdc`` (175 s), the flow's
``6_final.spef`` and a netlist written from ``6_final.odb`` without its
fill, decap and tap cells::

    make views-check VIEWS_LEVEL=lsq_tile VIEWS=.../views_tile FLAT_THREADS=4

    views_readback: liberty  PASS TT read, 994 ports timed, not compared; SS 1986 checks, model less flat
                    at most +1.4 ps on setup (fwd_hit[2]), +0.0 ps on hold (alloc_bank[0]); FF 1986 checks,
                    model less flat at most +1.2 ps on setup (fwd_hit[2]), +0.0 ps on hold (load_addr[68])

The check was seen to fail on the latest-only model, the late library of
each corner read as its early one as well::

    views_readback: liberty  FAIL 686 port checks optimistic by more than 2.0 ps or one-sided, such as
                    SS drain_addr[0] hold: model 390.9, flat 372.3 ps, +18.6 ps optimistic; ...
                    SS ... +21.5 ps on hold (viol_hit[1]); FF ... +10.4 ps on hold (viol_rob_tag[15])

Every one of the tile's 343 outputs failed hold at both corners. The
largest optimism of the models at each corner, model slack less flat slack
in ps:

======  =====  =======  ========================  =====================
Corner  Check  Ports    Latest-only model         Early and late models
======  =====  =======  ========================  =====================
SS      setup  inputs   +0.0                      +0.0
SS      hold   inputs   +0.0                      +0.0
SS      setup  outputs  +1.4 (fwd_hit[2])         +1.4 (fwd_hit[2])
SS      hold   outputs  +21.5 (viol_hit[1])       -0.1 (drain_data[30])
FF      setup  inputs   +0.0                      +0.0
FF      hold   inputs   +0.0                      +0.0
FF      setup  outputs  +1.2 (fwd_hit[2])         +1.2 (fwd_hit[2])
FF      hold   outputs  +10.4 (viol_rob_tag[15])  -0.1 (drain_data[30])
======  =====  =======  ========================  =====================

The output setup gap of up to 1.4 ps is the late model's own, the same on
both runs and under the 2 ps bound. Its cause was not traced.

Clock insertion arcs
--------------------

The views' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs are the
earliest and latest arrival at every clock pin that has a timing check,
from an ideal edge at the clock pin, without derates and without source
latency (the constraints set none). Min takes the lower pin capacitances.
The clock gates' clock pins are not among them (the tile's bank gate is
reached about 32 ps after the pin at SS). At a level with tiles the tiles'
clock pins count, not the registers behind them. The script measured those
arrivals and found them equal to the arcs at every corner. The integration
notes count registers alone, from the pin's own arrival with the
constraints' ``BUFx2_ASAP7_75t_R`` on the clock pin, with the 0.95 and 1.05
derates. The script measures the tile's registers under both definitions,
one change at a time (rising edge, ps):

======  ==================  ======================  ====================  =======================
Corner  Arcs of the view    Registers, ideal edge,  Same, derated         Same, BUFx2 on the clock
                            no derate                                     pin (notes' definition)
======  ==================  ======================  ====================  =======================
SS      254.4 to 307.5      254.4 to 307.5          241.7 to 322.9        285.1 to 375.3
TT      189.6 to 232.7      189.6 to 232.7          180.2 to 244.4        207.2 to 276.7
FF      153.6 to 190.3      153.6 to 190.3          145.9 to 199.8        164.4 to 221.7
======  ==================  ======================  ====================  =======================

The arcs and the notes' figures measure the same tree, and they differ by
the derates and by the slew of the driver. On the top the same definition
explains the disagreement of run views-clean: the ``clk`` arcs at TT read
197.1 to 459.4 ps against the spine's registers at 401.7 to 509.3 ps,
because the earliest clock pin with a check is a tile's ``clk`` pin, ahead
of the tile's own tree, and because ``abstract.tcl``'s report takes the
arcs of ``clk`` and ``ring_clk`` as one range. This was reasoned from the
definition and not measured, since no routed top exists on this build.

Not checked
-----------

- The top. No routed top existed, so its early models were not written and
  ``make views`` with the new steps was not run. The top's late models
  carry the tile views' ideal edges at the tile pins. Run views-clean read
  them +18.3 ps (SS) optimistic on ``scan_in`` setup and +7.0 ps on
  ``scan_out`` setup, and with the allowance gone the top's check will fail
  there.
- The top's flow reads the tile's late views alone, so its own hold
  repair and timing of the paths out of the tiles take the tiles' latest
  clock-to-output, up to 21.5 ps (SS) later than flat timing on this tile.
  Flat timing of the whole block covers those paths.
- The tile has no combinational arc, so that part of the script ran only
  on a pair without a path, where it returns none and the script stops.
- The check drives no input and no clock pin, so the early input
  capacitance was not compared with flat timing, and the early models keep
  the late ones' output slew tables.
- The tile's flat side took the flow's extraction and netlist, since the
  tile of this build had no sign-off run.
- The TT models were read and timed, not compared.
