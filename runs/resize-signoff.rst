Sign-off of the mended resize control
=====================================

The spine's RTL changed at commit a37d677 (allocation room, retirement
start, disable rule and miss hold of the resize controller, run
bench-resize-control), so the top was laid out again and signed off. The
tile's RTL and every flow file are those of release 1.1.

With ``build/`` empty at the start and, through ``env -i``, only ``PATH``
and an empty ``HOME``, ``make LEVEL=lsq_tile gds NUM_CORES=12`` built the
tile (2,433 s) and ``make LEVEL=lsq_top synth NUM_CORES=12`` the top's
netlist (47 s). ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` then
kept those stages, whose inputs had not changed, and ran from 01:39:45 to
03:19:45 (6,000 s). The working tree's RTL, testbench and flow were those
that commit a37d677 holds. It ended with::

    SIGNOFF PASS lsq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lsq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: SIGNOFF PASS at both levels and every own check passed

The commit after it (1ea27da) changes documents and the protocol models
only. Stage times as printed: the top's place 375 s, tree 206 s, global
route 762 s, route 1,732 s, ECO 1,499 s, final 95 s.

Figures
-------

===============================  =====================  ======================
Figure                           release 1.1            this run
===============================  =====================  ======================
spine cells synthesized          15,678                 16,167
top cells, final database        23,148                 24,386
tile setup at SS, hold at FF     +1.847, +5.352 ps      +1.847, +5.352 ps
top setup at SS, hold at FF      +3.766, +6.006 ps      +3.467, +5.640 ps
top port skew at SS (58.8)       52.0 ps                56.3 ps
top setup, place / tree / GR     --                     +9.1 / +0.8 / -6.6 ps
top ECO hold buffers             290 in 3 rounds        868 in 5 rounds
top hold buffers                 2,039                  2,688
top threshold swaps              --                     35, -46.4 to +3.5 ps
flat func SS setup, hold         +3.8, +7.6 ps          +4.3, +16.4 ps
flat func FF hold                +0.9 ps                +3.7 ps (into a tile)
flat shift SS, FF                pass                   pass
virus power at TT                109.17 mW              109.51 mW (tiles 84.46)
top IR drop                      1.022% (7.15 mV VSS)   1.118% (7.83 mV VSS)
IR sum, 1.25 x                   1.389%, 1.736%         1.389%, 1.737%
SLVT, block                      2.1%                   2.0% of 210,194 cells
own checks                       pass                   pass (25 bad inputs)
===============================  =====================  ======================

The top's new allocation logic added 489 cells to the synthesized spine.
Placement met setup (+9.1 ps), and the ECO's threshold swaps took the
routed top from -46.4 ps to +3.5 ps.

The ECO read its input hold margins as 23.3 ps at FF and 39.5 ps at SS
(18.3 and 31.9 ps in release 1.1) and padded 555 pins, 531 of them on paths
from input ports, with 868 buffers in five rounds, none left under its
margin. The top therefore holds 2,688 hold buffers, further from the aim of
1,000 than release 1.1. The port registers sit within 56.3 ps of their mean
at SS, inside the 58.8 ps that sign-off allows.

The top's worst drop is on VSS at ``hold16479`` (139.02, 9.18) um, one of
the input ports' hold buffers in the south pin band. The band now holds
more of those buffers, and its drop rose from 7.15 to 7.83 mV, against the
top's share of 1.8%.

After the run
-------------

On the same build, with ``env -i`` as above:

- ``signoff run signoff/lsq_tile.toml --release -j 4`` and the same for
  ``lsq_top``, side by side, each into its own folder under
  ``build/release``: ``SIGNOFF PASS lsq_tile: 28 passed`` and ``SIGNOFF
  PASS lsq_top: 30 passed``, their record checks comparing the rows that
  this run wrote (about 20 and 40 minutes).
- ``make views`` (583 s for the top's views, 553 s for its early views,
  97 s for the SDC) and ``make views-check``, which passed every step::

      views_readback: sdc      PASS both modes read without an unmatched object and write back line for line as
      handed off; func setup +3.47 ps at SS, hold +5.64 ps at FF, shift setup +358.05 ps at SS, hold +5.64 ps at FF
      views_readback: liberty  PASS TT read, 959 ports timed, not compared; SS 1914 checks, model less flat at most
      +0.3 ps on setup (fwd_hit[2]), +0.0 ps on hold (agu_store_addr[81]); FF 1914 checks, model less flat at most
      +0.3 ps on setup (fwd_hit[2]), +0.0 ps on hold (agu_load_addr[109])

  The handed-off SDC reads func setup at SS as sign-off does (+3.47 ps).
- ``make -j8 ir-maps IR_THREADS=1``: eight tile runs at each instance's
  own sites, all exit 0, up to 3.60 mV in a tile; ``ir_sum: PASS worst sum
  9.73 mV at u_tile1 VSS, 1.389 %``, 1.737% at 1.25 x virus power.
  ``runs/ir_top.png`` is of this build; the tile's map did not change.
- ``scripts/pin_table.tcl`` and ``scripts/pin_timing.tcl`` at SS, TT and FF
  for the integration notes, which now give this build's figures.

- ``make LEVEL=lsq_top census STAGE_DB=6_final``: of the 2,688 hold
  buffers (196.0 um2), 2,249 are on paths from input ports (1,258 from a
  port, 982 from a gate fed by ports alone), 262 on scan hops, 173 on
  register and tile paths and 4 on the ``scan_en`` tree.
