Top ECO: hold repair in rounds
==============================

Flat timing of run top-port-window missed hold at FF by 5.5 ps in both
modes, on input paths into the queue tail and allocation registers
(``rob_flush_load_valid`` to ``u_control.u_load_queue.tail_offset_q[2]``,
``disp_store[2]`` to ``u_control.tile_alloc_bank[8]``). This run finds the
cause and tries the fix on that build.

Cause
-----

The ECO's input hold margin at FF was 25.7 ps (6 ps margin, 13.8 ps for
the flat reference's lead, 6 ps allowance). Sign-off of that top read the
two paths at +11.2 and +11.5 ps at FF, not at 25.7 ps, and flat timing
read them 16.7 ps lower, at -5.5 ps. The estimate of the flat reference
(19.8 ps with the allowance) covered the 16.7 ps; the ECO had not repaired
the paths to its own margin.

Those registers' D pins have little setup room, so the ECO pads their
misses up the path, at the first cell input that keeps the setup. It read
one path per pin, the worst, and padded that path's branch. For
``tail_offset_q[2]`` that was the branch of ``rob_flush_load_index[2]``:
its three ECO buffers (``eco_hold17637`` to ``eco_hold17639``) sit ahead of
``hold17243`` on that input alone, in the signed-off netlist. The path
from ``rob_flush_load_valid``, which several such registers share, got
nothing, and it was never timed again.

Fix
---

``flow/scripts/eco.tcl``:

- Each endpoint's worst hold path from an input port is read apart from
  its worst path overall, since a register path that keeps the level
  margin would otherwise hide an input path under the larger input margin.
  The paths of each query are read before the next one, because a query
  frees the paths of the one before it (the first try crashed in
  ``PathExpanded::expand``).
- A miss padded up its path is padded on the path from the startpoint that
  was read, and the repair runs in rounds: each round times the design
  again and pads what is still under its margin, until a round adds
  nothing, at most eight rounds.

Result
------

The top's ECO, final and stream stages were run again on the routed top
of run top-port-window (``make LEVEL=lsq_top eco final NUM_CORES=12`` in
that build's checkout, 31 min), then ``signoff run signoff/lsq_top.toml``,
``make own-checks`` and ``make flat-timing FLAT_PARALLEL=1``. The tile was
not rebuilt; its ECO with the rounds, run on a copy of the same tile, read
the same 38 pins in its first round and none in its second.

==============================  =====================  ======================
Figure                          run top-port-window    this run
==============================  =====================  ======================
hold pins under margin          492 (474 input paths)  492 (474 input paths)
rounds                          1                      6: 736, 46, 7, 5, 1, 0
ECO hold buffers                736                    795
pins padded up their path       27                     63
hold buffers in the top         2,508                  2,567
sign-off setup, hold            +7.43, +5.99 ps        +4.69, +5.99 ps
sign-off verdict                PASS, 29 checks        PASS, 29 checks
power (TT)                      109.34 mW              109.35 mW
own checks                      pass                   pass (25 bad inputs)
flat func and shift, SS         PASS                   PASS
flat func and shift, FF         hold -5.5 ps (inputs)  hold -0.6 ps
==============================  =====================  ======================

Every input path now passes flat timing at FF. What is left at FF are two
paths out of a tile::

    u_tile1/fwd_data[112]$_DFF_P_ to u_search.fwd_data[112]$_DFF_P_  -0.6 ps
    u_tile1/fwd_data[117]$_DFF_P_ to u_search.fwd_data[117]$_DFF_P_  -0.3 ps

Sign-off, which times the tiles on their views, read the first at +6.3
ps. The same -0.6 ps out of the tiles stood in run top-port-window's flat
report, behind the input misses. The tiles' late views hold each output's
latest clock-to-output delay, which is optimistic for hold; the fix is in
the record of the next run (top-eco-early).

Not checked here
----------------

- The tile's sign-off was not run again (its ECO was unchanged).
- The IR maps, views and integration notes were not made on this build.
