Top ECO: route markers routed again, and SLVT on paths still under 0 ps
========================================================================

Run on a copy of the routed top of run clean-signoff (``7_2_route.odb``
and its SPEF, with that run's tile views and tile GDS), with the ECO,
swap, final and stream steps of the commit that this record lands with,
run one by one at 8 threads, then ``signoff run signoff/lsq_top.toml -j 8``
with its own output folder.

The misses
----------

Run clean-signoff's top failed sign-off on two items:

- routing: two shorts on M6 between ``tile_fwd_data[470]`` and u_tile2's
  blockage, and between ``tile_fwd_data[1512]`` and u_tile7's, at the
  tiles' pin edges. The top's detailed route ended with them after 64
  passes, and the ECO's route did not touch those nets, so they went on
  to the GDS.
- slack: -11.5 ps at SS from ``u_tile4/fwd_young[0]`` to
  ``u_search.fwd_data[52]``, one endpoint. The threshold swaps of the
  ECO had taken the routed top from -41.3 ps to -11.5 ps and stopped with
  LVT cells on the path (an ``OR4x1`` at 113.8 ps after a 53.4 ps wire,
  an ``AO32x1`` at 78.5 ps).

The fixes
---------

- ``flow/scripts/eco.tcl``: the nets that the route stage's marker report
  (``reports/route_drc.rpt``) names lose their wires with the ECO's own
  nets, and are routed again on their kept guides. The report escapes
  the brackets of a bus bit, and the database keeps them escaped.
- ``flow/scripts/swap_find.tcl``: after the resizer's threshold swaps,
  each path still under 0 ps on the extracted wires, worst first, has its
  LVT cells outside the clock network swapped to SLVT one at a time, until
  no path is under 0 ps or no cell is left; a swap that leaves a pin of
  its cell under 0 ps of hold goes back.

Result
------

=========================  ==================  ==================
Figure                     clean-signoff       this run
=========================  ==================  ==================
marker nets routed again   --                  2
ECO route markers          2                   0
resizer swaps              29 (1 reverted)     41 (1 reverted)
path swaps                 --                  1
setup at SS after swaps    -11.5 ps            +0.5 ps
hold at FF                 +1.6 ps             +1.6 ps
router markers (final)     2                   0
=========================  ==================  ==================

The resizer's swaps differ between the two runs (41 against 29, on
partly other cells), because the SPEF after the reroute of the two
marker nets differs; the path step then swapped one cell. The share of
the setup gain that each step gives was not separated.

Sign-off of this database: ``SIGNOFF FAIL lsq_top (not signed off): 29
passed; failed: record``. Slack (30 of 30 items) and routing (6 of 6)
passed, as did drc, lvs, electrical, ir, power, levels and the rest. The
record check failed because the checkout held the ``runs/signoff.csv`` of
an earlier run while the check read it (``fail power_mw: 109.3, recorded
as 64.306``); run clean-signoff recorded 109.3 mW. The record check was
not run again against run clean-signoff's file.

Second run: hold padded up the path
-----------------------------------

The ECO left three top pins (``tail_bank_q[2]`` of both queues and
``u_load_queue.tail_offset_q[3]``) at 1.6 to 4.8 ps of hold, because
their setup (15.8 to 22.3 ps) was under four times a hold buffer's step;
flat timing read them -3.6 ps at FF. ``flow/scripts/eco.tcl`` now puts
such a pin's buffer further up its worst hold path, at the first cell
input from the start that keeps the setup. The same copy was run again
from ``7_2_route.odb`` with this step too, at 6 threads, then signed off
(``-j 6``, with run clean-signoff's ``runs/signoff.csv`` in the checkout)
and timed flat with the new flat script:

=========================  ==================  ==================
Figure                     first run           second run
=========================  ==================  ==================
pins padded up their path  --                  3
ECO hold buffers           1                   4
hold at FF (top)           +1.6 ps             +5.2 ps
setup at SS (top)          +0.5 ps             +0.5 ps
router markers             0                   0
sign-off                   FAIL (record)       PASS
flat setup, func SS        --                  -4.8 ps
flat hold, func FF         --                  -0.4 ps
=========================  ==================  ==================

``SIGNOFF PASS lsq_top: 30 passed; not applicable: frozen, antenna,
rebuilt, faults``, with record passing against run clean-signoff's
figures (27 of 27 items). Flat timing failed, as the script now judges
it: setup -4.8 ps at SS, still on ``u_tile4/fwd_young[0]`` to
``u_search.fwd_data[52]`` (+0.5 ps on the views: the views' sharp edge at
the tile's clock pin, see the README), and hold -0.4 ps at FF on
``agu_load_index[2]`` into ``u_search.g_load_pins[0].index[2]`` (the
input delay counts from a tile register flat, as in run clean-signoff).
Shift mode flat: +397.6 ps setup and +1.3 ps hold at SS (passes), hold
-0.4 ps at FF on the same input (fails).

Not checked here
----------------

- The steps were run one by one at 8 and 6 threads, not by ``make`` at
  12, on a copy of one routed database; no clean ``make signoff`` has run
  them yet.
- The own checks and the IR maps were not run on this database.
