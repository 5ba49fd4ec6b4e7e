Top ECO on the tiles' early views
=================================

Run top-eco-rounds left flat timing with two hold misses at FF, both out
of ``u_tile1`` (``fwd_data[112]`` -0.6 ps, ``fwd_data[117]`` -0.3 ps),
which sign-off and the ECO, timing the tiles on their late views, read at
+6.3 ps. The late view holds each tile output's latest clock-to-output
delay. This run times the top's ECO and threshold swaps on the tiles'
early views for min paths.

Change
------

- ``flow/scripts/eco.tcl`` and ``flow/scripts/swap_find.tcl`` read each
  tile's early view beside its late one at both corners
  (``read_liberty -corner CORNER -min``). The early tables lie 7.9 to
  10.7 ps below the late ones at FF (run views-hold-model).
- The top's ``tile-views`` step builds the tile's early views too, and the
  ECO stage lists them among its inputs.
- Sign-off is unchanged: it times the tiles on their late views.

A fault found on the way
------------------------

The first try padded two misses out of the tiles at ``u_tile1/clk`` and
``u_tile6/clk``. A miss whose capture pin has no setup room is padded up
its path at the first input that keeps the setup, and the path report
lists the launch clock's pins ahead of the startpoint: for a tile output
that is the tile's clock pin, whose buffer would delay the whole tile.
That try was stopped in its swap step. The ECO now takes only the pins
after the startpoint, and stops with an error if the report does not name
it. In the second try the same misses were padded at top cells
(``_16750_/B2``, ``_16710_/A1``).

Result
------

On run top-port-window's routed top, as in run top-eco-rounds (``make
LEVEL=lsq_top eco final NUM_CORES=12`` in that build's checkout, 31 min
beside another run), then ``signoff run signoff/lsq_top.toml``, ``make
own-checks`` and ``make flat-timing FLAT_PARALLEL=1``:

==============================  =====================  ======================
Figure                          run top-eco-rounds     this run
==============================  =====================  ======================
hold pins under margin          492 (474 input paths)  523 (476 input paths)
rounds, ECO hold buffers        6, 795                 6, 840
pins padded up their path       63                     71
hold buffers in the top         2,567                  2,612
threshold swaps                 39                     40
sign-off setup, hold            +4.69, +5.99 ps        +6.46, +5.95 ps
sign-off verdict                PASS, 29 checks        PASS, 29 checks
power (TT)                      109.35 mW              109.36 mW
own checks                      pass                   pass
flat func SS                    PASS (+5.8 ps setup)   PASS (+5.8 ps setup)
flat func FF                    hold -0.6 ps           PASS, hold +3.1 ps
flat shift FF                   hold -0.6 ps           PASS, hold +3.1 ps
flat shift SS                   PASS                   PASS (+5.8 ps setup)
==============================  =====================  ======================

At FF the paths out of the tiles now keep +7.5 ps of hold flat, and the
worst hold path, +3.1 ps, runs into a tile.

The shift session at SS failed without timing: ``unterminated string
constant`` in its mended copy of the SEQ library. The four sessions run
side by side, and both sessions of one corner wrote the same copy while
the other read it. Each session now writes its own copies
(``scripts/flat_timing.tcl``), and the four sessions run again on the
same netlists all passed: func and shift at SS with setup +5.8 ps and
hold +19.3 ps, at FF with hold +3.1 ps.

This is the first build on which the top passes sign-off and flat timing
passes in both modes at both corners since run top-ir-closure. It is not
a clean ``make signoff``: the top was rebuilt from its ECO on a resumed
build folder, and the tile was not signed off again here.
